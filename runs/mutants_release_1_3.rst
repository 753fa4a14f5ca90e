Mutant draws for release 1.3
============================

The sign-off command's mutant check was run with the draws of seeds 0 to 8 on the sources of commit 74d53b6, which hold the RTL, bench and cases of release 1.2.
Every survivor was judged against the RTL, and the one that a different case can reach now has a case.
No RTL, bench or locked case was changed.

Commands
--------

Each draw ran from a clean clone of 74d53b6 into a folder of its own, two draws at a time at three threads:

.. code-block:: text

   signoff run signoff/hoc.toml --only mutants --seed N -j 3 --out build/mut13/sN > build/mut13/sN.log 2>&1

``--seed 0`` was accepted and gives the default draw.
The draws after the new case ran the same way from a clone of 74d53b6 that holds the new case, the generator and the bench plusargs of this record (build/mut13/after_s5 and after_s0).
The bench time comes from the bench check, once in each clone and once in the working tree (commit b5304e1 with the new case, whose changes since 74d53b6 touch no RTL, bench, model or case):

.. code-block:: text

   signoff run signoff/hoc.toml --only lock,design,bench -j 3 --out build/mut13/bench

Survivors were applied by hand to scratch copies of the RTL under build/mut13/hand and run with ``make sim RTL="..." SIM_ROOT=...``, some with a probe that prints the state concerned.

Results
-------

The bars are 26 of 30 over all modules and 14 of 20 in control logic.
Each draw is the same, mutant for mutant, as the draw of its seed made for release 1.2 (run record ECO 1 (release 1.2), section Not checked), because the RTL is the same.
The one difference is 2/28, which that draw proved equivalent and this one left undecided.

.. list-table::
   :header-rows: 1

   * - seed
     - all, before
     - control, before
     - both bars, before
     - all, after
     - control, after
     - both bars, after
     - time before
   * - 0
     - 28 of 30
     - 20 of 20
     - pass
     - 28 of 30
     - 20 of 20
     - pass
     - 538 s
   * - 1
     - 27 of 30
     - 18 of 20
     - pass
     -
     -
     -
     - 742 s
   * - 2
     - 27 of 30
     - 18 of 20
     - pass
     -
     -
     -
     - 619 s
   * - 3
     - 28 of 30
     - 19 of 20
     - pass
     -
     -
     -
     - 623 s
   * - 4
     - 27 of 30
     - 19 of 20
     - pass
     -
     -
     -
     - 621 s
   * - 5
     - 21 of 30
     - 20 of 20
     - fail (all)
     - 22 of 30
     - 20 of 20
     - fail (all)
     - 841 s
   * - 6
     - 28 of 30
     - 17 of 20
     - pass
     -
     -
     -
     - 682 s
   * - 7
     - 27 of 30
     - 19 of 20
     - pass
     -
     -
     -
     - 553 s
   * - 8
     - 28 of 30
     - 19 of 20
     - pass
     -
     -
     -
     - 575 s

Caught counts include mutants that hung.
Mutants proved equivalent or set aside were drawn again by the command and are not counted: 3 in seed 1, 2 in seed 3, 3 in seed 4, 2 in seed 6, 1 in seed 7 and 1 in seed 8 were proved, and seed 2 set one aside (number 4).
Only seed 5 has a survivor that the new case reaches, so only seed 5 was drawn again, with seed 0 as the release's draw.
Seed 5 still fails the bar over all modules:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 680 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

Its eight other survivors are equivalent in the 8-column build that the check simulates, or reachable only in runs whose case is locked (section Survivors).
With 5/9 and 5/24 caught as well, the draw would reach 24 of 30, so this draw cannot meet the bar by stimulus alone.

Survivors
---------

A survivor is *unreachable* when it changes a port only in a state or a value that the locked bench does not reach or does not check.
It is *equivalent* when no input changes a port in the design as the check builds it (8 columns), or when only idle behaviour changes.
Where a reason repeats one of run record Review draws of release 1.0 (section Survivors) or run record Second mutant run, it was checked against the present RTL, which ECO 1 changed only in the loader's in-band test and the ID.

