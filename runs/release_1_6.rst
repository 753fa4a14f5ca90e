Release 1.6
===========

Release 1.6 is release 1.5's RTL (ECO 2) with two repairs at the ports, synthesized and laid out anew at 625 ps and signed off at 1.6 GHz and at 1.475 GHz (specification, Port timing repair).
Ports, pins, outline, register map, the tiles' cycle counts and the 16 scan chains stay as in release 1.5, and ID reads 0x484F4304.
Its sources are the patched copy in build/src, release 1.4's sources with the patch sets of eco/ and ports/ applied by ``make sources``, since the bench of main is locked.

Faults and repairs
------------------

A beat taken at the edge after a one-cycle ``comp_tready`` stall left after 7 cycles, and so did every later beat until the readies dropped for a cycle.
At the stalled edge the output register holds, the beat leaving stage 5 goes into the skid register, and the pipeline stands in the next cycle, while the readies loaded at that edge did not see ``comp_tready``.
The readies' next state is now low at an edge at which the output register holds and the skid register is full or fills.
The plan first held them low at every edge at which the output register holds, and its review (design review, R34) showed that this refuses beats also where the pipeline does not stand, so the first layout below was of that first rule.

Every port's handshake registers took the same leaf of the reset tree as the unit behind them, so they were still high as sampled at edge 5 after a reset fell, and a transfer taken there was lost as the unit cleared.
They now clear on the root as well as on their leaf, one edge earlier, and are released with the leaf.

Bench
-----

The release's bench patch adds two monitors to the patched copy's bench, both active in every run, and steps at the ends of four runs (the bench keeps its twelve runs):

.. list-table::
   :header-rows: 1

   * - check
     - rule
     - steps added
   * - latency monitor
     - each composited beat leaves exactly 6 cycles after the later take of its ``pass_`` and ``virt_`` beats, where ``comp_tready`` was high at every edge from the take to the transfer; the first two beats of a tile that follows dropped beats are left out (interface, Latency and rates)
     - backpressure: a paired tile with both streams offered every cycle, four one-cycle stalls with ``comp_tvalid`` high, stalls of 1 to 64 cycles every 12 to 52 cycles, then one beat in 5.1 cycles
   * - reset monitors, one for each reset
     - every ready and valid behind the reset is low at each edge from 5 after the fall to 5 after the rise
     - core_reset, cfg_reset, both_resets: transfers offered on every input at the first edge of each reset, and a waiting ISP beat and AXI4-Lite requests taken at edge 6 after the rise

On the repaired RTL all twelve runs pass (``make bench``), and so do the runs of ``mixed`` at 3 and 9 columns:

.. list-table::
   :header-rows: 1

   * - run
     - beats judged
     - left out, ``comp_tready`` low
     - left out, after drops
     - resets judged, core and configuration
   * - workload
     - 32,768
     - 0
     - 0
     - 1, 1
   * - core_reset
     - 35,983
     - 7
     - 2
     - 20, 1
   * - cfg_reset
     - 8,192
     - 0
     - 0
     - 1, 20
   * - both_resets
     - 9,199
     - 0
     - 0
     - 14, 14
   * - backpressure
     - 10,193
     - 7,193
     - 0
     - 2, 1
   * - no_return
     - 73,728
     - 0
     - 0
     - 40, 25

The other six runs judge 8,192 to 73,728 beats each and leave out at most 8.
At each one-cycle stall the readies are low at the edge after it and high again at the next, and the first beat is taken then:

.. code-block:: text

   one-cycle comp_tready stall at cycle 85297: pixel tvalid, pass_tready, virt_tready, comp_tready at E to R+3: 1110 1001 1111 1111 1111; first pass beat taken at R+1
   latency judged on 1476 comp beats around the one-cycle stalls

With random stalls the block delivered a beat at every edge at which ``comp_tready`` was high (3,041 beats in 6,059 cycles), and at one beat in 5.1 cycles it kept that rate (1,951 beats in 9,947 cycles).

On release 1.5's RTL, with the bench's expected ID set back to 0x484F4303 so that only the new checks speak, backpressure, core_reset, cfg_reset and both_resets fail and workload passes:

.. code-block:: text

   one-cycle comp_tready stall at cycle 91381: pixel tvalid, pass_tready, virt_tready, comp_tready at E to R+3: 1110 1111 1001 1111 1111; first pass beat taken at R+0
   ERROR latency: comp beat 1008 of tile 0x44 left 7 cycles after its pixel beats were taken at cycle 91382, expected 6
   ERROR core reset: {isp_tready pass_tready virt_tready comp_tvalid mask_tvalid} = 10000 at edge 5 after rst_n fell
   ERROR isp_ request taken at cycle 101779, edge 5 after the reset fell
   ERROR configuration reset: {awready wready arready bvalid rvalid} = 11100 at edge 5 after cfg_rst_n fell
   ERROR write address request taken at cycle 19166, edge 5 after the reset fell

The locked bench on the repaired RTL fails at its ID reads alone, in 9 runs (``make locked``).

Layout
------

The flow is release 1.4's, unchanged.
The first layout, of the plan's first rule, routed with setup +2.4 ps and hold +9.4 ps in the flow's own report.
The layout of the rule as repaired routed with no router violation, setup +12.98 ps and hold +8.79 ps in the flow (release 1.4: +6.77 ps and +12.27 ps), and sign-off's slack check then read setup +18.97 ps and hold +2.44 ps at 625 ps, and setup +71.9 ps at 677.965 ps.
``comp_tready`` reaches the D inputs of ``blender.pass_tready`` and ``blender.virt_tready`` with +115.5 and +114.6 ps against the neighbours' clock at SS and 625 ps, and its worst path, to the output hold selects, keeps +60.2 ps.

