Scan hops on the release 1.0 clock tree
=======================================

Release 1.0 (commit fc2ea61) stitches its 16 chains by location after the first global placement, before the clock tree exists.
Of its 6,077 hold buffers, 4,320 sit on scan shift hops (the run record "Clock tree aimed at the neighbours' arrival, and the port run of R13", section Hold buffers).
A hop between flops on different branches of the tree asks about 24 ps of hold at FF, because the 5% derate falls on the part of the two clock paths that they do not share and the 8 ps uncertainty comes on top, while two flops on one leaf ask almost nothing.

``make scan-hops`` (checks/scan_hops.tcl) traces every chain in a DEF from ``scan_in`` to ``scan_out`` and sorts each hop by the clock paths of its two flops:

.. list-table::
   :header-rows: 1

   * - class
     - the two flops
   * - leaf
     - on one leaf clock net
   * - buffer
     - on two leaves whose buffers share one input net, behind the same clock gate
   * - branch
     - behind the same clock gate (or both ungated), meeting higher up the tree
   * - gate
     - behind different clock gates, or one gated and one not

A hop crosses a gate or an upper branch when it is of class branch or gate.
The step from the last ``cfg_clk`` flop to the lockup latch and the first core flop counts as one hop of class gate.

Counts
------

Both counts were made on the release 1.0 build of commit f953f55, whose design files are those of fc2ea61.
The first is the routed DEF as released.
The second is the chains that flow/scan_order.tcl stitches on the same tree, run on a copy of the database after the clock tree (``4_cts.odb``) and written out as DEF.
The script walks each clock from its port through buffers, inverters and clock gates, orders the flops depth first with siblings taken nearest first, and cuts the order into the same 16 chains (15 of 1,374 flops and one of 1,373, chain 0 headed by the 310 ``cfg_clk`` flops and the lockup latch).

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 chains
     - ordered by clock branch
   * - leaf
     - 10,775
     - 20,907
   * - buffer
     - 1,554
     - 737
   * - branch
     - 2,885
     - 71
   * - gate
     - 6,753
     - 252
   * - crossing a gate or an upper branch
     - 9,638
     - 323
   * - sum of hop lengths (Manhattan)
     - 106,714 um
     - 54,211 um

The 323 crossing hops set the bound for hold buffers on scan hops in release 1.1 (``make hold-buffers``, HOLD_SCAN_BUFFERS_MAX), below the 700 that the release allows.
About 220 gate groups have to be entered and left, so the gate class cannot fall much further without leaving a group's flops apart.

On the reordered copy, the layout check (chains and slices) passed with 16 chains within 0.07% and all 9,984 scripted registers on their sites, no flop changed place, status or dont_touch, and ``make scan-check`` shifted all 16 chains through a netlist written from it.

A trial flow run of the release 1.0 design with the script sourced after the tree gave 1,883 hold buffers at FF, 61 of them on scan hops, with setup and hold met in the flow.
It was made in a scratch copy and is not a release.

``scan_hops.tcl`` was seen to fail on a DEF with one scan input connection deleted (``chain 10 is open``), on one with a flop's clock connection deleted, on a missing DEF and with a bound below the count.