.. list-table::
   :header-rows: 1

   * - seed and number
     - place and change
     - verdict
     - reason
   * - 0/17
     - ``hoc_mask_post.sv:963``, a constant bit of ``step_offset + 7`` in ring row 0
     - equivalent
     - The ring base is always 0 or 2, so E row 17 never lands in ring row 0.
   * - 0/21, 8/91
     - ``hoc_requant.sv:490``, word-queue entry 0 loaded on any push (0/21), entry 1 loaded in every cycle (8/91)
     - equivalent at 8 columns
     - Each word leaves the queue in the cycle after it is queued. At 3 columns the mixed run fails with 8/91 (64 mask beats of tile 0x60 differ).
   * - 1/2, 2/27
     - ``hoc_column.sv:68``, column 6's parameter write on every load word
     - equivalent
     - Column 6's own parameter word follows in the same load, before any use.
   * - 1/14, 4/10, 8/11
     - ``hoc_clock_gate.sv:8``, one weight slot's gate on the inverted clock
     - unreachable
     - The slot takes the same byte half a cycle earlier, a timing fault that a zero-delay simulation cannot show.
   * - 1/18, 6/23
     - ``hoc_mask_post.sv:706``, ``second_slot`` reads the next queue position with bit 0 at 0 (1/18) or the head itself (6/23)
     - unreachable
     - After a discard of an early-started head with a second tile queued, that tile ends one cycle later with the same data, and neither document gives that count. With 6/23, core_reset, tags and backpressure print every tile event at the same cycle as on the unchanged RTL.
   * - 1/93
     - ``hoc_mask_post.sv:167``, ``blend_active`` reset to 1
     - equivalent
     - The phantom blend writes a slot that the loader rewrites in full before any read.
   * - 1/100
     - ``hoc_sequencer.sv:86``, the idle test of ``take_tile`` stuck at 1
     - equivalent
     - A tile is loaded only in layer 4 or on an idle core, and in layer 4 the requantizer is idle only before a load can end, so the other terms imply the idle state.
   * - 2/21
     - ``hoc_mask_post.sv:714``, ``!prefill_restart`` stuck at 1 in ``issue_prefill``
     - equivalent
     - The extra prefill word of the old target is rewritten before it is read.
   * - 2/28, 2/102
     - ``hoc_mask_post.sv:963``, ring row 0's column terms (the sign bit of ``step_offset`` in ``column >= step_offset``, and ``column <= step_offset + 7`` stuck at 1)
     - equivalent
     - The columns concerned are written again by a later step of the same row fetch before the row is read.
   * - 2/98
     - ``hoc_mask_post.sv:737``, ``prefill_valid`` reset to 1
     - equivalent
     - With no display target the flag clears in the first cycle.
   * - 3/1
     - ``hoc_feature_mem.sv:57``, bank A1's requantizer access always a write
     - equivalent
     - At 8 columns the requantizer never reads a word back, and the SRAM model returns the old word on a write.
   * - 3/27
     - ``hoc_feature_mem.sv:46``, bank A3 read whenever bank B3 is read
     - equivalent
     - The extra read is unused, and at 8 columns a write to A3 never meets a read of B3.
   * - 3/107
     - ``hoc_blender.sv:364``, the reset term of the output pipeline's clock gate lost
     - unreachable
     - Only ``comp_tdata``, ``comp_tuser`` and ``comp_tlast`` change, during a core reset while ``comp_tvalid`` is low, and the bench does not check a payload without ``_tvalid`` (interface, section Streams).
   * - 4/5
     - ``hoc_feature_mem.sv:56``, bank B0's write enable without its read test
     - equivalent
     - A read and a requantizer access never meet in one group.
   * - 4/31
     - ``hoc_requant.sv:443``, ``result_fill`` inverted
     - equivalent at 8 columns
     - A word is written only after byte 7.
   * - 4/96
     - ``hoc_sequencer.sv:121``, bit 3 of the next channel base stuck at 1
     - equivalent
     - The base is 0 or 8, and a pass from 8 is always the last.
   * - 5/1
     - ``hoc_sequencer.sv:406``, ``tap_valid`` stuck at 1
     - equivalent
     - Outside the compute state the tap counter is 0. The added first-tap flags only reload the accumulators with the bias, as the next pixel's first tap does, and no last-tap flag is added.
   * - 5/3
     - ``hoc_feature_mem.sv:93``, bit 23 of bank 0's word inverted in ``access_read_data``
     - equivalent at 8 columns
     - The requantizer never merges at 8 columns. At 3 columns the mixed run fails (48 mask beats of tile 0x60 differ).
   * - 5/5
     - ``hoc_column.sv:41``, bit 15 of column 7's activation window stuck at 0
     - equivalent
     - Bit 7 of every activation byte is 0, because inputs and layer outputs lie in 0 to 127.
   * - 5/6
     - ``hoc_array.sv:91``, column 3 takes the load valid one stage early
     - caught by pass_ends/mixed
     - Column 3 misses the last word of a load that ends at column 3, which is its parameter word, and keeps the parameters of the pass before.
   * - 5/9
     - ``hoc_mask_post.sv:918``, ``fetch_stale`` never set
     - unreachable
     - It needs a prefill restart towards another tile while a prefill row fetch is in flight, that is a discard of the queue head within the first 25 cycles of its prefill with a second mask tile queued. Over all twelve runs a probe saw one restart during a fetch, in tags, with no tile left to target. The runs that discard (tags, core_reset, backpressure) are timed on the locked seam case, and the runs that take a case of their own never discard.
   * - 5/10
     - ``hoc_loader.sv:446``, ``last_valid`` reset to 1
     - equivalent
     - After each core reset a stale last-mask value is written into a slot that the loader rewrites in full before any read.
   * - 5/17
     - ``hoc_requant.sv:551``, the writer's access also in its read and wait states
     - equivalent
     - The extra reads fetch the word being merged again. The mixed run passes with it at 3 columns too.
   * - 5/24
     - ``hoc_blender.sv:121``, feather entry 7 loaded whenever the write pointer is at 7
     - unreachable with the locked case
     - The entry is overwritten only while the feather queue is full with its read pointer at 7, which happens only during comp stalls. A probe saw that state for 1,190 cycles in backpressure and 4,624 in core_reset, always with the entry and the value written over it both at 0, because the seam tiles' masks are flat there. With mixed's tiles in place of the seam case (a scratch root, not kept), core_reset fails with it on one comp beat and passes without it. Both runs are built around the seam case, and the bench takes no further run.
   * - 5/25
     - ``hoc_requant.sv:527``, bit 21 of the merged word's queued data inverted
     - equivalent at 8 columns
     - At 3 columns the mixed run fails (64 mask beats of tile 0x60 differ).
   * - 6/14, 7/12
     - ``hoc_feature_mem.sv:57`` and ``:56``, bank A3's write enable set without its access test
     - equivalent
     - The enable only matters for a loader fill of A3, and the loader writes words 0 to 575 (banks 0 to 2).
   * - 6/98
     - ``hoc_column.sv:61``, column 2's parameter write reset to 1
     - equivalent
     - The parameters load in every reset cycle anyway, and every pass loads its own before it computes.
   * - 6/102
     - ``hoc_requant.sv:551``, the writer never leaves its idle state
     - equivalent at 8 columns
     - No word is merged at 8 columns. At 3 columns the mixed run fails (64 mask beats of tile 0x60 differ).
   * - 6/110
     - ``hoc_weight_mem.sv:91``, bank 2 written by the window during a sigmoid read
     - equivalent
     - The window is refused while the core is busy, and table reads occur only while it computes.
   * - 7/21
     - ``hoc_mask_post.sv:1059``, the line buffer write bit stuck at 1 in stage e
     - equivalent
     - The extra writes of row 127 are overwritten by the next tile's prefill before any read.
   * - 7/29
     - ``hoc_mask_post.sv:1059``, bit 5 of the beat inverted from stage b
     - equivalent
     - The line buffer's read and write addresses are inverted alike.
   * - 7/99
     - ``hoc_mask_post.sv:377``, the reset of ``done_wait`` lost
     - equivalent
     - A reset of 8 cycles clears it through its own commit on the second edge.
   * - 8/6
     - ``hoc_weight_mem.sv:85``, bank 2 enabled whenever the port address lies in it
     - equivalent (idle)
     - The extra reads come while the memory is idle, and their word reaches no register that uses it.

