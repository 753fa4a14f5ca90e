First placement
===============

The first placement ran on the synthesized netlist of commit da860a6 (``build/hoc/synth/hoc.v``, 66,702 cells) with ``constraints/func.sdc``, through ``make place`` and ``make flow-picture`` on 8 threads, with the flow settings of commit 9993fe2.
Floorplan and placement took 85 s together.

Outline
-------

Utilization is the standard-cell area of the synthesized netlist, with every flip-flop counted as its scan flop, plus the macro area, over the core area.
The floorplan script computes it before the floorplan is initialized, so the outline follows the netlist.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, flops counted as scan flops
     - 12,999.7 um2
   * - 14 macros (LEF outlines)
     - 8,426.9 um2
   * - core, 1.5:1
     - 225.936 x 150.660 um, 34,039.5 um2
   * - die, 2.16 um margin
     - 230.256 x 154.980 um
   * - utilization of the outline
     - 62.9%
   * - utilization after placement (cells, taps, buffers and macros)
     - 64.3%

The core matches the estimate of the specification (226 x 151 um) within 0.4 um, so the macro rows, channels and pin groups lie as planned.
The south row leaves 44 um between banks A3 and B0 for the bank mux and the requantizer.

Placement
---------

.. image:: place_first.png

The macros and pins are where the floorplan puts them, and the taps pass the early sign-off check on the placed DEF.
Global placement ended at an overflow of 0.098 with the routing estimate's worst 1% of edges at 0.80 of the target.
The channels on the macros' pin edges hold few cells, so the hold buffers of the SRAM inputs will find room there.

The placer was given no regions, and it follows the plan only in part.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - median place (x, y in um)
   * - ``feature_mem`` (bank mux), ``requant``
     - south centre, between the feature groups
     - (130, 19), (114, 25)
   * - ``regs``
     - west
     - (47, 146), beside the ``axil_`` pins
   * - ``loader``, ``sequencer``
     - west
     - (116, 100), (122, 101)
   * - ``mask_post``, ``blender``
     - east, beside their pins
     - (178, 122), (213, 79)
   * - array columns 0 to 7
     - stripes from west to east
     - compact groups of about 35 x 35 um, out of order (column 0 at x = 19, column 4 at x = 164)

Stripes between the macro rows do not fit at this utilization.
The band between the rows is 64.5 um high, 14,570 um2, and the array alone takes 8,211 um2, 62% of the cell area.
Filled with the columns, the band would leave the blender and the loader no room beside their pins, so stripes would have to reach into the north band beside the weight banks.

Timing at SS
------------

Timing is at the slow corner with ideal clocks, the placement's wire estimate and the SDC's 5% derates and 20 ps of setup uncertainty.
The flow's placement step repairs slew, capacitance and fanout only, so these figures come before any timing repair.

.. list-table::
   :header-rows: 1

   * - clock
     - worst slack (ps)
     - total (ps)
     - failing endpoints
   * - ``clk``
     - -81.9
     - -7,459.5
     - 334
   * - ``cfg_clk``
     - +40.7
     - 0
     - 0

The worst hold slack is -6.5 ps at the fast corner, which the flow repairs after the clock tree.
The least periods are 759.9 ps for ``clk`` and 818.1 ps for ``cfg_clk``.

.. code-block:: text

   Endpoint                                                        Required  Actual  Slack
   mask_post.horizontal_g[2][1][6]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)     613.1   695.0  -81.9
   mask_post.horizontal_g[1][0][6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)     607.8   683.2  -75.4
   mask_post.horizontal_g[0][1][6]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)     624.8   694.1  -69.3
   array.column[3].unit.column_sum[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 609.7   676.1  -66.4
   array.column[5].unit.acc[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)        615.5   681.2  -65.7
   array.column[4].unit.acc[31]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)        618.1   682.9  -64.8

The worst path is logic, not wire: from ``mask_post.upsampled_f[2][5][3]`` it passes a NAND2, an OA21, a ripple of seven full adders and an OAI21 and AO21 carry step into the register of the feather's horizontal pass, 695 ps against a required 613 ps.
The column sums and accumulators of the array come next.
The floorplan's repair, which times without wires, swapped the threshold of 33,883 cells, most of them to RVT.
With a second placement seed the same settings gave -25.1 ps and -56 ps in total, so about 55 ps of the slack depends on the draw.

In a scratch copy, the flow's optional repair after placement (``place_repair_timing``) met setup at SS with +11.6 ps, by resizing 26,803 cells (14,735 of them to another threshold), replacing 774 buffers with 884 and adding 41 hold buffers, for 0.7% less cell area.
SLVT then takes 8,667 cells, 11% of the standard cells.
That step is not part of ``make place``, and the clock tree's own repair will repeat it.

Power grid
----------

A first grid with M8 straps 21.6 um apart gave an estimated drop of up to 19% on a trial netlist, because each M5 strap carried its current up to 10.8 um to the next M8 strap.
Each gap between the M6 pairs now holds an M8 strap of each net, and the macros have M5 straps every 1.8 um over their M4 supply pins.

On this placement, fed at the M9 supply pins, with every net toggling at 0.15 of the clock and the macros' power from their Liberty views (70 mW, against 37.5 mW in the limits), the worst drop is 13.3 mV on VDD and 12.9 mV on VSS (2.1%), and the mean drop 0.7 mV.
The worst points are the output cells of the blender's clock gates, which drive their whole register banks before the clock tree exists.
This is an estimate with a uniform activity and the flow's own layer resistances, not the sign-off analysis of the workload.

Findings
--------

The early sign-off check on the placed DEF passes ``lock``, ``placement`` (taps, all 69,846 cells), ``exceptions`` and ``constrained``.
Its ``sdc`` check fails only on ``scan_in`` and ``scan_out`` in ``func``, which the SDC budgets at 339 ps and no ``[[timing.port]]`` of the configuration covers.
With the chains stitched, these ports are judged now.

.. code-block:: text

   FAIL  sdc          19 of 21 items passed, 661 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.339] ns as written at SS)
           fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.339] ns as written at SS)

``constraints/func.sdc`` holds ``scan_en`` at 0 by case analysis, which the flow reads at every step, so the shift paths through the scan inputs are neither timed nor repaired for hold in layout.
The sign-off modes still judge them, and a flow SDC with ``scan_en`` free would let the repairs see them.

The scan scripts create the scan flops, the lockup latch and the scan-out buffers after the supply pins were connected, so the flow runs ``global_connect`` again after each scan step.

Not run: the clock tree, routing, timing repair in ``make place`` (its steps have none), the full sign-off, and a DRC of the grid's via arrays, whose cut pitches follow the closing notes but are unchecked.
The plan's regions and the scripted placement of the column registers are not applied.