.. image:: release_1_6.png
   :width: 480

Closing run
-----------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` in a clean clone of commit 4203859 built the layout again; its DEF hashes to 1463044c10ef, the same as the layout above.
The project's own checks all passed:

.. code-block:: text

   python3 build/src/model/test_model.py: every test passes
   cases-check: edges8 full16 mixed no_return seam identical to the locked cases, and ... to the patched copy's
   locked: the locked bench fails 9 runs on the patched RTL, at ID reads alone
   PASS route: no router violation
   PASS outline: starting utilization 63.7%, at most 65%
   PASS reference: die and 487 pin shapes as in checks/pins_release_1_2.tsv
   PASS slvt: 12535 of 75875 cells, 16.52%
   PASS chains: 16 chains of 1373 to 1374 flops
   PASS slices: 9984 scripted registers on their sites
   PASS clk: every clock pin within 375 ps
   SCAN PASS: 16 of 16 chains shift
   PASS neighbour ports: input_setup slack 25.23 ps at SS
   PASS gate enables: 17 macro clock gates, worst setup slack 71.3 ps at SS (weight_mem.bank[2].memory.gate.gate/ENA)
   PASS hold buffers: 1743 of 1743 on constrained paths at FF, 160 on scan hops
   PASS scan hops: 21967 hops in 16 chains of 21983 scan flops, 304 cross a clock gate or an upper branch, at most 323
   xprop: XPROP PASS
   equiv: exit 0 (EQUIVALENT to the patched copy's RTL, scan_en held at 0)
   PASS spares reach: 75875 cells within 20.0 um of a complete group
   SPARES PASS

and both configurations signed off:

.. code-block:: text

   figures: bench_tile_cycles=40216 bench_latency_cycles=6 ... cell_area_um2=13993 power_mw=90.205 period_ns=0.625 setup_slack_ns=0.01897 hold_slack_ns=0.002436
   SIGNOFF PASS hoc_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   VIEWS CHECK PASS
   figures: ... cell_area_um2=13993 power_mw=83.316 period_ns=0.67797 setup_slack_ns=0.071935 hold_slack_ns=0.002436
   SIGNOFF PASS hoc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run ended with exit 0 in 124.7 minutes, and ``--record`` wrote both configurations' rows of runs/signoff.csv.
Coverage is 100% of lines and 99.8% of branches, and the mutant draw of seed 0 catches 28 of 30 and 19 of 20 in control logic.
At 1.475 GHz the workload draws 83.32 mW, with a static drop of 1.11% on VDD and 0.93% on VSS; at 1.6 GHz 90.21 mW, 1.20% and 1.01%.

Release 1.5 against release 1.6
-------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.5
     - release 1.6
   * - latency of a beat taken after a one-cycle stall
     - 6 cycles
     - 7 cycles
     - 6 cycles
   * - handshakes high at edge 5 after a reset falls
     - none
     - ``isp_tready``, pixel readies, AXI4-Lite readies
     - none
   * - setup at SS, 625 ps
     - 0
     - +9.6 ps
     - +18.97 ps
   * - hold at FF
     - 0
     - +4.9 ps
     - +2.44 ps
   * - inputs against the neighbours' clock at 625 ps
     - 0
     - +9.74 ps
     - +25.23 ps
   * - power at 1.6 GHz, static IR drop on VDD and VSS
     - 97.6 mW, 3%
     - 88.99 mW, 0.97% and 0.85%
     - 90.21 mW, 1.20% and 1.01%
   * - standard-cell area, SLVT share, placed cells
     - 14,545 um2, 28%
     - 14,085.5 um2, 14.15%, 78,546
     - 13,992.8 um2, 16.52%, 75,875
   * - hold buffers, on scan hops
     - 2,500 and 323
     - 2,468 and 78
     - 1,743 and 160
   * - ID
     - 
     - 0x484F4303
     - 0x484F4304

What failed or was not checked
------------------------------

- The first closing run, of commit 09d6ef6, built the same layout (DEF 1463044c) and passed every own check, but the 1.6 GHz configuration failed power, ir and goals: its power workload named the bench run ``test=workload``, while the patched copy's runs carry a case root and are named ``test=workload,cases=``. Commit 4203859 names it so, and the run was stopped during the 1.475 GHz configuration and started again from a clean clone.
- The spare check first expected the revision field of release 1.4 (0x02) and failed at bit 2; commit 09d6ef6 makes it expect 0x04.
- The hold slack at FF is +2.44 ps, against +4.4 ps in release 1.4.
- The mutant draw of seed 0 catches 19 of 20 in control logic, against 20 of 20 in release 1.4: mutant 100 holds the loader's copy of ``isp_tready`` high in a port reset, which takes the waiting ISP beat twice after the reset, and no output shows it (design review, Weaknesses that remain).
- A pixel beat that waits through a core reset is taken once the pairing rule has seen it, at edge 6 or later, and no monitor checks that edge; the ISP beat and the AXI4-Lite requests are checked at edge 6.
- The review's sweeps (design review, R37) are not run: a reset's fall in each cycle of a window access, a half-taken AXI4-Lite write, and a fall during a stall with the skid register full.
- No release run (``signoff run --release``) of either configuration was made on commit 4203859.
- ECO 2's stage, its checks and its sign-off configurations run at commit 65773f0, on release 1.4's layout; release 1.6 needs none of them, and neither ``make signoff`` nor CI runs them.
