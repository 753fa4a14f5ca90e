Detailed routing, routed repair and the first whole sign-off run
================================================================

These runs took the placed design of the clock tree trial through detailed routing, the routed repair, filler cells and the GDS merge (``make final``, 8 threads, 3.5 to 5 minutes for the whole flow from the netlist).
Each layout was judged with ``signoff run --only slack,electrical`` before the whole run.
Flow runs are numbered in the order they were made.

.. image:: route_first.png
   :width: 600

The picture is the routed layout of run 9, with fillers in grey.

Global route
------------

With the platform's 25% reserve on every layer, global routing overflowed by 1,459 tracks, only on the horizontal layers (M6 958, M2 281, M4 220) and mostly over the south row of feature banks, whose obstructions leave M6 as the only horizontal layer above them.
No gcell edge was short of real tracks.
The reserves are now set per layer at global route (25% on M2 for pin access, 20% on M3 and M4, 15% on M5, 10% on M6 and M7), which left 1,036 tracks of overflow, again with no edge short of real tracks.
The router's routability check on that database reported that the design will route, with its tightest area at 110% of what detailed routing fills with ease.
After the power grid gained M7 straps (run 8 onwards) the final overflow was 0.

Detailed routing
----------------

Detailed routing took 27 seconds and 8 passes, from 6,993 violations after the first pass to none.
Every later run also ended with no violation, in the route and in the routed repair (``checks/route_drc.sh``).

Findings and fixes
------------------

.. list-table::
   :header-rows: 1

   * - run
     - finding
     - fix
   * - 1 (ac96059)
     - sign-off: setup +15.2 ps, hold +3.9 ps, 52 scan-enable pins over the 320 ps slew limit (worst 391 ps, a column clock gate)
     - a 25% slew margin (run 2) only brought it to 35 pins at 370 ps; the cause was that the flow's SDC held ``scan_en`` at 0, and its repair passes over a constant net. The flow now leaves ``scan_en`` free (e51f72c)
   * - 3
     - sign-off: slew passes, setup +29.4 ps, hold +5.6 ps; ``isp_tvalid`` reaches logic with no port buffer
     - inputs that the port buffering passed over get a buffer at the resize step, and every port buffer is kept out of later repairs (af3974a)
   * - 2, 3
     - the routed repair measured timing with no parasitics: the timer takes extracted parasitics only from a SPEF
     - each extraction is written and read back (af3974a)
   * - 6 (af3974a)
     - routed hold +3.39 ps by the flow's extraction, under the 5 ps margin
     - the routed repair changed 1,184 cells, routed 2,318 nets again with no violation, and left setup +15.15 ps and hold +6.65 ps
   * - whole run 1 (78fc6e1)
     - see below
     - lockup latch and unread inputs listed (c3f6116); M7 straps in the grid (5d96ee1)

Runs 6 and 7 were made from different commits whose constraints differ only in form, and gave the same database after every stage, so the flow repeats exactly.

Whole sign-off run 1
--------------------

``signoff run signoff/hoc.toml -j 6`` on run 6 (commit 78fc6e1) took 61 minutes.
25 checks passed.
Three failed:

- structure: the scan lockup latch and twelve unread inputs, none of them listed under ``[[allow]]``.
- coverage: it passed (lines 98.1%, branches 96.1% at that commit), so its pending row had to go.
- drc: 603 markers of ``M6.W.2`` (M6 at most 0.64 um wide) and 111 of ``V7.M7.EN.1``, all at the power grid's via stacks from M5 to M8, whose M6 and M7 pads were as tall as the 1.6 um M8 strap. The grid now joins M6 to M8 through M7 strap pairs at the M5 pitch.

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 3417 s
           fail rule/M6.W.2: 603 of 'Max. vertical width of M6 : 640nm' at (148.26, 69.00) ...
           fail rule/V7.M7.EN.1: 111 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   PASS  slack        36 of 36 items passed, 1088 s
   PASS  ir           2 of 2 items passed, 2483 s
   figures: ... power_mw=144.85 period_ns=0.67797 setup_slack_ns=0.023298 hold_slack_ns=0.00648 ...

.. list-table::
   :header-rows: 1

   * - figure (whole run 1)
     - value
   * - setup at SS
     - +23.3 ps
   * - hold at SS and FF
     - +20.4 ps and +6.5 ps
   * - ``clk`` registers at SS
     - 296.8 to 339.3 ps, mean 317.5 ps
   * - ``cfg_clk`` registers at SS
     - 321.5 to 326.9 ps (the lockup latch 362.5 ps)
   * - power
     - 144.8 mW (workload run)
   * - static IR drop
     - 1.47%
   * - mutants
     - 27 of 30, 20 of 20 in control logic

Port timing against the neighbours' clock
-----------------------------------------

``make neighbour-ports`` times the stream ports with the neighbours' clock edge at 380 ps at SS, and at FF scaled as this block's tree scales.
On run 7 (clk mean 316.95 ps) input setup at SS missed by 0.09 ps.
The tree target was raised from 340 to 355 ps, but on run 9 the tree's own delay left room for no fifth root buffer, and the mean came to 327.25 ps.
There input setup at SS misses by 13.54 ps on ``mask_tready``, which reaches the enable of the mask output stage's clock gate, clocked 67 ps before the registers' mean.
The other seven figures pass (signoff/pending, ``neighbour_clock_ports``).

Not checked
-----------

The routed repair extracts with the kit's single set of rules for both corners, as sign-off does.
The flow's own drop estimate (uniform activity, 279 mW at SS) reads 5.3 to 5.7%; sign-off's, with the workload's power, reads 1.47%, and only the latter is judged.
