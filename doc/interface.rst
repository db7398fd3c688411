Rockslide-MXC interface
=======================

Rockslide-MXC (module ``mxc``) takes 32 x 32 tiles of BF16 activations from the vector unit, one row a cycle, and
quantizes every tile twice into MX FP4, that is E2M1 codes with one E8M0 scale byte for each block of 32 elements.
The forward copy is quantized along rows and passed straight on to the tensor engine. The backward copy is
quantized along columns and kept in a stash of 32 tiles, from which the tensor engine reads column blocks and to
and from which the DMA engine moves whole tiles. Configuration and status are on APB.

This document states what is seen at the ports and registers. Timing budgets and physical data are in the design
specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, up to 1.25 GHz. Every interface except APB is synchronous to its rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks.
   * - ``pclk``
     - in
     - APB clock, up to 200 MHz and no faster than ``core_clk``, asynchronous to ``core_clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous to both clocks.

Cycle counts across the clock crossing and times in ns in this document are given at 1.25 GHz and 200 MHz.

Both resets are sampled by two-stage synchronizers in their own domain, for assertion as well as release. Both
clocks must run while either reset is asserted.

A reset acts in two steps. Number the rising edges of the domain's clock from the edge at which the first
synchronizer stage first samples the pin low, which is edge 0. The handshake outputs of that domain (``vu_ready``,
``fwd_valid``, ``bwd_req_ready``, ``bwd_rsp_valid``, ``dma_spill_req_ready``, ``dma_spill_valid`` and
``dma_fill_ready`` for the core, ``apb_pready`` for APB) are low after edge 2, and the logic behind them is in reset
from edge 3. A transfer that completes at edge 2, with the outputs still high before it, is taken by logic that is
not yet in reset, so it is never half taken. From then on no port of that domain accepts or offers a transfer until
the reset has been released and the logic has left reset. Outputs never change other than on a rising edge of
their own clock, so a neighbour that keeps running sees a clean handshake.

Release is synchronized the same way. With edge 0 now the edge at which the first stage first samples the pin
high, the logic leaves reset after edge 2, the handshake outputs can rise after edge 3, and the first transfer
completes at edge 4 at the earliest.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What must be cleared in that time
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 6 ``pclk`` cycles, whichever is longer
     - the synchronizer and the two-step entry (4 cycles); the APB side must see the core in reset and withdraw any
       request it has open (3 ``pclk`` cycles to see the status, 1 to withdraw, and 2 ``core_clk`` cycles for the core
       to see it), so that no request left over from before the reset is executed after it
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the synchronizer and the two-step entry, and the core side must see the request withdrawn and drop its
       acknowledge before the APB side leaves reset

A core reset alone clears the whole core side: rows, codes and responses in flight are dropped, the slot valid bits,
error flags and counters read 0, and the stash memories keep their contents, which are no longer marked valid. The APB
side keeps running. An APB access to a core register that starts while the core is in reset completes with
``apb_pslverr`` high and read data 0, and ``STATUS.CORE_READY`` reads 0. In terms of the APB side, an access to a core
register whose setup phase comes while ``STATUS.CORE_READY`` reads 0 completes so, and a write then changes nothing.
``CORE_READY`` is the core's state seen through a two-stage synchronizer in the APB domain. It reads 0 from at most 3
``pclk`` cycles after the core enters reset, and 1 from at most 4 ``pclk`` cycles after the core leaves reset, and from
then on core-register accesses are served. An access that is open when the core reset starts completes either normally,
if the core had already acknowledged it, or with ``apb_pslverr`` and read data 0. After the reset the block discards
rows until a row with ``vu_first`` and fill beats until a beat with ``dma_fill_first``, so a vector unit or DMA engine
that was not reset resumes at the next tile.

An APB reset alone leaves the core running and ``STATUS.CORE_READY`` at 1, so core-register accesses are served from
the first access after it. An APB write to a core register that is open when the APB reset starts either takes
effect or does not. An access that the APB master keeps offering through the APB reset starts in the first cycle
after the APB side leaves reset and then follows the ``CORE_READY`` rule above.

In ``scan_mode`` the synchronizers are bypassed and both resets act directly from the pins.

