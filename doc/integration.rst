Integration
===========

bombazine-hoc is one flat ASAP7 block (top module ``hoc``) that sits between the ISP and the display pipe and serves both eyes.
It takes the ISP's tile stream on its west edge, the passthrough and virtual pixel streams on its east edge, and returns the composited pixels on the east edge and the blended mask on the north edge.
Software configures it through an AXI4-Lite slave on the north edge.
The ports and registers are specified in the interface document, and the function in the specification.

Pins
----

The pins of each edge run in the order below, with buses in ascending bit order.
The east edge is the integration agreement with the display pipe and must not change.

.. list-table::
   :header-rows: 1

   * - edge
     - neighbour
     - pins
     - order
   * - west, north to south
     - ISP
     - 48
     - ``isp_tdata``, ``isp_tvalid``, ``isp_tready``, ``isp_tlast``, ``isp_tuser``
   * - east, north to south
     - display pipe
     - 244
     - ``pass_``, ``virt_``, then ``comp_``, each as ``_tdata``, ``_tvalid``, ``_tready``, ``_tlast``, ``_tuser``
   * - north, west half, west to east
     - configuration interconnect
     - 116
     - ``cfg_clk``, ``cfg_rst_n``, then the ``axil_`` write address, write data, write response, read address and read data channels, each as its payload followed by its valid and ready
   * - north, east half, west to east
     - path of next frame's mask
     - 44
     - ``mask_tdata``, ``mask_tvalid``, ``mask_tready``, ``mask_tlast``, ``mask_tuser``
   * - south, west to east
     - clock, reset and scan
     - 35
     - ``scan_in``, ``rst_n``, ``clk``, ``scan_en``, ``scan_out``

Pins on the west and east edges are on M4 and those on the north and south edges on M5.
The ``isp_`` pins and the south pins are centred on their edge at a pitch of 0.48 um. The other groups are spread over the parts of their edge that the macros leave free, at a pitch of up to 0.96 um, so the east pins lie between the feature bank in the south-east corner and the register files in the north-east corner.
The supply pins are on the M9 straps of the power mesh.

Clocks
------

``clk`` is the SoC clock shared with the ISP and the display pipe.
``cfg_clk`` is ``clk`` divided by two outside the block, from the same source, with its rising edges aligned with those of ``clk`` at the block's pins.
The block times every path between the two clocks at one core period, so any skew between them at the pins counts against those paths and must be kept small.

The ISP and the display pipe balance their clock trees to 380 ps of insertion delay at SS.
This block's trees are aimed just under the same 380 ps cap. Routed, the ``clk`` registers reach a mean of about 327 ps at SS, so the block's registers see the clock about 50 ps before the neighbours' registers do (runs/route_first.rst).
The top-level tree must deliver ``clk`` to this block's pin with the same latency as to the neighbours' clock pins, and ``cfg_clk`` with the same latency as ``clk``.

Port timing
-----------

Every port output comes straight from a flip-flop, and every port input goes straight into one, except the ``tready`` inputs of the output streams, which also reach the enable of the output stage's clock gate through a few gates.
That clock gate is clocked about 65 ps before the registers' mean, and its enable has the tightest input path: timed against the neighbours' clock at 380 ps, ``mask_tready`` misses setup at SS by 13.5 ps.
The budgets below are the share of the period outside the block, counted from the mean clock arrival at the registers, and the neighbours must deliver within them.
The driving cell and load assumed on every port are given in the specification, section Port environment.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside (ps)
     - inside (ps)
   * - ``isp_``
     - ``clk``
     - 373
     - 305
   * - ``pass_``, ``virt_``, ``comp_``
     - ``clk``
     - 271
     - 407
   * - ``mask_``
     - ``clk``
     - 339
     - 339
   * - ``axil_``
     - ``cfg_clk``
     - 610
     - 746

Resets
------

