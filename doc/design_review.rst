Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked concrete cases through it to find faults they could show.
Findings R1 to R12 come from the first review and R13 to R18 from a second review of the plan after the first fixes.
Findings R19 to R21 come from the review of the plan of release 1.1 (SRAM clock gating and scan order by clock branch), which had the release 1.0 run records as well and found no fault in ordinary operation.
Findings R22 to R24 come from the review of the plan of ECO 1 (release 1.2, depth 0 out of band and the new ID), made on the routed database of release 1.1.
Findings R25 to R29 come from the review of the plan of release 1.3 (a speed grade at 1.6 GHz, drop-in for release 1.2), which had the draft limits of the grade and the documents and run records of release 1.2 as well.
That review recomputed the throughput goal, the scaled macro power, the goals on power and area, the inside share of ``axil_`` and the loss of 53 ps by class of path, and found them right.
Findings R30 to R33 come from the review of the plan of release 1.4 (spare cells and a revision field in metal, on a new layout at 625 ps) and of the change in metal only that its base must allow (ECO 2).
Findings R34 to R37 come from the review of the plan of release 1.6 (the pixel readies after a ``comp_tready`` stall and the port handshakes at a reset, on a new layout), which worked the stall, reset, window, scan and timing cases through a cycle model of the blender made from the plan.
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
   * - R19
     - An ICGx2 in place of the BUFx12f that drives each SRAM clock pin adds about 47 ps. On the same feed net the SRAM pins move from 331.6 to 356.3 ps to 378.6 to 403.3 ps, past the 380 ps cap. Trimmed to 375 ps, the registers' mean falls by 28.3 ps and the neighbour input setup goes from +11.9 to -16.4 ps, the failure of R13 again. Fed 47 ps earlier instead, a chip-enable path loses 67 ps at the gate against 69 ps to spare.
     - high
     - Each gate stands beside its pin as an ICGx8DC (35 ps into the pin, against 82 ps for an ICGx2), fed from the tree net that its measured stage selects, so the SRAMs keep a lead of about 13 ps and every pin stays within 375 ps. The tree script finds the macro pins behind their gates. The enable setup is taken at the gate's early clock, and no enable needed computing a cycle early (specification, sections Clock gating and Clock tree).
     - routed insertion check (every pin 332.7 to 368.9 ps), neighbour port run (input setup +11.92 ps at SS), ``make gate-enables`` (+93.2 ps setup at SS, +107.4 ps hold at FF), sign-off slack in both modes
   * - R20
     - Scan hops ordered from later to earlier leaves. A cross-branch hop asks about 24 ps of hold (8 ps uncertainty and about 14.5 ps of derate on the unshared clock path) against a neighbour skew of 1.5 ps, so reversing it gains about 3 ps, while the registers' spread at FF is only 16.5 ps. A bound of 500 scan-hop buffers had no derivation, and at least 2 x 220 - 32 = 408 hops must cross a clock gate.
     - medium
     - The chains are stitched again after the tree, ordered by shared clock path (leaf, then buffer, then gate). The crossing hops counted on the release 1.0 tree (323) set the bound for hold buffers on scan hops, below 700 (specification, section Scan). The count came out below the 408 estimated here, because the hop that leaves one gate's group enters the next one's.
     - ``make scan-hops`` and ``make hold-buffers`` on the routed layout (286 crossings, 93 of 1,509 hold buffers on scan hops), the layout check of chains and slices, the scan shift simulation through every chain
   * - R21
     - The power estimate took 666 + 49 + 8 weight reads a tile, where the specification gives 738 weight-load reads, 49 parameter reads and one sigmoid read for each of the 256 logits, 1,043 in all. With about 4.1 mW a clock pin, the clock-pin power falls to about 6.2 mW in steady state and 4.4 mW over the bench run, and the block to about 81 mW, not 90 to 100 mW.
     - low
     - The duty table was corrected, the goal set at 90 mW, and each pin's duty measured in the workload and the prediction recorded before the layout run (run record "Macro clock gating, duty and predicted power", with 4.29 mW of pin power and 83.1 mW for the block, since 1.85 mW of the 69.3 mW was leakage and data pins).
     - sign-off power in the workload against the prediction (83.2 mW, of which 4.31 mW on the gated pins)
   * - R22
     - The plan said that no locked case has a pixel at depth 0. Every edge tile has out-of-frame halo pixels, which the ISP sends as zero (96 on a west-edge tile, 176 on a corner tile), so at NEAR 0 they are in band in release 1.1 and out of band after the ECO. Luma 0, offset 0 and mask 0 give three zero channels either way, so the outputs should not change, but the argument rested on a false statement.
     - low
     - The statement was corrected (specification, section Input conversion). The patched model is run over every locked case and its outputs are compared with the locked ones, and the new case has in-frame pixels at depth 0 next to the frame edge in edge and corner tiles at NEAR 0.
     - ``make eco-cases`` (the patched generator remakes the four locked cases byte for byte), ``+test=no_return`` on the patched RTL and on the ECO netlist at SS and FF
   * - R23
     - The locked testbench reads the ID after reset and expects 0x484F4301, so it fails on the ECO's RTL, although the plan said the locked cases stay valid. Without an ID read in the new case, a mutant of the new constant would rest on the old bench.
     - medium
     - ID bits 1:0 are named (01 to 10). The patch changes the bench's expectation in the copy, and the new case reads the ID after each of its resets.
     - ``make eco-locked-bench-on-eco`` (fails at the ID reads alone, run record "ECO 1"), the patched bench and the mutant draws on the ECO's RTL
   * - R24
     - New gates on filler sites next to ``convert_in_band`` land under M1 segments and M2 pin-access tracks of other nets in the routed block: a short, or a net that the ECO never meant to touch ripped up, so that nets_rerouted exceeds its goal or DRC fails.
     - medium
     - A site is taken only where no M1, V1 or M2 shape of a signal net lies within one M2 spacing of the gate. Every start cell is locked before legalization, and the cells and nets come from a dry run on a copy of the database (run record "ECO 1 prediction").
     - the frozen check of the ECO's sign-off (cells_moved 0, cells_added and nets_rerouted within the dry run's 28 and 31), router DRC and sign-off DRC on the ECO layout
   * - R25
     - The draft lock of release 1.3 still held release 1.1's testbench, which expects the ID 0x484F4301, and its four cases. On the merged sources every bench run fails at the ID read, and since tb/ must equal the lock, only a reverted ID would pass.
     - high
     - The lock holds release 1.2's testbench, which is ECO 1's patched copy, and the case ``no_return`` (specification, section Speed grade at 1.6 GHz).
     - the sign-off's lock, design and bench checks in CI (``make ci``) on every landing
   * - R26
     - The locked testbench checks the core and display counts a tile and the take of a tile exactly, so one register added between the window register and the accumulator gives 40,227 cycles against the 40,226 expected on a full16 tile, and one blender stage added gives a latency of 7. The plan's allowance of 600 fill cycles failed its own bench.
     - high
     - Every stated cycle count is frozen, and every RTL change is cycle-neutral: logic moved between the existing stages, registers duplicated for a broadcast, selects, decodes and next states computed a cycle ahead. A stage added on a counted path is paid for by one removed from the same path (specification, section Speed grade at 1.6 GHz).
     - the locked testbench, every test, in CI on every RTL change, and the sign-off's gate-level runs of it on the final netlist
   * - R27
     - A ready input registered before use loses a beat. When ``comp_tready`` falls in cycle *t*, the output register still sees the registered ready of cycle *t* - 1 and loads beat *k* + 1 over beat *k*. Nor can the tree close the inputs, since the latest register is at 368.9 ps and a later mean gains about 6 of the 41 ps missing.
     - high
     - No ready input is registered. The pin-to-D budgets at 625 ps are derived (162 ps on ``isp_``, 196 ps on ``mask_``, 264 ps on the pixel streams). Release 1.2's RTL, synthesized and laid out at 625 ps, met the port class without a change (run record "Trial at 625 ps"), so the rule stands for any later change: a ready input drives only one hold select for each output bit and the skid register, through duplicated buffers, with the output and skid stages beside their pins, and the beat counters, ``_tlast`` and the tag sequencing follow a registered taken flag with their next state computed ahead.
     - ``make neighbour-ports`` at 625 ps (``GRADE=1600``), ``+test=backpressure`` of the locked bench
   * - R28
     - The outline is frozen, and the floorplan check holds the starting utilization at 63% within 0.5%, which caps the synthesized cells at 13,349 um2. At the 5% area allowance the start is 64.9% and the check fails. The die-area limit alone would also pass an outline of equal area, reshaped, with every pin moved.
     - medium
     - The outline and every pin's layer and position stay as in release 1.2, held by the project's floorplan check. The starting utilization is recorded, with a ceiling of 65%. The limits of the 1.6 GHz grade hold the die area at exactly that of release 1.2.
     - ``make final-layout-check``: the die and all 487 pin shapes against the table written from release 1.2's routed DEF (checks/pins_release_1_2.tsv), which failed on a copy of the DEF with ``isp_tdata[5]`` moved by 0.432 um (run record "Release 1.3"), and the starting utilization against 65%; the die-area goal with its minimum and maximum
   * - R29
     - The latency limit was one-sided (at most 6), so a constant 5 cycles would pass, although the display pipe budgets the latency as fixed, and the 1.475 GHz configuration of the same part still allowed 10.
     - low
     - The latency is exactly 6 in the limits of the 1.6 GHz grade, and a goal of exactly 6 stands in the 1.475 GHz configuration.
     - FIGURE latency_cycles of ``+test=workload`` against the goals of both configurations
   * - R30
     - Synthesis set dont_touch only on the clock gates, so it removes every spare cell, whose outputs are open, and the unused tie of each revision pair. Held with dont_touch, the ties are still replaced by the flow's tie repair in the floorplan step, which runs before the floorplan hook and gives every load a tie of its own, and the scan swap turns the spare flip-flop into a scan flop that the stitch puts on a chain.
     - high
     - Every spare and revision cell is marked keep in the RTL and held by dont_touch in synthesis and, with its tie net, in the first step of the floorplan, before the tie repair. The spare flip-flops are neither swapped nor stitched, and are released only while the clock tree is built, because the tree builder stops at a sink held by dont_touch (specification, section Spare cells).
     - ``make spare-check`` after synthesis (``SPARE_STAGE=synth``) and after routing (``SPARE_STAGE=layout``): every group complete with its own tie, every placed standard cell within 20 um of a complete group, every spare cell on its site, the revision pairs side by side, no spare flip-flop on a chain. It was seen to fail on a layout with a spare cell moved and one missing, and on a netlist with a group missing. The scan-chain check, with its 16 chains of equal length as in release 1.3
   * - R31
     - The register block lies by the ``axil_`` pins in the north-west (first placed at about (47, 146) um) and the blender by the east edge (about (213, 79) um), so a signal between them crosses about 233 um on M2 to M4. One spare buffer driving that wire gives about 360 ps of transition at the far end, over the library's 320 ps, and the reach of 20 um does not plan for the crossing.
     - medium
     - Every group has a strong buffer (BUFx8) that drives 40 um of M4 within the slew limit, and a signal across the die is carried by a chain of them, at most 40 um a hop. The dry run of ECO 2 predicts the chain and the slack of its ``cfg_clk`` to ``clk`` path at 625 ps (about 90 ps estimated).
     - ``make spare-check``, which holds ``buf_strong`` as a BUFx8 in every group, and the ECO 2 dry run on a copy of the routed database of release 1.4, with its predicted chain and slack
   * - R32
     - The base routes signals up to M7, and the ECO script destroys and reroutes every touched net whole. If the net that feeds the counter's reset term (a branch of the blender's reset leaf across the east edge), or any other touched net, has one segment on M5 to M7 or one V4 via, routing it again changes that layer, and the frozen check of M5 to M9 fails.
     - medium
     - The clear enters on the counter's local nets. The dry run lists every touched net with the layers of its wires. Such a net keeps its wires and gets new branches on M2 to M4, or else the layers that change are recorded with their reason as the ECO's mask count and the frozen check holds the rest.
     - the ECO 2 dry run's list of touched nets and their layers
   * - R33
     - Coverage points come from line coverage, and the spare wrapper holds only kit-cell instances, so a coverage exclusion of it matches nothing and fails the coverage check in the first CI run.
     - low
     - No coverage exclusion is written for the spare wrapper, and no mutation entry either. The mutant draw reads the RTL as Yosys does, which drops a module with no outputs, so no mutant can fall in the wrapper, and an entry that kept it out of mutation matched no instance and failed the mutant check.
     - the coverage and mutant checks in CI (``make ci``) on the release 1.4 RTL, with no exclusion and no mutation entry for ``hoc_spare_group``
   * - R34
     - The plan holds ``pass_tready`` and ``virt_tready`` low after every edge at which the output register holds, also where no beat is in stage 4 and the skid register is empty, so the pipeline does not stand. Beats are then refused while the output waits, and the pipeline runs empty once ``comp_tready`` rises: with bursty display traffic a cycle model took 44,266 cycles for 8,192 beats, against 43,853 with the readies held low only where the pipeline stands.
     - medium
     - The readies' next state is low only at an edge at which the output register holds and the skid register is full or fills, the cycles in which the pipeline stands (specification, Port timing repair).
     - the latency check of every bench run, with the stalls of ``+test=backpressure``; tile time in ``+test=workload``
   * - R35
     - With registered readies and a fixed latency the readies must be low in the cycle after the skid register fills even where ``comp_tready`` is high again, so the interface's sentence that the block keeps the readies high while ``comp_tready`` is high cannot hold (nor did it in release 1.5).
     - low
     - The interface gives the cycle from which the readies are high again after ``comp_tready`` rises (interface, Latency and rates), and the specification the cycles in which they are low (specification, Mask and pixel path).
     - the latency check of ``+test=backpressure``
   * - R36
     - ``comp_tready`` now reaches the D inputs of the two ready flip-flops, whose output pins lie far from it along the east edge, on top of some 75 hold selects and the skid register, against a pin-to-D budget of about 264 ps at 625 ps. Moving the flip-flops toward ``comp_tready`` would put the route on the ready outputs instead.
     - medium
     - No placement rule is added. ``comp_tready`` enters the readies' next state through the last gate, and the path is timed against the ``comp_`` input budget at both grades by the sign-off and by ``make neighbour-ports`` on the new layout; were it missed, the flip-flops would be placed between the two pins.
     - ``make neighbour-ports`` and the sign-off of both grades on the layout of release 1.6
   * - R37
     - The plan puts its checks into the testbench, whose file is locked, does not show them failing, and leaves out resets at other phases: a fall during a stall with the skid register full, a configuration reset in each cycle of a window access, and a half-taken AXI4-Lite write.
     - medium
     - The checks are two monitors of their own, for the latency of every composited beat and for the handshakes from edge 5 after a fall to edge 5 after the rise, added with their steps to the patched copy's bench by the release's bench patch and active in every run. On release 1.5's RTL both fail (run record "Release 1.6"). The configuration reset run applies four resets at different phases of back-to-back AXI4-Lite traffic, and the core reset runs apply resets with tiles on display and ISP beats offered. A sweep of each edge, a reset in each cycle of a window access and a half-taken write are not run (section Weaknesses that remain).
     - the latency and reset monitors in every bench run; ``+test=backpressure``, ``+test=core_reset``, ``+test=cfg_reset``, ``+test=both_resets``