Vector unit link
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``vu_valid``
     - in
     - 1
     - A row is offered.
   * - ``vu_ready``
     - out
     - 1
     - The block takes the row at this edge if ``vu_valid`` is high.
   * - ``vu_data``
     - in
     - 512
     - One row of a tile, element c (column c) in bits 16c+15 to 16c, BF16.
   * - ``vu_first``
     - in
     - 1
     - The row is row 0 of a tile.
   * - ``vu_slot``
     - in
     - 5
     - Stash slot of the tile, read with ``vu_first`` only.

A row is transferred at a rising edge where ``vu_valid`` and ``vu_ready`` are both high. A tile is exactly 32 rows, the
first marked by ``vu_first``. The block counts rows. ``vu_ready`` is registered. It falls only when the forward output
is held back by ``fwd_ready`` long enough to fill the forward pipeline and its output buffer, or during a reset. With 32
lanes it is high again at the fourth edge after the last edge at which ``fwd_valid`` was high with ``fwd_ready`` low. A
build with 16 column-quantizer lanes also lowers it to take one tile every 64 cycles. The delivered block has 32 lanes.
With ``fwd_ready`` held high, ``vu_ready`` stays high and the block takes one row every cycle, one tile every 32 cycles.

Row framing:

.. list-table::
   :header-rows: 1

   * - State
     - Row arrives
     - Outcome
   * - waiting for a tile (after a reset or a framing error)
     - without ``vu_first``
     - accepted and discarded
   * - waiting for a tile
     - with ``vu_first``
     - row 0 of a new tile
   * - between tiles (the previous tile ended with row 31)
     - with ``vu_first``
     - row 0 of a new tile
   * - between tiles
     - without ``vu_first``
     - accepted and discarded, ``ERROR.ROW_FRAMING`` set, the block waits for a tile
   * - inside a tile (rows 1 to 31 expected)
     - without ``vu_first``
     - the next row of the tile
   * - inside a tile
     - with ``vu_first``
     - ``ERROR.ROW_FRAMING`` set, and from release 2.1 on ``ERROR.TILE_ABANDONED`` as well, at the same edge; the
       partial tile is abandoned and this row is row 0 of a new tile

Rows of an abandoned tile that were already forwarded stay forwarded, without ``fwd_last``. An abandoned tile
writes nothing into the stash, and the slot that it named keeps its contents and valid bit.

Forward output
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``fwd_valid``
     - out
     - 1
     - A quantized row is offered.
   * - ``fwd_ready``
     - in
     - 1
     - The tensor engine takes the row at this edge if ``fwd_valid`` is high.
   * - ``fwd_codes``
     - out
     - 128
     - The row's codes, element c in bits 4c+3 to 4c.
   * - ``fwd_scale``
     - out
     - 8
     - The row's scale byte (E8M0).
   * - ``fwd_last``
     - out
     - 1
     - The row is row 31 of its tile.

Every row taken on ``vu_`` inside a tile leaves on ``fwd_`` in order, quantized as one block. Rows discarded by the
framing rules do not. ``fwd_valid``, ``fwd_codes``, ``fwd_scale`` and ``fwd_last`` are held while ``fwd_valid`` is
high and ``fwd_ready`` is low. ``fwd_ready`` may change in any cycle, and the block loses no row and sends none
twice.

Backward read port
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``bwd_req_valid``
     - in
     - 1
     - A column block is requested.
   * - ``bwd_req_ready``
     - out
     - 1
     - The request is taken at this edge if ``bwd_req_valid`` is high.
   * - ``bwd_req_slot``
     - in
     - 5
     - Stash slot.
   * - ``bwd_req_col``
     - in
     - 5
     - Column of the tile.
   * - ``bwd_rsp_valid``
     - out
     - 1
     - A response is given. There is no ready, so the tensor engine must take it.
   * - ``bwd_rsp_codes``
     - out
     - 128
     - The column's 32 codes, row r in bits 4r+3 to 4r.
   * - ``bwd_rsp_scale``
     - out
     - 8
     - The column's scale byte.

