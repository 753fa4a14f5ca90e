Integration
===========

bombazine-hoc is one flat ASAP7 block (top module ``hoc``) that sits between the ISP and the display pipe and serves both eyes.
It takes the ISP's tile stream on its west edge, the passthrough and virtual pixel streams on its east edge, and returns the composited pixels on the east edge and the blended mask on the north edge.
Software configures it through an AXI4-Lite slave on the north edge.
The ports and registers are specified in the interface document, and the function in the specification.

Outline
-------

The block is a rectangle of 231.12 x 155.52 um (die), with a core of 226.8 x 151.2 um placed 2.16 um in from each edge for the pins.
The outline was fixed at RTL freeze and holds 14 SRAM macros: eight feature banks along the south edge, three weight banks and the three register files of the mask post-processor along the north edge.
The block routes signals on M2 to M7 and carries its supply mesh on M7 to M9, and its abstract blocks every layer from M1 to M9 over the whole outline, so the top level routes no signal across it.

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
The supply pins are the M8 and M9 straps of the power mesh (VDD and VSS), which the top level's grid joins from above.

Clocks
------

``clk`` is the SoC clock shared with the ISP and the display pipe.
``cfg_clk`` is ``clk`` divided by two outside the block, from the same source, with its rising edges aligned with those of ``clk`` at the block's pins.
Their periods are 677.97 ps and 1,355.93 ps, and 625 ps and 1,250 ps at the 1.6 GHz grade of release 1.3 (section Release 1.3).
The block times every path between the two clocks at one core period, so any skew between them at the pins counts against those paths and must be kept small.

The ISP and the display pipe balance their clock trees to 380 ps of insertion delay at SS, and this block's trees are aimed just under that cap.
The insertion delays from the clock pins, on the routed parasitics of release 1.1 (run record "Release 1.1"), are:

.. list-table::
   :header-rows: 1

   * - sinks
     - SS (0.63 V, 100 C)
     - FF (0.77 V, 0 C)
   * - ``clk`` registers, range
     - 345.2 to 368.9 ps
     - 198.2 to 214.9 ps
   * - ``clk`` registers, mean
     - 353.4 ps
     - 204.9 ps
   * - SRAM clock pins, range (clocked ahead on purpose)
     - 332.7 to 351.4 ps
     - 190.7 to 205.5 ps
   * - ``cfg_clk`` registers, range and mean
     - 351.0 to 356.1 ps, mean 352.8 ps
     - 202.1 to 206.1 ps, mean 203.8 ps

The block's registers therefore see ``clk`` about 27 ps before the neighbours' registers at SS.
The top level must deliver ``clk`` to this block's pin with the same latency as to the neighbours' clock pins, and ``cfg_clk`` with the same latency as ``clk``, and balance its tree to the block's mean of 353 ps (SS) rather than to the neighbours' 380 ps where it can.

Port timing
-----------

Every port output comes straight from a flip-flop, and every port input goes into flip-flops through logic in the block that reaches no clock gate's enable, so the gates' early clock takes nothing from a port budget.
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

At the 1.6 GHz grade the outside budgets stay the same in picoseconds, so the inside share is 53 ps shorter on the streams and 106 ps on ``axil_`` (interface, Speed grades).

Timed at 1.475 GHz against the neighbours' clock edge at 380 ps at SS, and at the same edge scaled as this tree scales at FF (``make neighbour-ports``, flow run 9), the stream ports leave these slacks of their inside share:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - input setup
     - +11.9 ps
     - +152.2 ps
   * - input hold
     - +97.7 ps
     - +44.4 ps
   * - output setup
     - +86.5 ps
     - +198.1 ps
   * - output hold
     - +44.8 ps
     - +17.2 ps

Resets
------

