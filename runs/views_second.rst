Hand-off views, second run
==========================

The views were rebuilt and read back on copies of two routed databases, on 4 threads.
The first is ``6_final.odb`` and ``hoc.gds`` of the final run whose database was written at 07:22, copied to build/h5.
No sign-off run has read that layout.
The second is the database and GDS in build/hoc/views from the first run of the views, copied to build/h5/whole3.
Sign-off run whole3 read that GDS, with the DEF that sign-off run whole4 read too, so this pair is the one on which the comparison with sign-off can pass.

.. code-block:: sh

   make views VIEWS_DB=build/h5/6_final.odb VIEWS_GDS=build/h5/hoc.gds VIEWS_DIR=build/h5/views
   make views-check VIEWS_DB=build/h5/6_final.odb VIEWS_GDS=build/h5/hoc.gds VIEWS_DIR=build/h5/views
   make views-check ... VIEWS_SIGNOFF=build/signoff/whole4
   make views VIEWS_DB=build/h5/whole3/6_final.odb VIEWS_GDS=build/h5/whole3/hoc.gds VIEWS_DIR=build/h5/whole3/views
   make views-check ... VIEWS_SIGNOFF=build/signoff/whole3

A full ``make views`` takes about 35 s, and a second one rewrites nothing.
The flat timing that the check now runs takes about 95 s a corner and is kept until its inputs change, and the rest of the check takes 12 to 21 s.

What changed
------------

The first check compared port names only, took the supply pins on M9 alone, listed the inputs without arcs without judging them, and had no comparison with sign-off timing.
It now compares names and directions across the netlist, the netlist with supply pins, the abstract, the SPEF and both models, holds every LEF pin to the edge, layer and order of the pin script, and requires obstructions over the whole outline on M1 to M9.
It checks the models' nominal voltage and temperature, the clock pin that each port's arcs come from, and the setup and hold arcs of every input that a cell reads.
The abstract now carries VDD and VSS pins on the M8 straps as well as on M9.

.. list-table::
   :header-rows: 1

   * - item
     - first run
     - second run
   * - ports
     - names in netlist, LEF and models
     - names and directions, also in the SPEF and the netlist with supply pins
   * - signal pins
     - layers M4 and M5
     - edge, layer and order of each pin, and the halves of the north edge
   * - supply pins
     - M9
     - M8 and M9, for both nets
   * - obstructions
     - listed
     - M1 to M9 over the whole outline
   * - models
     - inputs without setup counted
     - conditions, related clock, setup and hold of every input that a cell reads
   * - against sign-off
     - none
     - every output against flat timing, five ports against the sign-off slack, GDS and constraints against those the sign-off run read

Derates in the models
---------------------

The integration notes, section Hand-off views, said that the models carry the 5% derates of the constraints.
A session like that of the timing views wrote the SS model twice, the second time after ``unset_timing_derate``, and the two were compared table by table:

.. list-table::
   :header-rows: 1

   * - tables
     - with derates less without (ps)
   * - clock to output, early and late (178 outputs)
     - 0
   * - clock tree paths
     - 0
   * - setup checks (294 inputs)
     - +19.6 to +32.0
   * - hold checks (292 inputs)
     - +22.5 to +32.5
   * - minimum pulse width
     - +35.3 to +44.4

The same session reported 503.7 ps to ``comp_tvalid`` at SS with the derates and 479.7 ps without, against 480.1 ps in the model.
``write_timing_model`` in OpenROAD, run once on the DEF of the same layout, wrote the same model with and without derates.
The delay arcs therefore carry no derate and the checks do, and the integration notes now say so.

Sign-off timing
---------------

The sign-off facts give each output's setup slack against a budget from a reference register, and that register's latency midway between early and late.
The arrival taken back with the late derate on that latency came out 6 to 7 ps short at SS.
To see why, the SS session of sign-off run whole3 was run again once on its own database, parasitics and libraries, which gave its slacks to 0.01 ps and the arrivals below.
The reference register's late latency was 351.5 ps against a midway figure of 328.0 ps, not the 344.4 ps that the late derate alone gives.
The check therefore takes the arrivals from a flat timing in sta of ``hoc.v``, ``hoc.spef`` and ``func.sdc`` at each corner, and matches that timing to the sign-off run on slack.