The 3-column results are single runs of ``make sim COLUMNS=3 TEST=mixed`` on the scratch copies.
The sign-off's extra benches at 3 and 9 columns would catch 0/21, 4/31, 5/3, 5/25, 6/102 and 8/91, but the check builds its mutated design at 8 columns only (run record Second mutant run).

New case
--------

pass_ends/mixed holds the three tiles of mixed with its weights and pixel data, followed by tile 0x63 with channel counts 4, 6 and 7.
A load of weights and parameters ends with the parameter word of the pass's last column, and the cases before left columns 3, 5 and 6 without such a load.
With tile 0x63 every column from 0 to 7 ends some load, so a column that loses the last word of a load fails the run, whatever column a draw picks.
The case and the bench plusargs are commit e7be403.
The generator writes it from the random stream of mixed, so its first three tiles, the weights and the pixel data equal those of mixed, and it remakes the five locked folders byte for byte (``diff -r -x README.rst tests/cases /tmp/x`` empty, with pass_ends included).

The bench takes at most 12 runs, and it has 12.
With one more entry the design check fails:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 6 s
           fail bench/runs: 13 runs (at most 12)

The mixed run therefore reads the new root in place of mixed (``+test=mixed +cases=tests/cases/pass_ends/``), which keeps every check of the locked case and adds one tile.
The benches at 3 and 9 columns still read mixed.