Each reset is active low, asserted and released at any time, and synchronized inside the block by its own clock.
Both clocks must run while a reset is low.
Edges below are counted on the reset's own clock, and the first edge after the input changes is edge 1.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what the neighbours see
   * - ``rst_n``
     - 8 ``clk`` cycles
     - No stream transfers a beat from edge 5 after ``rst_n`` falls to edge 5 after it rises, because every stream's ``_tready`` and ``_tvalid`` are low. An ISP beat that waits is taken at edge 6 after the rise, and a pixel beat at edge 6 or later, once the pairing rule has seen it. Each input is then dropped up to its next start beat, and tiles in flight are lost. The registers keep their values, and window accesses get SLVERR while the core is in reset.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (16 ``clk`` cycles)
     - No AXI4-Lite transfer is taken from edge 5 after ``cfg_rst_n`` falls to edge 5 after it rises, because every AXI4-Lite ready and valid output is low, and a request that waits is taken at edge 6 after the rise. A response in flight is lost. The registers return to their reset values, so ENABLE clears and the core finishes its tiles in flight and takes no new ISP tile.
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

Scan
----

The block holds 16 scan chains of 1,373 to 1,374 flip-flops (21,983 in all), from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the south edge, with ``scan_en`` selecting shift.
The chains invert, because the kit's scan flip-flop has only an inverted output, and chain 0 passes from the ``cfg_clk`` registers to the ``clk`` registers through a lockup latch.
The 87 spare flip-flops of release 1.4 are on no chain.
Shift is timed at 100 MHz (a 10 ns period on both clocks) with every port driven and strobed within 3 ns, and ``scan_en`` must stay low in functional operation.
The chains are ordered by clock branch after the clock tree is built (specification, Scan), and the order of each chain is in build/hoc/flow/reports/scan_chains_tree.txt of a flow run; no ATPG patterns come with this release.

Rates
-----

The block meets 1,792 x 1,792 pixels an eye, both eyes at 90 Hz, which is 35,280 tiles a second and 41,808 cycles a tile at 1.475 GHz.
The 1.6 GHz grade of release 1.3 is for both eyes at 100 Hz, 39,200 tiles a second and 40,816 cycles a tile.
The core needs 40,216 cycles a tile with 16 channels in every layer, at both grades.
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
     - one beat every 5.1 cycles on average, every 4.98 cycles at 1.6 GHz
   * - ``comp_``
     - 8,192
     - taken at the rate of ``pass_`` and ``virt_``
   * - ``mask_``
     - 64
     - 64 beats within each tile period

A composited beat leaves exactly 6 cycles after its ``pass_`` and ``virt_`` beats are taken, while ``comp_tready`` stays high.
Holding ``comp_tready`` low stops the pixel streams, and holding ``mask_tready`` low stops the core once the mask store's three slots are full.

Power
-----

The block has one supply, VDD (0.7 V nominal, 0.63 V at SS) and VSS, whose pins are the M8 straps (5.4 um pitch) and the M9 straps (21.6 um pitch) of its mesh.
At the workload (bench run +test=workload, TT) it draws 83.2 mW, of which 43.6 mW is in the 14 SRAMs and 11.8 mW in the clock tree (run record "Release 1.1").
The SRAMs' power is their Liberty power plus 3 mW for each ``fakeram_256x64`` and 1.5 mW for each ``fakeregfile_64x64``, both estimates.
Each SRAM clock pin is gated by its own access enable, so it draws clock power only in the cycles that access it, 6.4% of the cycles on average in the workload.