Responses come in request order, one for every request taken. A request taken at edge k is answered at edge k+5
(``bwd_rsp_valid`` high in the cycle before edge k+5) when no stash write or aged DMA access claims the banks, and
at edge k+7 at the latest. ``bwd_req_ready`` is registered, so it is computed for a request that may arrive at the
next edge. It falls for at most three cycles at a time, while a request waits for the banks or when a request that
would have to wait could arrive, which happens around each pair of tile writes and each aged DMA access. Requests may come every cycle. Reading the columns of a tile in order needs the banks in one cycle of
four, since one bank access returns four adjacent columns and the block keeps them for the following requests.

The response is the stash contents of that column of the slot. A slot that was never written returns undefined
data. See `Requests on one slot`_ for reads that meet writes.

DMA spill port
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``dma_spill_req_valid``
     - in
     - 1
     - A spill of a slot is requested.
   * - ``dma_spill_req_ready``
     - out
     - 1
     - The request is taken at this edge if ``dma_spill_req_valid`` is high.
   * - ``dma_spill_req_slot``
     - in
     - 5
     - Slot to spill.
   * - ``dma_spill_valid``
     - out
     - 1
     - A beat is offered.
   * - ``dma_spill_ready``
     - in
     - 1
     - The DMA engine takes the beat at this edge if ``dma_spill_valid`` is high.
   * - ``dma_spill_data``
     - out
     - 256
     - Beat data.
   * - ``dma_spill_last``
     - out
     - 1
     - The beat is the last of the tile.

One spill runs at a time. While no spill is active, ``dma_spill_req_ready`` is high in at least every other cycle,
so a request that is held is taken within two cycles. It is low from the edge at which a request is taken until the
last beat of that spill has been taken. A spill sends the tile as 17 beats in the
order of `Tile transfer format`_, with ``dma_spill_last`` on beat 16. The beat outputs are held while
``dma_spill_valid`` is high and ``dma_spill_ready`` is low, and ``dma_spill_ready`` may change in any cycle.

DMA fill port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``dma_fill_valid``
     - in
     - 1
     - A beat is offered.
   * - ``dma_fill_ready``
     - out
     - 1
     - The beat is taken at this edge if ``dma_fill_valid`` is high.
   * - ``dma_fill_first``
     - in
     - 1
     - The beat is beat 0 of a tile.
   * - ``dma_fill_slot``
     - in
     - 5
     - Slot to fill, read with ``dma_fill_first`` only.
   * - ``dma_fill_data``
     - in
     - 256
     - Beat data.
   * - ``dma_fill_last``
     - in
     - 1
     - The beat is beat 16, the last of the tile.

A fill takes 17 beats in the order of `Tile transfer format`_. The block holds up to two beats before writing them
into the stash. ``dma_fill_ready`` is registered and falls when the buffer could not take a beat at the next edge.
With the stash banks free, a fill takes one beat a cycle. When the first word of a fill is written into the stash,
the slot's valid bit clears. When the last word of a complete fill has been written, the valid bit sets and
``FILL_COUNT`` counts. Words are written in the order in which their beats were taken, so the last word of one fill
is written before the first word of the next, and a fill that follows another to the same slot is never marked
valid early.

Fill framing:

.. list-table::
   :header-rows: 1

   * - State
     - Beat arrives
     - Outcome
   * - waiting for a fill (after a reset or a framing error)
     - without ``dma_fill_first``
     - accepted and discarded
   * - waiting, or beat 0 expected
     - with ``dma_fill_first``
     - beat 0 of a new fill
   * - between fills (the previous ended with beat 16)
     - without ``dma_fill_first``
     - accepted and discarded, ``ERROR.FILL_FRAMING`` set, the block waits for a fill
   * - beats 1 to 15 expected
     - with ``dma_fill_last``
     - accepted and discarded, ``ERROR.FILL_FRAMING`` set, the fill is abandoned, the block waits for a fill
   * - beat 16 expected
     - without ``dma_fill_last``
     - accepted and discarded, ``ERROR.FILL_FRAMING`` set, the fill is abandoned, the block waits for a fill
   * - beats 1 to 16 expected
     - with ``dma_fill_first``
     - ``ERROR.FILL_FRAMING`` set, the fill is abandoned, and this beat is beat 0 of a new fill

