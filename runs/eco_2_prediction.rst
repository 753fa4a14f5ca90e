ECO 2 prediction
================

ECO 2 (release 1.5) makes any write to MISMATCH clear it and raises the ID to 0x484F4303, in metal only, on
the routed database of release 1.4. This record was written from dry runs of the ECO script on copies of
release 1.4 builds (``make eco-layout eco-layers eco-timing ECO_START=FOLDER ECO_BUILD=FOLDER
ECO_START_HASH=copy``), before the ECO stage runs on the closing run's database. The last dry run started
from a build with the layout settings of commit 94779f4, whose DEF hashes to
7000f7fc5e7f9f46daf6aab7bffcb64b4520bea88bebf950835a0965da13c633, the figure that eco/start_def.sha256
holds and that the ECO stage checks its start against.

Netlist change
--------------

The plan finds its points in the routed netlist by name and by function. The write decode needs a pending
write (both held flags set, ``axil_bvalid`` and ``write_waiting`` clear) and word address 7. The plan
looks in the register block for nets that equal an AND of some of these 18 literals, each checked over
every assignment of its support, and covers the literals with the widest: ``regs._0162_`` is the AND of
the 12 literals of address bits 13 to 2, and ``regs._0165_`` that of the four flags. Address bits 1 and 0
are taken from their registers' QN. A spare NAND2 of the two products and an OR2 of the two QN nets give
complemented terms, and a second OR2 joins them into the clear's complement. The 16 counter registers
were placed beside the register block that reads them (about (41, 139) um), so the clear reaches them
without a chain. A strong spare buffer drives the complement to 16 spare data gates, an AND2 or a NAND2
with an inverter, each of the old D net and the complement, whose output takes the register's D pin. Bit 0
of the revision field moves from ``bit0_low`` to ``bit0_high``: the one load of ``regs.revision[0]``
(``regs._0680_/B1``) moves to the tie-high's net.

The counter's clock gate must also open on the clear. Every net of the enable's cone near the gate runs on
M5 to M7, and the points of the cone that keep below M5 lie by the east edge, beyond a hop. So the clear,
from a spare inverter of the complement, joins the gate's test enable SE, which the gate ORs with ENA and
which takes ``scan_en``, held at 0 in function: SE moves from ``net4184`` (a leaf of the ``scan_en`` tree,
M1 to M4) to an OR2 of that net and the clear. The equivalence check holds ``scan_en`` at 0, where the
gate then opens on ENA or the clear, as the patched RTL gives.

The equivalence of the dry run's netlist to the patched RTL was proved (``make eco-equiv``: EQUIVALENT,
with ``scan_en`` at 0).

Earlier dry runs
----------------

.. list-table::
   :header-rows: 1

   * - dry run
     - start
     - change of plan
     - result
   * - 1
     - the first layout of the 87 groups, whose hold repair still swapped thresholds
     - OR2 at the gate's ENA, nets routed on M2 to M7
     - 31 nets changed on M5 to M7; timing met, clear +10.8 ps at 625 ps
   * - 2
     - the same
     - touched nets routed on M2 to M4
     - only the ENA net changed above M4 (M5 to M7, V4 to V6), since it lost its pin and was routed again
   * - 3
     - the same
     - the ENA net kept its wires
     - the router still rerouted it and the OR's output on M5 to M7
   * - 4
     - the same
     - the clear joined the cone of the enable at its first point below M5, 200 um east, through a chain
       of five strong buffers of 37.8 um
     - only M1 to M4 changed, but that point was the blender's reset branch: the clear reached the
       counter's reset term too, and setup missed by 441 ps; the plan now refuses a point whose cell
       reaches anything but the enable
   * - 5
     - the same
     - the clear joined SE
     - only M1 to M4 and V1 to V3 changed; setup and hold met at both grades
   * - 6 to 9
     - the layout with the threshold fix
     - 6 as 5; 7 with a chain of six hops to a point of the enable's own cone by the east edge; 8 with the
       data gates on the NAND's output; 9 with a strong buffer on the complement
     - 6 clean (clear +5.1 ps); 7 moved two untouched nets on M5 and M6; 8 missed setup by 27 ps at the
       data pins and 69 ps at SE; 9 moved an untouched net on M5
   * - 10
     - the layout of release 1.4 (macro feed reach 150 um), DEF 7000f7fc
     - as 5 and 6
     - clean and met (clear +13.6 ps), but wrong: a sign-off run of dry run 6 found the 16 counter
       registers' next states different from the patched RTL and the bench failing at gate level. The
       plan had checked each product over 4,096 random samples, in which an AND of 14 literals is almost
       never 1, and took ``regs._0158_``, which is not the decode of address 7
   * - 11
     - as 10
     - products checked over every assignment of their support; decode NAND2, NOR2, inverters
     - equivalent, but setup missed by 31 ps: one INVx2 drove the complement to all 16 data gates (88 ps)
   * - 12
     - as 10
     - decode ending in the complement (NAND2, OR2, OR2), a strong buffer to the data gates, an inverter
       for the gate's SE
     - the prediction below

Prediction
----------

.. list-table::
   :header-rows: 1

   * - figure
     - dry run 12
   * - spare cells used, groups
     - 30 cells of 8 groups (spare_00_06, spare_00_07, spare_01_05 to spare_01_07, spare_02_05 to
       spare_02_07): a NAND2 and two OR2 for the decode, a strong buffer for the complement, an inverter
       and an OR2 for the gate's SE, 16 data gates (7 AND2, 9 NAND2 with an inverter)
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (checked by the ECO script against every cell of the start)
   * - nets routed again
     - 26 that lost a pin (16 old data nets, 8 spare ties, ``net4184``, ``regs.revision[0]``)
   * - nets with a new branch
     - 35 (four decode nets, the tie-high's net and 30 spare outputs)
   * - nets changed (make eco-layers)
     - 63 on M2, 62 on M3 and V2, 61 on M1 and V1, 40 on M4 and V3, none elsewhere; two untouched nets
       were moved on M2 and M3
   * - layers changed, masks
     - M1 to M4 and V1 to V3, seven masks; M5 to M9 and V4 to V8 unchanged
   * - slack of the clear, ``cfg_clk`` to ``clk`` at 625 ps, SS
     - +11.3 ps at the counter's data pins, +21.4 ps at the gate's enables
   * - worst setup and hold at 625 ps
     - +7.2 ps at SS, +4.1 ps at FF
   * - the same at 677.97 ps
     - setup +60.2 ps, the clear +64.3 ps; hold as at 625 ps
   * - router violations
     - 0

The clear has far less slack than the plan's estimate of about 90 ps, because the decode's existing nets
come late in the register block's cycle (the address product takes two gates after the address registers,
337 ps after their clock pins). No chain of strong buffers is needed at this placement; dry run 4 is the
only one that built one.
