Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked concrete cases through it to find faults they could show.
Findings R1 to R12 come from the first review and R13 to R18 from a second review of the plan after the first fixes.
Each row gives the failing case, its severity, the fix now in the specification or the reason for none, and the bench run or layout run that covers it.
Bench runs are named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At SS the multiply stage (window register, 18-to-1 weight select, 8 x 8 multiply) needs about 960 ps and the column sum about 813 ps, against 677.97 ps. All-SLVT still misses and would break the 28% SLVT limit.
     - high
     - The current weight is a register output, selected a cycle ahead. Multiply and column sum take three LVT stages, and the accumulate stays one (specification, section Pipeline).
     - placed timing at SS with the array's worst paths, SLVT share of cells
   * - R2
     - A core reset while tile *n* computes restarts the ISP stream at tile *n* + 1 and the pixel streams at tile *n*, so every later pixel tile is composited with another tile's mask.
     - high
     - An 8-bit tile tag on every stream, echoed on ``mask_`` and ``comp_``. The blender pairs by tag, discards the older of a mismatched pair and counts it.
     - ``+test=core_reset``, ``+test=tags``
   * - R3
     - With ``comp_tready`` low through a core reset, the output bank's clock gate stays closed, its synchronous reset never acts, and a stale beat leaves afterwards. The same holds for ``mask_``, ``axil_bvalid``, ``axil_rvalid`` and gated control registers from a random start.
     - high
     - Every clock gate's enable includes the reset. Valid and handshake registers are not gated.
     - ``+test=backpressure``, ``+test=both_resets``, the bench on the netlists, four-state reset simulation
   * - R4
     - A configuration reset alone, with request and acknowledge toggles both 1, clears the acknowledge a core cycle before the request and writes reset values into weight word 0. A core reset alone loses a pending write that was already answered OKAY.
     - medium
     - Four-phase request and acknowledge, each side reset only by its own reset, with address and data captured by the core when it takes the request.
     - ``+test=both_resets``, ``+test=cfg_reset``, ``+test=core_reset``
   * - R5
     - Window writes land in free bank cycles while tiles run, so one tile runs some passes on old weights and some on new ones.
     - medium
     - The window is written only while the core is idle. Any other access gets SLVERR and writes nothing.
     - ``+test=window``
   * - R6
     - The loader gates tile *k* + 1 with the band in force during tile *k*'s layer 4, while tile *k* + 1 holds the new coefficient and channel counts. No per-tile model reproduces the mix.
     - medium
     - Settings are copied on a tile's first ISP beat and travel with the tile.
     - ``+test=edges``, ``+test=mixed``
   * - R7
     - On the top-left tile of a frame with positive layer-1 biases, out-of-frame positions carry ReLU(bias), so mask pixels 0 to 2 along every frame edge differ from the whole-frame network.
     - medium
     - Four frame-edge flags on the first ISP beat. Layers 1 to 3 write zero at positions outside the frame.
     - ``+test=edges``
   * - R8
     - Mask 0 in one tile's last column beside 255 in the next tile's first gives, with edge replication, a one-pixel step on the 128-pixel grid where the whole-frame upsample and feather give a ramp of about 12 pixels.
     - medium
     - The ring is taken from last frame's mask in the ISP halo and replicated only at frame edges. The feather is separable, with its horizontal pass rounded to 8 bits.
     - ``+test=seam``
   * - R9
     - Writing the low and then the high 32-bit half of a weight word makes two full-word writes into the 64-bit SRAM, which has no byte mask, and the second destroys the first.
     - medium
     - The low half is staged in ``hoc_regs`` and the high half commits the 64-bit word. Lone halves and partial strobes are defined in the interface document, section Weight window.
     - ``+test=window``
   * - R10
     - With the display at its average rate (one beat every 5.1 cycles), tile *n* - 1's mask buffer is busy for the whole tile period, so tile *n* + 1 cannot load during layer 4 and loading falls in series with compute (40,783 cycles, 1,025 to spare).
     - medium
     - Both 64 x 64 macros form one mask store with three tile slots of 41 words. The ISP rate that hides loading is stated (576 beats within layer 4).
     - ``+test=workload``, FIGURE tile_cycles at most 41,808
   * - R11
     - ``COLUMNS`` = 9 needs the same two output passes as 8, so the ninth column adds 1,152 weight flops for no throughput, and below 8 the throughput requirement fails.
     - medium
     - None in this schedule. The specification gives the cycle count for every ``COLUMNS`` value, and 8 is the planned and smallest sufficient count.
     - elaboration and lint at ``COLUMNS`` 3 and 9
   * - R12
     - The configuration domain has 200 to 400 flops, so a chain of its own cannot be within 5% of chains of about 1,000.
     - medium
     - The configuration flops head one chain, which continues through a lockup latch into core flops.
     - scan chain check (16 chains within 5%), scan shift simulation through every chain
   * - R13
     - A clock tree aimed at 340 ps, while the ISP and display pipe balance theirs to 380 ps, shifts every port path by 40 ps against the budgets, which are counted from the mean clock arrival, so port timing is optimistic by 40 ps.
     - medium
     - The tree is aimed just under 380 ps (specification, section Clock tree).
     - port timing with the external clock arriving at the neighbours' 380 ps, at SS and FF, clock insertion delay at SS
   * - R14
     - "Older" in the pairing rule is not defined, so at the wrap from tag 0xFF to 0x00 a comparison of plain values discards the newer tile.
     - medium
     - Tags increase by one modulo 256, and the older tag is found from the signed 8-bit difference (interface document, Tile tags).
     - ``+test=tags``, ``+test=workload`` (tags 0xFE to 0x01)
   * - R15
     - After a core reset the ``pass_`` and ``virt_`` streams can resume one tile apart, and every later beat then composites one tile's passthrough with the next tile's virtual content.
     - high
     - The two tags are compared at every pixel tile start, and the older stream's tile is dropped up to its next start beat.
     - ``+test=tags``
   * - R16
     - Clearing ENABLE while pixel tiles keep coming makes the blender wait for mask tiles that never come, which stalls the display, and a tile whose loading was cut short keeps the window closed.
     - high
     - Tiles whose first ISP beat was taken finish, and later ISP tiles are dropped. A pixel tile with no mask tile while the core is disabled and idle is composited with a zero mask.
     - ``+test=disable``
   * - R17
     - Refilling the feather line buffer with the next tile's first rows after the last row forces a pause between tiles, which breaks the fixed latency that the display pipe budgets.
     - medium
     - Each line buffer word is refilled with the next tile's rows -2 to 1 during the last row, after its last read.
     - ``+test=workload`` at the display's average rate, with FIGURE tile_cycles and no pause between tiles
   * - R18
     - When a hand enters two neighbouring tiles in one frame, ring values taken as they were in the last frame sit beside new mask values, and the upsample draws the tile grid across the hand.
     - medium
     - Each ring value follows the change of the tile pixel beside it (specification, section Mask).
     - ``+test=seam`` (case seam)

