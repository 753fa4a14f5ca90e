ECO 1 (release 1.2)
===================

Release 1.2 is ECO 1 on the routed database of release 1.1 (commit ad3eae8). A pixel at depth 0, which the
ISP sends for a pixel without a depth return, is out of band whatever NEAR and FAR are, and the ID reads
0x484F4302 (specification, Input conversion; interface, ID). The RTL and scripts of release 1.1 are
unchanged, so ``make final`` rebuilds its database byte for byte, and ``make eco`` applies the patch set of
eco/ to a copy of the sources, synthesizes the copy, and runs the ECO script on that database. The plan and
its dry run are in the run record "ECO 1 prediction", committed before the layout run.

Prediction and result
---------------------

The layout run (``make eco``, build/eco1/layout) wrote a DEF equal byte for byte to the dry run's, and so
did the ECO stages of the closing run and of CI, each in a clean clone (sha256 b440317bcc1df6cf...).

.. list-table::
   :header-rows: 1

   * - figure
     - predicted (dry run)
     - measured (layout run and sign-off)
   * - gates added
     - 3 OR5x1, OR4x1, AND2x2 L, AND2x2 SL, NOR2x1, OA21x2, AO21x1
     - the same (cells_added 9, frozen check)
   * - cells moved or removed, fillers aside
     - 0
     - 0 (cells_moved 0, cells_removed 0, cells_resized 0)
   * - nets routed again
     - 31 (9 new, 4 that lose a pin, 18 that gain one)
     - 31 (nets_rerouted)
   * - fillers
     - 13 removed, 19 added
     - the same; the frozen check compares no fillers
   * - router violations
     - 0
     - 0
   * - setup, ``loader.convert_in_band`` (SS)
     - +17.9 ps (release 1.1: +22.5)
     - +17.9 ps
   * - setup, ``regs.axil_rdata[0]``, ``[1]`` (SS)
     - +134.8 ps, +138.0 ps (release 1.1: +164.5, +218.6)
     - the same
   * - hold of the three at FF
     - +32.6, +44.1, +38.5 ps (release 1.1: +32.6, +33.6, +26.7)
     - the same

The path slacks are those of the ECO's timing script (``make eco-timing``) on the flow's extraction.