Measured from its own M9 pins, with every pin held at the supply along its whole length, the static drop at the workload is 9.1 mV on VDD (1.30% of 0.7 V, run record "Release 1.1").
At the highest activity that the block was estimated to reach in release 1.0 (about 245 mW, with the array busy in every cycle on random data, the pixel streams at one beat a cycle and every SRAM clock pin toggling), the drop on the layout of dad0af6 was 15.7 mV, 2.24% of 0.7 V, or 2.77% of 0.63 V at the same power (run record "Static IR drop: sign-off against the flow's estimate"), beside the mask store in the north-east corner.
The SRAM clock gates of release 1.1 lower that bound, but it was not analysed again.
Of a 3% budget the block therefore uses up to 2.24% at 0.7 V, and the top-level grid keeps 0.76% (5.3 mV) up to the block's pins; at 0.63 V it keeps only 0.23% (1.5 mV).
These shares hold only if the top level joins every M9 strap of both nets along its length; a feed at a few points or at a bump pitch was not analysed.

Hand-off views
--------------

The block is released to chip integration as release 1.6 (ID 0x484F4304) in the views below.
``make views`` writes them into build/hoc/views from the layout that ``make synth final`` builds, and rewrites a view only when its inputs change.
Release 1.2's views were written at its release commit by the ECO stage's own target, and those of release 1.5 (ECO 2, ID 0x484F4303), which release 1.6 replaces, by ``make eco-views``.
Releases 1.3, 1.4 and 1.6 are new layouts, so every view of each differs from the release before, while the LEF keeps the outline and every pin's layer and position.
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
     - ``func_1600.sdc``, ``shift_1600.sdc``, ``func_1475.sdc``, ``shift_1475.sdc``
     - The constraints of the ``func`` and ``shift`` modes at each grade, with the grade's ``clk`` period written in.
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
The project's constraints read the ``clk`` period from ``CLOCK_PERIOD_PS``, and the handed-over files of each grade set it in place of that read, so they need no variable.
The timing models are written at the layout's grade, 1.6 GHz, and serve both grades, because their arcs do not depend on the period: models written from the same layout at 677.965 ps differed from them in four values of each model, by at most 0.01 ps.
The SDC files count the port budgets from the mean clock arrival at the registers with a helper procedure of the sign-off environment (``at_mean_arrival``), which the top level must provide or replace with the arrival that its own tree gives.

Read-back check
~~~~~~~~~~~~~~~

``make views-check`` reads the views back and fails on any of the following:

- A port whose name or direction differs between ``hoc.v``, ``hoc.lef``, ``hoc.spef`` and both models, or between ``hoc.v`` and ``hoc_power.v`` apart from VDD and VSS.
- A LEF pin off the edge, layer or order given under Pins, a configuration pin outside the west half of the north edge or a mask pin outside its east half.
- A supply net without pins on both M8 and M9, a supply pin on another layer, or a layer from M1 to M9 that is not blocked over the whole outline.
- A model whose nominal voltage or temperature is not that of its corner, an arc from the wrong clock pin, an input without its arcs beyond the exceptions above, or an output without clock to output arcs.
- An output whose clock to output is not shorter at FF than at SS, late or early.
- An output whose clock to output on the model differs by more than 2% from a flat timing of ``hoc.v``, ``hoc.spef`` and ``func_1600.sdc`` at the same corner.
- A sign-off run that is missing, that read another DEF or other ``func`` constraints than those of the handed-over layout, or whose setup slack at one of the ports ``comp_tvalid`` (east), ``isp_tready`` (west), ``mask_tvalid`` and ``axil_rvalid`` (north) and ``scan_out[0]`` (south) differs from the flat timing's by more than 2% of that port's arrival.

For the comparison with the flat timing, the model is timed with the port environment and the derates of the constraints, as the top will time it.
The sign-off reports give the setup slack of each output but not its arrival, because the latency of the reference register at the late derate is not among them, so the arrivals come from the flat timing and the sign-off run is matched on slack.
The sign-off run is given as ``VIEWS_SIGNOFF``, and ``make signoff`` gives its run of the 1.6 GHz configuration.

Release 1.3
-----------

