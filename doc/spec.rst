Specification
=============

bombazine-hoc is the hand-occlusion compositor of the headset SoC.
For each 16 x 16 tile of the eighth-resolution mask it runs a four-layer 3 x 3 convolutional network on an array of INT8 multiply-accumulates, turns the final logit into an 8-bit mask, blends it with last frame's mask, upsamples it by eight, feathers it, and uses it to composite virtual content over the camera passthrough, two pixels a cycle.
It is one flat ASAP7 block of about 80,000 standard cells and 14 SRAM macros, closed at 1.475 GHz at the slow corner (SS, 0.63 V, 100 C).
Release 1.3 adds a speed grade at 1.6 GHz, on one layout that must sign off at both clocks (section Speed grade at 1.6 GHz).
Release 1.4 adds spare cells and a revision field that metal alone can change (section Spare cells and revision field).
Release 1.6 repairs the timing of the pixel readies after a stall and of the port handshakes at a reset, on a new layout (section Port timing repair).
The ports and registers are given in the interface document; this document gives the function, the organisation and the implementation plan.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``hoc_loader``
     - clk
     - depth gate and conversion to three INT8 channels, writes the 24 x 24 input into feature group A and last frame's mask (centre and ring) into the tile's mask slot, copies the tile's settings
   * - ``hoc_sequencer``
     - clk
     - tile and layer schedule, weight and parameter loads, feature addresses, tile start and end
   * - ``hoc_feature_mem``
     - clk
     - two groups of four 256 x 64 banks, the registered bank mux, the write port
   * - ``hoc_weight_mem``
     - clk
     - three 256 x 64 banks holding weights, per-channel parameters and the sigmoid table; the weight window's port
   * - ``hoc_array``, ``hoc_column``, ``hoc_pe``
     - clk
     - ``COLUMNS`` columns of 8 processing elements; each column holds its window, weight and accumulator registers
   * - ``hoc_requant``
     - clk
     - scale, shift with rounding, saturation, ReLU, sigmoid lookup
   * - ``hoc_mask_post``
     - clk
     - mask tile store with three slots, temporal blend, ring update, mask stream, bilinear upsample, feather with its line buffer
   * - ``hoc_blender``
     - clk
     - tag pairing, two pixels a cycle, coverage scaled by one minus the mask
   * - ``hoc_regs``
     - cfg_clk
     - AXI4-Lite slave, registers, weight window staging and its transfer to the core
   * - ``hoc_sram_256x64``, ``hoc_rf_64x64``, ``hoc_clock_gate``, ``hoc_sync``
     -
     - wrappers of the SRAM macros, the ICG cell and the reset synchronizer
   * - ``hoc_spare_group``, ``hoc_metal_id``
     -
     - a group of spare cells and the revision field of ID, kit cells only (section Spare cells and revision field)

Arithmetic
----------

All values are integers. ``>>`` is an arithmetic right shift (floor division by a power of two), and ``clamp(v, lo, hi)`` limits *v* to the range.
The reference model in model/ follows this section and is bit-exact with the RTL.

Input conversion
~~~~~~~~~~~~~~~~

For an ISP pixel with luma *L*, depth *D* and last mask *M*, and the tile's settings NEAR, FAR and SHIFT:

- The pixel is in band when *D* is not 0 and NEAR <= *D* <= FAR.
- In band, the three input channels are *L* >> 1, min(127, (*D* - NEAR) >> SHIFT) and *M* >> 1.
- Out of band, all three are zero.

The ISP gives depth 0 to a pixel for which its sensor had no return, so such a pixel is out of band
whatever NEAR and FAR are. In release 1.1 the rule had no term for *D* = 0, so with NEAR at 0 (its reset
value) these pixels were in band and read as a hand at 0 mm. Release 1.2 adds the term by ECO 1, and the ID
register tells the two apart. The out-of-frame halo pixels that the ISP sends as zero convert to three zero
channels under either rule, because their luma and mask are 0 too.

A feature word is the eight INT8 channels of one pixel, channel *r* in bits 8 *r* + 7 to 8 *r*. The input word has channels 3 to 7 at zero.

Network
~~~~~~~

Layer *l* (1 to 4) is a valid 3 x 3 convolution over its input *a*:

    acc[y][x][co] = bias[co] + sum over ci, ky, kx of w[co][ci][ky][kx] * a[y + ky][x + kx][ci]

with INT8 weights and activations, and a 32-bit two's complement accumulator (wrapping, although no legal weight set reaches the limit).
The output of layer *l* at (*y*, *x*) belongs to tile pixel (*x* - 4 + *l*, *y* - 4 + *l*), so layers 1 to 4 cover -3 to 18, -2 to 17, -1 to 16 and 0 to 15.

.. list-table::
   :header-rows: 1

   * - layer
     - input channels
     - output channels
     - output size
     - ReLU
   * - 1
     - 3
     - C1
     - 22 x 22
     - yes
   * - 2
     - C1
     - C2
     - 20 x 20
     - yes
   * - 3
     - C2
     - C3
     - 18 x 18
     - yes
   * - 4
     - C3
     - 1
     - 16 x 16
     - no

C1, C2 and C3 come from the CHANNELS register (1 to 16). A layer reads only the ceil(C / 8) input words of a pixel that its input channels fill, and output channels from C to the end of the last word written are zero, so unused channels add nothing in the next layer whatever its weights.

Requantization takes the 32-bit accumulator, the channel's unsigned 16-bit SCALE and its 5-bit SHIFT:

    p = acc * SCALE (exact, 48 bits)
    r = (p + 2^(SHIFT - 1)) >> SHIFT when SHIFT > 0, else p
    q = clamp(r, -128, 127), then max(q, 0) on layers 1 to 3

Positions outside the frame are written as zero, on every channel, in layers 1 to 3.
A position is outside the frame when its tile x is below 0 on a tile with the west flag, above 15 with the east flag, and likewise its y below 0 with the north flag or above 15 with the south flag.
This gives the same result as zero padding of the whole-frame network.

Mask
~~~~

The layer-4 output *v* (INT8) indexes the 64-entry sigmoid table: s = TABLE[(v + 128) >> 2].

The temporal blend with last frame's mask *O* at the same pixel and the tile's coefficient K gives the new mask:

    N = ((K + 1) * s + (15 - K) * O + 8) >> 4

The extended mask *E* covers -1 to 16 in x and y. Inside the tile it is *N*. A ring position (*x*, *y*) is first clamped into 0 to 15 on each side where the tile touches the frame edge, giving (*x'*, *y'*):

- If (*x'*, *y'*) lies inside the tile, E = N(*x'*, *y'*) (replication at the frame edge).
- Otherwise E = clamp(R(*x'*, *y'*) + N(*cx*, *cy*) - O(*cx*, *cy*), 0, 255), where *R* is last frame's mask from the ISP halo at that position and (*cx*, *cy*) is (*x'*, *y'*) clamped into 0 to 15, the tile pixel beside it.

The ring therefore follows the change of the tile pixel next to it, so a hand that enters two neighbouring tiles in the same frame leaves no seam at their border.

Upsample and feather
~~~~~~~~~~~~~~~~~~~~

