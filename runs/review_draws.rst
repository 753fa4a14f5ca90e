Review draws of release 1.0
===========================

Release 1.0 (commit fc2ea61) was signed off with the sign-off command's default draw of mutants (seed 0) and of DRC windows, and the bench had been improved against that draw.
Further draws were made to find what the bench and the layout checks do not reach.
No RTL, flow or constraint file was changed, and the layout is that of the release.

Mutant draws
------------

Each draw was run by itself on its own output folder:

.. code-block:: text

   signoff run signoff/hoc.toml --only mutants --seed N -j 4 --out build/mut_sN

The draws before the bench changes ran on a clean clone of 8e08559, the bench of release 1.0.
Every survivor was applied by hand in a scratch copy of the RTL, run against the bench with probes, and either given a test that fails on it or shown to be invisible at the ports, except 1/18, which shows only as a shift by one cycle (section Survivors).
The draws after ran on a clean clone of commit 8fb606e, which holds all the bench changes, seeds 0, 3 and 4 at three threads.
The bars are 26 of 30 over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - seed
     - all, before
     - control, before
     - all, after
     - control, after
     - survivors after
   * - 0
     - 28 of 30
     - 20 of 20
     - 28 of 30
     - 20 of 20
     - 17, 21 (all)
   * - 1
     - 26 of 30
     - 16 of 20
     - 27 of 30
     - 18 of 20
     - 2, 14, 18 (all); 93, 100 (control)
   * - 2
     - 27 of 30
     - 16 of 20
     - 27 of 30
     - 18 of 20
     - 21, 27, 28 (all); 98, 102 (control)
   * - 3
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 19 of 20
     - 1, 27 (all); 107 (control)
   * - 4
     - 27 of 30
     - 18 of 20
     - 27 of 30
     - 19 of 20
     - 5, 10, 31 (all); 96 (control)
   * - 7
     - 27 of 30
     - 16 of 20
     - 27 of 30
     - 19 of 20
     - 12, 21, 29 (all); 99 (control)

The figures of seed 0 before are those of the closing run (runs/signoff_closing.rst), and those of seed 7 before come from a run on a clean clone of 8e08559.
Each draw took 10 to 16 minutes at four threads beside other runs.
Seed 2 also set aside 4 mutants by the command's rule (a RAM's idle pins, unused reads or order of words, or scan mode) and drew others in their place, and seeds 1, 3 and 4 had 1 to 3 mutants proved equivalent and redrawn.
Every draw passes both bars, before and after.

Bench, coverage and netlists
----------------------------

The function checks ran on the same commit, with the release layout's netlists:

.. code-block:: text

   signoff run signoff/hoc.toml --only lock,design,bench,coverage,gatesim -j 7 --out build/fn

   PASS  bench        15 of 15 items passed, 185 s
   PASS  coverage     3 of 3 items passed, 198 s
           note: lines: 99.2% by the design's own bench alone, which is what binds at a release
           note: branches: 98.8% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      22 of 22 items passed, 1039 s

Coverage stays at 100% of lines and 99.8% of branches with the ``COLUMNS`` benches (569 of 570 branches, the one left being an ``else`` in ``hoc_loader.sv``), and at 99.2% and 98.8% by the design's own bench.
The eleven runs simulate 676 us, against 652 us before, and took 31.6 seconds together by that run's figure rtl_simulation_s, beside three mutant draws.
The added cases lengthen +test=tags by 26,946 cycles, +test=core_reset by 4,902 and +test=backpressure by 4,713.
CI runs these checks in its function step, unchanged.

Tests added
-----------

