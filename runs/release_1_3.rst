Release 1.3
===========

Release 1.3 is the block closed at 1.6 GHz (``clk`` 625 ps, ``cfg_clk`` 1,250 ps) on one layout that signs off at 1.6 GHz and at 1.475 GHz, a drop-in replacement for release 1.2 (commit 365b6e8).
Its ports, outline, pins, register map, ID, function, cycle counts and scan chains are those of release 1.2 (specification, Speed grade at 1.6 GHz).
Its RTL, model, case generator and testbench are release 1.2's, with ECO 1's patch set merged into the sources at commit 78ab5c8, so the RTL equals ECO 1's patched copy.
The layout is new: synthesized and laid out at 625 ps by the flow of release 1.2, with the settings unchanged.

Sources and constraints
-----------------------

The merge applied ECO 1's five patches to rtl/, model/, tb/, tests/cases/ and design.json, with ``patch --fuzz=0``.
The RTL, model, bench and cases came out equal to ECO 1's patched copy of release 1.2's build, the generator remakes all five locked cases byte for byte, and ``signoff lock`` passes on the new lock (50 files).
ECO 1's build left main with its CI steps.

Both grades come from one set of SDC files.
constraints/func.sdc and shift.sdc read the ``clk`` period in ps from ``CLOCK_PERIOD_PS`` and set ``cfg_clk`` to exactly twice it, and stop when it is not set.
``make`` gives it from ``GRADE`` (1600 by default, or 1475), and signoff/hoc_1600.toml and signoff/hoc.toml give it to each mode as a variable.
The period is an input of synthesis and of the floorplan, so a change of grade builds again.
Release 1.2's RTL laid out with the new constraints at 677.965 ps gave byte for byte the DEF of the old ones.

Trial and RTL
-------------

The trial (run record "Trial at 625 ps") synthesized and laid out release 1.2's RTL at 625 ps on the release floorplan, with scan, the clock gates, OCV and uncertainty in.
Release 1.2's layout timed at 625 ps misses by 29.7 ps in sign-off, with 169 endpoints in 26 groups, the worst from ``mask_tready``.
Synthesized and laid out at 625 ps, the same RTL has no failing endpoint placed or routed, placed timing is +20.6 ps at its worst, and sign-off slack, the neighbour port check at 625 ps, the SRAM inputs and the gate enables all pass.
So no path fails to cite for an RTL change, and no RTL was changed: the loop of the plan ends at its first trial, within 5% of the period.
The RTL of release 1.3 is frozen as it stands, at commit 78ab5c8, with coverage and mutants below.

Layout
------

The layout is the trial's run B, built again by ``make synth final``, with the flow settings of release 1.2.
The floorplan, the tree's aim (``TREE_LATEST_TARGET`` 385 ps, routed 375 ps), the SRAM lead (``TREE_MACRO_LEAD`` 20 ps), the threshold mix and the sizing were not changed, since every routed path class met its target with them.
Synthesis at 625 ps gave 14.2% SLVT cells against 10.2% at 677.965 ps, and after repair 18.38% of the cells are SLVT, under the 28% limit.
The routed repair stage (the scripted ECO on the routed database, flow/eco.tcl) found nothing to mend.

The floorplan check now holds the die and all 487 signal pin shapes of the layout, layer and box, to the table written from release 1.2's routed DEF (checks/pins_release_1_2.tsv, by ``make pin-reference``), and the starting utilization to at most 65%.
It was seen to fail once, on a copy of this layout's DEF with ``isp_tdata[5]`` moved up by 0.432 um:

.. code-block:: text

   reference: not in the layout: isp_tdata[5] M4 0.000 86.640 0.096 86.664
   reference: not in the table: isp_tdata[5] M4 0.000 87.072 0.096 87.096
   FAIL reference: 1 shapes of the table missing and 1 not in it

