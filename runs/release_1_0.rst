Release 1.0
===========

Release 1.0 is commit fc2ea61. The repository carries no tag for it, so releases are named by their commit.
Its design, flow and constraint files are those of c2700c4, on which the closing ``make signoff`` ran (runs/signoff_closing.rst); the commits between change only CI's insertion step, records and documents.

Release run
-----------

``signoff run signoff/hoc.toml --release -j 8`` ran on fc2ea61 in the clean clone of the closing run, on its build, in 58 minutes:

.. code-block:: text

   SIGNOFF PASS hoc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 1026 s
   PASS  mutants      2 of 2 items passed, 3500 s

Nothing was open: signoff/pending is empty.
At a release the extra benches at COLUMNS 3 and 9 do not count, so coverage reads 99.2% of lines and 98.8% of branches by the design's own bench.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
   * - setup slack, SS
     - +12.6 ps
   * - hold slack, FF
     - +6.7 ps
   * - power at the workload, IR drop
     - 146.2 mW, 1.64%
   * - clock skew (sign-off, with the SRAMs' lead)
     - 42.9 ps
   * - mutants, all and control
     - 28 of 30, 20 of 20
   * - placed cells
     - 79,401

Rebuild
-------

``make signoff`` (which also builds the views and runs ``make views-check``) ran in a fresh clean clone of fc2ea61 beside the release run, in 84 minutes.
The routed DEF, the routed netlist and the views ``hoc.lef``, ``hoc_ss.lib``, ``hoc_ff.lib`` and ``hoc.v`` came out byte for byte equal to those of the closing run, the whole sign-off ended ``SIGNOFF PASS hoc: 29 passed`` with the record check passing against runs/signoff.csv, and the views check passed (``VIEWS CHECK PASS``).

Not checked
-----------

- DRC ran on 77 of 384 windows; 129,499 markers in 13 rules that stock blocks also break are not judged.
- The SRAM timing is typical-only with a 10% derate, and their power is the configured figure.
- The views were not tried in a top-level route, power grid or timing run.