.. list-table::
   :header-rows: 1

   * - run
     - case added
     - mutants caught (seed and number)
   * - ``+test=tags``, ``+test=core_reset``
     - a stream holds back the last beat of a paired tile for 24 cycles after its partner has sent the whole tile; only the holding stream's ``_tready`` may be high, and the tile must complete bit-exact
     - the tile-end flag of the blender: 7/94, 7/107, 1/109, 2/92, 3/90, all of which hang the lagging stream
   * - ``+test=tags``
     - two cut tiles whose start beats wait at the ports when the tags are compared, so each stream is dropped once as the older while its start beat is not yet taken; MISMATCH must rise by exactly one for each
     - 7/108 (the drop flag lasts one cycle, the tags are compared again and MISMATCH counts twice)
   * - ``+test=tags``
     - two more ISP tiles; pixel tile 0x03 is offered so that its discard of the older mask 0x02 meets the cycle in which an idle display would start 0x02, and must then pair bit-exact with mask 0x03; the bench checks that the tile was offered in that cycle
     - 4/91 (the display starts the discarded tile)
   * - ``+test=seam``
     - three beats without a start ahead of every pixel tile, so the start beat and the one after it are taken before the mask is ready; the display count of the specification must hold
     - 2/107 (the tile-end flag set at the first pair, which ends each tile a cycle early)
   * - ``+test=core_reset``
     - two mask tiles queue behind a display that ``comp_tready`` holds, and a pixel tile is offered 42 cycles after the held tile's last beat, so that it discards the first mask tile in the cycle in which that tile's prefill completes and pairs with the second; the second tile's beats must be exact up to the core reset that cuts it, and a last tile ends the run paired
     - 1/19 (the display starts the next tile on the discarded tile's rows)
   * - ``+test=backpressure``
     - ``mask_tready`` rises only after a mask beat has waited a cycle, so every mask beat is held and the stream monitor checks that its payload stays stable
     - 1/95 (the mask output stage reloads in every cycle)

The interface document now states which ``_tready`` is high while a stream is dropped or lags at a tile's last beat, that the payload carries no meaning while ``_tvalid`` is low, and that a stream which is dropping beats can take the next start beat and the one after it before the mask is prepared.
The specification states that beats without a start do not change the display count.

Survivors
---------

Each survivor below was applied by hand in a scratch copy of the RTL, with probes that compare the changed state against the unchanged design, and all eleven runs were made on it.
The exceptions are those of seed 0, whose record is runs/mutants_second.rst, and 4/10, the same change as 1/14 at another slot, which was not applied by itself.
None of these changes reaches a port under inputs that the interface document allows.

.. list-table::
   :header-rows: 1

   * - seed and number
     - change
     - why no port shows it
   * - 0/17
     - ``hoc_mask_post.sv``, a constant bit of ``step_offset + 7`` in ring row 0
     - It only changes a fetch of E row 17 into ring row 0, and the ring base is always 0 or 2, so row 17 lands in ring row 1 or 3 (runs/mutants_second.rst).
   * - 0/21
     - ``hoc_requant.sv``, the write pointer test of word-queue entry 0 stuck at 1
     - At 8 columns entry 0 is only rewritten while it is free. The run at ``COLUMNS`` 3 fails with it, but the mutant check builds at 8 columns only (runs/mutants_second.rst).
   * - 1/2, 2/27
     - ``hoc_column.sv``, column 6's parameter write on every load word
     - A pass loads the weights of its columns first and then their parameter words, so column 6's real parameter word always follows the spurious writes in the same load, and the parameters are read only in the compute phase. A shadow copy saw 243 spurious writes and no difference at any of 13,176 uses.
   * - 1/14, 4/10
     - ``hoc_clock_gate.sv``, the clock of one weight slot's gate inverted
     - The slot captures at the falling edge, but its enable and data change only at rising edges, so it holds the same byte half a cycle earlier, and it is read only in the compute phase. This is a timing fault that a zero-delay simulation cannot show.
   * - 1/100
     - ``hoc_sequencer.sv``, the idle test of ``take_tile`` stuck at 1
     - A tile is loaded only while layer 4 runs or the core is idle, at one beat a cycle for 576 beats, and the requantizer is idle in layer 4 only before its first pixel (at most 47 cycles in). The other terms of ``take_tile`` therefore imply the idle state.
   * - 2/28
     - ``hoc_mask_post.sv``, the sign bit of ``step_offset`` in ``column >= step_offset`` of one column of ring row 0
     - The check does not name the column. Applied to each of the 18 in turn, columns 0 to 7 fail ``+test=seam``, and for columns 8 to 17 the term is already decided by ``column <= step_offset + 7`` at every reachable offset. The survivor is therefore one of the latter, which do not change the design.
   * - 2/102
     - ``hoc_mask_post.sv``, ``column <= step_offset + 7`` stuck at 1 in ring row 0
     - The extra columns written by a ring-row fetch are rewritten by a later step of the same fetch, which always runs to its end before the row is read. With the change on all 18 columns at once, every run ends at the same cycle and no read of ring row 0 differs.
   * - 3/1
     - ``hoc_feature_mem.sv``, the requantizer's access of bank A1 always a write
     - At 8 columns every pass starts at byte 0 of a word, so the requantizer never reads back a word. At 3 columns the mixed run still passes with it, because the SRAM model returns the old word on a write.
   * - 3/27
     - ``hoc_feature_mem.sv``, bank A3 read whenever bank B3 is read
     - The extra read is not used. A lost write would need a requantizer write to A3 in the same cycle as a read of B3, and at 8 columns the write of layer 2's pixel *n* always meets the read of tap 6 of pixel *n* + 2 from input pass 0 (banks B0 and B1), for every channel count.
   * - 3/107
     - ``hoc_blender.sv``, the reset term of the output pipeline's clock gate lost
     - Only the first edge of a core reset is changed, and the pipeline has shifted its contents out by the fifth. The difference reaches only ``comp_tdata``, ``comp_tuser`` and ``comp_tlast`` during the reset, while ``comp_tvalid`` is low.
   * - 4/5
     - ``hoc_feature_mem.sv``, bank B0's write enable without its read test
     - A read and a requantizer access never meet in one group: within a pass they use different groups, and a pass leaves its drain only once the requantizer is idle. A probe saw no such cycle in any run.
   * - 4/31
     - ``hoc_requant.sv``, ``result_fill`` inverted
     - At 8 columns a word is written only after byte 7, so the bytes cleared early are written again first. The mixed run at ``COLUMNS`` 3 and at 9 fails with it, but the mutant check builds at 8 columns only.
   * - 4/96
     - ``hoc_sequencer.sv``, bit 3 of the next channel base stuck at 1
     - The base is 0 or 8. From 0 the sum is 8, and from 8 the pass is always the last, because channel counts are at most 16.
   * - 7/12
     - ``hoc_feature_mem.sv``, bank A3 takes the access branch whenever it is not read
     - That branch differs only for a loader fill of A3, and the loader writes words 0 to 575 (banks 0 to 2), or for a requantizer read, which 8 columns never make.
   * - 1/93
     - ``hoc_mask_post.sv``, ``blend_active`` reset to 1
     - After each reset a phantom blend writes one pixel and its ring words into the slot of the last logit. The reset frees every slot, and the loader rewrites all 324 values of a slot before layer 4 and before any stream or display read, at ISP beat 75 at the earliest, so the phantom write is always overwritten.
   * - 2/21
     - ``hoc_mask_post.sv``, ``!prefill_restart`` stuck at 1 in ``issue_prefill``
     - A restart cycle issues one more prefill word of the old target. A tile starts only after all 64 words issued since the last restart, so every word is rewritten in pipeline order before it is read.
   * - 2/98
     - ``hoc_mask_post.sv``, ``prefill_valid`` reset to 1
     - After the reset there is no display target, so ``prefill_restart`` clears the flag in the first cycle, in which it also blocks the prefill issue, the start and the row fetch.
   * - 7/21
     - ``hoc_mask_post.sv``, the line buffer write bit stuck at 1 in pipeline stage e
     - Display beats of row 127 also write slot 1 of each word after its last read. The next tile's prefill of a word is issued only after row 127's beat of that word, through the same in-order pipeline, and a tile starts only after all 64 prefill words, so the prefill always overwrites it. An abort hits only an early-started tile, which is still in row 0.
   * - 7/29
     - ``hoc_mask_post.sv``, bit 5 of the beat inverted in pipeline stage b
     - From stage b on the bit reaches only the line buffer's read and write addresses, both inverted alike, so the buffer's words are swapped consistently.
   * - 7/99
     - ``hoc_mask_post.sv``, the reset of ``done_wait`` lost
     - ``rst_n`` is low for at least 8 cycles. The logit, tile-done and blend flags clear on the reset's first edge, so ``done_wait`` clears on the second, and the entry written into the tile order meanwhile is not read before a real one replaces it. A scratch run that reset 0 to 6 cycles after the tile's end gave port values equal to the unchanged design at every offset.

Survivor 1/18 (``hoc_mask_post.sv``, bit 0 of the next queue position stuck at 0 in ``second_slot``) does reach the ports, but only as a shift by one cycle.
While an early-started head sits at an even queue position with a second tile queued, the prefill makes no progress, and a discard of the head then costs one more prefill restart.
In a scratch sequence the last ``comp_`` beat of the tile after the discard came 8,299 cycles after the start beats instead of 8,298, with the same data.
Neither document gives a cycle count for a tile that follows a discard, because the display is not idle when its mask becomes ready, so the bench does not check it.
It is listed as a weakness.

Weaknesses
----------

- The case for 1/19 in ``+test=core_reset`` offers its pixel tile 42 cycles after the held tile's last beat, a figure read off the present RTL rather than given by the documents. Only offsets 42 and 43 reach the case. If the display's timing moves by a cycle, the run still passes but no longer reaches it. The case for 4/91 in ``+test=tags`` is timed from the specification's display count and checks that its tile was offered in the intended cycle.
- 1/18 is a one-cycle timing change that the documents do not bound.
- 0/21, 3/1 and 4/31 are caught at ``COLUMNS`` 3 (and 4/31 at 9) when applied by hand, but the mutant check builds its design at 8 columns only.
- Mutants that hang (the tile-end group) fail at once but end only at the bench's watchdog, 120,000 cycles later, which lengthens the mutant check.
- The paired-tile ready check now starts at the first cycle, from beat 2 on, in which both ``_tready`` are high, because after beats without a start the first two beats can be taken before the mask is ready. It no longer checks the cycle before beat 1 of a tile without such beats.

DRC draws
---------

The deck ran on the release layout, built from a fresh clone of fc2ea61 (runs/release_1_0.rst, Rebuild), for seeds 1 to 7, each on its own output folder beside the others at four threads (seed 1 at three):

.. code-block:: text

   signoff run signoff/hoc.toml --only drc --seed N -j 4 --out build/drc_sN

Every draw passed, with the same three items as the closing run and no marker in a judged rule:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2125 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_64x64
           note: the deck ran on 77 of the die's 384 windows; --seed draws others
           note: 127411 markers lie in 13 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - seed
     - verdict
     - time
     - markers in unjudged stock rules
     - distinct windows so far
   * - 0 (closing run)
     - pass
     -
     - 129,499
     - 77
   * - 1
     - pass
     - 2,125 s
     - 127,411
     - 129
   * - 2
     - pass
     - 1,547 s
     - 129,310
     - 165
   * - 3
     - pass
     - 1,570 s
     - 128,081
     - 190
   * - 4
     - pass
     - 1,594 s
     - 131,754
     - 208
   * - 5
     - pass
     - 1,644 s
     - 131,983
     - 220
   * - 6
     - pass
     - 1,808 s
     - 125,938
     - 232
   * - 7
     - pass
     - 1,862 s
     - 131,775
     - 237

The command does not print where its windows lie.
scripts/drc_windows.py reads each window's clipped GDS and places its centre on the 24 x 16 grid of the die, which gives 77 distinct cells for every draw.
The seeds asked for (1 to 3) and the closing run's draw together cover 190 of the 384 windows, and the eight draws 237.
The draws overlap more than uniform draws would (about 320 expected after eight), so the command's choice seems to favour some windows, and 147 windows have not been checked by any draw.
Only 21 windows lie wholly under macros.
No rule failed in any window, so the flow and the layout were not changed and there is no release 1.0.1.