Output pixel *X* (0 to 127 within the tile, and -2 to 129 for the feather's support) lies at mask position (2 *X* - 7) / 16.
With t = 2 *X* - 7, i = t >> 4 and fx = t mod 16 (an odd number), and likewise j and fy from *Y*:

    u(X, Y) = ((16 - fy) * ((16 - fx) * E[j][i] + fx * E[j][i + 1])
               + fy * ((16 - fx) * E[j + 1][i] + fx * E[j + 1][i + 1]) + 128) >> 8

The 5 x 5 binomial feather is separable, and its horizontal pass is rounded to 8 bits:

    h(X, Y) = (u(X - 2, Y) + 4 u(X - 1, Y) + 6 u(X, Y) + 4 u(X + 1, Y) + u(X + 2, Y) + 8) >> 4
    m(X, Y) = (h(X, Y - 2) + 4 h(X, Y - 1) + 6 h(X, Y) + 4 h(X, Y + 1) + h(X, Y + 2) + 8) >> 4

A pixel tile composited with a zero mask uses m = 0 everywhere.

Composite
~~~~~~~~~

For each pixel, with passthrough colour *P*, premultiplied virtual colour *C* and alpha *A* (10 bits each) and mask *m*:

    g  = (255 - m) + ((255 - m) >> 7)             (0 to 256)
    A' = (A * g + 128) >> 8
    C' = (C * g + 128) >> 8                       (each colour)
    t  = (1023 - A') + ((1023 - A') >> 9)         (0 to 1024)
    out = min(1023, C' + ((P * t + 512) >> 10))   (each colour)

Memories
--------

Weight memory
~~~~~~~~~~~~~

Three 256 x 64 banks form 768 words; word *a* lies in bank *a* >> 8 at row *a* mod 256. Tap *t* is 3 *ky* + *kx*, and input pass *q* covers input channels 8 *q* to 8 *q* + 7.

.. list-table::
   :header-rows: 1

   * - words
     - content
     - word address
     - byte *r*
   * - 0 to 71
     - layer 1 weights, two output channels a word
     - 9 *k* + *t*, for channels 2 *k* and 2 *k* + 1
     - *r* = 0 to 2: w[2k][r][t]; *r* = 4 to 6: w[2k + 1][r - 4][t]; bytes 3 and 7 unused
   * - 72 to 359
     - layer 2 weights
     - 72 + 9 (2 *co* + *q*) + *t*
     - w[co][8q + r][t]
   * - 360 to 647
     - layer 3 weights
     - 360 + 9 (2 *co* + *q*) + *t*
     - w[co][8q + r][t]
   * - 648 to 665
     - layer 4 weights
     - 648 + 9 *q* + *t*
     - w[0][8q + r][t]
   * - 666 to 714
     - parameters
     - 666 + 16 (*l* - 1) + *co* for layers 1 to 3, 714 for layer 4
     - bits 31:0 bias, 47:32 SCALE, 52:48 SHIFT, 63:53 unused
   * - 715 to 722
     - sigmoid table
     - 715 + *e* >> 3
     - TABLE[*e*] in byte *e* mod 8
   * - 723 to 767
     - unused
     -
     -

Feature memory
~~~~~~~~~~~~~~

Each group is four 256 x 64 banks, 1,024 words, with bank (*a* >> 8) and row *a* mod 256 for word *a*.
The input tile (576 words) and each layer's output are stored with input pass *q* of pixel (*y*, *x*) at word 512 *q* + *W* *y* + *x*, where *W* is the layer's width (24, 22, 20, 18).
Layer 1 reads group A and writes group B, layer 2 reads B and writes A, layer 3 reads A and writes B, and layer 4 reads B. The loader writes the next tile into group A during the current tile's layer 4 or while the core is idle.

Mask store
~~~~~~~~~~

Two 64 x 64 register files (each 1R1W, with a bit write mask) form one store of 128 words, which holds three tile slots of 41 words: 32 words of mask (two words a row, value *x* of a row in byte *x* mod 8 of word 2 *y* + *x* >> 3) and 9 words of ring (68 values).
A slot is taken by the loader at a tile's first ISP beat, written with last frame's mask and ring, blended in place by layer 4, and freed once the mask stream has sent it and the display has used or discarded it.

Feather line buffer
~~~~~~~~~~~~~~~~~~~

One 64 x 64 register file holds four rows of *h* for the 128 pixels of a tile: word *X* >> 1 holds pixels *X* and *X* + 1 of the four rows, 8 bits each.
While the display reads row *Y* the buffer holds rows *Y* - 2 to *Y* + 1, and row *Y* + 2 is computed as it is needed and written in place of row *Y* - 2.
During a tile's last row each word is refilled, after its last read, with rows -2 to 1 of the next tile, so the next tile starts without a pause.

Unit boundaries
---------------

Signals between units are single-cycle valid strobes unless a ready is listed. Each unit registers its outputs.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - ``hoc_regs``
     - core units
     - settings (ENABLE, NEAR, FAR, SHIFT, C1 to C3, K), held in ``cfg_clk`` registers and read directly
   * - ``hoc_regs``
     - ``hoc_weight_mem``
     - window transfer: ``window_req``, ``window_write``, ``window_addr[9:0]``, ``window_wdata[63:0]``; back ``window_ack``, ``window_rdata[63:0]``, ``window_error``
   * - ``hoc_loader``
     - ``hoc_mask_post``
     - slot request: ``slot_req`` with the tile's tag, edge flags and K; back ``slot_grant``, ``slot_id[1:0]``
   * - ``hoc_loader``
     - ``hoc_mask_post``
     - last-frame values: ``last_valid``, ``last_slot``, ``last_index[8:0]`` (0 to 255 the tile, 256 to 323 the ring in the ring order below), ``last_value[7:0]``, with ``last_ready``
   * - ``hoc_loader``
     - ``hoc_sequencer``
     - ``tile_loaded`` with the tile's settings and slot
   * - ``hoc_requant``
     - ``hoc_mask_post``
     - ``logit_valid``, ``logit_slot``, ``logit_x[3:0]``, ``logit_y[3:0]``, ``logit_value[7:0]`` (the sigmoid output *s*), and ``tile_done``
   * - ``hoc_mask_post``
     - ``hoc_blender``
     - mask values for the display, two a cycle, in step with the paired pixel beats, and the pairing state

The ring order lists the 68 ring positions as the top row (*y* = -1, *x* = -1 to 16), the bottom row (*y* = 16, *x* = -1 to 16), then the left column (*x* = -1, *y* = 0 to 15) and the right column (*x* = 16, *y* = 0 to 15).

Array schedule and throughput
-----------------------------

A feature word is one pixel's eight channels. For each output pass (``COLUMNS`` output channels), every output pixel takes one cycle per tap and input pass: each cycle one activation word is read, broadcast to all columns, multiplied in the eight rows against that column's held weight for the tap, summed down the column and accumulated.
The accumulator is loaded with the bias at the first tap, and after the last it is handed to the requantizer, which writes the output word into the other feature group.
Each processing element holds 9 taps x 2 input passes = 18 weights, loaded before each output pass.

.. list-table::
   :header-rows: 1

   * - layer
     - pixels
     - cycles a pixel
     - output passes (8 columns)
     - cycles
   * - 1
     - 484
     - 9
     - 2
     - 8,712
   * - 2
     - 400
     - 18
     - 2
     - 14,400
   * - 3
     - 324
     - 18
     - 2
     - 11,664
   * - 4
     - 256
     - 18
     - 1
     - 4,608

That is 39,384 cycles of compute, plus 738 cycles of weight loads (one word a cycle; a layer-1 word holds two output channels and is read once for each), 49 parameter reads and 45 cycles of set-up, drain and the last writes, 40,216 cycles a tile (measured by the bench run +test=workload).
The requirement (1,792 x 1,792 per eye, both eyes, 90 Hz, 196 tiles an eye) allows 1.475e9 / 35,280 = 41,808 cycles.
At 100 Hz and 1.6 GHz it allows 40,816 (section Speed grade at 1.6 GHz).

With p = ceil(16 / ``COLUMNS``) output passes, compute takes 17,388 p + 4,608 cycles:

.. list-table::
   :header-rows: 1

   * - COLUMNS
     - output passes
     - compute cycles
     - meets 41,808
   * - 3
     - 6
     - 108,936
     - no
   * - 4, 5
     - 4
     - 74,160
     - no
   * - 6, 7
     - 3
     - 56,772
     - no
   * - 8, 9
     - 2
     - 39,384
     - yes

Eight columns is the smallest count that meets the throughput. With ``COLUMNS`` other than 8 an output word fills over several passes, and the writer merges it by read-modify-write on the written group, whose port is otherwise idle.

``COLUMNS`` comes from the define ``HOC_COLUMNS`` and may be 3 to 9. The block is built with 8. The coverage check of the sign-off also runs the bench's mixed case at 3 and at 9, the ends of the range, because only a count other than 8 starts or ends a pass inside a feature word and so reaches the writer's merge and the zeroing of the bytes above a layer's last channel.

Channel counts below 16 shorten the schedule. Layer *l* takes ceil(*Cin* / 8) input passes and ceil(*Cout* / ``COLUMNS``) output passes, with *Cin* and *Cout* from the table in section Network, loads only their weights and parameters, and writes the rest of its last pass's word as zero, so a tile at 8/8/8 channels takes 13,475 cycles (the longest interval between mask tiles in the bench run +test=edges).

Tile cycle count
~~~~~~~~~~~~~~~~

The tile count is the number of ``clk`` cycles from the cycle in which the sequencer takes a tile to the transfer of the tile's last ``comp_`` beat.
It is the sum of the core count, up to the tile's first ``mask_`` beat, and the display count, from there to its last ``comp_`` beat.
Both are given for 8 columns and hold exactly under the conditions at the end of this section.

On an idle core the sequencer takes a tile 3 cycles after its last ISP beat.
A tile that was loaded while the tile before it computed is taken 2 cycles after that tile ends, which is 10 cycles before that tile's first mask beat.
Back to back, the first beats of consecutive mask tiles are therefore the core count less 10 cycles apart, 40,216 cycles at 16/16/16 channels and 13,474 at 8/8/8.
The last beats of the mask tiles vary by a cycle either way around that, because the mask stream shares the store's read port with the display's fetches.

Each output pass takes a set-up cycle, a load of *L* = *c* (*s* + 1) weight and parameter words for its *c* columns of *s* weight slots (9 or 18), a drain cycle, and *n* *s* compute cycles for the layer's *n* output pixels (484, 400, 324 or 256).
A pass after the first leaves its drain only once the requantizer has finished the pass before, so its set-up, load and drain take max(*L* + 2, 28) cycles, which exceeds *L* + 2 only for a pass of one column, or of two columns with one input pass.
After the last pass, the last pixel reaches the end of the tile through the array, the requantizer and the sigmoid lookup in 22 cycles, the blend of its logit takes 7 more, and the first mask beat follows 5 cycles later:

    core = sum over passes of (max(L + 2, 28), or L + 2 for the tile's first pass, + n s) + 34

.. list-table::
   :header-rows: 1

   * - channels (C1/C2/C3)
     - core count
     - measured in
   * - 16/16/16
     - 40,226
     - +test=workload
   * - 8/8/8
     - 13,484
     - +test=edges, +test=seam
   * - 5/11/16
     - 28,364
     - +test=mixed
   * - 16/3/9
     - 26,747
     - +test=mixed
   * - 1/16/2
     - 19,970
     - +test=mixed

When the mask is ready, the mask stream and the display's row fetcher start together.
Before the display starts, the fetcher reads E rows -1 and 0 from the tile's slot into the ring, and the upsampler writes *h* rows -2 to 1 into the line buffer, one word a cycle for 64 cycles.
Row -1 is a ring row of three words, except on a tile at the north edge, where row 0 takes its place.
Row 0 is read as its two mask words and the ring word on each side, and a side at the frame edge skips its ring word.
A read takes 3 cycles and a skipped word 1.
The first read starts 3 cycles after the mask is ready, the mask stream takes the read port for one cycle that the second read would have used, and the change of row costs one more cycle, so the fetch of *R* reads and *S* skips ends *F* = 3 *R* + *S* + 4 cycles after the mask is ready.
The 64 line-buffer words follow from the next cycle and the display starts in the cycle after them.
Its first ``comp_`` beat comes 16 cycles later, through the upsample and feather pipeline and the blender, and its last 8,191 cycles after the first.
The first mask beat leaves 5 cycles after the mask is ready, so:

    display = F + 1 + 64 + 16 + 8,191 - 5 = F + 8,267

.. list-table::
   :header-rows: 1

   * - tile
     - words read (row -1, row 0)
     - reads *R*
     - skips *S*
     - fetch *F*
     - display count
     - tile count, 16/16/16
     - tile count, 8/8/8
   * - inner
     - 3, 4
     - 7
     - 0
     - 25
     - 8,292
     - 48,518
     - 21,776
   * - west or east edge
     - 3, 3
     - 6
     - 1
     - 23
     - 8,290
     - 48,516
     - 21,774
   * - north edge
     - 4, 4
     - 8
     - 0
     - 28
     - 8,295
     - 48,521
     - 21,779
   * - south edge
     - 3, 4
     - 7
     - 0
     - 25
     - 8,292
     - 48,518
     - 21,776
   * - north-west or north-east corner
     - 3, 3
     - 6
     - 2
     - 24
     - 8,291
     - 48,517
     - 21,775
   * - south-west or south-east corner
     - 3, 3
     - 6
     - 1
     - 23
     - 8,290
     - 48,516
     - 21,774

The display counts were measured in the bench run +test=edges, which has one tile of each kind, and in +test=seam and +test=mixed.
A south edge changes only the fetch of row 16, which the display makes while it runs, so it does not change the count.

The core count holds when ``mask_tready`` is high from the start of the count to the first mask beat, and either the core is idle when the tile's first ISP beat arrives (the tile before, if any, has sent its first mask beat) or the tile's last ISP beat arrives at least 40 cycles before the first mask beat of the tile before.
In between, the loader's last beats can wait behind the layer-4 blends of the tile before, and the start of the count is not exact.
The display count holds when the display is idle as the mask becomes ready (every earlier mask tile paired and its last ``comp_`` beat sent), the start beats of the paired ``pass_`` and ``virt_`` tiles are offered by the first mask beat, both streams offer a beat in every cycle, and ``comp_tready`` and ``mask_tready`` stay high.
Beats without a start offered ahead of the start beats do not change the display count.
With ``COLUMNS`` other than 8 the display count is the same, but the drain after a pass depends on the writer's merges, and the core count is not given.

Pipeline
--------

Every stage is sized for one 677.97 ps period at SS, with 5% OCV and 20 ps of setup uncertainty, and from release 1.3 on for 625 ps (section Speed grade at 1.6 GHz).
That leaves room for 12 to 15 simple gate levels: a 32-bit add fills most of a stage and an 8 x 8 multiply more than one.
Every port input goes straight into a flip-flop and every port output, the ready signals included, comes straight from one, because the port budgets leave only 300 to 400 ps inside the block.
Where placed timing at SS (with scan, clock gates, OCV and uncertainty) misses the period on a path by more than 5%, the path is fixed in the RTL rather than in the layout.

Activation and weight path
~~~~~~~~~~~~~~~~~~~~~~~~~~

An activation word takes seven stages from its feature address to the accumulator.
Two of them carry the word from the bank to the columns, because the SRAM access and the bank mux leave no time in the read stage for the broadcast.

.. list-table::
   :header-rows: 1

   * - stage
     - logic
     - registered in
   * - address
     - feature word address of the pixel, tap and input pass
     - SRAM address and enable (``hoc_sequencer``)
   * - read
     - SRAM access (218 ps, 240 ps with the 10% derate of the typical-only macro view), four-way bank mux, group select
     - activation register at the bank row
   * - broadcast
     - wire from the south centre to every column
     - window register, one copy in each column
   * - multiply
     - 8 x 8 signed product in each processing element, partial products reduced to carry-save
     - two vectors in each processing element
   * - compress
     - 3:2 compressors down the column, 16 vectors to 2
     - two vectors in each column
   * - add
     - final 19-bit add
     - column sum
   * - accumulate
     - bias at the first tap or the running sum, plus the column sum, 32 bits
     - accumulator

A weight word takes the same two stages: it is registered after the weight bank mux at the bank row, then once in each column, and is written into the processing elements' weight registers.
The weight registers of one column and slot (one byte in each of the 8 processing elements) share one ``hoc_clock_gate``, so ``COLUMNS`` x 18 gates hold the weights.
The weight for the next tap is selected one cycle ahead into a register of its own in every processing element, so no select lies in the multiply stage.

The multiply and column sum take three LVT stages.
In two stages they miss the period by 100 to 280 ps at SS even in SLVT, which would also break the 28% SLVT limit.

Requantizer
~~~~~~~~~~~

The requantizer takes the ``COLUMNS`` accumulators of a pixel one a cycle, which fits because a pixel takes at least 9 cycles.
The product with SCALE is pipelined over two or three stages, followed by the rounding shift, the saturation, the ReLU on layers 1 to 3, and the zero rules for positions outside the frame and channels from C up.
The bytes are assembled into the output word, which is written into the other feature group.
With ``COLUMNS`` other than 8 a word fills over several passes and is merged by read-modify-write on the written group.
On layer 4 only column 0 is used, and its result indexes the sigmoid table and leaves for ``hoc_mask_post`` as a logit.

Mask and pixel path
~~~~~~~~~~~~~~~~~~~

``hoc_mask_post`` blends each logit with last frame's value in the tile's slot and writes *N* and the updated ring back in place.
After the tile's last logit the tile joins the queue of mask tiles and leaves on ``mask_``.

For a paired pixel tile, the mask values are computed ahead of the pixel beats: *E* is read from the slot with the ring and edge rules, *u* follows from the bilinear weights, *h* is written into the feather line buffer, and the vertical pass gives *m*, two values a cycle.
``hoc_blender`` registers the ``pass_`` and ``virt_`` beats at the ports and pairs them in two small input buffers.
Each of the two products is split into two partial products in one stage and summed with its rounding in the next.

.. list-table::
   :header-rows: 1

   * - stage
     - logic
     - registered in
   * - 1
     - *g* from the mask value, for both pixels
     - *g* and the beat
   * - 2
     - *A* and *C* times *g*
     - two partial products for each channel
   * - 3
     - sum and rounding to *A'* and *C'*, and *t* from *A'*
     - *C'* and *t*
   * - 4
     - *P* times *t*
     - two partial products for each colour
   * - 5
     - sum, rounding and clamp
     - ``comp_tdata``, with a skid register behind it

The latency from a taken ``pass_`` and ``virt_`` beat to its ``comp_`` beat is fixed at 6 cycles while ``comp_tready`` stays high.
The display pipe budgets it as fixed, so no release changes it.
When ``comp_tready`` falls the pipeline holds its beats, ``pass_tready`` and ``virt_tready`` are low in each cycle in which it stands, and no beat is lost or repeated.
The next tile's first rows of *h* are written into the line buffer during the current tile's last row, so the latency and the display's average rate hold across tile boundaries.

Clocks and resets
-----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - registers
   * - ``clk``
     - 677.97 ps (1.475 GHz)
     - SoC clock, shared with the ISP and the display pipe
     - every unit except ``hoc_regs``
   * - ``cfg_clk``
     - 1,355.93 ps (737.5 MHz)
     - ``clk`` divided by two outside the block, rising edges aligned with ``clk``
     - ``hoc_regs``

At the 1.6 GHz grade the periods are 625 ps and 1,250 ps (section Speed grade at 1.6 GHz).
The two clocks come from one source and are timed as one synchronous pair.
A path from one to the other is timed at one core period, the closest pair of rising edges, so the core reads the settings in ``hoc_regs`` directly and no path between the clocks has a synchronizer.
The four-phase window transfer is there because each side has its own reset, not for metastability.
Setup uncertainty is 20 ps and hold uncertainty 8 ps on both clocks.

Resets
~~~~~~

Each reset input passes a two-stage synchronizer (``hoc_sync``) of its own clock and a two-stage distribution tree, whose last stage has one register for each unit.
The units see an active-high synchronous reset from the last stage.
Counting the first edge of the reset's clock after the input changes as edge 1, a unit clears at edge 5 after the input falls and runs again from edge 5 after it rises.
The handshake registers of the ports (``isp_tready`` and the loader's copy of it, ``pass_tready``, ``virt_tready``, ``comp_tvalid``, ``mask_tvalid``, ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and ``axil_rvalid``) clear on either stage of the tree, from edge 4 after the fall, and are released with their unit.
No port therefore takes a transfer from edge 5 after the input falls to edge 5 after it rises.
An ISP beat or an AXI4-Lite request that waits through the reset is taken at edge 6 after the rise, and a pixel beat at edge 6 or later, once the pairing rule has seen it.
The core's distributed reset also reaches ``hoc_regs`` as ``core_in_reset``, read directly because the clocks are synchronous.
No register has an asynchronous reset, and the memories are never cleared.

.. list-table::
   :header-rows: 1

   * - reset
     - core
     - configuration
   * - ``rst_n`` alone
     - Tiles in flight are dropped, every unit returns to its reset state, and MISMATCH and TILES are cleared. Every stream's ``_tready`` and ``_tvalid`` are low while it lasts, and each input is then dropped up to its next start beat.
     - The registers keep their values. STATUS.CORE_RESET reads 1 and every window access is answered with SLVERR without a request to the core.
   * - ``cfg_rst_n`` alone
     - ENABLE clears, so the core finishes its tiles in flight and takes no new tile. A window access that the core has taken is completed.
     - The registers and the staging word return to their reset values, a response in flight is lost, and the AXI4-Lite ready and valid outputs are low while it lasts.
   * - both
     - As for ``rst_n`` alone, with ENABLE cleared.
     - As for ``cfg_rst_n`` alone. The transfer pair leaves reset with request and acknowledge low.

A reset input must stay low until the logic behind it has been cleared, so that its rising edge leaves a block that holds no state from before.
The minimum length is the time for the reset to reach the logic plus the time to clear it.
A synchronous reset clears a register at its first edge, and the longest clearing is that of the window transfer pair.

After a core reset starts, a request that the core answered just before it must be withdrawn before the core leaves reset, or the core would serve it twice.
``hoc_regs`` lowers ``window_req`` at its first ``cfg_clk`` edge after ``window_ack`` rises, up to two core cycles later, and the core sees it one cycle after that.
After a configuration reset starts, the core finishes the access that it has taken, answers it and lowers ``window_ack`` once ``window_req`` is low.
The core answers a window access within six core cycles of taking it and lowers ``window_ack`` in the cycle after it sees ``window_req`` low, so ``hoc_regs`` sees ``window_ack`` low within four ``cfg_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - part
     - ``rst_n`` (``clk`` cycles)
     - ``cfg_rst_n`` (``cfg_clk`` cycles)
   * - synchronizer
     - 2
     - 2
   * - distribution tree
     - 2
     - 2
   * - clearing the units and the transfer pair
     - 4
     - 4
   * - minimum length
     - 8
     - 8 (16 ``clk`` cycles)

Both resets may be asserted and released in any order and at any time relative to each other.

Clock gating
~~~~~~~~~~~~

Every register bank of 8 bits or more that has an enable is clocked through ``hoc_clock_gate``, which wraps the kit's integrated clock gate cell with its test enable on ``scan_en``.
The enable of every gate includes the unit's reset, so every gate is open while a reset lasts.
Without it, a bank whose enable is low during a reset never sees its synchronous reset.
Valid and handshake registers are never gated.
The two output stages (``comp_`` and ``mask_``) are not gated either, although their banks hold 74 and 41 bits: their load enables follow ``comp_tready`` and ``mask_tready``, and a gate's clock arrives ahead of the registers' clock, so that lead would come out of the port budget. They load through a data enable on the ungated clock, so no input port reaches a clock gate's enable.

Every macro clock pin has a gate of its own, in the macro wrapper, whose enable is that pin's access enable: ``chip_enable`` for each of the eleven 256 x 64 SRAMs, ``read_enable`` for ``rclk`` and ``write_enable`` for ``wclk`` of each of the three 64 x 64 register files, 17 gates in all.
These enables have no reset term, which is the one exception to the rule above.
A macro has no reset, and its model changes state and output only in a cycle whose enable is high, so a gate that stays closed through a reset changes nothing that the design reads.
Each of the enables comes from registers through a short decode, resets to 0 with its unit, and has no input port in its cone.
The macro gates came with release 1.1.
In release 1.0 the 17 pins took both clock edges in every cycle, accessed or not, and drew 67.45 mW of the block's 146.2 mW in the workload, at an average enable duty of 6.36% (run records "Static IR drop: sign-off against the flow's estimate" and "Macro clock gating, duty and predicted power").

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``clk``
     - ``cfg_clk``
     - timing checked
   * - ``func``
     - 0
     - 677.97 ps
     - 1,355.93 ps
     - setup at SS with 5% OCV, hold at SS and FF, the port budgets of the integration notes
   * - ``shift``
     - 1
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - setup and hold of the chains at SS and FF, with ``scan_in`` and ``scan_out`` constrained

At the 1.6 GHz grade ``func`` runs the clocks at 625 ps and 1,250 ps, and ``shift`` is unchanged.
``scan_en`` is set by case analysis in each mode.
In ``shift`` every clock gate is open through its test enable and every scan flop shifts.

Scan
----

The flops are replaced by scan flops after the floorplan, and the chains are first stitched by location after the first global placement, in a serpentine over vertical stripes from west to east.
Once the clock tree is built, and before the timing repair that follows it, the chains are stitched again by clock branch.
Each clock is walked from its port through buffers and clock gates, and the flops are taken depth first: the flops of one leaf in sequence, then the leaves under one buffer, then the groups behind one clock gate, with the nearest subtree next at each level.
The order is cut into the 16 chains, so a hop leaves a leaf, a buffer or a gate's group only where the walk has to.
No flop moves.
Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``.
The spare flip-flops of release 1.4 stay plain and are on no chain (section Spare cells).

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - chains
     - 16
   * - balance
     - the longest chain at most 5% longer than the shortest
   * - configuration flops
     - at the head of chain 0, followed through a lockup latch by core flops
   * - chain ends
     - no chain ends on the first stage of a synchronizer

The configuration domain has 200 to 400 flops, too few for a chain of its own within 5% of chains of about 1,000.
The lockup latch is transparent while ``cfg_clk`` is low and sits beside the last configuration flop, so the core flop behind it sees the shifted bit half a cycle later, whatever the skew between the two clock trees.
A chain that would end on a synchronizer's first stage ends instead on the nearest flop before it that is none, because that stage would otherwise drive the ``scan_out`` port and its wire and lose settling time.
A scan shift simulation passes a pattern through every chain.

The order by clock branch came with release 1.1, because stitching by location alone left most hops between flops on different branches of the tree.
Such a hop asks about 24 ps of hold at FF, since the 5% derate falls on the part of the two clock paths that the flops do not share and the 8 ps hold uncertainty comes on top, while two flops on one leaf differ by about 1.5 ps.
In release 1.0, 4,320 of the 6,077 hold buffers sat on scan hops (run record "Clock tree aimed at the neighbours' arrival, and the port run of R13", section Hold buffers).
A hop crosses a gate or an upper branch when its two flops are behind different clock gates, or behind one gate but meet above the buffer that drives their leaves.
On the release 1.0 tree, 9,638 of the 21,967 hops crossed, and 323 do once the chains are ordered by clock branch (run record "Scan hops on the release 1.0 clock tree").
About 220 gate groups must each be entered and left, so a few hundred crossings remain.
Release 1.1 allows at most 700 hold buffers on scan hops and no more than the counted crossings, so the 323 crossings bound them, and it allows 2,500 hold buffers in all.
Its other goals are at most 90 mW in the workload and a standard-cell area below 13,900 um2, with every target of release 1.0 still met.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - bound
     - release 1.1
   * - hops crossing a gate or an upper branch
     - 9,638
     -
     - 286
   * - hold buffers on scan hops
     - 4,320
     - 323
     - 93
   * - hold buffers in all
     - 6,077
     - 2,500
     - 1,509

The release 1.1 figures are those of the routed layout (``make scan-hops``, and ``make hold-buffers`` at FF).

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle at 1.5:1, wide, with 63% starting utilization, fixed at RTL freeze.
Utilization is the standard-cell area, with every flop counted as its scan flop, plus the macro area, over the core area.
Until the freeze the floorplan script computed the outline from the synthesized netlist.
The RTL was frozen at commit bc84aa7, whose netlist gave 62.9% starting utilization, and the outline is now fixed in the flow settings:

.. list-table::
   :header-rows: 1

   * - item
     - width
     - height
   * - core
     - 226.8 um
     - 151.2 um
   * - die, with a 2.16 um margin on each side for the pins
     - 231.12 um
     - 155.52 um

From the freeze on, an RTL change needs a reason from a report, a review or a failing test.
The plan's first estimate, which the first synthesis replaced, was:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells with scan flops (estimate)
     - 13,000 um2
   * - 11 ``fakeram_256x64`` of 16.72 x 42 um
     - 7,725 um2
   * - 3 ``fakeregfile_64x64`` of 8.36 x 28 um
     - 702 um2
   * - core at 63%
     - 34,011 um2, 226 x 151 um
   * - die, with a 2.16 um margin on each side for the pins
     - 230 x 155 um

The core height is rounded up to two rows (0.54 um) and its width to 0.216 um.

Macros
~~~~~~

The macros' pins lie on M4 along their west edge in R0.
Only R0 and MY are used, because with the origin on the 0.048 um grid the pins then fall on the M4 tracks, which MX and R180 would miss.
Every macro has a halo of 1.08 um (four rows), and the macros are found by master and instance name.

.. list-table::
   :header-rows: 1

   * - macros
     - count
     - place
     - orientation
   * - feature banks, ``fakeram_256x64``
     - 8
     - one row along the south core edge, group A from the west corner and group B from the east corner, at a pitch of 24.72 um
     - group A MY and group B R0, pin edges toward the centre
   * - weight banks, ``fakeram_256x64``
     - 3
     - along the north core edge from a quarter of the core width eastward, above the west half of the array, at a pitch of 24.72 um
     - MY, pin edges east
   * - mask store and feather line buffer, ``fakeregfile_64x64``
     - 3
     - north-east corner, above ``hoc_mask_post``, at a pitch of 16.36 um
     - R0, pin edges west toward ``hoc_mask_post``

Every pin edge faces a channel of 8 um.
A channel beside a 42 um macro has 336 um2, enough for about five hold buffers on each of the macro's 75 inputs at under 20% of its area.
With the estimated core the south row spans 8 x 16.72 um of macros and 6 x 8 um of channels, which leaves about 44 um at the south centre for the bank mux, the broadcast root and the requantizer, facing the pin edges of banks A3 and B0.
The two macro rows take 84 um of the 151 um core height and leave about 65 um between them for the array.

The array's columns stand as vertical stripes between the two macro rows, in order from west to east.
``hoc_loader``, ``hoc_sequencer`` and ``hoc_regs`` are placed in the west, and ``hoc_mask_post`` and ``hoc_blender`` in the east beside their pins.

Pins
~~~~

Pins on the west and east edges are on M4, and on the north and south edges on M5, each on a routing track.
Groups are spread over the parts of their edge that no macro within 5 um of the edge covers, keeping 2 um off each macro.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - pitch
   * - west
     - ``isp_``, centred
     - 48
     - 0.48 um
   * - east
     - ``pass_``, ``virt_``, ``comp_``, from north to south
     - 244
     - up to 0.96 um
   * - north
     - ``cfg_clk``, ``cfg_rst_n`` and ``axil_`` in the west half, ``mask_`` in the east half
     - 116 and 44
     - up to 0.96 um
   * - south
     - ``scan_in``, ``rst_n``, ``clk``, ``scan_en``, ``scan_out``, centred
     - 35
     - 0.48 um

The east edge follows the display pipe's order, which is the integration agreement.
From north to south come ``pass_``, ``virt_`` and ``comp_``, and each is ``_tdata`` in ascending bit order followed by ``_tvalid``, ``_tready``, ``_tlast`` and ``_tuser`` in ascending bit order.
The order on the other edges is given in the integration notes.
The floorplan check holds every pin to its edge and the east edge to this order.
Signal routing stays on M1 to M7.

Power grid
~~~~~~~~~~

The grid is sized for a static drop of at most 3% of 0.63 V, 18.9 mV, on each rail.
The macros alone draw 37.5 mW (3 mW for each ``fakeram_256x64`` and 1.5 mW for each ``fakeregfile_64x64``), 60 mA at 0.63 V, and 24 mW of it is in the south row of feature banks.
The standard-cell power is taken from the sustained workload's activity, and the static drop analysis checks the grid with both.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - use
     - width (um)
     - pitch (um)
     - joined by vias to
   * - M1, M2
     - horizontal
     - rails along the rows
     - 0.018
     - 0.54
     - each other
   * - M5
     - vertical
     - straps
     - 0.12
     - 5.4
     - M2 rails
   * - M5, over each macro and its 0.54 um halo
     - vertical
     - straps over the macro's M4 supply pins
     - 0.12
     - 1.8
     - macro's M4 pins
   * - M6
     - horizontal
     - straps
     - 0.288
     - 5.4
     - M5 straps of both kinds
   * - M7
     - vertical
     - straps
     - 0.544
     - 5.4
     - M6 straps
   * - M8
     - horizontal
     - straps
     - 1.6
     - 5.4
     - M7 straps
   * - M9
     - vertical
     - straps carrying the supply pins
     - 1.6
     - 21.6
     - M8 straps

Clock tree
~~~~~~~~~~

``clk`` enters at the south centre and is built as a balanced tree from the die centre, with wire delay estimated on M5 and M6 and the SRAM clock pins in the same tree as the registers.
The ISP and the display pipe balance their trees to 380 ps, and the port budgets are counted from the mean clock arrival at the registers, so a shorter tree in this block would make its port timing optimistic by the difference.
The tree is therefore aimed just under the 380 ps cap: the latest register or macro clock pin may reach 375 ps at SS on routed parasitics, and the mean comes as close to 380 ps as the spread allows.
The tree builder balances the registers to a skew bound of 30 ps, which gives about 233 ps of its own at SS by the placement estimate.
The rest is delay near the root, in buffers between the clock port and the tree, which move every sink alike.
The default delay cell (BUFx4, about 26 ps) goes in while the estimated latest sink stays within 385 ps, and the last buffer is then set to whichever usable buffer cell of the library gives the largest step that still fits, so the last step is a few ps.
Extraction reads the latest sink about 10 ps earlier than the placement estimate, so after routing the root buffers change threshold flavour (same footprint, no wire moved) until the latest sink is as close to 375 ps as those steps allow.
Each SRAM clock pin is driven by its own clock gate (section Clock gating), which the tree script moves beside the pin and sizes up to ICGx8DC, and which is fed from the tree net whose arrival puts the pin about 13 ps ahead of the registers' mean (TREE_MACRO_LEAD aims at 20 ps by the placement estimate, which extraction reads shorter).
The lead is on purpose: the SRAM models need 50 ps of hold on every input at every corner, and with the macros clocked after the registers their inputs carried 872 hold buffers, while those inputs have 69 ps of setup to spare at SS and the read paths gain the lead.
The pin loads 25 fF, as much as a leaf net.
Into that load an ICGx2 takes about 82 ps at SS, an ICGx2 followed by a BUFx12f at the pin 51 ps, and an ICGx8DC alone 35 ps, against 20 ps for the BUFx12f that drove each pin in release 1.0.
With the ICGx8DC the feed that gives the lead still lies within 60 um of the pin.
The gates are taken off the clock nets before the tree is built, so the tree builder does not give them a tree of their own, and each gate's stage is measured at its pin before its feed net is chosen.
The gate's clock arrives about 50 ps ahead of the registers' mean, and its enable setup is taken at that edge.
Each enable comes from registers through a short decode, and no enable needed to be computed a cycle early, since the worst macro gate enable has 93.2 ps of setup slack at SS and 107.4 ps of hold slack at FF (``make gate-enables``).
The routed figures at SS of release 1.1 (``make insertion-check`` on the routed parasitics) are:

.. list-table::
   :header-rows: 1

   * - sinks
     - earliest
     - latest
     - mean
   * - ``clk`` registers (21,673 clock pins)
     - 345.2 ps
     - 368.9 ps
     - 353.4 ps
   * - SRAM clock pins (17)
     - 332.7 ps
     - 351.4 ps
     - 340.8 ps
   * - ``cfg_clk`` registers (311 clock pins)
     - 351.0 ps
     - 356.1 ps
     - 352.8 ps

``cfg_clk`` enters on the north edge beside ``axil_``, and its root delay is set so that its mean equals the mean of ``clk``, because the settings cross from its registers to the core's and any difference of the two trees there is made up with hold buffers.

Slice placement
---------------

Each column's window, weight and accumulator registers are placed by script as bit-sliced columns in the column's stripe and fixed, and the tool places the logic around them.
This follows the approach of ttihp-HDSISO8RS (high-density shift register), section "How it works", which places long register chains in regular, scripted columns rather than leaving them to random placement.

.. list-table::
   :header-rows: 1

   * - registers in one column
     - flops
   * - window register (8 rows of 8 bits)
     - 64
   * - weight registers (8 processing elements x 18 slots x 8 bits)
     - 1,152
   * - accumulator
     - 32
   * - total, of 9,984 in 8 columns
     - 1,248

Processing element *r* takes band *r* of the stripe, counted from the south end, where the activation arrives from the broadcast root and the column sum leaves for the requantizer.
In band *r* the 18 weights stand as eight bit columns, bit *b* of every slot in column *b* with the slots in order along it, and window byte *r* stands beside them as a ninth column.
The accumulator's 32 bits stand at the south end of the stripe.
The script finds the registers by query, places them on legal sites and marks them fixed, so that neither placement, repair nor the clock tree moves them.
After routing, every scripted register must still be on its scripted site and in its scripted orientation, and the slice-placement check compares the routed design with the script's list.

Port environment
----------------

Every input is driven by an LVT buffer of the neighbour and every port carries the route to or from that neighbour's nearest cell.
The SoC keeps the last buffer or repeater of each route within 50 um of the pin, as it does for the ISP's long route too, and runs it on M4 to M7 at about 0.17 fF/um in the kit's extraction figures.
That is 8.7 fF of wire plus one buffer pin (0.5 to 0.8 fF), rounded up to 10 fF.
The clock inputs come from the last buffer of the SoC's clock distribution, taken as drive 8.

.. list-table::
   :header-rows: 1

   * - ports
     - driving cell
     - load (fF)
   * - ``clk``, ``cfg_clk``
     - ``BUFx8_ASAP7_75t_L``
     - 10
   * - every other input
     - ``BUFx4_ASAP7_75t_L``
     - 10
   * - every output
     -
     - 10

The budgets of the streams and of the AXI4-Lite port are those of the integration notes, section Port timing, with a minimum of 0 on every port.
In ``func`` the scan ports carry nothing that is sampled, and get a nominal 100 ps outside the block so that their paths stay timed.
In ``shift`` the tester drives and strobes every port within 3,000 ps, 30% of the 10 ns period.
``rst_n`` and ``cfg_rst_n`` are asynchronous, have no port budget, and are bounded to one period of their own clock from the pin to the first synchronizer stage, with no hold requirement.

Speed grade at 1.6 GHz
----------------------

Release 1.3 is a speed grade of the block at 1.6 GHz, and a drop-in replacement for release 1.2 (commit 365b6e8).
The next SoC runs both eyes at 1,792 x 1,792 and 100 Hz, which is 392 tiles a frame and 39,200 tiles a second.
At 40,216 cycles a tile that needs 1.577 GHz, and 1.6 GHz allows 1.6e9 / 39,200 = 40,816 cycles a tile.
Release 1.3 is a new synthesis and layout, not an ECO.
One layout is closed at 625 ps and must sign off at both grades, so that the same part also serves at 1.475 GHz.

Clocks of the grades
~~~~~~~~~~~~~~~~~~~~

At the 1.6 GHz grade ``clk`` has a period of 625 ps and ``cfg_clk`` of 1,250 ps, against 677.97 ps and 1,355.93 ps at 1.475 GHz, and scan shift stays at 100 MHz on both clocks.
``cfg_clk`` is still ``clk`` divided by two outside the block, with its rising edges aligned, and the two are timed as one synchronous pair (section Clocks).
The constraints read the ``clk`` period in ps from ``CLOCK_PERIOD_PS`` (677.965 or 625) and set ``cfg_clk`` to exactly twice it.
``make`` selects the grade with ``GRADE`` (1475, the default, or 1600), the layout is built with ``GRADE=1600``, and the sign-off configuration of each grade gives the period to each mode as a variable.

What does not change
~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps from release 1.2 the ports, the outline and every pin's layer and position, the register map, the ID (0x484F4302), the function, the 16 scan chains and scan shift at 100 MHz.
It also keeps every cycle count that the interface and this document state: the pixel latency of 6 cycles, the core and display counts a tile (section Tile cycle count), and the take of a tile 3 cycles after its last ISP beat.
The testbench of release 1.2 and its five cases are locked, so the new RTL is judged by the same bench, which checks these counts exactly.
The bench's workload runs the display at one beat every 5.1 cycles, its average rate at 1.475 GHz, while the requirement at 1.6 GHz has the display pipe at one beat every 4.98 cycles on average (8,192 beats in 40,816 cycles).

RTL changes
~~~~~~~~~~~

Every change of the RTL for this grade is cycle-neutral.
A long path is shortened by moving logic between the existing stages, by duplicating a register that drives a broadcast, or by computing a select, a decode or a next state a cycle ahead.
A stage added on a counted path is paid for by one removed from the same path.
The 600 cycles between 40,216 and 40,816 are therefore no allowance for new stages, since one register added between the window register and the accumulator already changes the core count.
Each change takes its reason from the failing endpoints of a placed trial at 625 ps, and paths are fixed in the RTL until placed timing at SS, with scan, clock gates, OCV and uncertainty, misses by no more than 5% of the period (31 ps).
The trial of release 1.2's RTL, synthesized and laid out at 625 ps, had no failing endpoint, placed or routed (run record "Trial at 625 ps"), so release 1.3 keeps release 1.2's RTL unchanged.

A ready input cannot be registered before it is used.
When ``comp_tready`` falls in cycle *t*, the output stage must hold beat *k* in that cycle, and with the ready registered it would still see cycle *t* - 1 and load beat *k* + 1 over beat *k*.
``comp_tready`` therefore drives only the hold select of each output bit, the skid register and, through one gate, the next state of ``pass_tready`` and ``virt_tready``.
``mask_tready`` drives only the hold select of each ``mask_`` output bit and the mask stream's own registers.
Both reach their loads through duplicated buffers, and the output and skid stages are placed beside their pins.
The beat counters, ``_tlast`` and the tag sequencing follow a registered taken flag, with their next state computed ahead.

Budgets at 625 ps
~~~~~~~~~~~~~~~~~

The period is 52.97 ps shorter, and the port budgets stay in picoseconds (interface, Speed grades), so every class of path loses about 53 ps.
The figures at 677.97 ps are those of release 1.2 (run record "ECO 1"), except the outputs, which come from the port run of release 1.0 (run record "Clock tree aimed at the neighbours' arrival, and the port run of R13"), and the SRAM inputs (section Clock tree).

.. list-table::
   :header-rows: 1

   * - class
     - at 677.97 ps
     - same paths at 625 ps
   * - worst internal path at SS
     - +7.4 ps
     - about -46 ps
   * - inputs against the neighbours' clock
     - +11.92 ps
     - about -41 ps
   * - SRAM input setup at the macro pins
     - about 69 ps to spare
     - about +16 ps
   * - macro clock gate enables
     - +93.2 ps
     - about +40 ps
   * - outputs against the neighbours' clock
     - +86.5 ps
     - about +33 ps

The internal paths and the inputs must therefore gain about 46 and 41 ps in the RTL and the placement.
An input is launched by the neighbours at their clock arrival of 380 ps and captured at this block's ``clk`` mean of 353 ps.
Less the setup uncertainty, the early derate of 5% on the capture clock (about 18 ps) and the register setup, a port path has this much from pin to D, where on ``mask_`` and ``comp_`` the path is that of the ready input:

.. list-table::
   :header-rows: 1

   * - term (ps)
     - ``isp_``
     - ``mask_``
     - ``pass_``, ``virt_``, ``comp_``
   * - period
     - 625
     - 625
     - 625
   * - capture at this block's ``clk`` mean
     - +353
     - +353
     - +353
   * - launch at the neighbours' clock
     - -380
     - -380
     - -380
   * - outside budget
     - -373
     - -339
     - -271
   * - setup uncertainty
     - -20
     - -20
     - -20
   * - early derate on the capture clock
     - about -18
     - about -18
     - about -18
   * - register setup
     - about -25
     - about -25
     - about -25
   * - pin to D
     - about 162
     - about 196
     - about 264

The ``clk`` mean of 353.4 ps (section Clock tree) costs every input 27 ps against the neighbours' 380 ps and gives it to the outputs.
With the latest register at 368.9 ps, a later tree gains only about 6 ps under the 375 ps aim, so the ports are closed in the RTL and the placement, and the tree keeps its aim.
The placement inside the fixed outline, the SRAM lead and the threshold mix are then set from the routed paths.
SLVT alone is no remedy, because the 28% limit and leakage both bind.

Targets of the grades
~~~~~~~~~~~~~~~~~~~~~

The one layout must meet both columns.

.. list-table::
   :header-rows: 1

   * - target
     - 1.475 GHz
     - 1.6 GHz
   * - setup at SS with 5% OCV and 20 ps uncertainty
     - met at 677.97 ps
     - met at 625 ps
   * - hold at SS and FF, ``func`` and ``shift``
     - met
     - met
   * - clock insertion, every clock pin, routed at SS
     - at most 380 ps
     - at most 380 ps
   * - port budgets against the neighbours' clock at 380 ps
     - met
     - met
   * - SLVT share of cells
     - at most 28%
     - at most 28%
   * - static IR drop per rail
     - at most 3%, macros at 3.0 and 1.5 mW
     - at most 3%, macros at 3.26 and 1.63 mW
   * - power in the workload
     - at most 90 mW
     - at most 97.6 mW
   * - standard-cell area
     - at most 14,545 um2
     - at most 14,545 um2
   * - cycles a tile (FIGURE tile_cycles)
     - at most 41,808
     - at most 40,816
   * - latency (FIGURE latency_cycles)
     - exactly 6
     - exactly 6
   * - outline and pins
     - die 231.12 x 155.52 um and every pin's layer and position as in release 1.2, starting utilization recorded and at most 65%
     - the same
   * - hold buffers
     - at most 2,500, with the bound on scan hops of section Scan
     - the same
   * - slices, chains, scan shift, four-state reset
     - every scripted register on its site, 16 chains within 5% that shift, four-state reset simulation passes
     - the same

The macro power for the IR drop analysis scales with the clock, because each access draws the same energy.
The power goal at 1.6 GHz is release 1.1's 90 mW scaled by 1.6 / 1.475, and the area goal is release 1.2's 13,852.4 um2 plus 5%.
A netlist 5% larger than release 1.2's starts at about 64.9% in the fixed outline, so the starting utilization is recorded with a ceiling of 65% in place of the floorplan check's 63% within 0.5%, which held until release 1.2.
The figures that release 1.3 measured against both columns are in its run record ("Release 1.3").

Spare cells and revision field
------------------------------

Release 1.4 is release 1.3 laid out again with spare cells and a revision field that metal alone can change.
The layout of release 1.3 holds no cell that a later change could use, so any change of function in it would need new base layers and a full mask set.
The RTL of release 1.4 is that of release 1.3 with two wrappers added, 87 spare groups in the top and the revision field in the register block, and the new layout is closed at 625 ps and signed off at both grades.
It is a drop-in replacement for release 1.3 (commit ed0df8f): the ports, the outline and every pin's layer and position, the register map, the ID (0x484F4302), the function, every stated cycle count and the 16 scan chains are unchanged.

Spare cells
~~~~~~~~~~~

A spare group (``hoc_spare_group``) holds 15 LVT cells of the kit.
Every input of a group is tied low by the group's own tie cell, and every output is left open.

.. list-table::
   :header-rows: 1

   * - instances
     - cell
     - note
   * - ``tie_low``
     - TIELOx1
     -
   * - ``inv_0``, ``inv_1``
     - INVx2
     -
   * - ``buf_0``
     - BUFx2
     -
   * - ``buf_strong``
     - BUFx8
     - drives 40 um of M4 within the slew limit
   * - ``nand2_0``, ``nand2_1``
     - NAND2x1
     -
   * - ``nor2_0``, ``nor2_1``
     - NOR2x1
     -
   * - ``and2``
     - AND2x2
     -
   * - ``or2``
     - OR2x2
     -
   * - ``aoi22``
     - AOI22x1
     -
   * - ``oai22``
     - OAI22x1
     -
   * - ``xor2``
     - XOR2x1
     -
   * - ``flop``
     - DFFHQNx1
     - clock on the ``clk`` tree, D on the tie

A group takes 6.264 um of row, 1.69 um2.

The groups stand on a grid of 12 x 8 points over the 226.8 x 151.2 um core, at a pitch of 18.9 um in both directions, each point at the centre of its grid cell.
The group of column *c* from the west and row *r* from the south, both counted from 0, is the top's instance ``spare_CC_RR`` with the two numbers in two digits (``spare_04_02`` is column 4, row 2).
Every placed standard cell must lie within 20 um of a group, counted as ``|dx| + |dy|`` from the centre of the cell to the centre of the group.
No point of a grid cell is more than 9.45 + 9.45 = 18.9 um from its centre, which leaves about 1 um for a group that cannot stand exactly on its point.
Under a macro and its halo the rows are cut.
A grid point there is left out of the RTL where the groups around it still reach every row, and otherwise its group takes the free sites nearest to the point.
Nine points are left out, six under the feature banks and three under the weight banks: ``spare_00_00``, ``spare_10_00``, ``spare_00_01``, ``spare_04_01``, ``spare_07_01``, ``spare_10_01``, ``spare_03_06``, ``spare_06_06`` and ``spare_03_07``.
That leaves 87 groups of 1,305 cells and 147.1 um2.

The layout script places the groups before global placement and fixes them.
Slices, taps and macros are placed before them, so the groups stay off the slice sites and outside the macro halos, and in the array region they fill the gaps between the slice columns.
Each cell of a group goes to the free site nearest the grid point, the widest cell first.
The script writes the site of every spare cell to a table, and after routing every spare cell must still stand on its site.

The spare flip-flop's clock pin hangs on the ``clk`` tree like any register and its D input is on the group's tie, so a change that uses it connects D and QN and touches no clock net.
The spare flip-flops are not swapped for scan flops and are on no chain, so they leave the 16 chains as they are.
They count as plain flip-flops in the starting utilization.

Synthesis would remove every spare cell, since no output has a load, and the flow's tie repair in the floorplan step would replace each group's tie by one tie beside every input.
The spare cells are therefore marked keep in the RTL and held by dont_touch in synthesis, and the first step of the floorplan holds them again with their tie nets, before the tie repair.
The tree builder stops at a sink held by dont_touch, so the spare flip-flops are released while the clock tree is built and held again after it.
The spare check (``make spare-check``) holds the rules of this section after synthesis and after routing.
The groups hold no procedure, branch or output, so the bench's coverage counts nothing in them, and the mutant draw, which reads the RTL as Yosys does, drops them, so that no mutant falls in one. Neither a coverage exclusion nor a mutation entry is written for them.

The groups serve a change of function made in metal only, such as ECO 2.
Wherever such a change falls, the cells that it needs lie within 20 um.
A signal that must cross the die is carried from group to group by the strong buffers, in hops of at most 40 um.

Revision field
~~~~~~~~~~~~~~

Bits 7:0 of the ID register come from ``hoc_metal_id``, which the register block instantiates as ``regs.metal_id``.
Each bit is a pair of tie cells, a TIEHIx1 ``bitN_high`` and a TIELOx1 ``bitN_low``, and the bit's net joins the cell that the value names.
The two cells of a pair stand side by side in one row, the high cell west of the low one, so that a metal edit of a few microns moves the bit from one to the other.
The eight pairs are placed beside the read multiplexer that takes the bits, once global placement has put it, and fixed.
They are held like the spare cells, so that the open cell of each pair stays.
The field reads 0x02 in release 1.4, so ID reads 0x484F4302 as in release 1.3.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 must meet the targets of release 1.3 at both grades (section Targets of the grades), with the spare and revision cells counted in the area and the utilization.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.3
     - release 1.4
   * - setup at SS with 5% OCV and 20 ps uncertainty
     - met at 677.97 ps and at 625 ps
     - the same
   * - hold at SS and FF, ``func`` and ``shift``
     - met
     - the same
   * - clock insertion, every clock pin, routed at SS
     - at most 380 ps
     - the same
   * - port budgets against the neighbours' clock at 380 ps
     - met at both grades
     - the same
   * - SLVT share of cells
     - at most 28%
     - the same
   * - static IR drop per rail
     - at most 3%, macros at 3.0 and 1.5 mW at 1.475 GHz and at 3.26 and 1.63 mW at 1.6 GHz
     - the same
   * - power in the workload
     - at most 90 mW at 1.475 GHz and 97.6 mW at 1.6 GHz
     - the same
   * - standard-cell area
     - at most 14,545 um2
     - the same, spare and revision cells included
   * - cycles a tile (FIGURE tile_cycles)
     - at most 41,808 at 1.475 GHz and 40,816 at 1.6 GHz
     - the same
   * - latency (FIGURE latency_cycles)
     - exactly 6
     - the same
   * - outline and pins
     - die 231.12 x 155.52 um and every pin's layer and position as in release 1.2, starting utilization recorded and at most 65%
     - the same
   * - hold buffers
     - at most 2,500, with the bound on scan hops of section Scan
     - the same
   * - slices, chains, scan shift, four-state reset
     - every scripted register on its site, 16 chains within 5% that shift, four-state reset simulation passes
     - the same, with no spare flip-flop on a chain
   * - spare cells
     - none
     - 87 complete groups, every placed standard cell within 20 um of one, every spare cell on its site
   * - ID bits 7:0
     - a constant of the netlist
     - eight side-by-side tie pairs, reading 0x02

Two settings of the layout change with release 1.4, each for a target that its first layout missed.
The hold repair after the clock tree keeps every cell's threshold: where its hold buffers took setup slack back, it had sized all cells together and swapped 16,304 of them to SLVT, which left 33.5% SLVT cells against the 28% limit.
The macro clock gates may take a feed from tree buffers up to 150 um away (60 um before): the store_low gate in the north-east corner found no feed in its window nearer than that once the spare flip-flops joined the tree, and its pin, 27 ps after the registers' mean, held the routed trim of the whole tree at a mean of 348 ps, which left the inputs 0.48 ps short against the neighbours' clock.

Release 1.3 started at 63.6% utilization with 13,910.9 um2 of standard cells after routing (run record "Release 1.3").
The spare groups add 147.1 um2 and the revision pairs 0.7 um2, which brings the start to about 64%.
The layout of release 1.4 starts at 64.0% and ends with 14,086 um2 of standard cells (closing run, run record "Release 1.4").

ECO 2 (release 1.5)
~~~~~~~~~~~~~~~~~~~

ECO 2 makes any write to MISMATCH clear it and raises the ID to 0x484F4303 (interface, Registers and Where requests meet), on the routed database of release 1.4, in metal only.
In the RTL, the register block decodes the write (``mismatch_clear``, a write taken to word address 7, which lasts one ``cfg_clk`` cycle) and the blender's counter takes it in its reset term and in its clock gate's enable.
The change is a patch set in eco/ that make applies to a copy of the sources, with the patched model, case generator, bench and the case ``mismatch_clear/no_return``.

In the layout the script flow/eco2/plan.py finds the points of the change by name and by function and maps it onto free spare cells.
The decode is built from existing nets of the register block that equal an AND of some of its literals, each checked over every assignment of its support, and ends in the clear's complement.
A strong spare buffer drives the complement to one spare AND a counter bit, which takes the bit's D pin, so the clear enters on the counter's own data nets and not on the blender's reset branch.
The counter's clock gate takes the clear on its test enable SE, which the gate ORs with ENA and which takes ``scan_en``, held at 0 in function, because every net of the enable's own cone within a hop of the gate runs above M4.
Bit 0 of the revision field moves from its tie-low to its tie-high.
Where the counter lies farther than 38 um from the decode, the clear crosses on the strong buffers of successive groups; at release 1.4's placement the counter lies beside the register block that reads it, and no chain is needed.
The touched nets are routed on M2 to M4 alone, so that only M1 to M4 and V1 to V3 change, seven masks; the layer check (``make eco-layers``) compares every net's wires and vias layer by layer with the start.
The dry runs and the prediction are in run record "ECO 2 prediction", and the ECO's sign-off configurations freeze M5 to M9, V4 to V8, the base layers, ports, pins, pin order, outline and clock tree of release 1.4.

Port timing repair
------------------

Release 1.6 is release 1.5's RTL (ECO 2, a write to MISMATCH clears it) with two repairs at the ports, synthesized and laid out anew, closed at 625 ps and signed off at 1.6 GHz and at 1.475 GHz.
It replaces release 1.5 and keeps its ports, pins, outline, register map, function, tile cycle counts and 16 scan chains.
The revision field is set to 0x04 by the tie pairs of the new layout, not by a change in metal, so ID reads 0x484F4304.
Release 1.6 must meet the targets of release 1.4 at both grades (section Targets of release 1.4), with the tie pairs reading 0x04.

Readies after a stall
~~~~~~~~~~~~~~~~~~~~~

``pass_tready`` and ``virt_tready`` are flip-flops whose next state comes from the beats held in each input buffer, the feathered mask values at hand and the tile's beat count.
While the output register holds a beat (``comp_tvalid`` high and ``comp_tready`` low), a beat leaving stage 5 goes into the skid register, and the pipeline stands in every cycle in which the skid register is full.
A beat taken at the start of such a cycle would wait in its input buffer and leave 7 cycles after its take.
The next state of both readies is therefore low at every edge at which the output register holds and the skid register is full or fills, within a tile and between tiles, so no ``pass_`` or ``virt_`` beat is taken while the pipeline stands.
When ``comp_tready`` is sampled high again at edge *R*, the readies are loaded by the usual rule at *R*, and within a paired tile a beat can be taken at edge *R* + 1, when the pipeline advances again.
Every beat taken while ``comp_tready`` stays high until it leaves then comes out exactly 6 cycles after its take.
``comp_tready`` reaches the two ready flip-flops through one gate (section RTL changes) and is timed against the ``comp_`` input budget at both grades.

Handshakes at a reset
~~~~~~~~~~~~~~~~~~~~~

The units clear on the leaf, the last stage of the reset tree, at edge 5 after the input falls (section Resets).
A port whose handshake registers cleared on the leaf alone would still have its ready or valid high as sampled at edge 5, so a transfer could be taken there and lost as the unit clears at the same edge.
The handshake registers of the ports therefore also clear on the root, the stage before the leaf, so that they clear one edge before their unit (section Resets), while the units' other registers keep the leaf alone.
In the cycle between edges 4 and 5 after the fall a unit runs with its port's handshake registers already low, and whatever it does then is cleared at edge 5.
