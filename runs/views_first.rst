Hand-off views, first run
=========================

The views were built with ``make views`` and read back with ``make views-check`` (commits ebd8b0b and 02e6082), on 4 threads.
The whole set takes about 35 s, extraction 6 s of it, and the check about 1 s.
A second ``make views`` on the same database rewrites nothing.

The first runs were made on a copy of ``5_1_grt.odb``, before detailed routing existed.
Extraction refuses such a database, because no net has metal to its pins::

   [WARNING RCX-0570] Net _0077_ is open: its metal does not reach all its pins.
   [ERROR RCX-0577] 86278 faults of the layout; no parasitics are kept.

``VIEWS_PARASITICS=estimate`` therefore writes the SPEF from the global routes for such a database.
While this work ran, other runs of the flow reached the final stage.
The views were then built by extraction on a copy of one final database and its GDS (the earlier final run below), and last with the default inputs, ``6_final.odb`` and ``build/hoc/final/hoc.gds`` of a later final run.
The figures are from that last run unless a column says otherwise.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
     - size
   * - ``hoc.lef``
     - abstract, 231.552 x 156.06 um
     - 79 kB
   * - ``hoc_ss.lib``, ``hoc_ff.lib``
     - timing models, libraries ``hoc_ss`` and ``hoc_ff``
     - 1.3 MB each
   * - ``hoc.spef``
     - extracted parasitics, 87,027 nets
     - 103 MB
   * - ``hoc.v``
     - netlist without fill, decap and tap cells
     - 18 MB
   * - ``hoc_power.v``
     - netlist with every cell and the VDD and VSS connections
     - 26 MB
   * - ``func.sdc``, ``shift.sdc``
     - copies of the constraints
     - 3 kB each
   * - ``hoc.gds``
     - copy of the flow's GDS
     - 121 MB

The ASAP7 extraction rules hold a single model (``DensityModel 0``), so one SPEF serves both corners.
It equals the flow's own ``6_final.spef`` except in the last digits of about 600 values.
``hoc.v`` equals the flow's ``6_final.v`` except for its first comment line.

The abstract has 487 signal pins, 292 on M4 (west and east edges) and 195 on M5 (north and south), as the integration notes give them.
VDD and VSS are 21 straps on M9.
The obstructions cover the whole outline on M1 to M9 and on the implant layers, so the top can route nothing over the block.

The check found the same 487 ports in the netlist, in the LEF and in both Liberty views.

Timing views
------------

The check times the block alone on each view, with the clocks propagated to the block's clock pins, no delay outside the block and 10 fF on every output.
An arc therefore counts from the clock at the block's pin and includes the block's own clock tree.
A negative setup means that an input may arrive that long after the clock edge at the pin, and the hold is the time for which an input must be held after it.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - FF
     - SS, earlier final run
     - FF, earlier final run
   * - ``clk`` to ``comp_tvalid``
     - 517.0
     - 282.4
     - 521.0
     - 283.4
   * - ``clk`` to ``mask_tvalid``
     - 509.4
     - 279.0
     - 487.4
     - 275.7
   * - ``cfg_clk`` to ``axil_rvalid``
     - 511.5
     - 273.1
     - 511.9
     - 273.0
   * - latest clock to output (``scan_out[0]``)
     - 541.6
     - 321.1
     - 584.7
     - 323.8
   * - setup of ``isp_tvalid``
     - -141.3
     - -94.4
     - -139.5
     - -92.6
   * - hold of ``isp_tvalid``
     - 241.6
     - 148.5
     - 239.4
     - 145.0
   * - largest hold of an input
     - 289.6 (``scan_in[12]``)
     - 171.8 (``isp_tuser[4]``)
     - 282.5 (``isp_tuser[6]``)
     - 168.2 (``isp_tuser[6]``)
   * - minimum period of ``clk``
     - 663.0
     - 484.2
     -
     -

Every one of the 178 outputs is faster at FF than at SS, late and early.
Thirteen inputs have no setup arc at either corner, because no logic reads them: ``isp_tlast``, ``pass_tlast``, ``virt_tlast``, ``scan_en`` (held at 0 in ``func``), bits 1 and 0 of both AXI4-Lite addresses, ``isp_tdata[0]`` (the luma's least significant bit is dropped), and bits 31, 30, 63 and 62 of ``pass_tdata``.

The view sessions time the block with ports that have no driving cell, so their own reports show input paths faster than the flow does.
At SS the worst hold in the session of the last run was -23.7 ps, from ``scan_in[12]`` to the first scan input of its chain, while the same path with the full constraints has +20.9 ps and the block's worst hold is +11.3 ps.
This is not a fault of the view, whose hold arcs are tables over the input transition.

Corners and driving cells
-------------------------

Two variants were written by hand on the database of the earlier final run and timed in the same way.

.. list-table::
   :header-rows: 1

   * - FF view
     - ``clk`` to ``comp_tvalid`` (ps)
     - minimum period of ``clk`` (ps)
     - minimum period of ``cfg_clk`` (ps)
   * - own session, only FF libraries (as built)
     - 283.3
     - 485.3
     - 357.0
   * - session with SS and FF loaded, ``write_timing_model -corner fast``
     - 283.3
     - 665.2
     - 698.7
   * - own session, constraints with ``set_driving_cell``
     - 283.3
     - 485.3
     - 357.0

With both corners loaded, the FF view took the slow corner's minimum periods, while its arcs stayed those of FF with this version of the router.
The driving cells changed nothing in the FF view with this version, and they are still left out so that another tool cannot count the clock port's driver into the arcs.

Two faults were put in by hand to see the check fail.
With the views swapped (the FF file given as SS), it failed on every output that is not faster at FF.
With ``scan_en`` removed from the netlist, it failed on the port lists of the LEF and of both Liberty views.

Not checked
-----------

- The GDS is only copied, and was not compared with the database that the other views come from. The default inputs take it from ``build/hoc/final``, so the final stage must be copied out (``make final``) before the views are built.
- The abstract was not tried in a top-level route. The pins lie inside the obstruction of their own layer, and the M9 straps inside that of M9, as in OpenROAD-flow-scripts' abstracts, but whether the top's grid and router reach them has not been seen.
- The Liberty views were not compared with a flat timing of the block inside a top, and no view exists for the ``shift`` mode.
- The netlist with supply pins and the SPEF were not read by another tool.
- The models carry the 5% derates and the macros' 10% of the constraints in their arcs.