An abandoned fill writes every beat taken before the beat that ended it, and never the beat that ended it. Those
words stay in the slot, and the slot's valid bit stays clear. A beat
that carries both ``dma_fill_first`` and ``dma_fill_last`` abandons any fill in progress, sets
``ERROR.FILL_FRAMING`` and is not written, so its slot keeps its contents and valid bit. The block then waits for a
fill, so a following beat without ``dma_fill_first`` is discarded without an error.

Tile transfer format
--------------------

The stash keeps a tile as 32 words of 128 bits. Word (g, q) holds rows 8g to 8g+7 of columns 4q to 4q+3, with the
code of row 8g+i and column 4q+j in bits 32j+4i+3 to 32j+4i, so that a column's eight codes in the word are one
32-bit field. The four scale words of a tile hold the column scales, the scale of column 8k+i in bits 8i+7 to 8i of
scale word k.

A tile crosses the spill and fill ports as 17 beats of 256 bits. Beat b, for b from 0 to 15, carries word (g, q) in
bits 127 to 0 and word (g, q+1) in bits 255 to 128, where g is b divided by 4 and q is twice the remainder. Beat 16
carries scale word k in bits 64k+63 to 64k.

APB port
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB controls.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits 1 and 0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid with ``apb_pready``.
   * - ``apb_pready``
     - out
     - 1
     - The access completes at this edge.
   * - ``apb_pslverr``
     - out
     - 1
     - The access failed, valid with ``apb_pready``.

Accesses follow the APB protocol (setup phase, then access phase until ``apb_pready``). The inputs are registered
at the pins, so an access to an APB-side register completes in the second cycle of its access phase. An access
to a core register is passed to the core domain by a request and acknowledge handshake and completes once the
acknowledge has returned, 6 to 8 ``pclk`` cycles into the access phase while the core runs. An access to an
unmapped address completes in the second cycle of its access phase, as one to an APB-side register does, with
``apb_pslverr`` and read data 0. Writes to read-only registers are ignored and complete without error. Write
strobes and protection bits are not used.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - APB
     - read
     - 0x4D58_4303
     - Bits 31 to 8 identify the block (0x4D5843, "MXC"). Bits 7 to 0 are the version of this register layout.
       It is 0x03 in releases 2.1 to 2.4, which have ``ERROR.TILE_ABANDONED``, and 0x02 in releases 1.2 and 2.0,
       which have ``CONFIG`` but not that bit (it reads 0 and software ignores it). It is 0x01 in releases 1.0 to
       1.1, which have no ``CONFIG`` and always use scale rule 0.
   * - 0x004
     - ``STATUS``
     - APB
     - read
     - 0 after a core reset, 1 after an APB reset alone
     - Bit 0 ``CORE_READY``: the core is out of reset, as seen through a synchronizer in the APB domain.
   * - 0x010
     - ``SLOT_VALID``
     - core
     - read, write 1 to clear
     - 0
     - Bit s: slot s holds a complete tile, written by a tile from the vector unit or by a fill. After a fill and a
       tile that overlap on slot s the bit is set over undefined contents (see `Requests on one slot`_).
   * - 0x014
     - ``ERROR``
     - core
     - read, write 1 to clear
     - 0
     - Bit 0 ``ROW_FRAMING``, bit 1 ``FILL_FRAMING``, bit 2 ``TILE_ABANDONED`` (release 2.1 on, ``ID`` version
       0x03). Set by the framing rules above. Each bit is sticky until written 1 to clear with its own bit of the
       write data.
   * - 0x018
     - ``TILE_COUNT``
     - core
     - read
     - 0
     - Tiles from the vector unit whose backward copy is complete in the stash, modulo 2^32.
   * - 0x01C
     - ``FILL_COUNT``
     - core
     - read
     - 0
     - Complete fills, modulo 2^32.
   * - 0x020
     - ``SPILL_COUNT``
     - core
     - read
     - 0
     - Spills whose last beat has been taken, modulo 2^32.
   * - 0x024
     - ``CONFIG``
     - core
     - read, write
     - 0
     - Bit 0 ``SCALE_RULE``: the scale rule of each tile, sampled when its row 0 is taken (see `Scale rules`_).

Unused bits read 0 and ignore writes. A write 1 to clear and a setting event in the same core cycle leave the bit
set. ``ERROR.ROW_FRAMING`` and ``ERROR.TILE_ABANDONED`` set at the third ``core_clk`` edge after the edge that takes
their row, and ``ERROR.FILL_FRAMING`` at the second edge after the edge that takes its beat.

