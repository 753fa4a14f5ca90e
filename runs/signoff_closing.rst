Closing sign-off run
====================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran once in a clean clone of commit c2700c4 with an empty build folder and an empty HOME.
It synthesized the RTL, ran the flow to GDS, wrote the hand-off views, ran the project's own checks on the final layout, ran the whole sign-off in both modes (``func`` and ``shift``) into build/signoff/whole, and read the views back against that run.
It took 71.5 minutes of wall time, of which the first 35 shared the 15 cores with a CI run of the same commit (runs/ci_parallel.rst).
runs/signoff.csv is the one this run wrote.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS hoc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   PASS  slack        36 of 36 items passed, 516 s
   PASS  mutants      2 of 2 items passed, 3023 s
   PASS  drc          3 of 3 items passed, 2876 s
           note: the deck ran on 77 of the die's 384 windows; --seed draws others
   VIEWS CHECK PASS

The project's own checks, in the same run:

.. code-block:: text

   PASS route: no router violation
   PASS slack: worst setup slack 7.78 ps in build/hoc/flow/reports/6_finish.rpt
   PASS slack: worst hold slack 9.58 ps in build/hoc/flow/reports/6_finish.rpt
   PASS outline: starting utilization 63.0%
   PASS pins: 244 east pins in the display pipe's order, north to south
   PASS slvt: 7445 of 79401 cells, 9.38%
   PASS chains: 16 chains of 1373 to 1374 flops
   PASS slices: 9984 scripted registers on their sites
   PASS clk: every clock pin within 375 ps
   PASS cfg_clk: every clock pin within 375 ps
   PASS neighbour ports: input_setup slack 11.86 ps at SS    (and the seven other figures)
   SCAN PASS: 16 of 16 chains shift
   xprop: XPROP PASS
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

signoff/pending is empty.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - dad0af6 (runs/signoff_first.rst)
     - c2700c4 (this run)
   * - setup slack, SS
     - +17.5 ps
     - +12.6 ps
   * - hold slack, SS and FF
     - +17.3 ps and +5.5 ps
     - +15.9 ps and +6.7 ps
   * - shift mode setup, SS
     - +599 ps
     - +614 ps
   * - ``clk`` mean arrival at SS (sign-off)
     - 327 ps
     - 356.0 ps
   * - clock skew, sign-off
     - 34.4 ps
     - 42.9 ps, of which about 15 ps is the SRAMs' lead on purpose
   * - neighbour port run, worst figure
     - input setup -13.54 ps at SS
     - input setup +11.86 ps at SS
   * - power at the workload, IR drop
     - 146.5 mW, 1.65%
     - 146.2 mW, 1.64% (11.5 mV)
   * - placed cells, cell area
     - 77,086, 13,981 um2
     - 79,401, 14,085 um2
   * - SLVT share
     - 12.81%
     - 9.38%
   * - hold buffers (``make hold-buffers``, FF)
     - 4,233, 337.0 um2
     - 6,077, 445.5 um2
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100%, 99.8% (99.2% and 98.8% by the design's own bench, which binds at a release)
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20

The changes between the two runs are the output stages' data enables, the tree's root delay, SRAM feeds and ``cfg_clk`` aim (runs/clock_tree_second.rst), and the bench's cycle counts and COLUMNS runs (runs/mutants_second.rst).

Not checked
-----------

- DRC ran on 77 of 384 windows, and 129,499 markers in 13 rules that the kit's stock blocks also break are not judged.
- Timing through the SRAMs rests on their typical-only views with a 10% derate, and their power is the configured figure.
- Gate-level simulation ran without delays, as the sign-off command runs it.
