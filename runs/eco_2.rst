ECO 2
=====

ECO 2 (release 1.5) makes any write to MISMATCH clear it, answered OKAY whatever its strobes, and raises the ID to 0x484F4303 (interface, Registers and Where requests meet; specification, ECO 2).
It is made on the routed database of release 1.4 by changing wires and vias of M1 to M4 alone, with no cell added, removed, moved or resized.
Its prediction, from dry runs on copies of release 1.4 builds, was committed before this run (run record "ECO 2 prediction").

Function
--------

The patch set in eco/ (RTL, model, case generator, bench, design description and the case ``mismatch_clear/no_return``) is applied by ``make eco-sources`` to a copy in build/eco2/src with ``patch --fuzz=0``.
On that copy, in the closing run:

.. code-block:: text

   == eco-model        16 checks passed
   == eco-cases        eco-cases: edges8 full16 mixed no_return seam identical to the locked cases, and
                       edges8 full16 mismatch_clear/no_return mixed no_return pass_ends/mixed seam to the patched copy's
   == eco-sim          12 of 12 runs BENCH PASS
   == eco-sim-columns  mixed passes at COLUMNS 3 and 9
   == eco-locked       eco-locked: the locked bench fails 9 runs on the patched RTL, at ID reads alone

The locked bench on the patched RTL fails only where it reads the ID: 40 reads of ``ID reads 0x484f4303`` and 18 of ``register 0x0000 reads 0x484f4303, expected 0x484f4302`` in 9 runs, and no other error.
The patched bench's new steps ride in the ``no_return`` run, since the bench has the twelve runs that the sign-off allows; they check the clear at every phase of the write against ``clk``, against an event at each of the two edges of the write, during a core reset, in the first cycles after each reset, after 65,535 events and the ID after each reset.
On a patched RTL without the clear wired, with the gate enable missing it, with the event winning over it, or with a clear on any write, the patched bench failed.

Layout
------

``make eco-layout`` checked its start against eco/start_def.sha256 and reconnected the spares as dry run 12 had, with the same edit, byte for byte:

.. code-block:: text

   [INFO FLW-0970] start DEF .../start.def matches the closing run of release 1.4 (7000f7fc5e7f9f46...)
   [INFO FLW-0973] 30 spare cells reconnected, 26 nets routed again, 35 nets with a new branch, every cell in place
   [INFO DRT-0199]   Number of violations = 0.

The ECO's DEF hashes to e7365d73aa3c6ba6, that of dry run 12, so the ECO repeats exactly.
The picture shows the north-west of the die, around the register block: spare groups in green, the 30 reconnected cells in red, and the wires of the touched nets in blue.

.. image:: eco_2.png
   :width: 480

Prediction against result
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - prediction (dry run 12)
     - closing run
   * - spare cells used
     - 30 of 8 groups
     - 30 of 8 groups
   * - cells added, removed, moved, resized
     - 0
     - 0 (ECO script); 0, 0, 0, 0 (frozen check of both configurations)
   * - nets routed again, nets with a new branch
     - 26 and 35
     - 26 and 35
   * - nets changed
     - at most 63
     - 63 on M2, 62 on M3 and V2, 61 on M1 and V1, 40 on M4 and V3; 63 routed again by the frozen check (goal at most 63)
   * - layers changed
     - M1 to M4, V1 to V3
     - M1 to M4, V1 to V3 (``make eco-layers``: PASS); M5 to M9 and V4 to V8 unchanged
   * - slack of the clear at 625 ps, SS
     - +11.3 ps at the data pins, +21.4 ps at the gate's enables
     - the same (``make eco-timing``)
   * - worst setup and hold at 625 ps
     - +7.2 ps at SS, +4.1 ps at FF
     - the same; sign-off setup +9.6 ps, hold +4.9 ps at FF
   * - at 677.97 ps
     - setup +60.2 ps, the clear +64.3 ps
     - the same; sign-off setup +62.6 ps

Masks: M1, M2, M3, M4, V1, V2 and V3, seven, as the plan aimed.

Equivalence
-----------

