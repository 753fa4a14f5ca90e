# Global-route capacity kept back for the detailed router, layer by layer, set here and not at the
# floorplan so that the placer's routability model keeps the platform's uniform 25%.
# The first global route overflowed only on the horizontal layers (M6 958, M2 281, M4 220 tracks against
# the uniform 25%), over the bottom row of SRAMs, whose obstructions leave M6 as the only horizontal layer
# above them; every such gcell edge still had free tracks. M2 keeps 25% for pin access beside the rails;
# the wide-pitch layers above M4, which carry no cell pins, keep less.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
