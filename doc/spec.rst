Specification
=============

bombazine-hoc is the hand-occlusion compositor of the headset SoC.
For each 16 x 16 tile of the eighth-resolution mask it runs a four-layer 3 x 3 convolutional network on an array of INT8 multiply-accumulates, turns the final logit into an 8-bit mask, blends it with last frame's mask, upsamples it by eight, feathers it, and uses it to composite virtual content over the camera passthrough, two pixels a cycle.
It is one flat ASAP7 block of about 80,000 standard cells and 14 SRAM macros, closed at 1.475 GHz at the slow corner (SS, 0.63 V, 100 C).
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

Arithmetic
----------

All values are integers. ``>>`` is an arithmetic right shift (floor division by a power of two), and ``clamp(v, lo, hi)`` limits *v* to the range.
The reference model in model/ follows this section and is bit-exact with the RTL.

Input conversion
~~~~~~~~~~~~~~~~

For an ISP pixel with luma *L*, depth *D* and last mask *M*, and the tile's settings NEAR, FAR and SHIFT:

- The pixel is in band when NEAR <= *D* <= FAR.
- In band, the three input channels are *L* >> 1, min(127, (*D* - NEAR) >> SHIFT) and *M* >> 1.
- Out of band, all three are zero.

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

C1, C2 and C3 come from the CHANNELS register (1 to 16). Output channels from C to 15 are written as zero, so they add nothing in the next layer whatever its weights.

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

That is 39,384 cycles of compute, plus 666 cycles of weight loads (one word a cycle), 49 parameter reads and about 150 of pipeline fill, about 40,250 cycles a tile.
The requirement (1,792 x 1,792 per eye, both eyes, 90 Hz, 196 tiles an eye) allows 1.475e9 / 35,280 = 41,808 cycles.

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
