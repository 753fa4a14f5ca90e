ECO 1 prediction
================

ECO 1 (release 1.2) makes a pixel at depth 0 out of band whatever NEAR and FAR are, and changes the ID to
0x484F4302. It is an edit of the routed database of release 1.1 (commit ad3eae8). This record was written
from a dry run of the ECO script on a copy of that database (``make eco-layout ECO_BUILD=build/eco1/dry``),
before the layout run of the ECO stage. The start DEF hashed to the closing run's
(e8e77872d876a96b0df2f94b7a7564abd74d6cf12b8bcb38f3b354f5d50b536e).

Netlist change
--------------

The plan finds its points in the routed netlist by function. The in-band register
``loader.convert_in_band`` takes its D from ``loader._1567_``, an OA21 that computes (A1 + A2) B. The 16
depth bits are the outputs of the loader's read mux over its four buffer entries. Each was found as the net
whose support is exactly the four entry registers of its bit and the two read-pointer registers, and whose
function over those six equals the mux at true polarity. Bit 1 has two such nets, and the one with more
setup slack (``net7675``, 42.9 ps against 22.5 ps) was taken. The ID read cone gives the complement of the
address-zero decode (``regs._0225_``, over the 14 read-address registers) and of a pending read
(``regs._0145_``).

The ID change swaps bits 1:0 of the read result when address 0 is read. On such a read bit 0 of the old
result is 1 unless the response register is in reset, and bit 1 is 0, so the new bit 0 is the old one ANDed
with no ID read, and the new bit 1 is the old one ORed with the old bit 0 on an ID read.

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - function
     - joins
   * - ``eco1_depth_or_0`` to ``_2``
     - OR5x1_ASAP7_75t_L
     - depth bits in groups of five, by their drivers' x
     - bits 0, 3, 10, 1, 2; bits 4, 6, 7, 5, 9; bits 8, 11, 13, 12, 14
   * - ``eco1_depth_any``
     - OR4x1_ASAP7_75t_L
     - depth not zero
     - the three ORs and bit 15
   * - ``eco1_band_a1``
     - AND2x2_ASAP7_75t_L
     - A1 of ``loader._1567_`` only with depth not zero
     - ``loader._0702_`` (slack 183.0 ps)
   * - ``eco1_band_a2``
     - AND2x2_ASAP7_75t_SL
     - A2 of ``loader._1567_`` only with depth not zero, SLVT on the later input
     - ``loader._0902_`` (slack 40.2 ps)
   * - ``eco1_id_read``
     - NOR2x1_ASAP7_75t_L
     - a pending read of address 0
     - ``regs._0225_``, ``regs._0145_``
   * - ``eco1_id_bit_0``
     - OA21x2_ASAP7_75t_L
     - new D of ``regs.axil_rdata[0]``
     - ``regs._0225_``, ``regs._0145_``, old D ``net9118``
   * - ``eco1_id_bit_1``
     - AO21x1_ASAP7_75t_L
     - new D of ``regs.axil_rdata[1]``
     - ``eco1_id_read``, ``net9118``, old D ``regs._0237_``

Each gate takes the sites nearest the centre of the cells that it joins where only fillers lie under it
and its box, widened by one M2 spacing, holds no M1, V1 or M2 shape of a signal net. Of two sites equally
near, the one that frees less filler beyond the gate is taken.

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - dry run
   * - gates added
     - 9 (3 OR5x1, OR4x1, AND2x2 L and SL, NOR2x1, OA21x2, AO21x1)
   * - fillers removed
     - 13, all under the new gates
   * - fillers added to close the gaps
     - 19 (11 FILLER or FILLERxp5, 8 DECAP)
   * - cells added
     - 28
   * - cells moved
     - 0
   * - nets routed
     - 31: 9 new, 4 that lose a pin and are routed again in whole, 18 that gain a branch
   * - router violations
     - 0 (1 after the first iteration)

A comparison of the dry run's DEF with the start DEF found the 13 fillers removed, 28 cells added, no
component changed, and wiring changed on exactly the 22 existing nets that the edit touches, besides the
9 new nets. These figures are the ECO's goals in its sign-off configuration (at most 28 cells added and 31
nets routed again, none moved).

Changed paths
-------------

Slack in ps of the registers whose D changes, from the timing script of the ECO on each layout in func mode
(sta, with the flow's extraction). Shift mode times these D pins only through the scan mux.

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup SS, release 1.1
     - setup SS, predicted
     - hold FF, release 1.1
     - hold FF, predicted
   * - ``loader.convert_in_band``
     - 22.5
     - 17.9
     - 32.6
     - 32.6
   * - ``regs.axil_rdata[0]``
     - 164.5
     - 134.8
     - 33.6
     - 44.1
   * - ``regs.axil_rdata[1]``
     - 218.6
     - 138.0
     - 26.7
     - 38.5

The in-band register's worst path goes through ``eco1_band_a2`` at 19.5 ps and through its B input at
17.9 ps, which lost 4.6 ps to the new loads on the depth nets. The worst slack of the whole block is
unchanged by the dry run: setup +6.2 ps at SS and hold +19.8 ps at SS and +5.9 ps at FF in func mode, by
this script. An AND2 in LVT on A2 had left 13.5 ps, and a single AND at D would have taken most of the
22.5 ps of the B path, which is why the term enters on the A side.

The sign-off's frozen check counts no fillers, and on the layout run it gave cells_added 9, cells_moved 0
and nets_rerouted 31. Its goal on cells added is therefore the 9 gates of this dry run, and the fillers need
no exception.
