# The platform gives M8 and M9, which carry only the grid, no resistance, and the drop analysis of the final
# report stops on a zero. These are the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
