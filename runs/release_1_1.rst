Release 1.1
===========

Release 1.1 is commit ad3eae8.
It puts a clock gate in front of each of the 17 SRAM clock pins and stitches the scan chains again by clock branch once the tree is built, and it changes no function, port, outline or target of release 1.0 (commit fc2ea61).
The reasons are the 67.45 mW that the 17 pins drew in the workload of release 1.0, toggling in every cycle whether the macro was accessed or not (run records "Static IR drop: sign-off against the flow's estimate" and "Macro clock gating, duty and predicted power"), and the 4,320 of its 6,077 hold buffers that sat on scan hops between chain neighbours on different clock branches (run record "Clock tree aimed at the neighbours' arrival, and the port run of R13").
The testbench and its cases are those of release 1.0, unchanged.

Flow runs are numbered from 1 in this record, on 8 threads each (``make final``, 2 to 3 minutes).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 1
     - an ICGx2 in each macro wrapper, moved beside its pin, with a BUFx12f at the pin
     - The gate and buffer take 53 ps at SS by the placement estimate, so the feed that would keep the SRAMs' lead lies one level up the tree and out of reach. The pins came 26 to 39 ps after the registers' mean, and one only 13 ps ahead.
   * - 2
     - the gate alone, as an ICGx8DC, and a feed choice that takes the nearest arrival when none falls in the window
     - The gate takes 36 ps. The pins came 205 to 228 ps against the registers' mean of 225 ps by the estimate. Routed, every clock pin stayed within 370.3 ps and the neighbour input setup read +19.51 ps, but 5,198 hold buffers remained, 3,825 of them on scan hops.
   * - trial
     - run 2 with the kit's hold delay cells (HB1xp67 to HB4xp67) allowed in repair
     - 5,739 hold buffers, most of them HB1xp67, for 63 um2 less area. More buffers, so the setting was not kept.
   * - 3
     - the chains stitched again by clock branch after the tree (flow/scan_order.tcl)
     - 1,509 hold buffers, 93 on scan hops, 286 crossing hops, 13,851.5 um2 of standard cells, routed setup +6.17 ps and hold +5.91 ps in the flow with no routed repair needed
   * - r11-a
     - ``signoff run --only slack,electrical,clocks,power,ir`` on run 3
     - all five checks PASS, 83.21 mW, IR drop 1.30%, setup +7.4 ps at SS, hold +5.9 ps at FF

Run 3 is the layout of the release.
Its tree step reports the macro gates and the scan order:

.. code-block:: text

   [INFO FLW-0910] 17 macro clock gates taken off the clock nets
   [INFO FLW-0911] weight_mem.bank\[2\].memory.macro/clk gated by weight_mem.bank\[2\].memory.gate.gate, ...
   [INFO FLW-0943] scan order: 16 chains of 1373 to 1374 flops, 310 configuration flops and the lockup latch at the head of chain 0
   [INFO FLW-0944] scan order: before, 21967 hops: 10753 leaf, 2134 buffer, 2342 branch, 6738 gate; 104618 um
   [INFO FLW-0945] scan order: after, 21967 hops: 20812 leaf, 869 buffer, 44 branch, 242 gate; 52678 um

Power against the prediction
----------------------------

The prediction (run record "Macro clock gating, duty and predicted power") takes each pin's release 1.0 clock power times its enable duty in the workload.
The measured figures are the macros' Liberty internal power in ``power/instances.tsv`` of the sign-off power check, and the block total is that check's ``power_mw``.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 (mW)
     - predicted (mW)
     - release 1.1 (mW)
   * - feature banks (8 pins)
     - 31.74
     - 2.98
     - 2.98
   * - weight banks (3 pins)
     - 11.90
     - 0.09
     - 0.09
   * - line buffer (2 pins)
     - 7.94
     - 1.15
     - 1.16
   * - mask store (4 pins)
     - 15.87
     - 0.07
     - 0.08
   * - the 17 gates themselves
     -
     - about 0.03
     - 0.05
   * - block
     - 146.23
     - 83.1
     - 83.21

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - power in the workload (TT)
     - 146.2 mW, of which macros 106.8 mW
     - 83.2 mW, of which macros 43.6 mW
   * - hold buffers at FF: input port to register
     - 846
     - 861
   * - register to SRAM input
     - 423
     - 374
   * - between ``cfg_clk`` and ``clk`` registers
     - 456
     - 149
   * - register to register, of them on scan hops
     - 4,334 (4,320 on scan hops in all)
     - 125 (93 on scan hops in all)
   * - hold buffers in all, area
     - 6,077, 445.5 um2
     - 1,509, 127.6 um2
   * - standard-cell area
     - 14,085.2 um2
     - 13,851.5 um2
   * - ``clk`` insertion at SS, registers
     - 342.2 to 371.4 ps, mean 356.0 ps
     - 345.2 to 368.9 ps, mean 353.4 ps
   * - ``clk`` insertion at SS, SRAM pins
     - 331.6 to 356.3 ps, mean 340.7 ps
     - 332.7 to 351.4 ps, mean 340.8 ps
   * - ``cfg_clk`` insertion at SS
     - 351.8 to 356.9 ps
     - 351.0 to 356.1 ps
   * - worst setup, SS
     - +12.6 ps
     - +7.4 ps
   * - worst hold, SS and FF
     - +15.9 ps and +6.7 ps
     - +19.7 ps and +5.9 ps
   * - neighbour input setup at SS
     - +11.86 ps
     - +11.92 ps
   * - worst SRAM gate enable
     - no gates
     - setup +93.2 ps at SS (``weight_mem.bank[2].memory.gate.gate/ENA``), hold +107.4 ps at FF (``mask_post.store_low.read_gate.gate/ENA``)
   * - SLVT share
     - 9.38%
     - 9.80%
   * - static IR drop, VDD
     - 1.64%
     - 1.30%

