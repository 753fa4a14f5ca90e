Whole sign-off run on the routed layout
=======================================

``signoff run signoff/hoc.toml -j 6 --record`` ran on commit 9b1fd3e, on the layout of flow run 9 (runs/route_first.rst), with the power grid joined through M7 straps, the blender's ready fix and the RTL frozen at bc84aa7.
It took 56 minutes, in both modes (``func`` and ``shift``) at the one level ``hoc``.
The design has no hierarchy, so its flat timing is the level's own.

Verdict
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 690 s
   PASS  drc          3 of 3 items passed, 3144 s
   PASS  mutants      2 of 2 items passed, 3373 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row hoc:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hoc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The only failure is the pending row for ``record``, which this run made obsolete by writing runs/signoff.csv.
The row was then taken out of signoff/pending, and the outline fixed at RTL freeze (a flow rerun gave the same database after every stage).
A second whole run, ``signoff run signoff/hoc.toml -j 4`` on commit dad0af6 (74 minutes), gave the same figures and ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hoc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
Not applicable: ``antenna`` (the kit has no antenna rules), ``levels`` (no hardened block), ``frozen``, ``rebuilt`` and ``faults`` (none listed).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, ``func`` (WNS, TNS)
     - +17.5 ps, 0
   * - worst setup path
     - the mask line buffer's read (``mask_post.line_buffer.macro``) to ``mask_post.feather_data[13]``
   * - hold at SS and FF, ``func``
     - +17.3 ps and +5.5 ps
   * - worst hold path (FF)
     - ``array.column[7].unit.pe[7].element.sum_vector[11]`` to ``carry_vector[10]``
   * - setup at SS and hold at FF, ``shift``
     - +599.1 ps and +5.5 ps
   * - ``clk`` and ``cfg_clk`` mean arrival at SS
     - 328.0 ps and 320.7 ps
   * - clock skew, clock slew
     - 34.4 ps, 25.3 ps
   * - power (workload run at 1.475 GHz)
     - 146.5 mW, of which the macros' stated 106.8 mW
   * - static IR drop
     - 1.65% (11.5 mV), fed at the M9 pins
   * - core, die
     - 226.8 x 151.2 um, 231.12 x 155.52 um, 65.9% utilization after routing
   * - placed cells, wire, vias
     - 77,086, 564,274 um, 772,360
   * - coverage
     - 100% of lines, 99.8% of branches
   * - mutants
     - 27 of 30, 20 of 20 in control logic

Left open
---------

- The port timing against the neighbours' clock at 380 ps misses setup at SS by 13.54 ps on ``mask_tready`` (signoff/pending, ``neighbour_clock_ports``).
- DRC ran on 77 of the die's 384 windows, as the command draws them. 127,827 markers in 13 rules that the kit's stock blocks also break were not judged.
- Paths through the SRAM macros rest on their typical-only timing views, and the macros' power is the figure stated in the configuration.
- Mutant survivors 17, 18 and 21 are answered in doc/design_review.rst, Weaknesses that remain.