The starting utilization is 63.6% (the floorplan's 13,378.5 um2 of cells with scan and 8,426.9 um2 of macros in the core of 226.8 x 151.2 um), under the ceiling of 65% and outside release 1.2's 63% within 0.5%, which the check held until now.

.. image:: release_1_3.png
   :width: 480

Mutants and cases
-----------------

The mutant draws of seeds 0 to 8 on the frozen RTL are in run record "Mutant draws for release 1.3".
Seed 0, the sign-off's draw, catches 28 of 30 and 20 of 20 in control logic.
Seed 5 catches 21 of 30, and 22 of 30 with the new case ``pass_ends/mixed``, which catches 5/6; it stays under the bar of 26, and its survivors are listed there with their reasons.
The new case is read by the ``mixed`` run, because the bench already has the twelve runs that the sign-off allows; it holds the three tiles of ``mixed`` and a fourth.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are those of its closing run at 1.475 GHz (run record "ECO 1"), and release 1.3's those of its closing run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 1.475 GHz
     - release 1.3 at 1.475 GHz
     - release 1.3 at 1.6 GHz
   * - setup at SS, worst
     - +7.4 ps
     - +62.3 ps
     - +9.3 ps
   * - hold at SS and FF, worst
     - +19.7 ps and +5.9 ps
     - +18.7 ps and +3.5 ps
     - +18.7 ps and +3.5 ps
   * - neighbour input setup at SS
     - +11.92 ps
     - +60.92 ps
     - +7.95 ps
   * - SRAM clock gate enables, setup at SS
     - +93.2 ps
     - more than at 1.6 GHz
     - +86.7 ps
   * - ``clk`` registers' insertion at SS, and mean
     - 345.2 to 368.9 ps, 353.4 ps
     - 336.6 to 369.9 ps, 353.0 ps
     - the same
   * - SLVT share of cells
     - 9.80%
     - 18.38%
     - 18.38%
   * - standard-cell area
     - 13,852.4 um2
     - 13,910.9 um2
     - 13,910.9 um2
   * - placed cells
     - 74,796
     - 75,926
     - 75,926
   * - hold buffers, on scan hops
     - 1,509 and 93
     - 1,616 and 107
     - 1,616 and 107
   * - power in the workload
     - 83.21 mW
     - 82.65 mW
     - 89.48 mW
   * - leakage in the workload
     - 1.96 mW (sign-off run of the ECO 1 layout, power check)
     - 2.01 mW
     - 2.01 mW
   * - static IR drop
     - 1.30%
     - 0.91%
     - 0.98%
   * - starting utilization
     - 63.1%
     - 63.6%
     - 63.6%

The layout trades 58.5 um2 of standard cells and twice the SLVT share for the 53 ps.

Closing run
-----------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran in a clean clone of commit 9206aa3 with build/ empty, in 75 minutes.
The commits between 9206aa3 and the release commit change run records and documents only.
It synthesized, laid out and wrote the views (the DEF was byte for byte run B's of the trial), ran every own check, then the whole sign-off of signoff/hoc_1600.toml, the views check against that run, and the whole sign-off of signoff/hoc.toml:

.. code-block:: text

   PASS reference: die and 487 pin shapes as in checks/pins_release_1_2.tsv
   PASS slvt: 13953 of 75926 cells, 18.38%
   INSERTION DELAY PASS
   SCAN PASS: 16 of 16 chains shift
   PASS neighbour ports: input_setup slack 7.95 ps at SS
   PASS gate enables: 17 macro clock gates, worst setup slack 86.7 ps at SS (feature_mem.group[0].bank[2].memory.gate.gate/ENA)
   PASS hold buffers: 1616 of 1616 on constrained paths at FF, 107 on scan hops
   PASS scan hops: 21967 hops in 16 chains of 21983 scan flops, 285 cross a clock gate or an upper branch, at most 323
   xprop: XPROP PASS (exit 0, log build/xprop/xprop.log)
   figures: ... cell_area_um2=13911 ... power_mw=89.483 period_ns=0.625 setup_slack_ns=0.009293 hold_slack_ns=0.00348 ...
   SIGNOFF PASS hoc_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   VIEWS CHECK PASS
   figures: ... power_mw=82.649 period_ns=0.67797 setup_slack_ns=0.062258 hold_slack_ns=0.00348 ...
   SIGNOFF PASS hoc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both runs met their goals: power at most 97.6 mW and 90 mW, standard-cell area at most 14,545 um2, the die area of release 1.2, at most 40,816 and 41,808 cycles a tile, and a latency of exactly 6.
The equivalence check of the sign-off compared the routed netlist with the RTL with ``scan_en`` at 0, and 195 of its 67,593 compare points (``mask_post.blend_new`` and others) rest on 20,000 random cycles rather than a proof; ``make equiv`` with scan, among the own checks, passed too.
The sign-off's DRC ran on its default draw of 77 of the 384 windows, with no violation.

The hand-off views are those of the integration notes (section Hand-off views), with the SDC of both grades.
Timing models written at 677.965 ps from the same layout differed from those at 625 ps in four values of each, by at most 0.01 ps, so one pair of models serves both grades.

Release run
-----------

``signoff run signoff/hoc_1600.toml --release -j 8`` and then ``signoff run signoff/hoc.toml --release -j 8`` ran on the release commit ed0df8f, in the clone of the closing run brought up to that commit, where ``make synth final`` had nothing to do:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hoc_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hoc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

They took 25 and 30 minutes, and nothing was open.

DRC draws
---------

Beside the release runs, the sign-off's DRC ran with seeds 1 to 4 on the release layout (``signoff run signoff/hoc_1600.toml --only drc --seed N -j 3``), each on 77 windows, and every draw passed with no violation and the 13 stock rules unjudged.
With the closing run's draw, scripts/drc_windows.py counts 77, 127, 165, 192 and 209 distinct windows of the 384, so 175 windows were not checked.

CI
--

.ci/run passed 27 of 27 steps in 33.3 minutes in a clean clone of commit e0211a3 with HOME unset, alone on the machine.
The layout's grade is timed in the step ``timing`` and the 1.475 GHz grade in ``timing-1475`` after it in the same lane, 15 minutes each, and these two set the length of the run.

What failed and what was not checked
------------------------------------

- The first views run stopped on its own guard, which took the variable's name in a header comment of the constraints for a read of it (fixed in b5304e1). The guard had thus been seen to fail once.
- The first power run of the 1.6 GHz configuration failed, because the workload ran at the bench's 677.97 ps; signoff/hoc_1600.toml now passes 0.625 ns to the workload.
- The mutant draw of seed 5 stays below the bar of 26 (22 of 30), as run record "Mutant draws for release 1.3" explains.
- No RTL was changed, so the ready-input structure of R27 was not built, and the rule stands for any later change.
- The hold slack at FF (+3.5 ps) and the ``isp_`` input setup against the neighbours at 625 ps (+7.95 ps) are thin, though met.
- The SRAM timing and power rest on typical-only views and are estimates, and no simulation with SS or FF delays was run.
- 175 of the 384 DRC windows were not checked.