.. list-table::
   :header-rows: 1

   * - arrival at SS, whole3 (ps)
     - sign-off session
     - taken back from the facts
     - flat timing
     - model
   * - ``comp_tvalid``
     - 571.6
     - 564.5
     - 574.8
     - 576.9
   * - ``isp_tready``
     - 543.2
     - 536.1
     - 545.2
     - 547.1
   * - ``mask_tvalid``
     - 569.9
     - 562.8
     - 573.2
     - 575.1
   * - ``axil_rvalid``
     - 568.0
     - 561.7
     - 570.4
     - 571.5
   * - ``scan_out[0]``
     - 596.8
     - 589.7
     - 599.0
     - 600.0

The model is timed in the check with the BUFx8 driver on the clock ports and the derates of the constraints.
Without the 10 fF that the constraints put on every input, the driver saw only the clock pin, and the model came out up to 11.6 ps short of the flat timing at SS (8.8 ps at ``comp_tvalid``) and up to 5.0 ps at FF.
With it, every output is within +2.2 ps at SS and +2.0 ps at FF on whole3, and within +4.1 and +2.6 ps on the 07:22 layout.
The tolerance is 2% of the arrival.

Check output
------------

On whole3 against sign-off run whole3:

.. code-block:: text

   FIGURE clock_to_comp_tvalid_ss_ps model 576.9, flat 574.8, difference +2.2
   FIGURE clock_to_output_largest_difference_ss_ps +2.2
   FIGURE clock_to_output_largest_difference_ff_ps +2.0
   FIGURE setup_slack_comp_tvalid_ss_ps flat 165.0, sign-off 166.8
   FIGURE setup_slack_axil_rvalid_ss_ps flat 497.8, sign-off 500.9
   FIGURE setup_slack_scan_out[0]_ff_ps flat 425.4, sign-off 425.4
   VIEWS CHECK PASS

On the 07:22 layout, with the default sign-off folder and then with whole4:

.. code-block:: text

   FIGURE lef_supply_pin_shapes VDD,M9 10 VDD,M8 28 VSS,M9 11 VSS,M8 28
   FIGURE pins_east 244 on M4
   FIGURE ports_without_arcs 13
   FIGURE clock_to_output_not_faster_at_ff 0
   FIGURE clock_to_output_largest_difference_ss_ps +4.1
   FAIL sign-off: no build/signoff/whole/report.json
   VIEWS CHECK FAIL (1)

   FAIL sign-off: build/signoff/whole4 read another build/hoc/final/hoc.gds than the one handed over
   FAIL sign-off ss: setup slack of comp_tvalid 166.8 ps, 208.8 ps in the flat timing, apart by more than 2% of its arrival
   VIEWS CHECK FAIL (8)

The 13 ports without arcs are the 12 inputs that no cell reads and ``scan_en``.

Damaged views
-------------

A copy of the whole3 views was damaged one file at a time and checked against sign-off run whole3, and passed again once restored.

.. list-table::
   :header-rows: 1

   * - damage
     - result
   * - ``comp_tvalid`` moved in the LEF from the east edge to the north edge
     - ``FAIL pins: east edge holds 243 pins where 244 are placed, and from place 232 on it has comp_tready ...``
   * - ``comp_tvalid`` delay tables doubled in the FF model
     - ``FAIL timing: comp_tvalid clock_to_output 566.25 ps at FF, 520.58 ps at SS``
   * - ``comp_tvalid`` delay tables raised by 20% in the SS model
     - ``FAIL flat timing ss: clock to comp_tvalid 688.6 ps on the model, 574.8 ps in the flat timing, beyond 2%``

Afterwards the check was changed to match the sign-off run by the hash of the routed DEF instead of the GDS, because a run of the timing checks alone (as in CI, ``--only slack,...``) reads the DEF and the constraints but not the GDS. The GDS is still a copy of the file that the flow wrote, and the whole run reads both.

Not checked
-----------

- The 07:22 layout has no sign-off run, so its check fails on that alone. The check passes only on whole3, an earlier layout.
- The GDS is not compared with the sign-off run's and was not read back. The SRAM cells in it were seen to be empty and the layers to hold no fill datatype.
- The abstract, with its new M8 supply pins, was not tried in a top-level route or grid. The integration notes' sections Pins and Power still give the supply pins on M9 alone.
- The setup and hold checks of the inputs were not compared with flat timing, and no model exists for the ``shift`` mode.
- The flat timing finds 90 drivers without parasitics, every one the unused ``CON`` output of a full adder.