``ERROR.TILE_ABANDONED`` is set when a row with ``vu_first`` is taken inside a tile, so that the partial tile is
abandoned. The same row sets ``ERROR.ROW_FRAMING``, and both bits set at the same edge, so a read sees both or
neither. A row discarded between tiles sets ``ROW_FRAMING`` alone, and a row discarded while waiting for a tile
sets neither bit. Since both bits are sticky, ``ROW_FRAMING`` with ``TILE_ABANDONED`` set does not rule out that
rows were also sent out of frame before or after the abandoned tile: a stray row and then an abandon read 0x5, as
an abandon alone does. Like the other ``ERROR`` bits, ``TILE_ABANDONED`` is a core register: a core reset alone
clears it, and an APB reset alone leaves it. Release 2.0 and earlier read 0 in bit 2.

``CONFIG`` is a core register, so a core reset alone clears it to 0, and an APB reset alone leaves it as it was
unless a write to it was open (see `Scale rules`_).

Number formats
--------------

An element is BF16 with sign s (bit 15), biased exponent e (bits 14 to 7) and mantissa m (bits 6 to 0). Its
magnitude is the 15-bit field {e, m}. An element with e = 0, zero or subnormal, is read as zero. Inf and NaN
(e = 0xFF) then compare above every finite magnitude.

The scale byte of a block follows from the largest magnitude {e, m} of its 32 elements:

.. list-table::
   :header-rows: 1

   * - Largest magnitude
     - Scale byte
   * - e = 0xFF (the block holds an Inf or a NaN)
     - 0xFF
   * - zero (every element zero or subnormal)
     - 0x00
   * - finite, m at most 0x40
     - e - 2, or 0 if that is negative
   * - finite, m above 0x40
     - e - 1, or 0 if that is negative

This is the smallest scale 2^(S-127) with the largest magnitude at most 6 x 2^(S-127), clamped at 0. It is the
formula of the requirements and scale rule 0, the rule of every tile whose row 0 is taken while
``CONFIG.SCALE_RULE`` is 0, and of every tile after a core reset.

An element code is 4 bits, a sign and a 3-bit E2M1 magnitude with the values 0, 0.5, 1, 1.5, 2, 3, 4 and 6 for the
codes 0 to 7. The element is divided by 2^(S-127) and rounded to the nearest of these values, with ties going to
the even code (least significant bit 0), and values above 6 saturate at 6. In terms of d = e - S:

.. list-table::
   :header-rows: 1

   * - Case
     - Magnitude code
   * - element zero or subnormal, or d at most -3
     - 0
   * - d = -2
     - 0 if m = 0 (0.25 ties to 0), else 1
   * - d = -1
     - 1 if m < 0x40, else 2 (0.75 ties to 1.0)
   * - d = 0
     - 2, 3 or 4: 1.m rounded to a multiple of 0.5
   * - d = 1
     - 4, 5 or 6: 2 x 1.m rounded to a multiple of 1
   * - d = 2
     - 6 if m is at most 0x20, else 7
   * - d at least 3
     - 7

For d = 0 and d = 1, 1.m is rounded to one fractional bit: it rounds up when m[5:0] is above 0x20, or equal to 0x20
with m[6] set, and 2.0 then gives code 4 (d = 0) or 6 (d = 1).

The sign bit of a code is the element's sign, except that a code whose magnitude is 0 is always 0000, so no code
is negative zero. Every code of a block with scale 0xFF is 0000.

The forward copy quantizes each row as one block. The backward copy quantizes each column as one block, using the
same rules, so the two copies round alike.

Scale rules
~~~~~~~~~~~

Scale rule 1 is added in release 1.2 by its change request, for software that quantizes with the other common
shared-scale rule. It follows the exponent of the largest magnitude alone, 2^(floor(log2(amax)) - 2), so the largest
elements of a block can saturate:

.. list-table::
   :header-rows: 1

   * - Largest magnitude
     - Scale byte under rule 1
   * - e = 0xFF (the block holds an Inf or a NaN)
     - 0xFF
   * - zero (every element zero or subnormal)
     - 0x00
   * - finite, any m
     - e - 2, or 0 if that is negative