Release 1.3 is a speed grade at 1.6 GHz for an SoC that runs both eyes at 100 Hz.
It is one new layout that must sign off at 1.6 GHz and at 1.475 GHz, and it replaces release 1.2 with no change at the top level beyond the clock and the views.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - ``clk``
     - 677.97 ps
     - 625 ps at the 1.6 GHz grade, or 677.97 ps
   * - ``cfg_clk``
     - 1,355.93 ps
     - 1,250 ps at the 1.6 GHz grade, or 1,355.93 ps
   * - power in the workload
     - 83.2 mW
     - at most 97.6 mW at 1.6 GHz and 90 mW at 1.475 GHz
   * - hand-off views
     - release 1.1's layout with ECO 1, timed at 1.475 GHz
     - one GDS, LEF, netlist and SPEF of the new layout, with Liberty models and SDC files for each grade

``cfg_clk`` stays ``clk`` divided by two outside the block with its rising edges aligned at the pins, and the requirements of section Clocks on the top level's tree hold at both grades.
Nothing else changes for the integrator: the ports, every pin's edge, layer, position and order, the outline, the register map, the ID (0x484F4302), the cycle counts with the latency of 6 cycles, the 16 scan chains and scan shift at 100 MHz.
The display pipe's average rate in cycles follows the grade (section Rates).
The insertion delays, port slacks, power and IR drop given in the sections above were measured on earlier releases at 1.475 GHz, and those of release 1.3 are in its run record ("Release 1.3").

Release 1.4
-----------

Release 1.4 is release 1.3 laid out again with spare cells and a revision field that metal can change, so that a later change of function can be made in metal only.
It signs off at 1.6 GHz and at 1.475 GHz like release 1.3, and it replaces release 1.3 with no change at the top level beyond the views.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.4
   * - spare cells
     - none
     - 87 groups of 15 cells (1,305 in all) over the core, on no scan chain
   * - ID bits 7:0
     - a constant of the netlist
     - eight pairs of tie cells, one pair a bit, reading 0x02
   * - starting utilization
     - 63.6%
     - 64.0%
   * - standard-cell area
     - 13,910.9 um2
     - 14,086 um2
   * - hand-off views
     - release 1.3's layout
     - one GDS, LEF, netlist and SPEF of the new layout, with Liberty models and SDC files for each grade

Nothing else changes for the integrator: the ports, every pin's edge, layer, position and order, the outline, the register map, the ID (0x484F4302), the clocks of both grades, the cycle counts with the latency of 6 cycles, the 16 scan chains, scan shift at 100 MHz and the form of every hand-off view.
The netlists hold the spare cells with their outputs open and one tie of each revision pair without a load, and a top-level check of unloaded outputs must allow them.
The spare flip-flops hang on the ``clk`` tree and drive nothing.
The spare and revision cells add 147.8 um2, so the starting utilization and the standard-cell area rise slightly.
A later release that changes the function in metal only keeps every base layer of release 1.4 and changes only the metal and via layers that it names, and it may raise the revision field of ID.
The release 1.3 figures are from its run record ("Release 1.3").

Weaknesses that remain
----------------------

- At each tile boundary ``pass_tready`` and ``virt_tready`` are low for about 3 cycles at the display's average rate, and for 66 cycles at one beat a cycle, while the line buffer takes the next tile's first rows. The latency of every beat stays 6 cycles.
- Where a hand edge runs almost along a tile border, the feathered mask can step by up to 150 across the border, against at most 17 inside a tile, because the ring values beyond a tile edge follow the edge pixel beside them.
- The SRAM timing is typical-only with a 10% derate, and one SPEF serves both corners.
- The 17 SRAM clock gates take their clock about 50 ps before the registers' mean, so their enables lose that much of the period. Each enable comes from registers through a short decode, with at least 93 ps of setup slack at SS in release 1.1, and a longer decode would need an enable computed a cycle early.
- The sign-off DRC deck runs on 77 of the die's 384 windows a draw. Eight draws of the release layout (seeds 0 to 7) found no fault and together reached 237 windows, so 147 windows have not been checked (runs/review_draws.rst).
