Clock tree and global route trial
=================================

This run took the current placement (``make place``, unchanged by this work) through the clock tree and global routing of commits 8798799 and bc9bb35 (``make cts grt``, 6 threads, about 55 s for the tree and 30 s for global routing).
Detailed routing was not started.

Clock tree
----------

The tree builder balances ``clk`` from a root buffer 5 um from the die centre, with a skew bound of 30 ps, LVT buffers, no inverters and the 220 clock gates of the netlist kept as they are.
Wire delay is estimated on M5.
The 17 SRAM clock pins are taken off the clock nets before the tree and put back afterwards, each through a buffer of its own on the net that feeds its nearest leaf buffer, so that the macros sit at the depth of the registers around them.

By itself the tree gave a mean insertion delay of 215.9 ps for ``clk`` and 136.3 ps for ``cfg_clk`` at SS (placement estimate, midway between early and late), far under the 380 ps of the neighbouring trees.
The rest is added as a chain of BUFx4 cells between the clock port and the root, about 24 ps each: five on ``clk`` and nine on ``cfg_clk``.
The chain is kept out of repair.

A macro pin loads about 25 fF, as much as a whole leaf net.
Hung straight on a leaf, the line buffer's two clock pins slowed that leaf by 35 ps, so each pin now has a BUFx12f of its own.
The macros are still the latest sinks, 16 ps after the mean.
With a step of 24 ps at the root and the latest pin 16 ps after the mean, the mean is aimed at 355 ps rather than 370, and the latest pin lands at 369.6 ps.
One more root buffer would put it at 394 ps.

Timing repair
-------------

After the tree the constraints are read again with propagated clocks, and the port budgets follow the new mean arrival.
Setup then failed by 167.0 ps at the enable of ``blender.count_gate``, because the clock gates are clocked near the top of the tree, about 90 ps before the registers behind them, and the enable loses that time.
Setup repair at SS with a 10 ps margin closed it.
Hold repair at SS and FF with a 5 ps margin then added 4,151 buffers, and setup repair 57 more.
The worst ends were scan inputs, where neighbouring flops of a chain can hang on branches behind different clock gates.
These paths carry no data in ``func`` mode, but their hold counts for scan shift.
The repair at global routing added 1,591 more.

Results
-------

Timing is at SS and FF, with 5% derates and the uncertainties of the constraints.
After the tree it uses the placement estimate, and after global routing the global routes.
Insertion delay comes from ``checks/insertion_delay.tcl`` (``make insertion-check``), which reads the DEF of the tree in OpenROAD with the SS libraries and its own placement estimate.
That estimate puts the ``clk`` mean 7 ps later than the flow's own (353.6 against 346.7 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - placement, ideal clocks
     - tree, before repair
     - tree, after repair
     - global route
   * - WNS at SS (ps)
     - +22.3
     - -167.0
     - +20.3
     - +11.7
   * - TNS at SS (ps)
     - 0
     - -2,034.4
     - 0
     - 0
   * - worst hold at SS (ps)
     -
     - -38.8
     - +8.2
     - +18.9
   * - worst hold at FF (ps)
     - -12.0
     - -30.3
     - +5.1
     - +3.3
   * - ``clk`` insertion at SS, min to max (mean) (ps)
     - ideal
     - 346.7 mean (flow estimate)
     - 343.0 to 369.6 (353.6)
     -
   * - ``clk`` spread (ps)
     -
     -
     - 26.6
     -
   * - ``cfg_clk`` insertion at SS, min to max (mean) (ps)
     - ideal
     - 363.2 mean (flow estimate)
     - 360.3 to 367.3 (363.5)
     -
   * - ``cfg_clk`` spread (ps)
     -
     -
     - 7.0
     -
   * - hold buffers added
     -
     -
     - 4,208
     - 1,591 (5,799 in all)
   * - global-route overflow
     -
     -
     -
     - 1,474 tracks on 1,394 gcell edges
   * - instances, cell area
     - 77,689, 21,948 um2
     -
     - 83,268, 22,651 um2
     - 84,860, 22,863 um2

The overflow is counted against the router's adjusted capacity, every overfull edge still has free tracks, and no part of the die is over 100% of what detailed routing can fill.
Most of it lies on M6 (1,107 of 1,585 tracks in the first pass).
The global-route timing column comes from a second session that routed the design again, which found 1,459 tracks of overflow.