Weaknesses that remain
----------------------

- The ring rule of R18 assumes that the pixels beyond a tile edge change as much as the edge pixel beside them. Where a hand edge moves almost along a tile border, the reference model gives a step of up to 150 in the feathered mask across the border, against at most 17 inside a tile. The seam case therefore draws its second pair with an edge that crosses the border at an angle (step at most 5).
- The fix of R17 holds ``pass_tready`` and ``virt_tready`` low for about 3 cycles at each tile boundary at the display's average rate, and for 66 cycles at one beat a cycle, while the line buffer takes the next tile's first rows. The latency of every beat stays 6 cycles.
- Mutants that survive the bench in the sign-off command's draws of seeds 0 to 4 and 7 (runs/review_draws.rst), with the reason why the bench cannot catch each one:

  - 0/17, the ring row of E row 17 when the ring base is odd: the base is always 0 or 2.
  - 0/21, 3/1 and 4/31, the requantizer's word queue, its read of bank A1 and its fill of the bytes above a pass: at 8 columns every pass starts at byte 0 of a word, so no word is merged. Runs at ``COLUMNS`` 3 or 9 fail with 0/21 and 4/31, but the mutant check builds at 8 columns only.
  - 1/2 and 2/27, column 6's parameter write on every load word: each column's parameter word is loaded after its weights and before any use.
  - 1/14 and 4/10, one weight slot's clock gate on the inverted clock: the slot captures the same byte half a cycle earlier, a timing fault that no zero-delay simulation shows.
  - 1/93 and 2/98, the reset values of the blend and prefill flags: the phantom blend after a reset writes a slot that the loader rewrites before any read, and the prefill flag clears in the first cycle.
  - 1/100, the idle test of taking a tile: a tile can be loaded only so late in layer 4 that the core is idle when it is taken.
  - 2/21, 7/21 and 7/29, the prefill issue and the line buffer's write bit and address bit: every word is rewritten by the next tile's prefill before it is read, and the address bit is inverted alike for reads and writes.
  - 2/28 and 2/102, ring row 0's column terms: the columns concerned are rewritten by a later step of the same row fetch before the row is read.
  - 3/27 and 4/5, feature bank selects: a read and a requantizer access never meet in one group, and a layer-2 write to bank A3 always meets a read of input pass 0.
  - 3/107, the reset term of the output pipeline's clock gate: the difference reaches only the ``comp_`` payload during the reset, while ``comp_tvalid`` is low.
  - 4/96, bit 3 of the next channel base: the base is 0 or 8, and a pass from 8 is always the last.
  - 7/12, bank A3's access branch for a loader fill: the loader writes words 0 to 575 only.
  - 7/99, the reset of ``done_wait``: a reset of 8 cycles clears it through its own commit on the second edge.
  - 1/18, the next queue position of an early-started head: after a discard the following tile ends one cycle later, with the same data, and neither document gives a cycle count for that case.

  - 0/100 in release 1.6, the port reset value of the loader's copy of ``isp_tready``: held high through a core reset, the copy sets the loader's taken flag at the first edge after the reset while ``isp_tready`` is still low, so the ISP beat that waits is taken twice. The loader drops every beat up to a start beat after a reset, and a start beat taken twice begins its tile twice, and no run of the bench shows a difference at the outputs.

  The case that catches 1/19 is timed by a figure read off the present RTL (42 cycles after a held tile's last beat), so it can stop reaching its case if the display timing moves.
- The SRAM clock gates take their clock about 50 ps before the registers' mean, and their enables keep at least 93 ps of setup slack at SS only because each comes from registers through a short decode. The bench cannot see a gate that closes too late, since the models are timed at zero delay.
- Of the 1,509 hold buffers of release 1.1, 861 sit on paths from input ports, 374 on SRAM inputs and 150 between ``cfg_clk`` and ``clk`` registers, and 93 on scan hops.
- In the sign-off command's mutant draw of seed 5, the bench catches 22 of 30 mutants over all modules, below the bar of 26 that seeds 0 to 4 and 6 to 8 meet (run record "Mutant draws for release 1.3"). The case ``pass_ends/mixed`` catches 5/6, which release 1.2's bench missed (21 of 30). Of the rest, 5/9 and 5/24 could be caught by stimulus, but only in the runs that read the locked case ``seam``, and every one of the twelve runs that the sign-off allows is taken. 5/3 and 5/25 lie in the requantizer's merge, which 8 columns never reach, and 5/1, 5/5, 5/10 and 5/17 change nothing that an output shows. No draw of seeds 0 to 8 placed a mutant on the ID constant.
- The hold slack of release 1.3 at FF is 3.5 ps, against 5.9 ps in release 1.2, and its ``isp_`` inputs keep 7.95 ps of setup against the neighbours' clock at 625 ps. Both are met, but the top's flat timing was 4 to 6 ps worse on hold inside a block than the block alone in an earlier design on this kit.
- Of the 1,616 hold buffers of release 1.3, 107 sit on scan hops.
- The reset monitors of release 1.6 judge every reset in the bench runs, but no run sweeps a reset's fall across the cycles of a window access, a half-taken AXI4-Lite write or a stall with the skid register full (R37). A pixel beat that waits through a core reset is taken once the pairing rule has seen it, and no monitor checks the edge at which that happens.
- The static IR drop stays under 3% at every activity estimated to be reachable (runs/ir_drop.rst), with the least margin beside the mask store in the north-east corner, east of the last VDD strap on M9.
