Static IR drop: sign-off against the flow's estimate
====================================================

The whole sign-off run on commit dad0af6, on the layout of flow run 9 (runs/route_first.rst), read a static drop of 1.65% (11.5 mV) on VDD at the workload's 146.5 mW, at TT and 0.7 V.
The flow's final report on the same layout read 5.58% (35.1 mV) at 297 mW, at SS and 0.63 V, and an earlier flow run had read 5.3 to 5.7% at 279 mW.
The drops differ by 3.4 times, while the power differs by 2 times.
To find out why, the routed DEF was analysed again with ``analyze_power_grid``, one setting changed at a time.
Unless a row says otherwise, OpenROAD did the analysis, as the sign-off command does.
Where the flow's own figure had to be reproduced, the router's analysis was run on the same inputs.

Lines read
----------

.. code-block:: text

   sign-off, ir check
     drop/VDD  1.6454 % (at most 3), 11.5 mV at mask_post.store_low.macro (224.77, 139.248)
     drop/VSS  1.2157 % (at most 3), 8.51 mV at mask_post.line_buffer.macro (192.046, 139.248)
     note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 11 pin shapes on M9
   sign-off, power check
     146.5 mW on the run test=workload, mode func, corner TT (macros 106.8 mW)
   flow, final report of run 9
     Corner: slow   Total power: 2.97e-01 W   Supply voltage: 6.30e-01 V
     VDD  Worstcase IR drop: 3.51e-02 V   Percentage drop: 5.58 %
     VSS  Worstcase IR drop: 3.58e-02 V   Percentage drop: 5.68 %

The flow was run twice more while this work went on, and those runs overwrote the flow's report.
They read 277 mW with 5.51% and 5.61%, and then 289 mW with 5.68% on VDD and 5.24% on VSS.

Method
------

Each controlled run reads the LEFs of the flow and the DEF that the sign-off run judged.
It sets the resistance of every layer in the database and the power of every instance, with no Liberty loaded, so no other power is added.
It then analyses one net.
With the sign-off's sources, the block pins become wires and their boxes become the net's only pin, as the sign-off's own script does.

.. code-block:: tcl

   dict for {layer ohms} $ohms { [$tech findLayer $layer] setResistance $ohms }
   set_pdnsim_net_voltage -net VDD -voltage $volts
   foreach inst [$block getInsts] { set_pdnsim_inst_power -inst [$inst getName] -power ... }
   analyze_power_grid -net VDD -voltage_file VDD.voltage.csv

Three sets of instance power were used:

