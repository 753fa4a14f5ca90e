Macro clock gating, duty and predicted power
============================================

Release 1.1 puts a clock gate in front of every macro clock pin, enabled by that pin's access enable (``chip_enable`` of the 11 single-port SRAMs, ``read_enable`` for ``rclk`` and ``write_enable`` for ``wclk`` of the three register files).
In release 1.0 the 17 pins take a rising and a falling edge in every cycle.
A gated pin takes them only in cycles whose enable is high, so its Liberty clock power falls with the pin's duty.

Duty
----

``make duty`` builds the bench with a probe bound into both macro wrappers (``tests/duty/hoc_duty_probe.sv``), runs ``+test=workload`` and counts, for each pin, the ``clk`` rising edges at which its enable is high.
It fails when the run does not end with ``BENCH PASS`` or when a pin of ``tests/duty/pins.txt`` is missing.
The figures below come from an export of commit f953f55 with the new target and probe added.
Its RTL, models and constraints are those of release 1.0 (fc2ea61), and only the bench has changed since.
The run lasts 226,048 clock edges (153,260 ns), 226,023 of them after reset release, and no enable is high during reset.
Duty is given over the whole run, which the sign-off power averages over.
The same counts come out with the gated wrappers of release 1.1 (commit 5eff742).

.. list-table::
   :header-rows: 1

   * - group
     - instance, pin
     - enabled edges
     - duty (%)
   * - feature banks
     - ``feature_mem.group[0].bank[0..3].memory``, ``clk``
     - 32,720; 26,440; 19,280; 8,568
     - 14.47; 11.70; 8.53; 3.79
   * -
     - ``feature_mem.group[1].bank[0..3].memory``, ``clk``
     - 24,980; 16,268; 24,980; 16,268
     - 11.05; 7.20; 11.05; 7.20
   * - weight banks
     - ``weight_mem.bank[0..2].memory``, ``clk``
     - 1,568; 1,280; 2,092
     - 0.69; 0.57; 0.93
   * - line buffer
     - ``mask_post.line_buffer``, ``rclk`` and ``wclk``
     - 32,768 and 32,768
     - 14.50 and 14.50
   * - mask store
     - ``mask_post.store_low``, ``rclk`` and ``wclk``
     - 1,074 and 1,656
     - 0.48 and 0.73
   * -
     - ``mask_post.store_high``, ``rclk`` and ``wclk``
     - 614 and 920
     - 0.27 and 0.41

The mean over the 17 pins is 6.36%.

Release 1.0 pin power
---------------------

``signoff run signoff/hoc.toml --only power -j 4 --out build/signoff/r10-power`` was run in a worktree of f953f55 on the routed release 1.0 layout.
It reproduced the release figure:

.. code-block:: text

   PASS  power        4 of 4 items passed, 541 s
   figures: power_mw=146.23

The other figures of that run are internal 94.07 mW, switching 12.74 mW, leakage 1.91 mW, clock 11.81 mW, sequential 20.29 mW, combinational 7.32 mW and macro 106.80 mW.
The macro figure holds the 14 instances' Liberty power (69.30 mW in ``power/instances.tsv``) and the configured 3 mW for each ``fakeram_256x64`` and 1.5 mW for each ``fakeregfile_64x64`` (37.5 mW), which does not depend on the clock.

Each clock pin's Liberty internal energy is 1.345 pJ for a rise and the same for a fall, which gives 3.968 mW at 1.475 GHz.
A weight bank, whose other pins barely toggle, shows 3.9677 mW of internal power in ``instances.tsv``, so the 17 pins draw 67.45 mW.
The rest of the 69.30 mW is leakage (128.9 uW for each macro, 1.80 mW in all) and 0.05 mW on the data pins.
Each SRAM instance draws 4.10 mW and each register file 8.07 mW.

Prediction
----------

The release 1.1 pin power is the release 1.0 pin power times the pin's duty.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - duty (%)
     - release 1.0 (mW)
     - release 1.1, predicted (mW)
   * - feature banks
     - 8
     - 9.37
     - 31.74
     - 2.98
   * - weight banks
     - 3
     - 0.73
     - 11.90
     - 0.09
   * - line buffer
     - 2
     - 14.50
     - 7.94
     - 1.15
   * - mask store
     - 4
     - 0.47
     - 15.87
     - 0.07
   * - all
     - 17
     - 6.36
     - 67.45
     - 4.29

Gating saves 63.16 mW, so the block is predicted to draw 83.1 mW in the workload (146.23 mW less 63.16 mW), against the goal of at most 90 mW.
The release 1.1 estimate was about 4.4 mW of clock-pin power over the bench run and about 81 mW for the block.
The pin power agrees with it, but the block figure does not, because the estimate took all 69.3 mW of macro instance power as clock-pin power, and 1.85 mW of it is leakage and data pins, which stay.
The estimate's 6.2 mW in steady state was not measured.
As a rough check, the run's enabled edges spread over four tiles of 40,216 cycles (``FIGURE tile_cycles``) give 6.0 mW, if every tile makes the same accesses.

Not checked
-----------

- The gates' own power. The 218 clock gates of release 1.0 draw 2.0 uW each on average in this run, so 17 more would add about 0.03 mW.
- The switching power of the 17 gated nets and the change of the clock tree that drives the gates instead of the macro pins.
- Any change of standard-cell power in the new synthesis and layout, such as hold buffers and the tree's own buffers.
- The duty was counted on the RTL. The gate-level run of the power check ends at the same cycle (226,047), but it was not probed.
- The steady-state duty and the array's busy share (71% of cycles in the estimate).
- IR drop at the lower power, and the release 1.1 layout, which had not been run.
