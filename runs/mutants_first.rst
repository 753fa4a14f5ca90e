First mutant run
================

The sign-off command's mutant check (``signoff run signoff/hoc.toml --only mutants -j 6``) first failed before drawing a mutant, because the bench did not pass on the RTL as Yosys reads it:

.. code-block:: text

   run test=workload of hoc_tb does not pass on the RTL as Yosys reads it: BENCH FAIL ...
   ERROR mask tile 0xfe (tile 0 of the case): 64 beats differ, first beat 0 (x 0, y 0): expected 0x8e8f7c5d, got 0x3b3b3b3b

Cause and fix
-------------

Three byte writes at a variable position (``assembled_data[8*result_byte +: 8]`` in the requantizer, and the line-buffer data and mask writes in the mask post) become a shift in Yosys, which its Verilog writer prints as a part-select with a negative base.
Verilator 5.046 ignores the negative base, so every byte but byte 0 of those words was written as zero; Icarus places the byte as the language standard says.
A 15-line module with ``r = v[$signed(-8*b) +: 64]`` shows the difference between the two simulators.
Commit e8e687d places each byte in a loop over constant indices, guarded by the byte's index, with the same result; the Yosys reading then has no negative-base select left and every run passes on it.
The synthesized netlist has no part-selects, so gate-level simulation is not affected by this.

Result
------

On commit cfa5581 the check passed in 422 s: 27 of 30 mutants caught over all modules (bar 26) and 20 of 20 in control logic (bar 14).

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - why no port shows it
   * - 17
     - ``hoc_mask_post.sv``, a constant bit inverted in ``step_offset + 6'sd7``
     - it only affects a fetch of E row 17 into ring row 0, and the ring base stays even, so row 17 never lands in ring row 0
   * - 18
     - ``hoc_mask_post.sv``, the frame-edge row test of ``step_skip`` stuck at 1
     - edge-tile fetches read two more steps whose values are never taken; the +test=edges run moves by 1 to 2 cycles and no document gives those cycle counts
   * - 21
     - ``hoc_requant.sv``, the write pointer test of word-queue entry 0 stuck at 1
     - at 8 columns every word is written from byte 0 and leaves the queue the cycle after it enters, so entry 0 is always rewritten before it is read

The prebuilt mutant bench was run with each of the three on: all 11 runs pass, with every printed line equal to the run without a mutant for 17 and 21.
Survivor 21 can matter only at ``COLUMNS`` other than 8, where the merge path of the writer is used; the bench cannot change the parameter.
No test was added for them. A check that ``pass_tready`` and ``virt_tready`` stay high within a paired tile while ``comp_tready`` is high, which the interface document states, is not in the bench yet.