The elements are then coded by the table above for both rules. Under rule 1 the largest element has d = 2, so its
magnitude code is 6 for m up to 0x20 and 7 above, where values above 6 saturate at 6. Where e = 1 the scale is
clamped at 0 and the largest element has d = 1. Every code of a block with scale 0xFF is still 0000.

A tile's rule is the value that ``CONFIG.SCALE_RULE`` holds in the ``core_clk`` cycle that ends with the edge at
which its row 0 is taken on ``vu_`` (a row with ``vu_first`` that starts a tile by the row framing rules). All 64
blocks of the tile use that rule: its 32 rows on ``fwd_`` and its 32 column blocks in the stash. A later write to
``CONFIG`` changes no tile that has already started, also while the tile is in the tile buffer or being reread.
Every row of a tile that leaves on ``fwd_`` uses the tile's rule, also the rows of a tile that the framing rules
later abandon. Rows discarded by the framing rules have no rule, and an abandoned tile writes no scale into the
stash.

``CONFIG`` holds the value of the last write that reached the core since the core reset ended, or 0. A write that
completes without ``apb_pslverr`` has reached the core. A write that completes with ``apb_pslverr`` (see `Clocks and
resets`_) leaves ``CONFIG`` as it was, and a write that completed before a core reset is lost with it.

A write reaches the core at one ``core_clk`` edge inside the access, and ``CONFIG`` changes once, at that edge.
Tiles whose row 0 is taken at that edge or before it take the old value, and later tiles the new value. A write to
``CONFIG`` and the start of a tile therefore meet on the rule:

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - APB write to ``CONFIG`` that completes (``apb_pready``) before the edge at which row 0 of a tile is taken
     - The tile takes the new value.
   * - APB write to ``CONFIG`` whose setup phase starts after the edge at which row 0 of a tile is taken
     - The tile takes the old value.
   * - APB write to ``CONFIG`` in progress, from its setup phase until ``apb_pready``, at the edge at which row 0
       of a tile is taken
     - The tile takes either the old or the new value, and the same one for all its 64 blocks. Of several tiles
       that start during one write, the earlier ones take the old value up to some tile and the later ones the new
       value from the next tile on. Which tile is first to take the new value is free.
   * - APB write to ``CONFIG`` open when an APB reset starts
     - The write reaches the core before the APB side leaves reset, or never. Tiles whose row 0 is taken from its
       setup phase until the APB side has left reset take the old or the new value, in the order stated above, and
       later tiles the value that ``CONFIG`` then reads.

A core-register access takes 7 to 9 ``pclk`` cycles with its setup phase (35 to 45 ns), longer than one tile at one
tile every 32 ``core_clk`` cycles (25.6 ns), so in sustained traffic every write to ``CONFIG`` meets the start of one
or two tiles, and software cannot choose the rule of one given tile. A tile's rule is certain when its row 0 is
offered after the write has completed and the tiles before it have started before the write's setup phase. A
write takes up to 45 ns, and its setup phase can begin up to one ``pclk`` cycle after row 0 of the tile before, so
at one write per tile this needs at least 63 ``core_clk`` cycles (50 ns at 0.8 ns, rounded up) from one row 0 to
the next.

Fills, spills and backward reads move stored codes and scale bytes unchanged, so the rule does not apply to them. A
tile that is read back or spilled returns the codes and scales that its rule gave when it was written.

Stash
-----

The stash holds 32 tiles in slots 0 to 31. A tile from the vector unit is written to the slot named with its
``vu_first`` once its last row has been taken. Its last word lands within 64 ``core_clk`` cycles of the edge at
which row 31 was taken with 32 column-quantizer lanes, and within 128 with 16 lanes. ``SLOT_VALID`` bit s clears
when the tile's first word is written and sets with its last, and ``TILE_COUNT`` counts. A fill's last word lands
within 128 ``core_clk`` cycles of the edge at which its beat 16 was taken. The words of an abandoned fill land
within 128 ``core_clk`` cycles of the edge at which the beat that ended it was taken.

The stash keeps its contents through both resets.