- the workload's, taken from the sign-off run's IR script (146.5 mW at TT)
- the flow's default activity, from ``report_power`` on the same DEF with the flow's SDC and SPEF, the SS libraries and no activity set (289.4 mW, against the flow's own 297 mW)
- scaled copies of the workload's, for the reachable activity below

The sign-off's resistances are 0.401 ohm/sq on M7, M8 and M9.
The flow's M8 and M9 values are what ``set_layer_rc`` leaves in the database: the per-length value times the layer's 0.04 um minimum width, 0.336 and 0.356 ohm/sq.
M1 to M7 and every via are the same in both.

Causes
------

Supply and corner.
The flow analyses SS at 0.63 V and divides by 0.63 V.
At equal power this gives 11% more current and a 10% smaller base, so the percentage is 1.23 times higher (run A3).
This alone takes the drop further than the power ratio.

Power and where it is drawn.
With no activity set, the flow's power is 289 mW at SS, of which 220 mW is in standard cells (116 mW in the array).
In the workload the standard cells draw 39.7 mW, and 73% of the power is in the 14 macros: 69.3 mW of Liberty clock-pin power and 37.5 mW of ``macro_mw``.
At equal total power the two spreads give almost the same worst drop (run A5 against A1), but in different places.
The workload's worst drop is at the mask store in the north-east corner, east of the last VDD strap on M9 (x 211.96 to 213.56 um).
The default activity puts its worst drop in a row band across the array near y = 80 um, worst at the west edge.
Doubling the power doubles the drop (run A6).

Layer resistance.
The flow's lower M8 and M9 values reduce the drop by 2 to 5% (runs A2 and A8), so they are not a cause.

Source points.
Both analyses feed each net over its M9 pin shapes along their whole length.
While the net has pins, ``-source_type`` FULL, STRAPS and BUMPS give the same result, and the flow's report shows no bump pattern.
The default bump pattern (70 um bumps at a 140 um pitch, one in three) applies only once the pins are removed, and then reads 158 mV.
Neither analysis did that.

The analysis tool and the final report's corners.
On identical inputs the router's analysis reads 10% above OpenROAD's in the sign-off case and 14% above it in the flow case, and up to 27% above it at single hot spots (runs R1 and R2).
With only the SS libraries loaded, the router computes 285 mW and 27.1 mV from the default activity (run R3).
With both corners loaded, as the final report has them, it computes 294 mW and 35.1 mV (run R4), which reproduces the flow's figure.
Total power rises by 3%, but some array cells in the hot row band get up to 1.6 times more power.
For example, ``array.column[3].unit._2583_`` went from 56 to 90 uW on the later layout, where the same effect raised 26.2 mV to 35.8 mV.

In short, the percentage grows 1.23 times for the supply, 1.94 times for the default activity's 289 mW, and 0.98 times for M8 and M9, which gives 3.88% in OpenROAD.
The router's analysis then adds 1.14 times, and the two-corner power 1.26 times, which gives 5.57%.

.. list-table::
   :header-rows: 1

   * - run
     - power
     - supply
     - M8/M9 (ohm/sq)
     - analysis
     - VDD worst
     - where
   * - sign-off ir check
     - workload, 146.5 mW
     - 0.7 V
     - 0.401
     - sign-off
     - 11.52 mV, 1.65%
     - mask store (224.8, 139.2)
   * - A1
     - workload, 146.5 mW
     - 0.7 V
     - 0.401
     - OpenROAD
     - 11.52 mV, 1.65%
     - mask store
   * - A2
     - workload, 146.5 mW
     - 0.7 V
     - 0.336/0.356
     - OpenROAD
     - 10.93 mV, 1.56%
     - mask store
   * - A3
     - workload, 146.5 mW
     - 0.63 V
     - 0.401
     - OpenROAD
     - 12.80 mV, 2.03%
     - mask store
   * - A4
     - macros only, 106.8 mW
     - 0.7 V
     - 0.401
     - OpenROAD
     - 11.42 mV, 1.63%
     - mask store
   * - A5
     - default activity scaled to 146.5 mW
     - 0.7 V
     - 0.401
     - OpenROAD
     - 11.30 mV, 1.61%
     - array band, west edge (5.5, 80.7)
   * - A6
     - default activity, 289.4 mW
     - 0.7 V
     - 0.401
     - OpenROAD
     - 22.32 mV, 3.19%
     - array band, west edge
   * - A7
     - default activity, 289.4 mW
     - 0.63 V
     - 0.401
     - OpenROAD
     - 24.80 mV, 3.94%
     - array band, west edge
   * - A8
     - default activity, 289.4 mW
     - 0.63 V
     - 0.336/0.356
     - OpenROAD
     - 24.42 mV, 3.88%
     - array band, west edge
   * - R1
     - workload, 146.5 mW
     - 0.7 V
     - 0.401
     - router
     - 12.66 mV, 1.81%
     - mask store
   * - R2
     - as A8
     - 0.63 V
     - 0.336/0.356
     - router
     - 27.9 mV, 4.43%
     - array band
   * - R3
     - computed by the router, SS only, 285 mW
     - 0.63 V
     - 0.336/0.356
     - router
     - 27.11 mV, 4.30%
     - array band, west edge (5.8, 80.7)
   * - R4
     - computed by the router, both corners, 294 mW
     - 0.63 V
     - 0.336/0.356
     - router
     - 35.06 mV, 5.57%
     - array row band (184.2, 71.5)
   * - flow's final report
     - 297 mW
     - 0.63 V
     - 0.336/0.356
     - router
     - 35.1 mV, 5.58%
     -

Reachable activity
------------------

The workload is the block's sustained mode, but the sign-off's power is averaged over the whole bench run of 226,047 cycles.
The array computes in 160,864 of them (four tiles of 40,216 cycles).
In the rest the weights load, the first ISP tile loads and the last tile is displayed.
In an unbroken stream of tiles the array is busy in 98% of the cycles, so the standard cells draw up to 1.4 times the figure.
The bench's weights are random, and the array's pins average 0.14 transitions a cycle over the run, against about 0.5 for random data.
The pixel streams run at one beat in 5.1 cycles on average and can burst at one beat a cycle.
The macros' power is the same in every mode, because it is clock-pin power plus the fixed ``macro_mw``.
The default activity, at 5.5 times the workload's standard-cell power and at SS, is beyond anything the block can reach.

All rows below use the sign-off's settings.
Figures at 0.63 V keep the TT powers, which overstates the standard cells by about 15%.

.. list-table::
   :header-rows: 1

   * - run
     - standard-cell power (macros 106.8 mW in every row)
     - total
     - VDD worst at 0.7 V
     - at 0.63 V
     - where
   * - A1, workload
     - 39.7 mW
     - 146.5 mW
     - 11.5 mV, 1.65%
     - 12.8 mV, 2.03%
     - mask store
   * - B1, unbroken tile stream
     - all cells x1.4
     - 162.4 mW
     - 11.6 mV, 1.65%
     - 12.8 mV, 2.04%
     - mask store
   * - B2, as B1 with random data
     - clock tree x1.4, other cells x3.5
     - 221.4 mW
     - 12.6 mV, 1.80%
     - 14.0 mV, 2.22%
     - channel between the mask store macros (214.3, 144.4)
   * - B3, as B2 with the pixel streams at one beat a cycle
     - as B2, blender and mask_post cells x7
     - 244.7 mW
     - 15.7 mV, 2.24%
     - 17.4 mV, 2.77% (router: 21.6 mV, 3.43%)
     - same channel
   * - B4, beyond reach
     - all cells x3
     - 226.0 mW
     - 18.6 mV, 2.66%
     -
     - same channel
   * - B5, beyond reach
     - all cells x5
     - 305.5 mW
     - 28.5 mV, 4.07%
     -
     - same channel

VSS reads 8.51 mV (1.22%) at the workload and 11.0 mV (1.57%) in B2.
B4 and B5 also scale the clock tree, which cannot draw more than its full-rate power.

The grid meets the sign-off's limit (3% of 0.7 V, 21 mV) at every activity the block can reach, with 15.7 mV in B3, or 19.4 mV by the router's analysis.
It needs no strengthening for sign-off.
The specification sizes the grid for 3% of 0.63 V (18.9 mV).
B3 stays under that by the sign-off's analysis (17.4 mV), but it is over by the router's (21.6 mV).
Margin is therefore thin only for the most pessimistic case.
The place where margin is thinnest is the north-east corner.
There the three ``fakeregfile_64x64`` macros draw 9.6 mW each, and ``store_low`` lies east of the last VDD strap on M9.
The standard cells in the 8 um channels between these macros sit on top of the macros' current.

If more margin is wanted, one more VDD strap on M9 along each side edge is the cheapest change.
It was tried on a copy of the layout: straps 1.6 um wide centred at x = 10.0 and 225.6 um, each a supply pin, with a via stack at each of the 28 VDD straps on M8.
This gave 8.0 mV (1.14%) at the workload and 13.1 mV (1.88% of 0.7 V, 2.09% of 0.63 V) in B3.
The router's analysis gave 18.6 mV (2.96% of 0.63 V) in B3.
The east strap leaves 0.44 um to the VSS strap at x = 222.76 to 224.36 um.
The grid script would need a second M9 stripe set, because the copy's straps were added to the database directly.

Not checked
-----------

- No simulation measured the reachable activity. The factors of 1.4, 3.5 and 7 are estimates from the bench's schedule and activity.
- Glitch power is left out, as it is in sign-off.
- The workload's power at SS was not computed. The 0.63 V rows keep the TT powers.
- Two causes were seen but not traced: why the router's analysis reads 10 to 27% above OpenROAD's on the same inputs, and why its default activity gives array cells more power when both corners are loaded.
- The edge straps of the trial were neither checked against the design rules nor built by the grid script.
- Dynamic drop and current density (electromigration) were not analysed.
- The controlled runs are on the layout of flow run 9. The two later flow layouts were checked only for the two-corner effect: 26.2 mV with SS alone and 35.8 mV with both corners.
- The macros' power is their Liberty power plus ``macro_mw``, both estimates. The drop in the north-east corner follows it: the macros alone give 11.4 mV.