A first frozen check, with the 13 removed fillers listed under except, failed on them as "names that match
no change": the check leaves fillers out. The list was dropped, with the reason in the configuration.
A first partial sign-off failed to read the netlist in its frozen, power and IR checks, because each new
gate drove a net of its own name (``Cannot add cell `\eco1_band_a1' because a signal with the same name
was already created``). The nets were renamed with ``_out``, with no change to cells, sites or wires.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (ECO 1)
   * - setup at SS, 5% OCV (WNS)
     - +7.4 ps
     - +7.4 ps
   * - hold at SS and FF
     - +19.7 ps and +5.9 ps
     - +19.7 ps and +5.9 ps
   * - power in the workload
     - 83.21 mW
     - 83.21 mW
   * - standard-cell area
     - 13,851.5 um2
     - 13,852.4 um2
   * - static IR drop
     - 1.30%
     - 1.30%
   * - DRC, LVS
     - pass
     - pass

The worst paths of the block are those of release 1.1, so its setup and hold figures do not move. The
nine gates add 0.9 um2 and 0.0001 mW. The new gates' own worst paths keep +17.9 ps of setup at SS (through
``eco1_band_a2``) and +32.6 ps of hold at FF.

Closing run
-----------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran from a clean clone of commit 1e67760 in 85 minutes. It
rebuilt release 1.1 (its DEF again equal to the closing run's, as the ECO script checks) and the ECO, and
ran both configurations and every own check on both layouts.

.. code-block:: text

   SIGNOFF PASS hoc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hoc-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   pass ports: 0 changes ... pass clock_tree: 0 changes ... pass placement: 0 changes
   figures: cells_added=9 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=31
   PASS eco-timing: setup and hold met at SS and FF in both modes
   SCAN PASS: 16 of 16 chains shift
   xprop: XPROP PASS
   Verdict: EQUIVALENT (exit 0)
   eco-cases: edges8 full16 mixed seam identical to the locked cases, no_return to the patched one

The own checks on the ECO layout gave the figures of release 1.1: no router violation, SLVT 9.80%, 16
chains of 1,373 to 1,374 flops, 9,984 slice registers on their sites, every clock pin within 375 ps,
neighbour input setup +11.92 ps at SS, gate enables +93.2 ps setup and +107.4 ps hold, 1,509 hold
buffers with 93 on scan hops, and 286 crossing hops. Coverage was 100% of lines and 99.8% of branches, and
the mutant bars 28 of 30 and 20 of 20, with the patched bench. The gate-level runs (24 of 24) include the
new case on the ECO netlist.

The views check of release 1.1 passed. That of release 1.2 failed on its own script, because the ECO's
sign-off report names the start DEF and the final DEF, and the script took any input named like a DEF
(``FAIL sign-off: build/signoff/eco1-whole/report.json names 2 inputs like *.def``). The script now looks
the handed-over DEF up by its path (commit b875945). Rerun on the same build, both views checks passed,
and the check failed as it should when given a path that the run did not read. CI in a clean clone with
HOME unset passed all 32 steps in 18.5 minutes beside the closing run.

Release run
-----------

Release 1.2 is commit 365b6e8, which records runs/signoff.csv from the closing run. The release run
(``signoff run signoff/hoc_eco1.toml --release -j 8``) on 365b6e8, in the clone of the closing run, ended
in 34 minutes with nothing open:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hoc-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Runs that must fail
-------------------

Each was run once and is kept as a make target.

- The new case on the RTL of release 1.1 (``make eco-new-case-on-release``) ends BENCH FAIL with 13 errors:
  four ID reads (``register 0x0000 reads 0x484f4301, expected 0x484f4302``), mask and comp errors on the
  four tiles with NEAR at 0 (0x70, 0x71, 0x73, 0x75, for example ``mask tile 0x75 (tile 5 of the case):
  63 beats differ``), and the display's count of checked tiles. The two tiles with NEAR above 0 pass.
- The locked bench on the ECO's RTL (``make eco-locked-bench-on-eco``) fails 8 of its 11 runs with 54 bench
  errors, all of them ID reads (14 of ``register 0x0000 reads 0x484f4302, expected 0x484f4301`` and 40 of
  ``ID reads 0x484f4302``). core_reset, tags and disable read no ID and pass. The backpressure run stops at
  its limit of 40 errors, so the locked bench did not check the rest of that run on the new RTL. The patched
  bench passes that run in full.
- The ECO netlist against the RTL of release 1.1 (``make eco-equiv ECO_EQUIV_RTL=release``) ends
  NOT-EQUIVALENT. With the synthesis hints every compare point was proved but three, which stayed undecided:
  the next states of ``loader.convert_in_band`` and of ``regs.axil_rdata[1:0]``. The search then found a
  trace of 16 frames to a difference at a feature bank's write data, which the in-band register feeds.
  Against the patched RTL the same netlist is EQUIVALENT.

The patched model remakes the four locked cases byte for byte (``make eco-cases``), and the case generator
needed a fixed table of seed indices so that adding a case would not move the seed of ``seam``.

Pictures
--------

New gates in red, their new nets in orange, the existing nets that they touch in blue, new fillers in
green (``make eco-picture``): the depth gates beside the in-band register, and the ID gates beside the read
response register.

.. image:: eco_1_depth.png
   :width: 480

.. image:: eco_1_id.png
   :width: 320

Not checked
-----------

- DRC ran on the sign-off command's windowed draw only, as for release 1.1.
- SRAM timing and power rest on typical-only views and are estimates.
- The sign-off's mutant draw (seed 0) has no mutant on the two changed lines. Draws of seeds 1 to 8
  (``signoff run signoff/hoc_eco1.toml --only mutants --seed N``) put one mutant there, the whole in-band
  term stuck at 0 (seed 1), which the cfg_reset run caught, and none on the ID constant. A mutant of the
  new ID constant was therefore never drawn, although the new case reads the ID after each of its resets.
- The draw of seed 5 catches 21 of 30 mutants over all modules, below the bar of 26, in two runs. Its nine
  survivors lie in logic that the ECO does not touch (sequencer, feature memory read data, array, mask
  post, loader, requantizer and blender), and none was proved equivalent. Seeds 0 to 4 and 6 to 8 meet
  both bars. The bench was not changed for this release, and the survivors were not analysed.
- The gate-level runs are the sign-off's, without cell delays. No simulation with SS or FF delays was run,
  and the timing at SS and FF rests on static timing.
- The bench runs the new case on the patched RTL and on both netlists, and CI runs it on the RTL only.
- The new case was not run in the four-state simulator, which runs the reset check alone.
