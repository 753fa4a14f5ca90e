Interface
=========

bombazine-hoc (top module ``hoc``) is seen by the SoC through five AXI4-Stream ports, one AXI4-Lite slave, two clocks with their resets, and the scan ports.
This document gives what is visible at those ports and registers. The arithmetic that produces the data is in the specification (section Arithmetic).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.475 GHz (677.97 ps) or 1.6 GHz (625 ps) by speed grade
   * - ``rst_n``
     - in
     - core reset, active low, at least 8 ``clk`` cycles long
   * - ``cfg_clk``
     - in
     - configuration clock, ``clk`` divided by two outside the block, rising edges aligned with ``clk``
   * - ``cfg_rst_n``
     - in
     - configuration reset, active low, at least 8 ``cfg_clk`` cycles long
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - heads and tails of the 16 scan chains

Each reset input passes a two-stage synchronizer of its own clock and a two-stage distribution tree.
Counting the first edge of the reset's clock after the input changes as edge 1, the logic behind each reset clears at edge 5 after the input falls and runs again from edge 5 after it rises.
While the logic behind a port is in reset, the port accepts nothing: every ``_tready``, ``_tvalid``, ``axil_*ready`` and response valid behind that reset is low.
No port therefore takes a transfer from edge 5 after the input falls to edge 5 after it rises.
An ISP beat or an AXI4-Lite request that waits through the reset is taken at edge 6 after the rise, and a pixel beat at edge 6 or later, once the pairing rule has seen it.

Speed grades
------------

Releases 1.3 to 1.6 each have two speed grades on one layout.
Apart from the clock periods and the rates in cycles that follow from them (section Latency and rates), every port, register and cycle count in this document is the same at both grades.
Release 1.6 has the ports, register map and cycle counts of release 1.5, and ID reads 0x484F4304 (section Registers).

.. list-table::
   :header-rows: 1

   * - clock
     - 1.475 GHz grade
     - 1.6 GHz grade
   * - ``clk``
     - 677.97 ps
     - 625 ps
   * - ``cfg_clk``
     - 1,355.93 ps
     - 1,250 ps
   * - both clocks in scan shift
     - 10 ns
     - 10 ns

The port budgets are the share of the period outside the block, counted from the mean clock arrival at the registers (integration notes, section Port timing).
They stay in picoseconds at 1.6 GHz, because the neighbours' logic does not get faster, so the share inside the block loses the whole difference of the periods, and on ``axil_`` the outside keeps 610 ps of the 1,250 ps period.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside (ps)
     - inside at 1.475 GHz (ps)
     - inside at 1.6 GHz (ps)
   * - ``isp_``
     - ``clk``
     - 373
     - 305
     - 252
   * - ``pass_``, ``virt_``, ``comp_``
     - ``clk``
     - 271
     - 407
     - 354
   * - ``mask_``
     - ``clk``
     - 339
     - 339
     - 286
   * - ``axil_``
     - ``cfg_clk``
     - 610
     - 746
     - 640

Streams
-------

Every stream has ``_tdata``, ``_tvalid``, ``_tready``, ``_tlast`` and ``_tuser``.
A beat is transferred in a cycle where ``_tvalid`` and ``_tready`` are both high.
The block's outputs keep ``_tvalid`` and the payload stable until the beat is taken.
While ``_tvalid`` is low, ``_tdata``, ``_tlast`` and ``_tuser`` carry no meaning.

.. list-table::
   :header-rows: 1

   * - prefix
     - direction
     - tdata
     - tuser
     - beats a tile
   * - ``isp_``
     - in
     - 32
     - 13
     - 576
   * - ``pass_``
     - in
     - 64
     - 9
     - 8,192
   * - ``virt_``
     - in
     - 80
     - 9
     - 8,192
   * - ``comp_``
     - out
     - 64
     - 9
     - 8,192
   * - ``mask_``
     - out
     - 32
     - 9
     - 64

``_tuser`` is read only on a tile's first beat, and the block drives it to zero on the other beats.

.. list-table::
   :header-rows: 1

   * - tuser bits
     - field
   * - 0
     - start: first beat of a tile
   * - 8:1
     - tile tag
   * - 9
     - ``isp_`` only: the tile touches the frame's west edge
   * - 10
     - ``isp_`` only: east edge
   * - 11
     - ``isp_`` only: north edge
   * - 12
     - ``isp_`` only: south edge

A tile carries at most one of the west and east flags and one of the north and south flags.

``_tlast`` marks a tile's last beat. The block drives it on its outputs and does not read it on its inputs: an input tile is the fixed number of beats that follow and include a start beat.