Requests on one slot
--------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Backward read of slot s taken three or more cycles before the first word of a tile or fill to s is written
     - The old contents.
   * - Backward read of slot s taken while a tile or fill to s is being written, or in the three cycles before its
       first word is written
     - Each of the four row groups of the column (rows 8g to 8g+7) and the scale byte are either old or new, group
       by group. The order is free.
   * - Backward read or spill of slot s taken after the last word of a tile or fill to s is written (the edges
       stated above bound it)
     - The new contents.
   * - Spill of slot s that overlaps a tile or fill to s
     - Each 128-bit word and each scale word is either old or new, word by word. The order is free. A word that
       was written before the spill was taken is new.
   * - A fill and a tile from the vector unit written to slot s at the same time, that is with their first-to-last
       word writes overlapping
     - Not allowed, so software must keep the two apart. Where they overlap anyway, the slot's contents are undefined
       until it is written again, and its valid bit follows whichever finishes last.
   * - Two spills of one slot, or backward reads of one slot
     - Each returns the contents, unchanged.
   * - APB write 1 to clear ``SLOT_VALID`` bit s while a tile or fill to s is being written
     - The bit is clear until the last word is written, then set.

The backward read port, the spill port, the fill port and tiles from the vector unit share the stash banks. Tile
writes come first and never hold back the vector unit. Backward reads come next, then the DMA ports, which take
turns. A DMA access that has waited 16 cycles takes the next cycle that is neither a tile write nor next to one,
even ahead of a waiting backward read.

Waiting for the banks
---------------------

The block keeps the column group (columns 4q to 4q+3 of one slot) that the last bank access of the backward read
port fetched, until the next fetch, an element or scale write to that slot, or a core reset. A write at or before
the edge that takes a request drops the group for that request, and a write after that edge does not. A request for
the kept group needs no bank access. Every other request needs one, so a request that names another slot or column group
than the request taken before it always does.

A request that needs a bank access waits while a write pair or an aged DMA access holds the banks. From the edge
that takes it, ``bwd_req_ready`` is low in every cycle in which it waits and high in the cycle in which it gets the
banks. A request taken at edge k is therefore answered at edge k+5+n, where n is the number of cycles in a row from
edge k in which ``bwd_req_ready`` is low. A request that needs no bank access is answered at edge k+5.

The cycle that an aged DMA access takes (see `Requests on one slot`_) is reserved one cycle ahead. ``bwd_req_ready``
is low in the reserved cycle unless it was already low in the cycle before with no request waiting, and the DMA
access takes the banks in that cycle, ahead of a request taken at the edge that starts it. Outside resets and while
no tile is being written, every cycle in which ``bwd_req_ready`` is low is a reserved cycle and holds one spill read
or one fill write.

Macro accesses
--------------

The block holds nine single-port macros: four of 64 x 256 in the tile buffer, four stash element banks of
256 x 128 and one scale bank of 128 x 64. Their power is budgeted per access, so a macro is enabled only in a cycle
in which it is written or in which its read data is used. Each transfer makes the accesses in the table, and no
macro is enabled in any other cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Transfer
     - Tile buffer
     - Element banks
     - Scale bank
   * - row of a tile (every row that leaves on ``fwd_``)
     - 2 writes, both macros of the tile's half in one cycle
     -
     -
   * - tile that ends with row 31
     - 64 reads, both macros of its half in each of 32 cycles
     - 32 writes, all four banks in each cycle of the four write pairs
     - 4 writes, one in the first cycle of each write pair
   * - backward request that needs a bank access
     -
     - 4 reads in one cycle
     - 1 read in the same cycle
   * - spill beat 0 to 15
     -
     - 2 reads in one cycle
     -
   * - spill beat 16
     -
     -
     - 4 reads, one scale word each
   * - fill beat 0 to 15 that is written
     -
     - 2 writes in one cycle
     -
   * - fill beat 16
     -
     -
     - 4 writes, one scale word each

A tile abandoned by the row framing rules is written into the tile buffer and uses no other macro. Rows and beats
discarded by the framing rules, the beat that ends a fill and a backward request that needs no bank access use no
macro. A tile therefore costs 128 tile-buffer accesses, 32 element-bank accesses and 4 scale-bank accesses, and a
spill or a fill 32 element-bank and 4 scale-bank accesses.
