Clock tree aimed at the neighbours' arrival, and the port run of R13
=====================================================================

The routed layout of runs/route_first.rst (commit dad0af6) missed the port timing of design review R13 (``make neighbour-ports``) by 13.54 ps at SS, on ``mask_tready`` into the enable of the mask output stage's clock gate.
Its ``clk`` tree reached the registers at 311.8 to 350.8 ps at SS (mean 327.3), about 50 ps before the neighbours' 380 ps, because the root delay went in whole buffers of about 26 ps and the latest sinks were the mask post's SRAMs, 23 ps after the mean.
Flow runs are numbered from 1 again in this record, on commits after 0c891de, 8 threads each (``make final``, 3.5 to 6 minutes).

Causes and fixes
----------------

- A structural search of the routed netlist for input ports that reach a clock gate's enable found two, ``mask_tready`` and ``comp_tready``, both into the gates of the output stages. Both stages now load through a data enable on the ungated clock (commit 6d352fe), and the neighbour port check fails when any data input reaches a gate enable (commit 0c891de, seen to fail on the dad0af6 netlist with ``FIGURE port_gate_enables_SS 2``).
- The three mask post SRAMs hung six clock buffers on one feed net, which made that branch 20 ps late. Each SRAM pin now has its own buffer at the pin, and a feed net takes the pins of one SRAM at most.
- The root delay ends in a buffer whose cell is chosen from every usable buffer of the library (steps of 18 to 45 ps at the tree's root, by the placement estimate), and the routed repair trims the root buffers by threshold flavour on extracted parasitics, which moves no wire.
- ``cfg_clk`` is aimed at the mean of ``clk`` instead of the cap, because settings cross between the two trees.
- The SRAM pins are fed from the tree net that puts them about 15 ps ahead of the registers (``TREE_MACRO_LEAD``), because their models ask 50 ps of hold at every corner and their inputs held 876 hold buffers with the macros clocked after the registers.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``clk`` at SS, routed (earliest, latest, mean)
     - result
   * - dad0af6
     - as signed off
     - 311.8, 350.8, 327.3
     - neighbour input setup -13.54 ps
   * - 1
     - data enables on the output stages
     - 306.8 (a register), 352.4, 328.4
     - no gate path; input setup -9.14 ps (``mask_tready`` to ``stream_count``)
   * - 2
     - one buffer for both pins of an SRAM, one SRAM to a feed net, latest sink aimed at 370 ps by the estimate
     - 310.8, 343.7, 320.5
     - the estimate read the latest sink 16 ps later than extraction
   * - 4
     - aim at 385 ps by the estimate, routed trim to 375 ps
     - 341.7, 374.3, 354.3
     - all eight port figures pass; the latest sink is an SRAM 8 ps after the latest register
   * - 7
     - a buffer at each SRAM pin, feed chosen by arrival
     - 338.8, 374.9, 352.5
     - all eight pass; 6,496 hold buffers, because ``cfg_clk`` ended 14 ps after ``clk``
   * - 8
     - ``cfg_clk`` aimed at the mean of ``clk``
     - 338.8, 374.3, 352.1
     - all eight pass; sign-off setup +16.3 ps, hold +5.3 ps; 5,068 hold buffers
   * - 9
     - SRAMs clocked 15 ps ahead of the registers
     - 331.6 (an SRAM), 371.4, 356.0
     - all eight pass; sign-off setup +12.6 ps, hold +6.7 ps; 6,077 hold buffers

Run 9 is the one kept. Its lines from the flow and the checks:

.. code-block:: text

   [INFO FLW-0935] clk: mean 355.9 ps, latest 371.4 ps (array.column[2].unit.pe[1].element.weight_current[1]$_DFF_P_/CLK) at SS
   [INFO FLW-0935] cfg_clk: mean 354.0 ps, latest 356.9 ps (regs.axil_rvalid$_DFFE_PP_/CLK) at SS
   clk: 21690 clock pins, max 371.4 ps, min 331.6 ps (weight_mem.bank[1].memory.macro/clk), mean 356.0 ps, spread 39.8 ps
   cfg_clk: 311 clock pins, max 356.9 ps, min 351.8 ps, mean 354.1 ps, spread 5.2 ps
   FIGURE port_gate_enables_SS 0
   FIGURE neighbour_input_setup_SS_ps 11.86     FIGURE neighbour_input_setup_FF_ps 152.17
   FIGURE neighbour_input_hold_SS_ps 97.67      FIGURE neighbour_input_hold_FF_ps 44.40
   FIGURE neighbour_output_setup_SS_ps 86.48    FIGURE neighbour_output_setup_FF_ps 198.06
   FIGURE neighbour_output_hold_SS_ps 44.78     FIGURE neighbour_output_hold_FF_ps 17.16
   signoff run --only slack,electrical: setup_slack_ns=0.012571 hold_slack_ns=0.006713, both PASS

The registers alone span 342.2 to 371.4 ps (29.2 ps, inside the skew bound of 30); the 39.8 ps of the whole spread is the SRAMs' lead on purpose.

Hold buffers
------------

``make hold-buffers`` (checks/hold_buffers.tcl at FF) sorts the hold repair's buffers by the clock branches of their worst hold path.

.. list-table::
   :header-rows: 1

   * - launch to capture
     - dad0af6
     - run 8
     - run 9
   * - register to SRAM input
     - 872
     - 876
     - 423
   * - ``cfg_clk`` to ``clk``
     - 233
     - 358
     - 456
   * - input port to register
     - 608
     - 814
     - 846
   * - register to register (of them on scan inputs)
     - 2,508 (2,515 in all)
     - 3,011 (3,021)
     - 4,334 (4,320)
   * - total, cell area
     - 4,233, 337.0 um2
     - 5,068, 398.9 um2
     - 6,077, 445.5 um2

The SRAM lead removed half of the buffers on the SRAM inputs.
The total still rose, because run 9's routed repair found hold at 4.52 ps against its margin of 5 ps and changed 1,991 cells, most of them hold buffers on scan shift hops.
Those hops are the largest group in every run: neighbours in a chain hang on different branches of the tree, and the 5% derate on the part of their clock paths that they do not share, with the 8 ps uncertainty, asks about 24 ps of hold where their skew is near 1.5 ps.
The cure is to stitch the chains by clock leaf after the tree is built, which the scan stitch step does not do yet; this stays among the weaknesses in the design review.

Not checked
-----------

- The tree figures are from the flow's extraction (``6_final.spef``), which the insertion and neighbour checks read; the sign-off command extracts on its own.
- The hold census of dad0af6 ran on that commit's netlist copied before the reruns; runs 2 to 7 were judged by their latency and port figures only.