Each reset is active low, asserted and released at any time, and synchronized inside the block by its own clock.
Both clocks must run while a reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what the neighbours see
   * - ``rst_n``
     - 8 ``clk`` cycles
     - From 4 cycles after ``rst_n`` falls until 4 cycles after it rises, every stream's ``_tready`` and ``_tvalid`` are low. Then each input is dropped up to its next start beat, and tiles in flight are lost. The registers keep their values, and window accesses get SLVERR while the core is in reset.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (16 ``clk`` cycles)
     - From 4 ``cfg_clk`` cycles after ``cfg_rst_n`` falls until 4 after it rises, every AXI4-Lite ready and valid output is low. A response in flight is lost. The registers return to their reset values, so ENABLE clears and the core finishes its tiles in flight and takes no new ISP tile.
   * - both
     - each its own
     - Both of the above. The weight memory keeps its contents.

Either reset may be asserted alone. After a core reset alone, the pixel streams realign by their tags, and the pixel tiles that have lost their mask tile are composited with a zero mask and counted in MISMATCH.
After a configuration reset alone, software must write the settings and set ENABLE again. An AXI4-Lite master that waits for a response lost in the reset must be reset with the block.

The weight memory is not cleared by either reset, so after power-up its contents are undefined.
The bring-up sequence is:

1. Hold ``rst_n`` and ``cfg_rst_n`` low for at least their minimum lengths with both clocks running, and release them.
2. Wait until STATUS.WINDOW_OPEN reads 1.
3. Write the 723 used words of the weight window, each as a low half followed by a high half.
4. Write BAND, DEPTH, CHANNELS and BLEND.
5. Set CTRL.ENABLE.

Until ENABLE is set the block composites every pixel tile with a zero mask, so the display receives the virtual content unchanged.

Rates
-----

The block meets 1,792 x 1,792 pixels an eye, both eyes at 90 Hz, which is 35,280 tiles a second and 41,808 cycles a tile at 1.475 GHz.
The core needs 40,216 cycles a tile with 16 channels in every layer.
The rate holds while the neighbours keep up:

.. list-table::
   :header-rows: 1

   * - stream
     - beats a tile
     - rate needed
   * - ``isp_``
     - 576
     - a tile's beats within the last layer of the tile before, one beat in eight cycles or faster
   * - ``pass_`` and ``virt_``
     - 8,192
     - one beat every 5.1 cycles on average
   * - ``comp_``
     - 8,192
     - taken at the rate of ``pass_`` and ``virt_``
   * - ``mask_``
     - 64
     - 64 beats within each tile period

A composited beat leaves a fixed number of cycles, at most 10, after its ``pass_`` and ``virt_`` beats are taken, while ``comp_tready`` stays high.
Holding ``comp_tready`` low stops the pixel streams, and holding ``mask_tready`` low stops the core once the mask store's three slots are full.

Power
-----

The block has one supply (VDD, 0.63 V at SS, and VSS), whose pins are the M9 straps of its mesh at a pitch of 21.6 um.
Its grid keeps the static drop within 3% on each rail, measured from its own supply pins, with 3 mW for each ``fakeram_256x64`` and 1.5 mW for each ``fakeregfile_64x64``.
The drop of the top-level grid up to these pins adds to it, and must fit the part of the chip's budget that the top level keeps.

Hand-off views
--------------

The block is released to chip integration as release 1.0 in the views below.
``make views`` writes them from the routed database and the GDS of the flow's final stage into build/hoc/views, and rewrites a view only when its inputs change.
The inputs and the folder can be given as ``VIEWS_DB``, ``VIEWS_GDS`` and ``VIEWS_DIR``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
     - rebuilt by
   * - GDS
     - ``hoc.gds``
     - The flow's final GDS, the same file that the sign-off run reads, with every filler, decap and tap cell.
     - ``make final``, copied by ``make views``
   * - LEF
     - ``hoc.lef``
     - The abstract of class BLOCK with the die outline, the signal pins, the VDD and VSS pins and the obstructions.
     - ``make views``
   * - Liberty
     - ``hoc_ss.lib``, ``hoc_ff.lib``
     - Timing models of the ports, library ``hoc_ss`` at SS (0.63 V, 100 C) and library ``hoc_ff`` at FF (0.77 V, 0 C).
     - ``make views``
   * - netlist
     - ``hoc.v``, ``hoc_power.v``
     - The routed netlist with scan chains and clock trees. ``hoc.v`` leaves out the filler, decap and tap cells and the supply pins, and ``hoc_power.v`` holds every cell with its VDD and VSS connections.
     - ``make views``
   * - SPEF
     - ``hoc.spef``
     - The parasitics extracted from the routed block.
     - ``make views``
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - The constraints of the ``func`` and ``shift`` modes.
     - ``make views``, from the constraints