.. list-table::
   :header-rows: 1

   * - run on
     - locked mixed
     - pass_ends/mixed
   * - unchanged RTL
     - pass, 98,523 cycles
     - pass, 111,927 cycles, counts checked on 4 tiles
   * - 5/6 applied by hand
     - pass
     - fail

On 5/6 the run ends with 3 errors:

.. code-block:: text

   ERROR mask tile 0x63 (tile 3 of the case): 64 beats differ, first beat 0 (x 0, y 0) at cycle 103565: expected 0x5c4d595d, got 0x57565f50
   ERROR comp tile 0x63 paired with mask tile 3: 7616 beats differ, first beat 0 (x 0, y 0) at cycle 103666: expected 0x35e8d99425c931e9, got 0x35f8c19125694a00
   ERROR display cycle count checked on 3 tiles, expected 4

Bench time
----------

.. list-table::
   :header-rows: 1

   * - figure
     - before (clone of 74d53b6)
     - after (clone with the new case)
     - working tree, with the new case
   * - runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - rtl_simulation_s (all runs)
     - 16.3 s
     - 15.6 s
     - 16.3 s
   * - mixed run
     - 1.45 s
     - 1.52 s
     - 1.63 s
   * - bench check
     - 56 s
     - 58 s
     - 76 s

The new tile adds 13,404 cycles to the mixed run, about 0.1 s, which is below the spread between runs on the shared machine.
The clones have no lock copy beside them, so their lock check was not applicable. In the working tree the lock check passed 3 of 3.

Not checked
-----------

- Seed 5 fails the bar over all modules before and after, at 21 and 22 of 30.
- 5/24 and 5/9 can be reached by stimulus in principle, but only in runs tied to the locked seam case. The case for 5/24 was tried in a scratch root only, and none was tried for 5/9.
- Only seeds 5 and 0 were drawn again with the new case. The other seeds have no survivor that it reaches.
- The equivalence verdicts rest on reading the RTL, with hand runs where noted. Apart from those the check's proofs decided, none was proved.
- No gate-level run, coverage check or COLUMNS 3 and 9 run of the new case was made.
- The testbench README still names mixed as the mixed run's case.