.. code-block:: text

   clk: 21690 clock pins, max 369.6 ps (weight_mem.bank[2].memory.macro/clk), min 343.0 ps (array.column[5].unit.window[14]$_DFF_P_/CLK), mean 353.6 ps, spread 26.6 ps
   PASS clk: every clock pin within 380 ps
   cfg_clk: 311 clock pins, max 367.3 ps (regs.read_address_held$_DFFE_PP_/CLK), min 360.3 ps (scan_lockup_latch/CLK), mean 363.5 ps, spread 7.0 ps
   PASS cfg_clk: every clock pin within 380 ps
   INSERTION DELAY PASS

   array.column[3].unit.column_sum_vector[12]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  983.20  971.54   11.66 (MET)
   array.column[6].unit.column_sum[15]$_DFF_P_/SI (SDFHx2_ASAP7_75t_R)  355.63  374.50   18.87 (MET)
   array.column[7].unit.weight_copy[46]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  226.95  230.29    3.34 (MET)

The last three lines are the worst setup path at SS and the worst hold paths at SS and FF after global routing.

The check failed as it should on two bad inputs.
With a limit of 100 ps on the same DEF it reported every pin of both clocks over the limit, and on the placed DEF it found no tree:

.. code-block:: text

   FAIL clk: 21690 clock pins over 100 ps, the latest weight_mem.bank[2].memory.macro/clk at 369.6 ps
   FAIL cfg_clk: 311 clock pins over 100 ps, the latest regs.read_address_held$_DFFE_PP_/CLK at 367.3 ps
   INSERTION DELAY FAIL

   FAIL clk: no clock tree, the port drives 8933 pins
   FAIL cfg_clk: no clock tree, the port drives 27 pins
   INSERTION DELAY FAIL

``make place`` with the new settings gave a placed database identical to the one before (same checksum of 3_5_place_dp.odb).

Open items
----------

The ``clk`` mean is 16 ps under the 370 ps that the specification aims at, so port timing is about 26 ps optimistic against the neighbours' 380 ps.
A finer last step at the root, or macro pins nearer the mean, would close part of that.
The hold buffers are 7% of the instances.
Not run: detailed routing, extraction and every sign-off check, the ``shift`` mode, equivalence after the repairs (setup repair rebuilt 150 cones of logic), the layout target check on the tree's DEF, and the insertion check on extracted parasitics.

Rerun on the current netlist
----------------------------

A clean-checkout run of CI on commit 565df2a synthesized the current RTL afresh, and the same tree then failed the insertion check:

.. code-block:: text

   clk: 21690 clock pins, max 389.0 ps (mask_post.store_low.macro/wclk), min 354.6 ps, mean 363.1 ps, spread 34.3 ps
   FAIL clk: 46 clock pins over 380 ps, the latest mask_post.store_low.macro/wclk at 389.0 ps

The root-delay loop stopped only once the mean had passed its target less half a buffer, so it could end half a buffer (12 ps) past 355 ps, and the sinks reach 26 ps after the mean.
It now adds a buffer only while the mean stays at or under the target, with a first step of 24 ps taken as known, and the target is 340 ps.
On a fresh netlist of the same RTL (commit cfa5581, unchanged since), with the settings of commit 01b64d5 (``make synth place cts grt insertion-check``, 8 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - CI run, target 355
     - rerun, target 340
   * - clk insertion at SS, min to max (ps)
     - 354.6 to 389.0
     - 330.0 to 365.1
   * - clk mean (ps)
     - 363.1
     - 339.2
   * - cfg_clk insertion at SS, min to max (ps)
     - 339.3 to 346.3
     - 314.7 to 321.7
   * - setup at SS after global route (ps)
     -
     - +8.98
   * - global-route overflow (tracks)
     -
     - 1,459 on 1,399 gcell edges

The mean now lies about 41 ps under the neighbours' 380 ps, so port timing against their trees stays open (review R13).

The stage slack check (``checks/stage_slack.sh``), which CI runs on the global-route report, passed at +8.98 ps, and failed as it should on the tree's report from before its repair (``FAIL slack: worst setup slack -160.60 ps``) and on a missing report.