The hold buffers are sorted by ``make hold-buffers``, and the release 1.0 column is run 9 of the run record "Clock tree aimed at the neighbours' arrival, and the port run of R13".
The worst gate enable path runs from ``requant.lookup_valid[0]``, the sigmoid table read, through the weight memory's port select and bank decode to the enable of bank 2's gate, whose clock arrives about 50 ps before the registers' mean and whose gate cell asks 95 ps of setup at SS.
The SRAM lead on the registers' mean is 12.6 ps, against 15.3 ps in release 1.0.

Closing run
-----------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran once in a clean clone of commit 29a241e, with an empty build folder and an empty HOME, in 48.5 minutes.
It synthesized the RTL, ran the flow to GDS, wrote the hand-off views, ran the project's own checks on the final layout, ran the whole sign-off in both modes into build/signoff/whole, and read the views back against that run.
Its routed DEF is byte for byte the one of flow run 3, and runs/signoff.csv is the one that it wrote.

.. code-block:: text

   SIGNOFF PASS hoc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 1910 s
   PASS  drc          3 of 3 items passed, 1817 s
   PASS  gatesim      22 of 22 items passed, 1633 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_tile_cycles=40216 bench_latency_cycles=6 synth_cells=69071 die_area_um2=35944 core_area_um2=34292
     cell_area_um2=13852 wire_length_um=5.3351e+05 power_mw=83.211 period_ns=0.67797 setup_slack_ns=0.007362
     hold_slack_ns=0.00594 timed_endpoints=89328 exceptions=10 excepted_endpoints=8 max_delays_ns=2.0339
   PASS gate enables: 17 macro clock gates, worst setup slack 93.2 ps at SS (weight_mem.bank[2].memory.gate.gate/ENA)
   PASS gate enables: 17 macro clock gates, worst hold slack 107.4 ps at FF (mask_post.store_low.read_gate.gate/ENA)
   PASS hold buffers: 1509 of 1509 on constrained paths at FF, 93 on scan hops
   PASS scan hops: 21967 hops in 16 chains of 21983 scan flops, 286 cross a clock gate or an upper branch
   PASS neighbour ports: input_setup slack 11.92 ps at SS
   PASS clk: every clock pin within 375 ps
   PASS chains: 16 chains of 1373 to 1374 flops
   PASS slices: 9984 scripted registers on their sites
   SCAN PASS: 16 of 16 chains shift
   xprop: XPROP PASS
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   VIEWS CHECK PASS

Mutants were caught 28 of 30 and 20 of 20 in control logic, and coverage reached 100% of lines and 99.8% of branches, with the bench of release 1.0.
The static IR drop on VDD was 9.09 mV (1.30%), and the report gives 13,851.5 um2 of standard-cell area.
The commits after 29a241e change the tree step only by a check that every macro has its gate and a line that set an unused variable; the flow of commit ad3eae8 rebuilt the same DEF byte for byte in the same clone.

Release run
-----------

``signoff run signoff/hoc.toml --release -j 8`` ran on commit ad3eae8 in the same clone, on the build of the closing run with the flow of ad3eae8 run again, in 25.8 minutes.
Nothing was open, since signoff/pending is empty, and the record check compared the run's figures with runs/signoff.csv as the closing run wrote it.

.. code-block:: text

   SIGNOFF PASS hoc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 771 s
   PASS  mutants      2 of 2 items passed, 1551 s
           note: survivor 17 (all): rtl/hoc_mask_post.sv:963: bit 2 of a constant inverted in 'step_offset + 6'sd7', ...
           note: survivor 21 (all): rtl/hoc_requant.sv:490: 'word_write_pointer == 1'(e)' stuck at 1, ...

At a release the extra benches at ``COLUMNS`` 3 and 9 do not count, so coverage reads 99.2% of lines and 98.8% of branches by the design's own bench.
The two survivors are the ones of the same draw in release 1.0, 0/17 and 0/21 in the design review's weaknesses.

CI
--

``.ci/run`` ran in a clean clone of commit 0a0a445 with HOME unset, beside the last 20 minutes of the closing run and the start of the release run, and ended ``25 passed, 0 failed`` in 17.1 minutes.
It has three steps more than in release 1.0 (``gate-enables``, ``hold-buffers`` on one thread and ``scan-hops``), all in the side lane of one thread after the neighbour port run.

Not checked
-----------

- The SRAM timing and power are typical-only estimates, as in release 1.0.
- The 245 mW bound of the highest reachable activity was not analysed again for IR drop.
- DRC ran on the 77 windows of the command's own draw.
- No gate-level simulation was probed for the enable duty; the duty comes from the RTL run, and the power check's own gate-level run gave the measured figures.