GDS
~~~

The SRAM macros appear in the GDS as references to empty cells named ``fakeram_256x64`` and ``fakeregfile_64x64``, which must be replaced by the memory compiler's layouts when the top is merged.
The kit's flow inserts no metal fill, so the GDS holds none.

LEF
~~~

The signal pins lie on the edges and layers given under Pins, in the order given there.
VDD and VSS have pins on their M8 and M9 straps, so the top can connect to the mesh on either layer.
Every layer from M1 to M9 is blocked over the whole outline, and so are the threshold implant layers, so the top routes nothing across the block.

Liberty
~~~~~~~

Each model is written in a session that has only its own corner's libraries loaded.
A session with both corners loaded wrote slow-corner figures into the FF model.
The arcs count from the clock pins and include the block's own clock insertion delay, so a setup arc can be negative.
The ``axil_`` ports and ``cfg_rst_n`` are timed against ``cfg_clk``, the streams and ``rst_n`` against ``clk``, and each scan port against the clock of the register at its end of the chain.
Every output has clock to output arcs, late and early.
Every input that a cell reads has a setup and a hold arc, except ``scan_en``, which selects the mode and is held by case analysis in each mode, and the two resets, which have no hold arc because they are released through synchronizers.
The inputs that no cell reads have no arcs.

The models must be used with these caveats:

- They are written from the constraints without the driving cells of the ports, because the model would otherwise count the clock port's driver into every arc.
- Their delay arcs (clock to output and the clock tree paths) carry no on-chip variation derate, because the model writer leaves the derates of the constraints out of them. The top must derate these arcs as it derates its own cells (5% late and early). The setup and hold checks of the inputs and the minimum pulse widths do include the derates, and must not be derated again.
- The SRAM macros have typical timing views only, which the constraints take with a 10% derate at every corner. Every port path starts or ends at a register, so no arc of the models passes through a macro.

SPEF and SDC
~~~~~~~~~~~~

The ASAP7 extraction rules hold a single model, so one SPEF serves both corners.
The SDC files count the port budgets from the mean clock arrival at the registers with a helper procedure of the sign-off environment (``at_mean_arrival``), which the top level must provide or replace with the arrival that its own tree gives.

Read-back check
~~~~~~~~~~~~~~~

``make views-check`` reads the views back and fails on any of the following:

- A port whose name or direction differs between ``hoc.v``, ``hoc.lef``, ``hoc.spef`` and both models, or between ``hoc.v`` and ``hoc_power.v`` apart from VDD and VSS.
- A LEF pin off the edge, layer or order given under Pins, a configuration pin outside the west half of the north edge or a mask pin outside its east half.
- A supply net without pins on both M8 and M9, a supply pin on another layer, or a layer from M1 to M9 that is not blocked over the whole outline.
- A model whose nominal voltage or temperature is not that of its corner, an arc from the wrong clock pin, an input without its arcs beyond the exceptions above, or an output without clock to output arcs.
- An output whose clock to output is not shorter at FF than at SS, late or early.
- An output whose clock to output on the model differs by more than 2% from a flat timing of ``hoc.v``, ``hoc.spef`` and ``func.sdc`` at the same corner.
- A sign-off run that is missing, that read another DEF or other ``func`` constraints than those of the handed-over layout, or whose setup slack at one of the ports ``comp_tvalid`` (east), ``isp_tready`` (west), ``mask_tvalid`` and ``axil_rvalid`` (north) and ``scan_out[0]`` (south) differs from the flat timing's by more than 2% of that port's arrival.

For the comparison with the flat timing, the model is timed with the port environment and the derates of the constraints, as the top will time it.
The sign-off reports give the setup slack of each output but not its arrival, because the latency of the reference register at the late derate is not among them, so the arrivals come from the flat timing and the sign-off run is matched on slack.
The sign-off run is given as ``VIEWS_SIGNOFF`` and defaults to the closing run in build/signoff/whole.