Tile tags
~~~~~~~~~

The upstream numbers tiles with tags that increase by one, modulo 256, for every tile it sends, in the same sequence on ``isp_``, ``pass_`` and ``virt_``.
Tag *a* is older than tag *b* when (*a* - *b*) modulo 256 is 128 or more.
At a difference of 128 the ``pass_`` tile, and against a pixel tile the queued mask tile, is the older.
The block echoes a tile's tag on its ``mask_`` and ``comp_`` start beats.

ISP stream
~~~~~~~~~~

A tile is 24 x 24 mask pixels in raster order: the 16 x 16 tile and a halo of 4 pixels on every side, with out-of-frame pixels sent as zero.
Beat *k* carries pixel (*x*, *y*) = (*k* mod 24 - 4, *k* / 24 - 4) in tile coordinates, where the tile itself is 0 to 15.

.. list-table::
   :header-rows: 1

   * - isp_tdata bits
     - field
   * - 7:0
     - luma, unsigned
   * - 23:8
     - depth in mm, unsigned
   * - 31:24
     - last frame's mask value, unsigned

A beat whose start bit is set begins a tile, also in the middle of another tile, whose beats then count for nothing.
Beats that follow no start beat (after a reset, or after a tile's 576th beat) are taken and dropped.
While ``CTRL.ENABLE`` is 0, the block finishes the tile that it is loading, then takes every later ISP beat, one a cycle, and drops it.
In that state a start beat ends the tile being loaded, which is dropped, and begins none.

Pixel streams
~~~~~~~~~~~~~

A pixel tile is the matching 128 x 128 output tile in raster order, two pixels a beat (8,192 beats).
Pixel 0 of a beat is the left one.

.. list-table::
   :header-rows: 1

   * - stream
     - pixel 0
     - pixel 1
     - layout of one pixel
   * - ``pass_tdata``, ``comp_tdata``
     - 29:0
     - 61:32
     - red 29:20, green 19:10, blue 9:0; bits 31:30 and 63:62 are zero on ``comp_``, ignored on ``pass_``
   * - ``virt_tdata``
     - 39:0
     - 79:40
     - red 39:30, green 29:20, blue 19:10, alpha 9:0, premultiplied

``pass_`` and ``virt_`` beats are paired one to one and composited into one ``comp_`` beat.
While the two streams run in step, a ``pass_`` beat and a ``virt_`` beat are taken in the same cycle and ``pass_tready`` equals ``virt_tready``.
While one stream's beats are dropped by the pairing rule, only that stream's ``_tready`` is high.
While one stream has delivered more beats of a tile than the other, only the other stream's ``_tready`` is high until they are in step again, also when the beat still missing is the tile's last, in the cycles that section Latency and rates gives.

Mask stream
~~~~~~~~~~~

The blended 16 x 16 mask of each tile leaves on ``mask_`` as 64 beats in raster order, four values a beat, value *i* of a beat in bits 8 *i* + 7 to 8 *i*.
Tiles leave in the order in which their layer 4 ends, which is the order of their ISP tiles.

Pairing by tag
~~~~~~~~~~~~~~

A mask tile is ready when its layer 4 has ended, and stays queued until a pixel tile has used or discarded it.
At the start of a pixel tile the block compares tags, in this order:

1. If the ``pass_`` and ``virt_`` start beats carry different tags, the older stream's beats are dropped up to its next start beat, ``MISMATCH`` is incremented, and the comparison starts again.
   Beats of either stream that follow no start beat are dropped in the same way, without a count.
2. If no mask tile is queued, and the core is enabled or has a tile in flight, the pixel tile waits.
   If no mask tile is queued and the core is disabled with no tile in flight, the pixel tile is composited with a zero mask.
3. If the oldest queued mask tile has the pixel tile's tag, they are paired.
4. If the oldest queued mask tile is older, it is discarded, ``MISMATCH`` is incremented, and step 2 is repeated.
5. If it is newer, the pixel tile is composited with a zero mask and ``MISMATCH`` is incremented. The mask tile stays queued.

A zero mask lets the virtual content through unchanged. This rule realigns the streams after a core reset or a lost tile.

Latency and rates
~~~~~~~~~~~~~~~~~

A composited beat leaves exactly 6 cycles after its ``pass_`` and ``virt_`` beats are taken, while ``comp_tready`` stays high.
A stream that is dropping beats can take the next start beat and the beat after it before the tile's mask is prepared. These two beats wait in the block, and the fixed latency holds from the tile's third beat.
Within a paired tile the block keeps ``pass_tready`` and ``virt_tready`` high from the cycle after the one in which ``comp_tready`` rises, for as long as ``comp_tready`` stays high.
Between tiles it may hold them low until the next tile's mask is prepared, for at most 66 cycles at one beat a cycle.
The throughput requirement holds while the ISP delivers a tile's 576 beats within the last layer of the tile before (one beat in eight cycles or faster) and the display pipe takes one beat every 5.1 cycles on average at 1.475 GHz, or every 4.98 cycles at 1.6 GHz.
A tile then takes at most 41,808 cycles at 1.475 GHz and 40,816 at 1.6 GHz.

AXI4-Lite
---------

The slave is clocked by ``cfg_clk``. Addresses are byte addresses on 16 bits, and data is 32 bits with ``axil_wstrb``.

.. list-table::
   :header-rows: 1

   * - channel
     - ports
   * - write address
     - ``axil_awaddr[15:0]``, ``axil_awvalid``, ``axil_awready``
   * - write data
     - ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_wvalid``, ``axil_wready``
   * - write response
     - ``axil_bresp[1:0]``, ``axil_bvalid``, ``axil_bready``
   * - read address
     - ``axil_araddr[15:0]``, ``axil_arvalid``, ``axil_arready``
   * - read data
     - ``axil_rdata[31:0]``, ``axil_rresp[1:0]``, ``axil_rvalid``, ``axil_rready``

The write address and data may arrive in either order or together.
The slave serves one write and one read at a time, and answers each with OKAY (0) or SLVERR (2).
Address bits 1:0 are ignored.
A register write changes only the bytes whose ``axil_wstrb`` bit is 1, except a write to MISMATCH (section Registers).

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0x0000
     - ID
     - 31:8
     - RO
     - 0x484F43
     - block identifier
   * -
     -
     - 7:0
     - RO
     - 0x04
     - revision field, 0x04 in release 1.6, 0x03 in release 1.5 (ECO 2), 0x02 from release 1.2 (ECO 1) to release 1.4 and 0x01 in release 1.1. From release 1.4 on it is set in metal, and a change made in metal only may raise it. ID reads the same during and after either reset.
   * - 0x0004
     - CTRL
     - 0
     - RW
     - 0
     - ENABLE: the core takes new ISP tiles
   * - 0x0008
     - STATUS
     - 0
     - RO
     - 0
     - BUSY: a tile is in flight (its first ISP beat taken, its layer 4 not ended)
   * -
     -
     - 1
     - RO
     - 1
     - WINDOW_OPEN: ENABLE is 0, no tile is in flight and the core is out of reset
   * -
     -
     - 2
     - RO
     - 0
     - CORE_RESET: the core is in reset
   * - 0x000C
     - BAND
     - 15:0
     - RW
     - 0
     - NEAR: nearest depth of the hand band, mm; depth 0 (no return) is never in band
   * -
     -
     - 31:16
     - RW
     - 0xFFFF
     - FAR: farthest depth of the hand band, mm
   * - 0x0010
     - DEPTH
     - 3:0
     - RW
     - 0
     - SHIFT: right shift of the band-relative depth
   * - 0x0014
     - CHANNELS
     - 4:0
     - RW
     - 16
     - output channels of layer 1
   * -
     -
     - 12:8
     - RW
     - 16
     - output channels of layer 2
   * -
     -
     - 20:16
     - RW
     - 16
     - output channels of layer 3
   * - 0x0018
     - BLEND
     - 3:0
     - RW
     - 8
     - K: temporal blend coefficient, the new mask weighs (K + 1) / 16
   * - 0x001C
     - MISMATCH
     - 15:0
     - RO, WC
     - 0
     - the events of steps 1, 4 and 5 of the pairing rule, saturating at 0xFFFF; cleared by a core reset and, from release 1.5 on, by any write (up to release 1.4 a write is ignored)
   * - 0x0020
     - TILES
     - 15:0
     - RO
     - 0
     - tiles completed, each counted when its mask tile is ready, modulo 65,536; cleared by a core reset
   * - 0x2000 to 0x37FF
     - WEIGHT
     - 31:0
     - RW
     - none
     - weight window: word *w* (0 to 767) at 0x2000 + 8 *w*, low half at +0, high half at +4

Bits that the table does not list read as 0, and writes to them are ignored.
A channel count of 0, or above 16, acts as 16.
Writes to read-only registers and to unmapped addresses are ignored and answered OKAY. Reads of unmapped addresses return zero with OKAY.
From release 1.5 on, a write to MISMATCH clears it and is answered OKAY, whatever its data and strobes. The configuration reset does not clear it.
The register block decodes the write in one ``cfg_clk`` cycle, at whose end ``axil_bvalid`` rises, and MISMATCH, which counts on ``clk``, is cleared at both ``clk`` edges of that cycle: the edge at which ``axil_bvalid`` rises (the response edge) and the edge before it.
The clear takes precedence at both edges, so an event that the pairing rule counts at either of them is lost. An event counted at an earlier edge is cleared with the rest of the count, and one counted after the response edge counts from 0.
A tag difference between ``pass_`` and ``virt_`` start beats is counted at the ``clk`` edge at which the dropped stream's ``_tready`` rises, when no more than one beat of that stream waits in the block.
Once at 0xFFFF, MISMATCH stays there until a write or a core reset clears it, and then counts from 0 again.
Register writes take effect on the register at once. A tile uses the settings (BAND, DEPTH, CHANNELS and BLEND) copied on its first ISP beat, so a write while a tile runs changes only later tiles.
Clearing ENABLE lets the tile being loaded and every tile in flight finish. Setting it again makes the next ISP start beat begin a tile.

Weight window
~~~~~~~~~~~~~

Each word of the weight memory is 64 bits. The register block holds a 64-bit staging word, reset to zero by ``cfg_rst_n``.

- A write to a low half (+0) stores the strobed bytes into bits 31:0 of the staging word, and writes nothing to the weight memory.
- A write to a high half (+4) stores the strobed bytes into bits 63:32 of the staging word, then writes the whole staging word to word *w* of the high half's address.
- Bytes whose strobe is low keep the staging word's value. A lone high half therefore commits the low half most recently staged, from any address.
- A read of the low or high half returns bits 31:0 or 63:32 of word *w* in the weight memory. The staging word is not readable.

The window is open only while STATUS.WINDOW_OPEN is 1.
A window access at any other time, including one during a core reset, is answered with SLVERR: a write then changes neither the staging word nor the memory, and a read returns zero.
A window access that is answered OKAY has taken effect in the weight memory before its response.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - write and read of the window pending in the same cycle
     - the write is served first, then the read, which returns the new word
   * - register write while a tile runs
     - the register changes at once; the running tiles keep the settings copied at their first ISP beat
   * - window access while a tile runs, or while ENABLE is 1
     - SLVERR, nothing written
   * - ENABLE set and a window access in the same cycle
     - the window access is judged by the core with ENABLE as it stands when the core takes the request; if ENABLE was set first, SLVERR
   * - loader, layer-4 blend and display on the mask store
     - each uses its own tile slot, so the order is free; the store's ports are shared by fixed priority (blend, loader, display), and no requester waits more than 3 cycles
   * - core reset during a window access
     - the access in flight is answered when the core is out of reset and has served it, or with SLVERR if the core judges it then; an access arriving during the reset gets SLVERR
   * - configuration reset during a window access
     - the response is lost; the core completes the access it has taken
   * - core reset alone
     - tiles in flight are dropped, every stream's ``_tready`` and ``_tvalid`` are low while it lasts, inputs are then dropped up to their next start beat, and the registers keep their values; the memories keep their contents
   * - configuration reset alone
     - registers return to their reset values, so ENABLE clears and the core finishes its tiles in flight; the AXI4-Lite ready and valid outputs are low while it lasts
   * - write to MISMATCH and an event of the pairing rule (release 1.5)
     - the write wins: an event counted at the response edge or at the ``clk`` edge before it is lost, and MISMATCH reads 0 once the write is answered; an event counted at a later edge counts from 0
   * - write and read of MISMATCH taken in the same cycle (release 1.5)
     - the read returns 0; a read taken one ``cfg_clk`` cycle before the write returns the count before the clear
   * - write to MISMATCH during a core reset (release 1.5)
     - answered OKAY, with no lasting effect: MISMATCH is 0 while the core is in reset and counts from 0 after it
   * - read or write of MISMATCH in the first cycles after a core reset (release 1.5)
     - a read returns 0; a write is answered OKAY, and against an event in those cycles, such as a tag difference between start beats that waited through the reset, the first row of release 1.5 applies
   * - configuration reset alone, for MISMATCH
     - MISMATCH keeps its count, because it counts on the core side
   * - requests waiting at the end of a configuration reset (release 1.5)
     - they are taken in the first cycle after it, at the sixth ``cfg_clk`` edge after ``cfg_rst_n`` rises: a read of MISMATCH returns the count kept through the reset, a write to it clears it and is answered OKAY, a read taken with that write returns 0, and ID reads its reset value
   * - configuration reset during a write to MISMATCH (release 1.5)
     - the response is lost; MISMATCH is cleared if the register block decoded the write before the reset reached it, and keeps its count otherwise; a write answered OKAY has cleared it
