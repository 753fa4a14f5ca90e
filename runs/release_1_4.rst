Release 1.4
===========

Release 1.4 is release 1.3 laid out again at 625 ps with spare cells and a revision field that metal alone can change, so that a later change of function needs no new base layers.
It signs off at 1.6 GHz and at 1.475 GHz on one layout and is a drop-in replacement for release 1.3 (commit ed0df8f): ports, outline, every pin's layer and position, register map, ID 0x484F4302, function, cycle counts and the 16 scan chains are unchanged (specification, Spare cells and revision field).

RTL
---

Two wrappers are added, one module a file: ``hoc_spare_group`` (15 kit cells on their own tie, outputs open, the flop on ``clk``) and ``hoc_metal_id`` (eight tie pairs, one a bit of ID bits 7:0).
The top instantiates 87 groups, ``spare_CC_RR`` on a grid of 12 x 8 points; the nine points under macros whose rows the other groups still reach are left out, as the floorplan script's own count of the rows reports.
Each kit cell is marked keep, since synthesis otherwise removes a cell whose outputs are open, and the register block takes ID bits 7:0 from ``regs.metal_id``.
Behavioural models of the 13 kit cells in sim/kit serve the project's own simulation and lint.

The netlist of the closing run is equivalent to release 1.3's RTL (``make equiv`` with ``EQUIV_RTL`` the RTL of commit ed0df8f and scan held at 0: EQUIVALENT, on a build identical to the closing run's), so the change is function-neutral.
The locked bench passes unchanged in both configurations.
Coverage is 100% of lines and 99.8% of branches (99.2% and 98.8% by the design's own bench), with no exclusion, and the mutant draw of seed 0 catches 28 of 30 and 20 of 20 in control logic.
A mutation entry that kept ``hoc_spare_group`` out failed the mutant check with "the design has 0 instances of this module": the draw reads the RTL as Yosys does, which drops a module with no outputs, so no mutant can fall in a group and no entry is written (design review, R33).

Layout
------

Synthesis and the first floorplan step hold every spare and revision cell with dont_touch, the floorplan step before the flow's tie repair, which then leaves the 87 group ties with their 27 loads each (RSZ-9924).
Before global placement the spare script places each group at the free sites nearest its grid point, widest cell first, and fixes it, after the slices and taps; it checks that every row lies within 20 um of a group centre.
After global placement the eight revision pairs are fixed side by side beside their loads, at (45.7, 134.2) um.
The scan swap skips the spare flops, which stay on no chain, and the tree build frees them, since it stops on a dont_touch sink, and holds them again after it.
The starting utilization is 64.0% (release 1.3: 63.6%).

The first layout of the new RTL missed two targets, and each was traced to its cause before the next run:

.. list-table::
   :header-rows: 1

   * - layout
     - miss
     - cause
     - change
   * - first, flow of release 1.3
     - SLVT 33.47% of 78,242 cells (limit 28%)
     - the hold repair after the tree had to win setup back from its 1,490 hold buffers and sized all cells together, swapping 16,304 to SLVT; release 1.3's hold repair needed no such step
     - hold repair after the tree without threshold swaps (commit 2422545): SLVT 23.02%
   * - second
     - inputs against the neighbours' clock -0.48 ps at SS (``mask_tready`` to ``mask_post.stream_beat[2]``)
     - the routed trim of the tree stopped at the store_low macro pin, 374.8 ps, 27 ps after the registers' mean of 348.0 ps: its clock gate found no feed in its window within 60 um once the spare flops joined the tree
     - macro feeds within 150 um (commit 94779f4): the gate takes a feed 123.7 um away, the trim brings the mean to 355.3 ps, and the inputs meet the neighbours' clock with +9.74 ps

Three other attempts on the second miss failed and were dropped: a wider reach of 80 um found no better feed; a routed setup margin of 9 ps left the path alone, since the block's own constraints time the inputs at its mean arrival and see ample slack there; and a routed repair with the inputs timed against the neighbours' edge gave one edge to both corners of the flow's session, so the fast corner read false misses of 104 ps and the repair broke an internal path (-74.6 ps).
With the last settings the routed layout needed no repair at all (routed setup +6.8 ps, hold +5.4 ps in the flow), as in release 1.3, and SLVT is 14.15%.

.. image:: release_1_4.png
   :width: 480

Closing run
-----------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` in a clean clone of commit c76bab6 built the layout again; its DEF hashes to 7000f7fc5e7f, as the dry runs' start did.
The project's own checks all passed:

.. code-block:: text

   PASS route: no router violation
   PASS slack: worst setup slack 6.77 ps in build/hoc/flow/reports/6_finish.rpt
   PASS outline: starting utilization 64.0%, at most 65%
   PASS reference: die and 487 pin shapes as in checks/pins_release_1_2.tsv
   PASS slvt: 11118 of 78546 cells, 14.15%
   PASS chains: 16 chains of 1373 to 1374 flops
   PASS slices: 9984 scripted registers on their sites
   PASS clk: every clock pin within 375 ps
   SCAN PASS: 16 of 16 chains shift
   PASS neighbour ports: input_setup slack 9.74 ps at SS
   FIGURE hold_buffers 2468
   FIGURE hold_buffers_scan 78
   xprop: XPROP PASS
   PASS spares reach: 78546 cells within 20.0 um of a complete group
   PASS spares chains: no spare or revision cell among 21984 chain entries
   SPARES PASS

and the sign-off of the 1.6 GHz configuration:

.. code-block:: text

   figures: ... cell_area_um2=14086 power_mw=88.989 period_ns=0.625 setup_slack_ns=0.009869 hold_slack_ns=0.004411
   SIGNOFF PASS hoc_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   VIEWS CHECK PASS

Release 1.3 against release 1.4
-------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.3
     - release 1.4
   * - setup at SS, 625 ps
     - 0
     - +9.3 ps
     - +9.9 ps (``mask_tready`` to ``stream_finish``)
   * - hold at FF
     - 0
     - +3.5 ps
     - +4.4 ps (``isp_tuser[2]`` to ``loader.in_user[2]``)
   * - inputs against the neighbours' clock at 625 ps
     - 0
     - +7.95 ps
     - +9.74 ps
   * - power at 1.6 GHz
     - 97.6 mW
     - 89.48 mW
     - 88.99 mW
   * - static IR drop, VDD and VSS
     - 3%
     - 0.98%
     - 0.97% and 0.85%
   * - standard-cell area
     - 14,545 um2
     - 13,910.9 um2
     - 14,086 um2
   * - SLVT share
     - 28%
     - 18.38%
     - 14.15%
   * - clock insertion at SS
     - 380 ps (aim 375)
     - 336.6 to 369.9 ps
     - ``clk`` 332.5 to 374.6 ps (mean 355.3), ``cfg_clk`` 353.2 to 357.8 ps
   * - SRAM clock gate enables
     - 0
     - +86.7 and +90.6 ps
     - setup +72.4 ps at SS, hold +84.1 ps at FF
   * - hold buffers, on scan hops
     - 2,500 and 323
     - 1,616 and 107
     - 2,468 and 78
   * - starting utilization
     - 65%
     - 63.6%
     - 64.0%
   * - spare groups, revision pairs
     - every cell within 20 um
     - none
     - 87 groups, worst distance 19.0 um; 8 pairs side by side reading 0x02

Hold at FF and the inputs against the neighbours, the two thin margins of release 1.3, both grew.
The hold buffers rose to 2,468, 32 under their bound; the spare flops add 87 sinks to the tree and the macro feeds changed.

Release runs
------------

On the release commit a820bd0, which adds the closing run's records, ``signoff run signoff/hoc.toml --release`` and ``signoff run signoff/hoc_1600.toml --release`` both ended SIGNOFF PASS with 29 passed and nothing open.
The first 1.6 GHz release run was killed by the kernel for memory while two other sign-off runs and an equivalence proof shared the machine, and was run again alone.
CI (``make ci``) passed 31 of 32 steps in a clean clone of commit 8ea1296; the step that failed is ECO 2's check against release 1.4's RTL (run record "ECO 2").

What failed or was not checked
------------------------------

- The first layouts missed SLVT (33.47%) and the inputs against the neighbours' clock (-0.48 ps); both causes are above, with the three attempts that did not serve.
- Hold buffers are 2,468 against the bound of 2,500, the nearest of the figures to its limit.
- The sign-off's DRC ran its own draw of windows; no further seeds were drawn for this layout.
- SRAM timing and power rest on typical-only views, as in every release; no simulation with SS or FF delays was run.
