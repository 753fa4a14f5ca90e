Second mutant run
=================

The function checks of the sign-off command were run on commit 0c891de, with the testbench, reference model, specification and sign-off configuration changes described below in the working tree:

.. code-block:: text

   signoff run signoff/hoc.toml --only lock,design,bench,coverage,mutants -j 6 --out build/h1/fn1

All five checks passed in 9 minutes 56 seconds, with the same draw of mutants as the first run:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  mutants      2 of 2 items passed, 592 s
           note: survivor 17 (all): rtl/hoc_mask_post.sv:961: bit 2 of a constant inverted in 'step_offset + 6'sd7', in the logic of mask_post.ring_row[0].columns (Yosys's $add, pin B, bit 2 of 4)
           note: survivor 21 (all): rtl/hoc_requant.sv:490: 'word_write_pointer == 1'(e)' stuck at 1, in the logic of requant.word_entry[0].gate.enable

Changes
-------

Survivor 18 makes the display of a west or east edge tile read the ring words that the edge lets it skip, which only moves the end of the tile.
The specification now gives the cycle count of every tile kind (section Tile cycle count), the reference model computes it, and the testbench checks the core and display counts on every tile that meets the conditions of that section.
The mutant adds 2 display cycles to west, east and south corner tiles and 4 to north corner tiles, and +test=edges fails on it:

.. code-block:: text

   34137.639 ns, cycle 50350: ERROR tile 0x21 took 8292 display cycles from its first mask beat to its last comp beat, expected 8290 (edges 0x1)
   70681.161 ns, cycle 104249: ERROR tile 0x25 took 8295 display cycles from its first mask beat to its last comp beat, expected 8291 (edges 0x5)

For survivors 17 and 21, two extra benches run +test=mixed with ``HOC_COLUMNS`` at 3 and at 9.
They reach the requantizer's read-modify-write and the zeroing above a layer's last channel, so the coverage check no longer needs its two exclusions for ``hoc_requant``.
The mutant check, however, builds its mutated design once from the RTL as Yosys reads it, without the extra benches' define, so those benches simulate 8 columns.
In this run +test=mixed ended at cycle 98,523 in all three benches of the mutant check, as at 8 columns, where a build at 3 columns ends at cycle 168,189.
Survivor 21 was therefore also tried by hand, with the enable of word-queue entry 0 changed the same way in a copy of the RTL.
+test=mixed then fails at 3 columns, where all three mask and comp tiles differ, and passes at 9.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - why no port shows it
   * - 17
     - ``hoc_mask_post.sv``, a constant bit inverted in ``step_offset + 6'sd7`` of one column of ring row 0
     - It only changes a fetch of E row 16 (row index 17) into ring row 0. The ring base starts at 0, advances by 2 at each display start and is restored on an abort, so row 17 always lands in ring row 1 or 3. A probe in all eleven runs saw 82 word writes of row 17, none into ring row 0, and no odd base. ``COLUMNS`` does not reach the mask post.
   * - 21
     - ``hoc_requant.sv``, the write pointer test of word-queue entry 0 stuck at 1
     - At 8 columns every pass covers whole words from byte 0, so the writer writes each word in the cycle after it is queued and entry 0 is only ever rewritten while it is free. The fault shows at 3 columns, where a merge holds a word for 4 cycles while the next one is queued, but the mutant check cannot build the design at 3 columns.

Result
------

The figures before are those of the first mutant run (commit cfa5581) and, for coverage, of the whole sign-off run on dad0af6.
The bars are 26 of 30 over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - this run
   * - mutants over all modules
     - 27 of 30
     - 28 of 30
   * - mutants in control logic
     - 20 of 20
     - 20 of 20
   * - survivors
     - 17, 18, 21
     - 17, 21
   * - coverage exclusions
     - 2 entries, 9 points in ``hoc_requant``
     - none
   * - lines
     - 100%
     - 100% (1,628 of 1,628)
   * - branches
     - 99.8%
     - 99.8% (569 of 570, not the else of ``hoc_loader.sv:253``)
   * - bench runs
     - 11 pass
     - 11 pass, 27.4 s of simulation

Each new check was seen to fail once on a bad input.
In a copy of the testbench with the expected core and display counts raised by one, +test=seam ended with 8 errors and ``BENCH FAIL``.
In a copy of the reference model with the fetch term raised by one, model/test_model.py stopped with an assertion in test_tile_cycles.
Survivor 18 itself fails +test=edges in the mutant check, as above.

The gate-level check of the sign-off (gatesim) was not part of this run.
By hand, +test=edges, +test=seam, +test=mixed and +test=workload passed with the new counts on the flattened synthesized netlist of an earlier whole sign-off run, from random start 1, but that netlist predates the change of the two output stages to data enables, and the final netlist was not simulated.
The core count is not given at ``COLUMNS`` other than 8, so the benches at 3 and 9 check only the display count, and the hand-made fault of survivor 21 is not caught at 9 columns.
