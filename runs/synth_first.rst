First synthesis
===============

The first synthesis at full size ran on commit da860a6 with ``COLUMNS`` = 8, mapped to the SS libraries of all three thresholds, with every flip-flop LVT and the registers kept by name and polarity (``make synth``, tools/README.rst).
The RTL changed after it only in a comment and an unused package constant.

Size
----

The block has 66,702 cells: 66,688 standard cells and the 14 SRAM macros.
That is 83% of the planned 80,000, before scan flops, port buffers, repair and the clock tree are added, so ``COLUMNS`` stays 8.
There are 21,976 flip-flops and 220 clock gates.

.. code-block:: text

   unit                        cells     area_um2
   array                       39532       7169.2
   blender                      6951       1087.8
   cfg_reset_sync                  3          0.6
   core_reset_sync                 3          0.6
   feature_mem                  1486       5698.6
   hoc                           363         19.2
   loader                       1102        203.1
   mask_post                   10844       2331.5
   regs                          787        137.7
   requant                      4331        739.7
   sequencer                     719        106.7
   weight_mem                    581       2158.5

The area is 19,653 um2, of which the macros take 8,256 um2 (eleven 256 x 64 SRAMs at 688 um2 and three 64 x 64 register files at 229 um2) and the standard cells 11,398 um2.
The area of a unit includes its macros.

.. code-block:: text

   vt        cells  share
   L         31296  46.9%
   R         30395  45.6%
   SL         4997   7.5%
   macro        14

SLVT takes 7.5% of the standard cells, against the limit of 28%.

Timing
------

By the layout estimate of synthesis, which counts the buffers that layout will add on 26 nets of high fan-out, the clock is missed by 16 ps (2.4% of the period).
The latest path runs from the read data of the feather line buffer (``mask_post/line_buffer/macro/rdata_out[45]``, which carries the 10% derate of a typical-only view) to ``mask_post/feather_data[14]``.
Apart from it, the latest register path misses by 1 ps, and every port path meets its budget.

Timed with ideal clocks and without those buffers, the worst slack is -600 ps and the total -41,214 ps.
Every one of the 20 worst endpoints is a data or mask pin of the line buffer, behind one net of 32 loads whose slew reaches 1.4 ns, so these figures say little until layout has buffered it.
Synthesis does not time hold.

The run first timed the ports from the clock source, less an estimated tree of 153 ps, which left the outputs 153 ps short and gave the inputs that much too long.
The budgets count from the mean clock arrival at the registers, so the script now times the ports from the registers' own edge.

.. list-table::
   :header-rows: 1

   * - ports timed from
     - cells
     - SLVT share
     - estimated worst slack (ps)
     - latest path
   * - clock source
     - 66,764
     - 8.3%
     - -15
     - ``mask_post/mask_tvalid`` to its port
   * - registers' edge
     - 66,702
     - 7.5%
     - -16
     - line buffer read to ``feather_data``

Findings
--------

Synthesis warns that six reads in ``hoc_mask_post`` can pass the end of their arrays (``slot_k``, ``slot_done``, ``slot_tags`` and ``slot_edge_flags`` of three slots read with a two-bit index, ``rows`` and ``window_b``).
There the netlist may return any value where simulation gives x, so the RTL should guard these reads or give the arrays 2^n entries.

The early sign-off check of the constraints on this netlist passes ``constrained`` and ``exceptions`` in both modes.
Its ``sdc`` check fails only because the sign-off configuration gives no driver and load for the ports and no port budgets for ``shift``.
With those entries added from the specification, section Port environment, in a scratch copy of the configuration, it passed 21 of 21 items.

Not run: layout, equivalence, gate-level simulation and hold.
The scan ports drive nothing yet, so the early check did not judge them.