``make eco-equiv`` proves the ECO netlist equal to the patched RTL with ``scan_en`` held at 0 (EQUIVALENT).
``make eco-equiv-release`` must show the ECO netlist unlike release 1.4's RTL. In the closing run and in CI of commit 8ea1296 it ran the default job against release 1.4's RTL, which ended ``INCONCLUSIVE (exit 2): no relation between the registers was found``; registers paired by name ended INCONCLUSIVE too ("unmatched registers", 40,532 registers without a partner), and mode reset from both resets on both clocks had not ended after 48 minutes and was stopped.
A later run of that last job, with the stream valids held and a budget of 3,000 s, ended INCONCLUSIVE at its budget ("no-ticks": the reset's ticks count only where one named clock drives every register).

The check now runs one job twice on the ECO netlist of the closing run (build/eco2/layout/final/hoc.v): mode reset from ``cfg_rst_n`` at 0, ``cfg_clk`` the only clock, ``clk``, ``rst_n``, ``scan_en`` and the three stream valids held at 0, the search ending at the first difference.
Two of ECO 2's differences lie in the register block on ``cfg_clk`` (the ID value and the response to a write of MISMATCH), and a difference found with inputs held is one of the block; the third, the clear of the counter in the blender on ``clk``, is out of this job's reach.

.. list-table::
   :header-rows: 1

   * - golden
     - netlist
     - hints
     - verdict
     - time
   * - patched RTL
     - ECO 2
     - patched synthesis
     - EQUIVALENT (exit 0), certificate accepted
     - about 1 min
   * - release 1.4's RTL
     - ECO 2
     - release 1.4's synthesis
     - NOT-EQUIVALENT (exit 1): ``axil_rdata[0]`` differs in frame 40
     - about 3 min
   * - patched RTL
     - release 1.4 (no ECO)
     - patched synthesis
     - NOT-EQUIVALENT (exit 1): ``axil_rdata[0]`` differs in frame 40
     - about 4 min
   * - release 1.4's RTL
     - release 1.4 (no ECO)
     - release 1.4's synthesis
     - EQUIVALENT (exit 0)
     - about 4 min

The first two rows are ``make eco-equiv-release`` (4.1 minutes, PASS), which CI of commit 0d1fbdd passed too. The last two ran the same job on release 1.4's routed netlist, an input on which the check must fail, and it fails at both steps: the patched RTL is then unlike the netlist, and release 1.4's RTL equal to it.
``axil_rdata[0]`` is ID bit 0, 0 in release 1.4 and 1 after ECO 2.
The same job with release 1.4's synthesis stages as hints for the patched RTL ended INCONCLUSIVE, so each golden takes its own synthesis' stages.
The witness that the tool reports is incomplete (only the last frame's inputs), and no waveform of the difference was simulated.

Scan shift
----------

The one change of ECO 2 that acts in shift mode is the test enable SE of the clock gate in front of the 16 MISMATCH counter flip-flops (``blender.count_gate``), which the ECO takes from the spare OR2 ``spare_02_06.or2`` of ``scan_en`` (net4184) and the clear.
``make eco-scan`` shifts every chain of the ECO netlist (build/eco2/layout/final/hoc.v, DEF e7365d73) with release 1.4's chain report, since the ECO keeps release 1.4's chains, and passed in 6 seconds:

.. code-block:: text

   scan: build/eco2/layout/final/hoc.v, 78560 instances, 21983 scan flops, 16 chains, 1502 shift cycles
   SCAN PASS: 16 of 16 chains shift

With the OR2's input A moved from ``scan_en`` to its group's tie-low in a copy of that netlist, an input on which the check must fail, the gate stays closed in shift and chain 0, which holds the counter, failed:

.. code-block:: text

       0   1374          0        1  true      none (128 of 128 bits differ from cycle 1374)  FAIL
   SCAN FAIL: 15 of 16 chains shift

``eco-scan`` is one of the ECO's checks (``make eco-checks``, and so ``make signoff``) and part of CI's ECO route step.

Sign-off
--------

``make signoff`` in the clean clone of commit c76bab6 went on from release 1.4 to ECO 2 and signed off both of its configurations on the ECO layout, with the patched copy as the design:

.. code-block:: text

   figures: ... cell_area_um2=14086 power_mw=88.99 period_ns=0.625 setup_slack_ns=0.009635 hold_slack_ns=0.004862
   SIGNOFF PASS hoc-eco2-1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   VIEWS CHECK PASS
   figures: ... cell_area_um2=14086 power_mw=82.19 period_ns=0.67797 setup_slack_ns=0.0626 hold_slack_ns=0.004862
   SIGNOFF PASS hoc-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check of both holds ports, pins, pin order, outline, clock tree, base layers and every wire and via of M5 to M9 and V4 to V8 unchanged (0 changes each), with cells added, removed, moved and resized 0 and 63 nets routed again.
Gate-level simulation of the patched bench, equivalence and the RTL check against the patched RTL, coverage and mutants (28 of 30, 20 of 20) pass; power is 88.99 mW at 1.6 GHz and 82.19 mW at 1.475 GHz, as release 1.4's, and the static drop 0.97% (VDD) and 0.85% (VSS).
The hand-off views of the ECO layout (build/eco2/layout/views, both grades' SDC) pass the views check against the 1.6 GHz run.
runs/signoff.csv holds both configurations' rows from this run (``--record``).

Closing run of commit 0d1fbdd
-----------------------------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` in a clean clone of commit 0d1fbdd, after the check against release 1.4's RTL got its verdict, built release 1.4 (DEF 7000f7fc, as before) and ECO 2 on it (DEF e7365d73, as before) and ended with exit 0 in 146 minutes: every own check of both, ``eco-equiv-release`` among them, both views checks, and all four configurations passed with the figures of the closing run of c76bab6, so that ``--record`` changed no row of runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS hoc_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   VIEWS CHECK PASS
   SIGNOFF PASS hoc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS eco-equiv-release: the same job proves the patched RTL equal and finds the ECO netlist unlike release 1.4's RTL
   SIGNOFF PASS hoc-eco2-1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   VIEWS CHECK PASS
   SIGNOFF PASS hoc-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release runs
------------

On the release commit 50a1937, in a clean clone with the closing run's build (ECO netlist and DEF e7365d73 as above), ``signoff run signoff/hoc_eco2_1600.toml --release -j 8`` and then ``signoff run signoff/hoc_eco2.toml --release -j 8`` ended with nothing open, in about 39 and 16 minutes:

.. code-block:: text

   PASS  frozen       16 of 16 items passed
   PASS  goals        12 of 12 items passed
   PASS  record       17 of 17 items passed
   figures: ... power_mw=88.99 period_ns=0.625 setup_slack_ns=0.009635 hold_slack_ns=0.004862
   SIGNOFF PASS hoc-eco2-1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... power_mw=82.19 period_ns=0.67797 setup_slack_ns=0.0626 hold_slack_ns=0.004862
   SIGNOFF PASS hoc-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

What failed or was not checked
------------------------------

- ``make eco-equiv-release`` shows the difference from release 1.4's RTL only with the core clock, the core reset and the stream valids held (above): the proofs on both clocks end INCONCLUSIVE, and the difference of the MISMATCH clear in the blender, on ``clk``, is not reached by this job. It is seen by the patched bench and by the locked bench on the patched RTL.
- The first release runs of the two ECO configurations on commit 50a1937 were stopped unfinished (25 and 19 checks ended, all passed); a second pair of runs ended SIGNOFF PASS (Release runs, above).
- The clear's slack is +11.3 ps at 625 ps, far under the plan's estimate of 90 ps, because the decode's existing products come late in the register block's cycle.
- The clock gate takes the clear on its test enable SE, not on ENA: every net of the enable's own cone within a hop runs above M4, and a chain to a point of it by the east edge moved untouched nets on M5 and M6 in a dry run. In shift mode SE is high from ``scan_en`` through the OR2 (Scan shift).
- No chain of strong buffers is needed at this placement, so the R31 chain was built only in dry run 4, which was refused.