Weaknesses that remain
----------------------

- The ring rule of R18 assumes that the pixels beyond a tile edge change as much as the edge pixel beside them. Where a hand edge moves almost along a tile border, the reference model gives a step of up to 150 in the feathered mask across the border, against at most 17 inside a tile. The seam case therefore draws its second pair with an edge that crosses the border at an angle (step at most 5).
- The fix of R17 holds ``pass_tready`` and ``virt_tready`` low for about 3 cycles at each tile boundary at the display's average rate, and for 66 cycles at one beat a cycle, while the line buffer takes the next tile's first rows. The latency of every beat stays 6 cycles.
- Two mutants survive the bench (runs/mutants_second.rst). Mutant 17 changes the ring row that E row 17 would take when the ring base is odd, and the base is always 0 or 2, so no port can see it. Mutant 21 changes the requantizer's word queue at entry 0, which at 8 columns is always rewritten before it is read; the bench's run at COLUMNS 3 fails with it, but the sign-off command builds its mutants at the design's own 8 columns, so it still counts as a survivor.
- Most hold buffers (4,320 of 6,077 in runs/clock_tree_second.rst) sit on scan shift hops between chain neighbours on different branches of the clock tree, where the derate on the unshared clock paths asks about 24 ps of hold. Stitching the chains by clock leaf after the tree is built would remove most of them.
- The static IR drop stays under 3% at every activity estimated to be reachable (runs/ir_drop.rst), with the least margin beside the mask store in the north-east corner, east of the last VDD strap on M9.
