Rockslide-MXC design specification
==================================

Rockslide-MXC (module ``mxc``) converts BF16 activation tiles into MX FP4 at 1.25 GHz. A 32 x 32 tile arrives from the
vector unit one row a cycle and is quantized twice. The forward copy is quantized along rows and leaves at once for the
tensor engine. The backward copy is quantized along columns, transposed and kept in a stash of 32 tiles, from which the
tensor engine reads column blocks during the backward pass and to and from which the DMA engine moves whole tiles. The
block is one flat ASAP7 level of about 43,000 placed cells (43,115 in run ``release-2.2``, against the estimate of
48,000 in section `Measured figures`_) and nine SRAM macros, laid out as a strip with the vector unit along its north
edge and the tensor engine along its south edge.

Releases 1.0 to 1.2 ran at 1.125 GHz (889 ps). Release 2.0 is the 1.25 GHz speed grade, with release 1.2's function,
ports, outline, pins and port budgets in nanoseconds on a layout of its own, which also carries spare cells for
metal-only changes. Release 2.3 adds a second layout of the same block, the level ``mxc_tall`` in a 3:1
outline (section `Derivative in a 3:1 outline`_), beside the 5:1 strip of release 2.2, the level ``mxc``.

What is seen at the ports and registers, the number formats included, is specified in the Rockslide-MXC interface.
This document gives the structure behind it, the clocks, the timing budgets and the physical design. Figures that
a flow run measures are estimates here, and `Measured figures`_ sets them against the runs.

Data flow
---------

A row taken on ``vu_`` is registered at the north edge and its subnormal elements are read as zero. In the next
cycle the pin registers feed two of its three consumers directly, and the third through the skid buffer:

- The 32 column trackers each keep the running largest magnitude of their own column.
- The tile buffer writes the row into the half that is filling.
- The row quantizer takes the row from the two-entry skid buffer once its pipeline can advance, finds the largest
  magnitude of the row, computes the scale byte, quantizes the 32 elements and offers the row on ``fwd_``.

The backward copy never stalls, so a tile whose last rows are taken while ``fwd_ready`` holds the forward pipeline
still reaches the stash at its fixed delay. ``vu_ready`` falls once the skid buffer could not take another row.

When row 31 of a tile has landed, the trackers' final maxima give the 32 column scales, which are held together
with the tile's stash slot for that tile-buffer half. In the next cycle the column quantizer starts to reread the
half, one row a cycle, and quantizes every element with the scale of its column. The transpose collects eight rows
of codes at a time and writes them into the four stash banks, skewed so that each bank holds one row group of every
column group. The column scales go to the scale bank.

A backward read fetches one word from each of the four banks. Together they hold all 32 rows of four adjacent
columns, which are rotated back into row order, and the requested column leaves with its scale byte. The DMA port
moves tiles between the stash and the DMA engine as 17 beats of 256 bits.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 48 16

   * - Unit
     - Module
     - Function
     - Stages
   * - input stage
     - ``mxc_in_stage``
     - two-entry skid buffer on ``vu_``, subnormal flush, row counter and framing, slot capture
     - 1
   * - row quantizer
     - ``mxc_row_quant``
     - 32-to-1 magnitude tree over two stages, scale, 32 element quantizers, two-entry output buffer on ``fwd_``
     - 4 to 5
   * - column trackers
     - ``mxc_col_tracker`` x 32
     - running column maximum in a one-cycle loop, column scale one or two stages after row 31
     - loop of 1
   * - tile buffer
     - ``mxc_tile_buf``
     - two halves of two ``fakeram7_64x256`` each, elements 0 to 15 and 16 to 31 of row r at address r
     - write 1, read 2
   * - column quantizer
     - ``mxc_col_quant``
     - ``LANES`` element quantizers over the reread rows, with the half's column scales
     - 2
   * - transpose
     - ``mxc_transpose``
     - eight-row code staging buffer, 512-bit holding register, diagonal skew into the banks
     - 1
   * - stash
     - ``mxc_stash``
     - four ``fakeram_256x128`` element banks, one ``fakeram7_128x64`` scale bank, bank arbitration
     - 1
   * - backward read
     - ``mxc_bwd_read``
     - request register, capture buffer and tag, bank addresses, read capture, unskew, response register
     - 5, at most 7
   * - DMA port
     - ``mxc_dma_port``
     - spill and fill sequencing of whole tiles, two-beat fill buffer, spill output buffer
     -
   * - register file
     - ``mxc_apb_regs``
     - APB slave in ``pclk``, request and acknowledge crossing to the core registers, ``CONFIG``
     -
   * - wrappers
     - ``mxc_sram_64x256``, ``mxc_sram_256x128``, ``mxc_sram_128x64``, ``mxc_clock_gate``, ``mxc_sync``,
       ``mxc_reset_sync``
     - the only modules that name kit cells or macros
     -

One element quantizer (``mxc_fp4_quant``) and one scale module (``mxc_scale_calc``) serve both directions, so the
two copies round alike. The row quantizer's stage count is set by its timing at the slow corner. No port depends on
it, since ``fwd_`` is a valid and ready interface.

The tracker loop is the one path that cannot be pipelined. Each tracker register feeds a 15-bit magnitude compare
against the incoming element and a select that also takes the incoming element alone on the first row of a tile.
The first-row flag is registered locally for each group of at most four trackers, from its own copy of the row
counter decode, so no net in the loop crosses the strip. The scale is computed from the final maximum outside the
loop.

The scale rule of a tile (interface, section Scale rules) travels with its rows. The input stage samples
``CONFIG.SCALE_RULE`` into the pin register at the edge that takes each row, keeps the value of row 0 for the rest
of the tile, as it keeps the slot, and passes it on with every row: through the skid buffer and the row
quantizer's stages to its scale module, and with the copy of the row to the column trackers. Each tracker holds
one rule bit. The row's rule is registered beside the incoming magnitude, and the rule bit is loaded from it at the
edge at which the maximum is loaded with row 0's element. The scale module reads the maximum and the rule bit
together, so the final column scale is computed under the rule of the tile that the maximum belongs to, although
the next tile may already have started. The column scales, once computed, are stored per tile-buffer
half as before, so the tile buffer, the column quantizer, the stash and the ports need no rule. The scale module
takes the rule as an input, and the element quantizer is unchanged, since it already saturates every d of 2 and
above. ``CONFIG`` is one register in the core side of the register file, cleared by the core reset.

Release 1.2 added ``CONFIG`` and scale rule 1 as an engineering change on the release 1.1 layout, and from
release 2.0 on they are part of the RTL that is synthesized. The change touched these units, and no other:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Change
   * - register file
     - 0x024 decoded as a core register on the APB side, ``CONFIG`` in the core side (one register bit, its write
       enable and its read path), ``ID`` version 0x02
   * - input stage
     - rule in the pin register, held for the tile beside the slot, and passed on with each row and its copy
   * - row quantizer
     - rule carried through the stages up to the scale module
   * - column trackers
     - the row's rule registered with the incoming magnitude, and a rule bit loaded from it with the first row, as
       the maximum is
   * - scale module
     - rule input selecting between rule 0 and rule 1
   * - top level
     - ``CONFIG.SCALE_RULE`` from the register file to the input stage, the rule from the input stage to the row
       quantizer and the trackers

The patch's new flip-flops are scan flip-flops like every other register outside the synchronizers. The
engineering change stitched each one into the chain whose flip-flops lay nearest, between two neighbours of that
chain, so a few chains grew by some flip-flops and the chains stayed within 5% of each other. The chains that grew
are named in run record Release 1.2 change, section Netlist.

Release 2.1 adds ``ERROR`` bit 2 ``TILE_ABANDONED`` and ``ID`` version 0x03 as a metal-only engineering change on
the release 2.0 layout. The change's RTL is a patch on release 2.0's, and from release 2.2 on it is part of the RTL
that is synthesized. After the edge at which ``row_framing_error`` sets, ``running`` is 1 when the row was a
``vu_first`` row taken inside a tile (it starts the new tile) and 0 when the row was discarded between tiles. The
input stage therefore registers ``row_framing_error && running`` as ``tile_abandoned``, at the edge at which the
register file registers ``row_framing_error`` as ``row_framing_seen``, and ``ERROR`` bit 2 takes it at the edge at
which bit 0 takes ``row_framing_seen``. The change takes only the spare cells of release 2.0:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Change
   * - input stage
     - one register ``tile_abandoned`` beside ``row_framing_error``, cleared by the core reset, passed to the
       register file
   * - register file
     - ``ERROR`` bit 2 with its write 1 to clear from bit 2 of the held write data, its read path into
       ``core_rdata[2]``, and ``ID`` version 0x03 (bit 0 of the APB side's local read data)

The two new flip-flops are spare scan flip-flops, reset through their D logic, clocked from the ungated leaf of
the register that each sits beside and stitched into a core-clock chain between two neighbours on that leaf.

The column scales and the slot are kept once for each tile-buffer half, loaded when the last row of a tile lands
and read by that half's reread, stash writes and scale-bank writes. With a single set the next tile would overwrite
them before the reread of row 31 uses them.

The writer fills one tile-buffer half at one row a cycle while the column quantizer rereads the other at one row a
cycle. The reread therefore starts in the cycle after row 31 is written and finishes in the cycle before the next
tile writes that half, and the column scales join the data in a later stage. Rows use addresses 0 to 31 of the
64-word macros. At 32 lanes the backward copy never holds back the input, so only ``fwd_ready`` can stop
``vu_ready``.

Stash organization
------------------

The word layout and the transfer format are those of the Rockslide-MXC interface, section Tile transfer format.
Word (g, q) of the tile in slot s is kept in bank (g + q) mod 4 at address {s, g, q[2]}, so the four words of one
row group and the four words of one column group lie in four different banks. Scale word k of slot s is at address
{s, k} of the scale bank.

A row group is written as a write pair. Words (g, 0) to (g, 3) go to the four banks in the cycle after row 8g+7
reaches the staging buffer, while the holding register takes columns 16 to 31 of those rows, and words (g, 4) to
(g, 7) follow in the next cycle. Scale word k is written in the first cycle of write pair k. The staging buffer
therefore never stalls.

Every bank is single-port, and each cycle one requester gets the four element banks and the scale bank:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Priority
     - Requester
     - Rule
   * - 1
     - write pair
     - never waits
   * - 2
     - backward read that misses the capture buffer
     - waits at most two cycles
   * - 3
     - DMA spill read or fill write
     - spill and fill alternate when both wait
   * - ahead of 2
     - DMA request that has waited 16 cycles
     - takes the next cycle that is neither a write cycle nor next to a write pair, announced one cycle ahead

A backward read keeps the four words that it fetched, which cover columns 4q to 4q+3 of the tile, and the scale
word under the tag {slot, q}. A later request whose slot and column group match a valid tag passes through the same
stages without a bank access. Every element or scale write to a slot clears a tag of that slot, also while a miss
to it is in flight, so no request can hit data older than the write.

Throughput
----------

A tile takes max(32, 1024 / ``LANES``) cycles. ``LANES`` is 32 in the delivered block, so the block sustains one
tile every 32 cycles. The parameter also accepts 16, which gives 64 cycles a tile and throttles the input to that
rate.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value at 32 lanes and 1.25 GHz
   * - tile period
     - 32 cycles (25.6 ns), 39.1 million tiles a second
   * - input on ``vu_``
     - 512 bits a cycle, 80 GB/s
   * - forward output on ``fwd_``
     - 136 bits a cycle
   * - bank cycles taken by write pairs
     - 8 of every 32 (25%)
   * - bank cycles taken by backward reads in column order
     - 1 of every 4 (25%)
   * - bank grants for one spill or fill
     - 20 (16 beats of two words, 4 scale words)
   * - fill while tiles stream in
     - about 27 cycles a tile, or about 37 with in-order backward reads at one a cycle
   * - spill while tiles stream in
     - 32 cycles a tile, or about 43 with in-order backward reads at one a cycle, since one spill runs at a time and
       takes 26 cycles with the banks free
   * - backward read latency
     - 5 cycles without contention, 7 at most

The testbench measures the tile period (``tile_cycles``) and the backward read latency (``bwd_latency_cycles``), whose
limits are 32 and 7 cycles. The spill and fill rates of the table are approximate and are not measured by the testbench
or by a run of the project.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Clock
     - Function mode
     - Shift mode
     - Contents
   * - ``core_clk``
     - 800 ps (1.25 GHz)
     - 5.0 ns
     - every datapath unit, the core side of the register file, all nine SRAMs
   * - ``pclk``
     - 5.0 ns (200 MHz), asynchronous to ``core_clk``
     - 5.0 ns
     - the APB side of the register file

The SDC names its clocks after their ports. Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock in
every mode. Cells and nets carry 5% derates, early and late, and the SRAMs 10%, since they have a typical view only.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Corner
     - Conditions
     - Used for
   * - SS
     - 0.63 V, 100 C
     - setup and hold, clock tree targets, port budgets
   * - FF
     - 0.77 V, 0 C
     - hold
   * - TT
     - 0.70 V, 25 C
     - clock slew, power and static drop

The mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0 by case analysis, and ``shift`` holds both at 1 with both
clocks at 5.0 ns.

Each domain has its own active-low reset, ``core_rst_n`` and ``presetn``, taken through ``mxc_reset_sync`` in its own
clock. Two plain flip-flops sample the pin. The second gives the port reset, which clears the domain's handshake
outputs at a clock edge, and a third flip-flop gives the reset of all other control state one edge later. Control
registers reset synchronously, and datapath registers have no reset and are qualified by valid bits. In
``scan_mode`` both reset outputs follow the pin. The resulting behaviour and the minimum reset lengths are stated
in the Rockslide-MXC interface, section Clocks and resets.

Accesses from APB to the core registers cross by a request and acknowledge handshake through ``mxc_sync``, with the
address and data held stable until the acknowledge returns. The core side acts on the synchronized request only while
the core is out of reset. A core reset clears the acknowledge while the request may still be up, and the read data of an
access that the core had already acknowledged must stay as it was loaded. Each crossing path is bounded by one
``core_clk`` period (800 ps) with clock latency ignored, and has no hold check. The bound keeps the held data settled
before the synchronized request, two destination cycles later, can use it. Each reset pin reaches only the first stage
of its synchronizer and is bounded alike in ``func``. In ``shift`` the tester drives the resets in step with the clock
of their domain, 2.0 ns outside the block. Only the flip-flops inside ``mxc_reset_sync`` are kept out of the scan
chains. The ``mxc_sync`` stages are scan flops, and no chain ends on a first stage.

A first synchronizer stage that goes metastable has the period less its own clock-to-output and the second stage's
setup to resolve. At 800 ps and SS that is about 696 ps for LVT SDFHx1 stages (80.8 ps and 23.4 ps), against
658.5 ps for RVT ones, and about 4.9 ns for the stages in ``pclk``. The RVT step (see `Cells and threshold
voltages`_) therefore leaves every synchronizer stage LVT. On the layout of run ``release-2.0`` the core request
stage keeps 669.4 ps and the core reset stage 693.1 ps of setup slack from the first stage's clock to the second
stage's input at SS, after the 27 ps of uncertainty. No MTBF is specified, because the kit gives no resolution time
constant for its flip-flops.

Clock tree
----------

``core_clk`` enters on the west edge at mid-height. Its tree is built by the tree builder from SLVT BUFx12f and BUFx16f
cells alone, placed at most 90 um apart, so that the 206 um from the pin to the middle of the strip and on to either end
takes three spans. A smaller buffer in the trunk cost 48 ps at SS, which is why no other sizes are offered. Up to
release 2.3.1 the cells stood at most 100 um apart. On the layouts of release 2.4 that let a clock gate's branch net
reach 60.8 ps of slew at TT on the strip and 80.1 ps at SS on the derivative (run record Release 2.4, section Layouts on
the way). The builder balances the branches to a skew target of 25 ps and estimates the clock wires with the resistance
of M5.

Register groups are gated through ``mxc_clock_gate``, an ICGx1 whose test enable is ``scan_en``, as the clock
gating section below lists them. Before the tree is built the gates are sized to ICGx4 in SLVT, which saves the
gated branches one level of buffers, and the builder would otherwise delay every ungated branch to match.

The SRAM clock pins are taken off the clock net before the tree is built, since the builder puts macros on a tree of
their own, which clocked them ahead of the registers around them; by how much was not recorded. Each SRAM then gets a
BUFx12f of its own beside its clock pin, fed from the branch of one of its four nearest register leaves whose arrival
comes nearest the middle of the arrivals at the registers that the SRAM exchanges data with, held within 20 ps of the
mean.

A clock buffer switches every cycle and draws more current than any other cell, so once the tree is built each cell
that drives a clock net is moved along its row until both of its supply rails are fed as well as at the middle of a
row between two M5 straps, that is with no more than 1.35 um of rail to its vias, the two sides taken in parallel.
This moves only cells at a row end beside a macro, where a strap of one net can fall just outside the row. At the
west end of a tile-buffer channel row the first VSS via stands 5.3 um in, and a buffer there read 1.39% of static
drop against the block's goal of 1.35%.

Every clock net above the leaves, that is every net whose loads are buffers and clock gates alone, is routed on M5
to M7 under a rule of double spacing. Double width is not possible on those layers, whose width tables allow only
the minimum and five times it, and at five times the minimum the longest nets were pushed onto M2 to M4. The leaf
nets to the registers and SRAM buffers are left to the router. ``pclk`` has a small tree of its own in zone 1.

The plan was a buffered run from the pin to a root at mid-strip, then a balanced tree of 2, 4 and 8 taps at equal
wire lengths, each feeding the leaf tree of one 51 um column. It was built once on the same placement as the
builder's tree (run ``clock-trunk``, run record Clock structure). Its trunk alone took about 200 ps at SS, and the
builder does not balance the separate tap trees against each other, so insertion reached 371 ps and register skew
81 ps, against 294 ps and 24 ps for the builder's tree, and the port registers stood 56 ps from the mean. The
builder's tree is therefore the one built.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Clock tree target
     - Value
   * - skew between registers that exchange data, SS
     - 30 ps
   * - port registers against the mean arrival, SS
     - within 30 ps
   * - insertion delay, SS
     - 300 ps
   * - clock slew at every clock pin, TT
     - 60 ps
   * - clock slew at every pin of the tree, every corner
     - 70 ps

Clock gating
------------

A gate's enable is the OR of every condition that changes any flip-flop of its group (a load, a clear, an
invalidate, a valid bit that must fall, a write 1 to clear) and the synchronized reset of its clock, so that a
reset under back pressure still reaches the gated bits. A flip-flop that changes for a reason that the enable does
not carry stays outside the gate. Two such registers are kept ungated: the backward-read tags, which a landing tile
clears, and ``bwd_rsp_valid``, which has no ready and must fall in the cycle after a lone response. In shift mode
``scan_en`` opens every gate, so every chain shifts on the ungated clock's edges. No gate is inside the
column-tracker loop, whose amax, compare, clear and select stay on the ungated leaves.

.. list-table::
   :header-rows: 1
   :widths: 22 30 26 22

   * - Module
     - Group
     - Enable
     - Since
   * - ``mxc_in_stage``
     - input pins of each row group
     - ``vu_ready``
     - release 1.0
   * - ``mxc_in_stage``
     - row heads, skid entries of each row group
     - the head or skid load, or reset
     - release 1.0
   * - ``mxc_row_quant``
     - stage 1 to 3 data and maxima of each group
     - the stage's load, or reset
     - release 1.0
   * - ``mxc_row_quant``
     - output skid entries
     - a push into that entry
     - release 1.0
   * - ``mxc_tile_buf``
     - read data
     - a macro read in the previous cycle
     - release 1.0
   * - ``mxc_col_quant``
     - low half of a row at 16 lanes, codes, scales
     - the first part read, the row done, the tile start
     - release 1.0
   * - ``mxc_transpose``
     - staging slices, second-write holding register
     - the slice's row, the pair's first write, or reset
     - release 1.0
   * - ``mxc_bwd_read``
     - bank read capture
     - a fetch that missed the capture, or reset
     - release 1.0
   * - ``mxc_dma_port``
     - spill entry quarters, spill output, fill port, fill entries
     - the quarter's write, a spill load with the head full, ``dma_fill_ready``, a store into the entry, or reset
     - release 1.0
   * - ``mxc_tile_buf``
     - column scales of each half (256 each)
     - that half's scale load, or reset
     - release 2.2
   * - ``mxc_bwd_read``
     - response codes and scale (136)
     - a response presented (``unskew_valid``), or reset
     - release 2.2
   * - ``mxc_transpose``
     - pair group, slot and scales (71)
     - the end of a group of rows, or reset
     - release 2.2
   * - ``mxc_apb_regs``
     - tile, fill and spill counters (32 each)
     - the counter's event, or reset
     - release 2.2

The release 1.0 gates without a reset term clock data-only groups, which hold no reset value and which a valid bit
outside the group qualifies. The release 2.2 gates follow the power report of the release 2.1 layout, where these
groups were the largest that were clocked on every edge while the workload changes them rarely. An idle ungated
SDFHx1 draws about 1.45 uW on the workload at TT, and a gated one 0.03 to 0.3 uW. Each half of the column scales
loads once in 64 cycles, a pair ends once in eight column-quantizer rows, the counters count once a tile or less,
and the response register loads in about a third of the cycles. The response register keeps its load condition under
the gate, so its codes hold between responses as before. Each release 2.2 gate has an assertion beside it in the
RTL, which every testbench run simulates, that every flip-flop of its group would keep its value at each edge of the
ungated clock where the enable is low. A bench file may not bind into the design under the sign-off's rules, so the
assertions stand in the RTL, where synthesis ignores them.

Transition limits
-----------------

The constraints of both modes limit the transition on clock paths to 70 ps and on data paths to 160 ps, at every
corner. The ASAP7 tables are characterized for input transitions from 5 to 320 ps, and the library's own default
limit is 320 ps.

The data-path limit is the second-highest characterized point of the tables, so no cell is timed beyond its
characterized range, and it bounds what a slow edge adds to a stage. A BUFx4 in LVT at SS driving 11.5 fF takes
68.6 ps at an input transition of 160 ps, against 49.2 ps at 40 ps (rising output, the kit's Liberty table).

The clock-path limit of 70 ps lies between the characterized points of 40 and 80 ps and is set by what a slow clock pin
costs. A register clock pin at 70 ps gives an LVT SDFHx1 at SS about 9 ps more clock-to-output than one at 20 ps, and an
RVT one about 15 ps (9.1 and 9.3 ps, and 14.9 and 15.0 ps, rising and falling, interpolated in the kit's Liberty
tables), so a slow leaf shows as skew, which the tree keeps within 30 ps. Sign-off also holds every clock pin to 60 ps
at TT. On the layout of run ``slvt-tree`` the worst clock pin read 62.7 ps at SS and 56.4 ps at TT, because the wires'
resistance sets most of the transition, so a tree at the SS limit could miss the TT bar, and the tree is built to both.
The clock report reads the transition at every pin of each clock tree (buffers, clock gates, SRAM clock pins and
register clock pins) at SS, TT and FF in both modes, and fails where one is over the limit.

Scan
----

After the floorplan every flip-flop outside the synchronizers is replaced by an ASAP7 SDFH scan flip-flop. After a
first global placement the flip-flops are stitched into 16 chains by location, which the placement checks read. The
``pclk`` flip-flops form chain 15 and the ``core_clk`` flip-flops chains 0 to 14, so that no chain mixes clocks and
no lockup latch is needed. SDFH has only a QN output, so each chain inverts its data at every stage, and the shift
test allows for it. Both clocks shift at 200 MHz, and ``scan_in`` and ``scan_out`` have 2.0 ns outside the block in
each direction, counted from the clock of their chain.

A chain stitched before the clock tree links neighbours that hang on different leaves of it, and a scan connection
has no logic to absorb their skew, so hold repair padded 4,172 of the 10,928 scan inputs of release 1.0 with 4,786
buffers (run record Hold recovery, section Causes, and run record Release 1.0.1, section Scan flip-flops, read
again). Once the tree is built, and before timing repair, the chains are therefore stitched again along it. The
flip-flops of each clock are ordered by a depth-first walk of the tree from its root, nearest branch first, so that
neighbours share a leaf buffer wherever possible and otherwise the deepest common branch; within a leaf they follow
the nearest neighbour. The core walk is cut into 90 runs of equal length, and each core chain takes two runs from
each third of the strip, out to the east and back, so that both of its ends lie in the western third beside the
scan ports. The core chains are balanced within 5%, about 720 flip-flops each. A scan connection longer than 50 um
gets an LVT BUFx2 beside its driving flip-flop and another every 80 um, so that no flip-flop drives a long scan wire
on top of its functional load. No chain ends on the first stage of a synchronizer. The restitch moves the buffer
at each scan port onto its pin and removes any other buffer that repair put between the pin and the chain's flop,
except one that also drives logic.

The spare flip-flops (see `Spare cells`_) are inserted after the first stitch and have no place in a chain. The
restitch along the tree leaves them out by name. The chain checks and the shift test count a spare flip-flop as a
chain stage once it is connected, so a change that stitches one in lengthens its chain by one stage and inverts its
polarity.

Hold repair
-----------

Hold is repaired at both corners after the clock tree, with placement parasitics, and again after global routing,
with the global router's parasitics, after setup repair each time. It may insert RVT buffers and the kit's RVT delay
cells (HB1xp67 to HB4xp67), which are barred before then. The port inputs need the delay cells most: with a minimum
input delay of 0 ps from the mean clock arrival, a vector-unit input at FF must take about 47 ps from its pin to its
register, of which the 5% derates on the reference register's and the capture register's clock paths make about
17 ps, the hold uncertainty 8 ps and the hold time about 6 ps. The SRAM data pins need 50 ps of hold.

Each repair keeps a margin of hold slack in hand, which covers what the later stages lose. The margin is the largest
loss of hold slack per endpoint from the repair after global routing to the extracted layout, over the endpoints within
30 ps of their limit after that repair, at either corner, rounded up to a whole picosecond. ``make hold-margin``
measures it on a built layout (``scripts/hold_margin.tcl``). The loss was 7.6 ps on the layout of release 1.0, 6.9 ps
once the scan chains were stitched along the tree, and 11.3 ps once the flip-flops took RVT, the last at a stash bank's
write data pin (run record Hold recovery, section Fixes), so the margin is 12 ps. The loss from the repair after the
clock tree is larger, 12.7 ps at FF on the layout of ``mxc`` and 15.6 ps on the derivative in run ``release-2.3.1``,
each at a fill port register (run record Release 2.3.1, section Hold margin of both levels), but the repair after global
routing takes it up.

Design repair runs again after hold repair at global routing, for the transitions that timing repair may have
broken, and the reset inputs get their buffers then. Both can take hold slack back: design repair left
``u_apb_regs.word_pin[0]`` at 2.1 ps at FF against the 12 ps margin. Hold is therefore repaired once more on the
final global routes.

Cells and threshold voltages
----------------------------

Synthesis maps to LVT cells. Repair may use SLVT cells up to 28% of all cells, and RVT cells serve hold buffers and
delay cells. Flip-flops are mapped to the DFFHQN family, which SDFH replaces.

Flip-flops draw about half of the power outside the macros, most of it at the clock pin, where the RVT SDFHx1 draws
about 7% less at TT than the LVT one (0.497 against 0.534 fJ a falling clock edge at a 40 ps transition with every
input high, in the kit's Liberty tables). After setup repair at the clock tree, every
flip-flop whose data input and output both keep more setup slack than the repair margin and another 40 ps takes
the RVT flavour, which costs clock-to-output and setup time at SS (on path B of run record Release 1.1, section
Setup against release 1.0, 29.5 ps more clock-to-output and 7.8 ps more setup). The synchronizer stages and the spare
flip-flops are skipped. Repair never changes a scan flip-flop afterwards, so the 40 ps is kept wide. On the layout
of run ``release-2.0`` that is 10,742 of the 10,999 flip-flops in the chains (run record Release 2.0, section
Figures read again on the release layout; 10,899 of 10,928 at 889 ps in run record Hold recovery). Their
slower clock-to-output also adds to every hold path that starts at them.

Floorplan
---------

The outline is a 5:1 strip with its long edges north and south. It was set at RTL freeze so that the standard cells
after scan insertion and the macros fill 53% of the core, and it does not change after that. The trial outline below
follows from the cell counts of this specification, and the frozen outline from the netlist at freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frozen outline
     - Value
   * - RTL at freeze
     - commit aefb550
   * - die
     - 415.152 x 85.320 um, 35,420.8 um2
   * - core
     - 412.992 x 83.160 um, 1.08 um inside the die on every side
   * - utilization at the floorplan
     - 53.0%, the synthesized cells with scan flops and the macros

The flow sets these figures directly, and the floorplan check holds the placed layout to them. From the freeze on,
an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Trial outline
     - Value
   * - 8,000 scan flip-flops, SDFHx1 of 1.35 x 0.27 um
     - 2,916 um2
   * - 26,000 other cells, about 0.1 um2 each
     - 2,600 um2
   * - nine macros
     - 12,204 um2
   * - core at 53%
     - 33,433 um2, 408.9 x 81.8 um at 5:1
   * - core on the grid
     - 407.38 x 82.08 um, 33,437 um2, 53.0%
   * - die
     - core with 1.08 um on every side, 409.54 x 84.24 um

Rows are 0.27 um high with sites of 0.054 um. The core height is a whole number of row pairs (152 pairs, 304 rows),
so that the first and last rows meet the same rail, and the width is a multiple of 0.432 um (eight sites, nine M5
tracks). The die margin keeps the pin shapes on the die edge clear of the outer rows and the strap ends.

.. list-table::
   :header-rows: 1
   :widths: 20 16 8 18 14 12 12

   * - Macro
     - Use
     - Count
     - LEF size (um)
     - Area (um2)
     - Total (um2)
     - Orientation
   * - ``fakeram7_64x256``
     - tile buffer
     - 4
     - 33.25 x 46.8
     - 1,556.1
     - 6,224.4
     - R180, MX
   * - ``fakeram_256x128``
     - stash banks
     - 4
     - 16.72 x 84.0
     - 1,404.5
     - 5,617.9
     - R90, R270
   * - ``fakeram7_128x64``
     - scale bank
     - 1
     - 16.72 x 21.6
     - 361.2
     - 361.2
     - R0
   * - all
     -
     - 9
     -
     -
     - 12,203.5
     -

Every macro has its signal pins on M4 along its west edge and horizontal M4 supply stripes, and blocks M1 to M4.
An upright stash bank is 84.0 um tall and would need 312 rows (84.24 um), which the 304-row core cannot give. The
four stash banks are therefore turned a quarter turn, which their LEF allows. Each is then 84.0 um wide and
16.72 um tall, with its pins along one long edge. Two banks stacked with their pin edges on a shared channel of
10 um make a pair of 84.0 x 43.44 um. The upper bank is R90, with its pins on its south edge, and the lower
R270, with its pins on its north edge. The turned banks' M4 supply stripes run north to south, which the
power grid must allow for (see `Power grid`_). The first placement and global route must show every turned bank's
pins reachable, with signal pins taken out on M5, before later work is built on the floorplan.

From west to east the strip holds five zones, following the backward data flow from the tile buffer to the DMA
port and the forward flow from north to south.

.. list-table::
   :header-rows: 1
   :widths: 8 14 54 24

   * - Zone
     - x (um)
     - Contents
     - Pins
   * - 1
     - 0 to 12
     - DMA port registers, register file, crossings, reset synchronizers, scan ports, ``pclk`` tree
     - west edge
   * - 2
     - 12 to 182.2
     - stash pairs side by side against the north edge, scale bank against the south edge at the east end of the
       38.6 um band below them, DMA datapath, backward read capture, unskew and response registers at the south
       edge
     - ``bwd_`` south
   * - 3
     - 182.2 to 214.2
     - transpose staging, column quantizer lanes, root of the clock tree
     -
   * - 4
     - 214.2 to 377.4
     - tile buffer against the south edge, input registers and column trackers in the 35.3 um band above it
     - ``vu_`` north
   * - 5
     - 377.4 to 407.4
     - row quantizer, ``fwd_`` output registers, which spread west into zone 4 (see `Timing budgets`_)
     - ``vu_`` north, ``fwd_`` south

The tile buffer is two facing pairs, one for each part of a row. The west pair holds elements 0 to 15 of both halves
and the east pair elements 16 to 31, half 0 in the west macro (R180) and half 1 in the east macro (MX), so both face
a shared channel, and the pairs stand 2.16 um apart. Both macros of a pair take the same write data and are read
through one select, so each bit meets its two pins across the channel at the same height, and only the selected read
data leaves the channel. Turned upside down, the macros have their read data pins at the top, next to the band above
them. From the top of the pin edge down, a turned macro has ``rd_out`` from 46.75 to 34.49 um above its lower edge,
``wd_in`` from 27.26 to 15.00 um, ``addr_in`` at 7.5 to 7.8 um and ``we_in``, ``ce_in`` and ``clk`` at 0.17 to
0.29 um. The controls, the clock and their hold buffers therefore sit at the foot of the channel, 39 to 47 um below
its mouth, and the two clock pins of a pair face each other there, so one leaf buffer at the foot drives both. The ``vu_`` pins run over zones 4 and 5 in element order, about 6.0 um for each column, so that each tracker
sits under the pins of its own column. The east edge stays clear. Every SRAM faces its logic.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Space
     - Size
     - Derivation
   * - zone 2
     - 170.16 um
     - two stash pairs of 84.0 um, 2.16 um apart
   * - zone 4
     - 163.16 um
     - four macros of 33.25 um, two channels of 14 um, 2.16 um between the pairs
   * - zone 3
     - 32.1 um
     - what zones 1, 2, 4 and 5 leave of the trial core
   * - tile-buffer channel
     - 14 um
     - its rows were sized for the 256 read registers with their select and about five hold buffers on each of
       the 528 macro inputs, an estimate of half the 554 um2 of free rows, against three quarters of 367 um2 at
       10 um. At global route of run ``release-2.3.1`` the channels hold 253.4 and 245.5 um2 of cells (46% and
       44%), and in run ``channel-10`` at 10 um 178.0 and 160.7 um2 (49% and 44%), with 427 more hold buffers at
       the clock tree and 5.0 ps less setup at SS (run record Tile-buffer channel width). Routing does not decide
       the width, because the macros block only M1 to M4 and the nets through the mouth also run on M5 and M7 over
       the macros: the trial floorplan's 10 um channels saw 0 to 2 overflow tracks over three seeds and its 14 um
       channels 0 to 1 (run record Tile-buffer pairs), and every width of run record Tile-buffer channel width
       routed globally with free tracks on every edge
   * - stash channel
     - 10 um
     - hold buffers for 276 inputs take 80 um2, 12% of its free rows, and the 534 pins escape on M5
   * - band above the tile buffer
     - 35.3 um
     - 82.08 um less the 46.8 um macro height
   * - band below the stash
     - 38.6 um
     - 82.08 um less the 43.44 um pair height
   * - macro halo
     - 1.08 um
     - keeps cells off every macro edge and covers the gaps between pairs

The stash channel mouths get soft placement blockages. The tile-buffer channels get none, because the read select
and the read registers of each pair stand in the channel beside the read data pins. The flow's tap insertion leaves
row segments shorter than 14 um without taps, while every cell must lie within 30 um of a tap. The floorplan
therefore places taps itself in the tile-buffer channels and in zone 1 beside the stash.

.. list-table::
   :header-rows: 1
   :widths: 10 28 8 8 14 16 8

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
     - Slots, one in two tracks
     - Used
   * - north
     - ``vu_``
     - 520
     - M5
     - 192.2, zones 4 and 5
     - 2,002
     - 26%
   * - south
     - ``fwd_``
     - 139
     - M5
     - 29.0, zone 5
     - 302
     - 46%
   * - south
     - ``bwd_``
     - 149
     - M5
     - 153.4, zone 2 west of the scale bank
     - 1,598
     - 9%
   * - west
     - ``dma_`` (531), ``apb_`` (81), ``scan_`` (34), clocks and resets (4)
     - 650
     - M4, M6
     - 82.08
     - 855 and 641
     - 43%
   * - east
     - none
     - 0
     -
     -
     -
     -

M4 and M5 have a pitch of 0.048 um and M6 of 0.064 um in the technology LEF, and pins take every second track. The
west edge alternates M4 and M6, since M4 alone would be 76% full there. The block has 1,458 signal pins.

Spare cells
~~~~~~~~~~~

The layout carries spare cells for metal-only changes after tape-out. They stand in groups, and each group contains
the cells below, all LVT except the flip-flop, which takes the flavour that most scan flip-flops have at global
placement. The kit has no 2:1 multiplexer, so the AO22 with one of the inverters on its select serves as one.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cell
     - Count
     - Serves
   * - NAND2x1, NOR2x1
     - 1 each
     - a gating or qualifying term added to a signal, or a condition inverted
   * - AOI22x1, OAI22x1
     - 1 each
     - a two-level AND-OR or OR-AND term, such as a missing case of a decoder or a corrected enable
   * - AO22x1
     - 1
     - a 2:1 multiplexer with one INVx1 on the select, to bypass a path or choose a corrected value
   * - INVx1
     - 2
     - a polarity fix, and the multiplexer's select
   * - BUFx2
     - 1
     - a buffer for a net that a change lengthens or loads, or a delay for hold
   * - SDFHx1
     - 1
     - a missing register bit or pipeline stage
   * - TIELOx1
     - 1
     - the low level on every input of the group

Every input of a group, the flip-flop's CLK, D, SI and SE included, is held low by the group's own TIELOx1, and
every output is left open. One tie serves the 23 inputs, since neither Liberty nor the constraints set a fanout
limit. The tied clock pin keeps the spare flip-flops off the clock tree and out of its limits. The timer lists
them as unclocked, so CI's placement checks and the clock report count them apart and fail on any other register
without a clock. A cell is named ``spare_<group>_<kind>`` (for example ``spare_07_aoi22``) and its tie net
``spare_<group>_tie``. A change takes a cell into use by cutting its inputs from the tie net and connecting its pins
in metal.

The groups are inserted after global placement and the first scan stitch, one in each tile of a grid of 16 by 3
tiles (25.8 x 27.7 um) over the core, at the free row point nearest the tile's middle outside the macros, their
halos and the soft blockages at the stash channel mouths. A group is added wherever a point of the rows would still
lie beyond reach. Every standard cell must lie within 30 um of a group, measured in Manhattan distance from the
cell's centre to the nearest group's centre, because a metal-only change routes in x and y. The supply pins of the
new cells are connected at once. The spare cells and their tie nets are dont-touch, so design, timing and hold
repair leave them alone, and they are FIRM once legalized, from the clock tree stage on, so later detailed
placement leaves them in place. Fill takes only empty sites. The scan stitch steps and the RVT step skip the
spares by name. The chain, clock and spare checks tell a free spare from a used one by its connections: a free
spare has every input on its group's tie net and its output open.

``make check-spares`` holds a placed or final layout to the limits below. The share counts the spare cells against
the placed standard cells, the spares included and taps, fill, decap and the spares' tie cells left out.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Spare cells
     - Limit
   * - groups, each with the full mix
     - at least 40
   * - share of the placed cells, after placement and after the clock tree stage
     - 0.8% to 1.5%
   * - reach from a standard cell's centre to the nearest group's centre
     - 30 um
   * - distance of a group's cell from the group's centre
     - 10 um

On a changed layout the check takes the change's list of the spares it uses. Each used spare must drive a load and
have every input on a signal net or on its own group's tie net, a used flip-flop must be clocked and on the
scan-enable tree, and every other spare must be free. The check reports the reach of the groups left whole, for
which no limit is set.

A metal-only change on the release 2.2 layout starts from the main flow's final database, which ``make final``
rebuilds from this tree. Its RTL, model and testbench changes are patches in ``eco/patches``, applied to a copy of
the tree, and its connections are a table written by hand from the patched RTL, which names each net by register
names of the release 2.2 netlist and takes the nearest free spare of each kind. The change has its own sign-off
configuration with the locked limits and a frozen table against the release 2.2 final DEF (ports, pins, pin order,
outline, placement, base layers and clock tree). The engineering changes notes list the steps and the stages.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the block's registers, with a minimum delay of 0 in both directions.
Every port is registered at its edge with no logic between the pin and the flip-flop, except ``fwd_ready`` and
``dma_spill_ready``, because a registered ready cannot stop a registered stream at one transfer a cycle. Every input pin
still meets a single buffer or inverter first, which the flow puts back after global placement where placement's own
repair took it away (``fwd_ready`` on a layout of release 2.4), and no later repair changes an input's net. On the
derivative that stage, and the buffer that drives each output, stands at its pin (`Pins of the derivative`_).
``fwd_ready`` drives the load enable of the forward output register. ``dma_spill_ready`` drives the enable of the spill
output register's clock gate, whose check is made at the gate's own clock pin, about 75 ps at SS ahead of the registers'
mean (the ICGx4 and the BUFx16f and BUFx12f of its gated branch). On the layout of run ``release-2.0`` the gate's clock
pin arrives 68.9 ps ahead of the registers' mean at SS, midway between its early and late arrival, and its early
arrival, with which the check captures, 82.3 ps ahead; the enable keeps 88.5 ps of setup slack in the sign-off (run
record Release 2.0, section Figures read again on the release layout). In the table the time left inside is the period
less the outside budget and the setup uncertainty. The last column also takes off 15 ps of clock derate (5% of the 300
ps insertion) and 30 ps for a port register's offset from the mean, for ``dma_spill_ready`` also the 75 ps of the gated
branch, and the data path inside carries its own 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 30

   * - Interface
     - Period (ps)
     - Outside (ps)
     - Inside (ps)
     - After derate and offset (ps)
     - Inside path
   * - ``vu_`` inputs, ``vu_ready``
     - 800
     - 400
     - 373
     - 328
     - pin and port register in the north band
   * - ``fwd_`` outputs
     - 800
     - 445
     - 328
     - 283
     - output registers in zone 5 and the east of zone 4, x 315 to 407 um and 8 to 52 um above the south edge in
       run ``release-2.0`` (run record Release 2.0, section Figures read again on the release layout)
   * - ``fwd_ready``
     - 800
     - 445
     - 328
     - 283
     - pin to the load enable of 138 output bits
   * - ``bwd_``
     - 800
     - 445
     - 328
     - 283
     - port registers at the south edge of zone 2
   * - ``dma_``
     - 800
     - 480
     - 293
     - 248
     - port registers in zone 1
   * - ``dma_spill_ready``
     - 800
     - 480
     - 293
     - about 173
     - pin to the enable of the spill output clock gate, checked about 75 ps ahead of the mean
   * - ``apb_``
     - 5,000
     - 2,500
     - 2,473
     - 2,438
     - port registers in zone 1, about 100 ps allowed for the ``pclk`` tree (its mean arrival at SS is 52.1 ps at
       ``mxc`` and 60.8 ps at ``mxc_tall`` in run ``release-2.3.1``, run record Timing models over a grid)
   * - ``scan_in``, ``scan_out``, function mode
     - 800, and 5,000 for chain 15
     - 400
     - 373, and 4,573
     - 328, and 4,538
     - first and last flip-flop of each chain. The scan data ports carry no function in this mode, and the budget
       keeps their paths timed, so that no port is left without a constraint
   * - ``scan_in``, ``scan_out``, shift mode
     - 5,000
     - 2,000
     - 2,973
     - 2,928
     - first and last flip-flop of each chain

The tracker loop is launched and captured by one register, so its clock path is common and only the data derate
applies. Its budget is estimated with gate delays from the kit's slow-corner Liberty.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Tracker loop at SS
     - Estimate (ps)
   * - clock to QN of the tracker register
     - 85
   * - 15-bit magnitude compare
     - 180
   * - select of the larger value and of the first-row value
     - 65
   * - wire inside a group of four trackers
     - 20
   * - setup
     - 30
   * - sum with the 5% data derate
     - 400
   * - available, 800 less 27
     - 773

The tracker loop's worst setup slack at SS with derates is reported by the project's own script and must be
positive, with no timing exception on those paths.

A backward read accepted at edge k is answered at edge k+5. Every stage fits well inside the 773 ps of a cycle, so
the bound of seven cycles leaves two for contention and none may be spent on extra stages.

.. list-table::
   :header-rows: 1
   :widths: 10 30 45 15

   * - Edge
     - Register
     - Work in the cycle before it
     - Estimate at SS (ps)
   * - k
     - request register at the south edge
     - outside, tensor engine
     - 445
   * - k+1
     - SRAM address and enable
     - tag compare, arbitration, address and enables to five macros, 55 ps SRAM setup
     - 440
   * - k+2
     - capture register, four words and the scale word
     - SRAM read (218 ps and 10% derate), run from the bank channels to the south band
     - 330
   * - k+3
     - unskew register
     - rotation into row order, selection of column c mod 4 and scale byte c mod 8
     - 200
   * - k+4
     - response register at the south edge
     - run to the port
     - 175
   * - k+5
     - tensor engine
     - outside
     - 445

While a write pair or an aged DMA access holds the banks, the request register keeps its request and
``bwd_req_ready`` is low, for at most two cycles, which gives the bound of seven.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power only. The block's supply pins are its M9 straps. The grid is
sized so that the static drop on each rail stays within 2.5% of the supply. The drop is analysed at the typical
corner, where 2.5% of 0.70 V is 17.5 mV.

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 14 22

   * - Consumer
     - Count
     - Each (mW)
     - Total (mW)
     - Density (uW/um2)
   * - ``fakeram7_64x256``
     - 4
     - 4.45
     - 17.8
     - 2.86
   * - ``fakeram_256x128``
     - 4
     - 3.34
     - 13.36
     - 2.38
   * - ``fakeram7_128x64``
     - 1
     - 1.12
     - 1.12
     - 3.10
   * - standard cells, estimate
     -
     -
     - 35
     -
   * - block, estimate
     -
     -
     - 67
     - 2.01
   * - grid design point
     -
     -
     - 100
     - 2.99

The macro powers are estimates, since the macros have no power views. Release 1.x took 4.0, 3.0 and 1.0 mW at
1.125 GHz, and release 2.0 scales them with the access rate to 1.25 GHz. The grid is sized for 100 mW, which leaves
room for the standard cells to take nearly twice their estimate. The tile-buffer macros and the stash banks draw
less per unit area than the design point, and the scale bank about 4% more, so a uniform current density of
4.27 uA/um2 (143 mA on each rail over the core) covers all but the scale bank. The sign-off's power and drop
analysis counts each macro at its Liberty power, about 3.5 mW at 1.25 GHz for every macro alike, plus the estimate
of the table, which gave 64.2 mW of macro power and a worst drop of 1.50% (10.5 mV, at the scale bank) in run
``release-2.0``, within the 2.5% limit.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 18 28

   * - Layer
     - Direction
     - Width (um)
     - Pitch for each net (um)
     - Drop at 100 mW (mV)
   * - M1 and M2 followpins
     - horizontal
     - 0.018
     - 0.54
     - 0.23
   * - V2 to V4 stacks
     -
     - one cut each
     - at each M5 strap
     - 0.58
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 1.30
   * - V5
     -
     - 2 cuts
     -
     - 1.47
   * - M6
     - horizontal
     - 0.288
     - 10.8, and 5.4 over the turned banks and the scale bank
     - 0.89
   * - V6
     -
     - cut pitch 0.078
     -
     - 0.23
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 0.77
   * - V7
     -
     - cut pitch 0.078
     -
     - 0.04
   * - M8
     - horizontal
     - 1.6
     - 13.5
     - 0.33
   * - V8
     -
     - cut pitch 0.114
     -
     - 0.03
   * - M9, supply pins
     - vertical
     - 1.6
     - 13.5
     - held at the supply
   * - all
     -
     -
     -
     - 5.9 (0.84%)

Each strap is taken as a line loaded evenly and fed at the straps above it, with a worst drop of J p L^2 / 8,
where J is the current density, p the strap's own pitch and L the pitch of the straps that feed it. Each via level
is taken at the cuts of one crossing. The resistances are those that sign-off uses, 1.268, 0.832, 0.463, 0.380
and 0.401 ohm per square for M1, M2, M5, M6 and M7 to M9, and 17.2, 11.8, 8.2 and 6.3 ohm per cut for V1 to V3,
V4 and V5, V6 and V7, and V8. The pitches are those of the layout, where the table up to release 2.1 gave the M5
and M9 straps twice their pitch for each net and V5 four cuts. The sum of the worst points is 5.9 mV at the design
point and 3.9 mV at the 67 mW estimate, which leaves about two thirds of the 17.5 mV for current crowding at the
macro edges and in the clock tree's band. M6 to M8 carry most of the current along the strip: doubling the M7
pitch adds about 3.7 mV and doubling the M8 pitch about 2.7 mV.

The upright macros (tile buffer and scale bank) connect their horizontal M4 stripes to the M5 straps that cross
them, at least one for each net on every macro. The turned stash banks have vertical M4 stripes, parallel to M5, so
their macro grid connects M4 to M6 straps through stacked V4 and V5 vias. Over each turned bank the M6 straps of
each net are 5.4 um apart, within the 8 um that puts at least two of them across every 16.72 um bank. Every
connection from M6 upward, in the macro grids too, has an explicit cut pitch that meets the via spacing rules. M8
and M9, which have no resistance in the platform, get 0.401 ohm per square for the flow's own drop analysis.

The scale bank draws 4.65 mW in the sign-off's analysis, its Liberty power of 3.53 mW (run ``release-2.0``'s power
table, run record Release 2.0, section Figures read again on the release layout) and the estimate of 1.12 mW, or 18.4
uA/um2 over its 361 um2, 4.3 times the design point. The analysis draws a macro's current at its centre, where every M4
stripe of a net meets, so most of it reaches the grid through the central M5 strap. With the core grid over it (two M6
straps and one M7 strap of each net), the worst drop of the block was at the bank, 10.5 mV (1.50%) on VDD and 9.6 mV on
VSS in run ``release-2.1``. Of the 10.5 mV, the M5 strap took 2.2, M6 2.3, M7 1.8 and M8 0.8 mV, and the M4 stripes and
V4 vias, which the grid cannot change without straps at the pin edge, 2.4 mV. Release 2.2 gives the bank a macro grid of
its own, by instance name. Over it the M6 straps of each net are 5.4 um apart (four of each net), and two M7 straps of
each net, 10.8 um apart and 2.64 um inside its west edge, replace the core's one. The core M6 stops at the bank's halo,
so the bank's M6 is fed by these M7 straps alone, and no new strap lies over the west 2.2 um of the bank, where its M4
pins are. Feeding M5 every 5.4 um instead of every 10.8 um cuts that strap's drop to a third (2.24 to 0.76 mV on VDD)
and halves the current in each V5 crossing, the second M7 strap halves the current in each M6 and M7 strap (2.34 to 1.18
and 1.80 to 0.92 mV), and both VDD M7 straps land within 1.3 um of an M9 strap, which shortens the M8 path (V7, M8 and
V8 together 0.88 to 0.44 mV; run record Release 2.2, section Static drop, with the powers of run ``ir-1``). Halving the
M6 pitch alone would leave the bank at about 1.28%, since its M6 straps would still reach M7 through one strap. Over the
bank the change takes about 24 of the 337 M6 tracks and 20 of the 261 M7 tracks, where signals used 2.7% of the M6
tracks on the layout of run ``release-2.0``, and it takes no M5 track. The grid elsewhere, the tile buffers' macro grid
included, is unchanged.

The top feeds each of the block's M9 straps at points at most 10 um apart. The block's own drop is measured, as the
sign-off does, with the straps held at the supply along their length, and the drop along a strap between two feed
points belongs to the top. At the release 2.1 power of 90.5 mW (129 mA on each rail), each of the 31 straps of a
net draws about 50 uA for each um of its 83.2 um, and at 0.25 ohm/um (0.401 ohm per square over 1.6 um) a strap fed
at points L apart drops 50 uA/um x 0.25 ohm/um x L^2 / 8, 0.16 mV (0.022%) at 10 um and 0.63 mV (0.09%) at 20 um.

Derivative in a 3:1 outline
---------------------------

Release 2.3 adds a second layout of the block, the level ``mxc_tall``, for a die whose tensor-core clusters leave the
block a shorter edge. It lays out the same synthesized netlist in a 3:1 outline of about the same area. The
function, RTL, testbench, clocks, modes, port budgets, macros and ``ID`` register are release 2.2's, and the netlist
module and the LEF macro keep the name ``mxc``, because the testbench and the equivalence proofs bind to it. The
layout of release 2.2, the level ``mxc``, does not change.

Make's ``LEVEL`` selects the level, and one set of flow scripts serves both. A rule that only the derivative needs is
selected by the level and never by an instance or cell name, since both levels have the same names. The level
``mxc`` keeps release 2.2's zone widths as its own parameters and reads only the macro outlines from their abstracts.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Per level
     - ``mxc``
     - ``mxc_tall``
   * - outline
     - 415.152 x 85.320 um, frozen at RTL freeze
     - 325.728 x 108.540 um
   * - stash banks
     - turned (R90, R270), on a copy of the kit's abstract with its M4 obstruction and supply stripes 120 nm back
       from the pin edge
     - upright (R180, MX), on the kit's abstract
   * - zones
     - release 2.2's widths (see `Floorplan`_)
     - `Zones of the derivative`_
   * - pins
     - release 2.0's places
     - `Pins of the derivative`_
   * - grid over the stash banks
     - M6 straps 5.4 um apart for each net
     - M5 straps 2.7 um apart for each net
   * - SRAM buffers on one clock net
     - any number
     - at most two (``SRAM_BUFFERS_PER_NET``)
   * - tree nets split in two
     - none
     - those over 55 ps of slew on the placement estimate at SS (``CLOCK_SPLIT_SLEW``)
   * - build folder
     - ``build/flow``
     - ``build/flow-tall``
   * - sign-off configuration
     - ``signoff/mxc.toml`` with ``signoff/mxc.limits.toml``
     - ``signoff/mxc_tall.toml`` with ``signoff/mxc_tall.limits.toml``
   * - view files
     - ``mxc.gds``, ``mxc.lef``, ``mxc_SS.lib`` and so on
     - ``mxc_tall.gds``, ``mxc_tall.lef``, ``mxc_tall_SS.lib`` and so on
   * - layout picture
     - ``doc/layout.png``
     - ``doc/layout_tall.png``

The stash bank's abstract is named in each level's sign-off configuration rather than in ``signoff/mxc_block.toml``,
which both include, because an included file cannot be overridden. The derivative's locked limits are the 1.25 GHz
grade's, with the same die-area goal of at most 35,420.8 um2, and its goals are release 2.2's (power outside the
macros at most 25.3 mW, setup at SS at least +40 ps in each mode, static drop at most 1.35% on each rail).

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 325.728 x 108.540 um, and the core stands 1.08 um inside it on every side (323.568 x 106.380 um). The
outline follows the grid rules of `Floorplan`_. The core height is a whole number of row pairs, and the core width a
whole number of steps of eight sites.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Outline
     - Derivation
   * - core height
     - 394 rows of 0.27 um (197 row pairs), 106.380 um, the tallest core in row pairs whose 3:1 die stays within
       35,420.8 um2. With 396 rows the die would be 327.24 x 109.08 um, 35,695.3 um2
   * - core width
     - 3 x 108.540 less 2.16 um is 323.46 um, or 748.75 steps of 0.432 um. 749 steps (323.568 um) give the die
       an aspect of 3.001, and 748 steps one of 2.997
   * - die
     - 325.728 x 108.540 um, 35,354.5 um2, aspect 3.001
   * - utilization at the floorplan
     - 52.8%, the synthesized cells with scan flip-flops (5,970.9 um2) and the macros (12,203.5 um2) over the
       34,421.2 um2 of the core, against 52.9% of the 5:1 core for the same cells. The floorplan check, which also
       counts the tap cells, reads 53.2% (run record Release 2.3, section Figures of the specification, read
       again)

An upright stash bank is 84.0 um tall and stands in 312 rows (84.24 um). The core's 394 rows leave 82 rows under
it, of which 78 (21.06 um) lie outside the bank's halo.

Zones of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The zones follow the data flow from west to east, with the contents that they have in the 5:1 strip. The table
gives x from the die's west edge.

.. list-table::
   :header-rows: 1
   :widths: 8 16 52 24

   * - Zone
     - x (um)
     - Contents
     - Pins
   * - 1
     - 1.08 to 13.08
     - DMA port registers, register file, crossings, reset synchronizers, scan ports, ``pclk`` tree
     - west edge
   * - 2
     - 13.08 to 121.00
     - stash pairs at 13.08 to 56.52 and 58.68 to 102.12 um flush with the north edge, scale bank at 104.28 to
       121.00 um flush with the south edge, DMA datapath, backward read capture, unskew and response registers in
       the rows under the banks
     - ``bwd_`` south
   * - 3
     - 121.00 to 131.49
     - transpose staging and column quantizer, which spread above the scale bank and into the band above the tile
       buffer
     -
   * - 4
     - 131.49 to 294.65
     - tile buffer flush with the south edge, input registers and column trackers in the band above it
     - ``vu_`` north
   * - 5
     - 294.65 to 324.65
     - row quantizer, ``fwd_`` output registers
     - ``vu_`` north, ``fwd_`` south

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Space
     - Size
     - Derivation
   * - zone 1
     - 12 um
     - as in release 2.2
   * - stash pair
     - 43.44 um
     - two banks of 16.72 um facing a 10 um channel
   * - zone 2
     - 107.92 um
     - two stash pairs 2.16 um apart (89.04 um), and the scale bank 2.16 um east of them
   * - zone 4
     - 163.16 um
     - four macros of 33.25 um, two channels of 14 um, 2.16 um between the pairs, as in release 2.2
   * - zone 5
     - 30 um
     - as in release 2.2
   * - zone 3
     - 10.49 um
     - what zones 1, 2, 4 and 5 leave of the 323.568 um core
   * - rows under the stash banks
     - 21.06 um
     - 78 rows between the core's south edge and the halo of the banks, whose foot is at y 23.448 um
   * - band above the tile buffer
     - 58.32 um
     - 216 rows between the halo of the 46.8 um macros and the core's north edge
   * - stash channel
     - 10 um
     - 7.84 um of rows between the halos along the 84 um of the banks, about 660 um2, for the hold buffers on the
       bank inputs
   * - tile-buffer channel
     - 14 um
     - as in release 2.2

Zone 3 is too narrow for the transpose and the column quantizer. In run ``tall-trial-facing-rerun``, which gave run
``tall-trial-facing``'s global route again, the placer put 386
of the column quantizer's 397 cells in the band above the tile buffer, beside the read registers, and of the
transpose's 1,620 cells 583 west of the bank pairs' east edge, 796 between there and the scale bank's east edge,
178 in zone 3 and 63 in zone 4 (run record Derivative mxc_tall, section Tile buffer arrangement, trials run
again). Every SRAM faces its
logic.

The stash channels get soft placement blockages 4 um deep across their south mouths (x 29.80 to 39.80 and 75.40 to
85.40 um, y 23.424 to 27.424 um), and the tile-buffer channels get none, as in release 2.2. The macro placement step
keeps no halo of its own at this level, because its default of 10 um would close the stash channels and the rows of
zone 1 beside the banks. Cells keep off the macros by the rows' halo of 1.08 um.

Stash banks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Upright, a stash bank is 16.72 um wide and 84.0 um tall, and its M4 supply stripes run east to west. Each pair
faces its channel, the west bank R180 with its pins on its east edge and the east bank MX with its pins on its west
edge. A channel opens only to the south, to the rows under the banks. Upside down, a bank has its write data,
address, enables and clock near the channel's mouth, where the transpose, the fill port and the clock tree reach
them from those rows, and its read data deep in the channel, since the read paths have the most slack.

.. list-table::
   :header-rows: 1
   :widths: 26 10 32 32

   * - Pins of a bank
     - Count
     - In the kit's abstract, from the lower edge (um)
     - As placed, above the channel mouth (um)
   * - ``rd_out``
     - 128
     - 0.048 to 36.648
     - 47.35 to 83.95
   * - ``wd_in``
     - 128
     - 39.216 to 75.816
     - 8.18 to 44.78
   * - ``addr_in``
     - 8
     - 78.384 to 80.424
     - 3.58 to 5.62
   * - ``we_in``, ``ce_in``, ``clk``
     - 3
     - 82.992 to 83.592
     - 0.41 to 1.01

The banks were first placed the other way up (MY and R0), with the write data, address and clock deep in the
channel. The trial placements and global routes of both tile-buffer arrangements (see `Tile-buffer arrangement`_)
were made with each orientation, and the worst paths to the write data are these, as worst setup slack at SS in ps:

.. list-table::
   :header-rows: 1
   :widths: 26 14 15 15 15 15

   * - Run
     - Banks
     - Transpose to banks, placement
     - Transpose to banks, global route
     - Fill port to banks, placement
     - Fill port to banks, global route
   * - ``tall-trial-facing-v1``
     - MY, R0
     - 108.6
     - -36.8
     - 83.2
     - -94.6
   * - ``tall-trial-stacked-v1``
     - MY, R0
     - 68.3
     - -2.1
     - 67.0
     - -155.8
   * - ``tall-trial-facing`` (placement: its rerun)
     - R180, MX
     - 112.2
     - 108.3
     - 69.1
     - 35.6
   * - ``tall-trial-stacked`` (placement: its rerun)
     - R180, MX
     - 109.3
     - 42.5
     - 86.6
     - -0.1

The other way up, these paths lost 70 to 223 ps from placement to global route, and all four ended with negative
slack. Upside down they lost 4 to 87 ps, and in the facing arrangement at most 34 ps. The placement figures of the
upside-down runs are in run record Derivative mxc_tall, section Tile buffer arrangement, trials run again, and the
others in its section Stash bank orientation.

The macro step lifts each bank by less than one M4 pitch, to a foot at y 23.448 um, so that the centre of every pin
lies on an M4 track (the pins stand 0.288 um apart, six tracks). An upright pin is reached along its M4 track from
the channel, with no via on the pin. The 5:1 strip's turned banks need a copy of the abstract with the M4
obstruction and supply stripes set back from the pin edge, because there every pin takes a via to M5 whose cover
reaches into the kit's obstruction (integration notes, section Stash-bank memory layout). The derivative reads the
kit's abstract as it is, in the flow and in the sign-off (design review, row D1), and CI checks that the
derivative's database holds the kit's abstract of the bank. The sign-off of the derivative's routed layout shows
every upright bank pin reached with no short or spacing violation against the kit's abstract (run record Derivative
mxc_tall, section Stash bank pins on the kit's abstract), so the caveat on the pin edge does not apply to the
derivative.

Tile-buffer arrangement
~~~~~~~~~~~~~~~~~~~~~~~

Two arrangements of the tile buffer were placed and globally routed before the pins were fixed, with the stash
banks upside down. In run ``tall-trial-facing`` the two facing pairs stand side by side flush with the south edge,
as in the 5:1 strip, which leaves zone 3 10.49 um wide and sends the transpose and the column quantizer beyond it.
In run ``tall-trial-stacked`` one pair stands flush with the south edge (R180, MX) and the
other flush with the north edge (MY, R0), which narrows zone 4 to 80.5 um and widens zone 3 to 93.15 um (x 121.00
to 214.15 um). The table gives the worst setup slack at SS of each class of paths that cross the zones, with the
global router's parasitics and the clock not yet built (``scripts/zone_paths.tcl``, printed by ``make groute``).

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Paths
     - Facing (ps)
     - Stacked (ps)
     - Ends moved by the arrangement
   * - ``vu_`` ports to input registers
     - 258.8
     - 255.4
     - yes
   * - input registers to trackers
     - 274.9
     - 199.9
     - yes
   * - input registers to row quantizer
     - 116.5
     - 109.9
     - yes
   * - input registers to tile buffer
     - 173.1
     - 164.6
     - yes
   * - tile buffer to its read registers
     - 429.7
     - 342.5
     - yes
   * - reread to column quantizer
     - 72.1
     - 95.2
     - yes
   * - column quantizer to transpose
     - 184.5
     - 197.2
     - yes
   * - transpose to stash banks
     - 108.3
     - 42.5
     - yes
   * - fill port to stash banks
     - 35.6
     - -0.1
     - no
   * - bank read data to backward read
     - 429.2
     - 448.6
     - no
   * - bank read data to spill port
     - 263.8
     - 237.6
     - no
   * - backward read to ``bwd_`` ports
     - 154.0
     - 138.7
     - no

The four classes whose ends lie in zones 1 and 2 are placed alike in both arrangements, so their differences, 15 to 36
ps either way, show how far two placements of the same zones spread. The fill port to the banks, the worst class of both
runs, is one of them and does not judge the arrangement. Differences of that size in the other classes do not decide
either, and two of them (reread to column quantizer, column quantizer to transpose) favour the stacked pairs. The facing
pairs are chosen on the three classes that they win by more than the spread, the trackers (+75.0 ps), the tile buffer's
reread (+87.2 ps) and the transpose to the banks (+65.8 ps), and on congestion. In the facing run 169 gcell edges exceed
the global router's adjusted capacity, by 173 tracks, against 244 edges by 264 tracks in the stacked run. In the reruns
of both, 155 and 220 of those tracks are on M6, and the wire is 569,218 um against 632,706 um, and no edge lacks free
tracks in either run (run record Derivative mxc_tall, section Tile buffer arrangement, trials run again). The stacked
arrangement stays selectable (``TILE_ARRANGEMENT``) for the record.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The pin sides are release 2.0's. The north field lies over zones 4 and 5 only, and never over the stash banks, where
no rows lie under the pins for their port registers. The backward read port lies under the stash banks and the
forward codes under zone 5. The west edge takes its pins on M4 and M6 in turn over its height, with the clocks and
resets at mid-height, and the east edge stays clear. Each field spreads its pins evenly between its ends, and each
pin moves to the nearest routing track. The table gives the pin centres along the edge, from the die's south-west
corner.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 8 28 16

   * - Field
     - Edge
     - Layers
     - Pins
     - Pin centres (um)
     - Pitch (um)
   * - ``vu_``
     - north
     - M5
     - 520
     - x 131.676 to 323.484
     - 0.370
   * - ``bwd_``
     - south
     - M5
     - 149
     - x 13.356 to 101.820
     - 0.598
   * - ``fwd_``
     - south
     - M5
     - 139
     - x 294.732 to 323.532
     - 0.209
   * - ``dma_`` spill, ``scan_in``, ``scan_out``
     - west
     - M4, M6
     - 298
     - y 1.644 to 52.688
     - 0.172
   * - ``presetn``, ``pclk``, ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``
     - west
     - M4, M6
     - 6
     - y 53.004 to 55.504
     - 0.500
   * - ``dma_`` fill, ``apb_``
     - west
     - M4, M6
     - 346
     - y 55.836 to 106.896
     - 0.148

The pitch is the field's length over its pin count. On the 0.048 um tracks of M5 the steps between neighbours are
0.336 or 0.384 um in the north field, 0.576 or 0.624 um in the backward read field and 0.192 or 0.240 um in the
forward field. With pins on every second track, the north field takes 26% of its slots, the backward read field
16%, the forward field 46%, and the west edge 30% of its M4 slots and 39% of its M6 slots.

Along each edge the pins keep release 2.0's order, sides and layers, and the top routes the same buses in the same
order. ``make compare-pins ORDER=1`` compares the names, direction, use, layers, sides and order along each edge of
the derivative's abstract with release 2.0's LEF, since the places differ with the outline.

Each port's own stage stands at its pin: the single buffer or inverter of every input and the buffer that drives
every output. Placement leaves these stages wherever the wire to the port's register is shortest, and the wire in
front of a stage slows the edge that the top drives into it, which no later cell can restore. After global placement
each stage farther than 10 um from its pin (``PORT_STAGE_REACH``, ``flow/port_buffers.tcl``) moves to the pin, where
detailed placement legalizes it, and on the layout of run ``release-2.4.2`` every data input's first stage stands
within 12.5 um of its pin and every output's buffer within 11.1 um. An input that meets a pin register farther away,
and an output that any other cell than a buffer drives, get the port buffer (BUFx2) at the pin, since an INVx1 that
timing-driven placement puts on an output can take a 12 fF load over the data-path limit at SS (8 of 52 did in
release 2.4.1). The output nets are then kept from repair as the input nets are,
and the nets behind the stages stay open to it. Once setup is repaired at the clock tree stage, each output's buffer
is kept from repair as well, since hold repair would otherwise make it a delay cell (an HB1xp67 reads 280 ps at 12 fF),
and hold repair pads the path in front of it. The clock ports' root buffers stay where the tree builder puts them, and
the inputs that case analysis holds (``scan_en``, ``scan_mode``) as placement leaves them. The level ``mxc`` sets no
bound, and the first stages of its data inputs stand within 48.2 um of their pins.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the core grid of `Power grid`_, with its layers, widths, pitches and vias, and the scale bank's
own grid of release 2.2. The M9 straps run the full 108.54 um height, 24 of each net, each net every 13.5 um. The
top feeds them at points at most 10 um apart, as it feeds the block's.

Upright, the stash banks have east-to-west M4 supply stripes like the tile-buffer macros, which the default grid of the
upright macros would connect to the core's M5 straps alone. The derivative gives them a grid of its own, selected by the
level. It adds M5 straps 2.7 um apart for each net, half the core pitch, connected down to the bank's M4 stripes and up
to the core's M6. M6 keeps the core pitch of 10.8 um, since it is the one horizontal signal layer over the stash, where
the banks block M1 to M4. In run ``tall-trial-facing`` and its rerun 155 of the 173 tracks of overflow at global route
were on M6 (run record Derivative mxc_tall, section Tile buffer arrangement, trials run again).

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Stash bank grid
     - Derivation
   * - bank current
     - 3.34 mW (see `Power grid`_) at 0.70 V is 4.8 mA on each rail
   * - current density
     - 3.34 mW over 84.0 x 16.72 um (1,404.5 um2) is 2.38 uW/um2, against 2.86 uW/um2 for a tile-buffer macro
       (4.45 mW over 33.25 x 46.8 um, 1,556.1 um2). With each macro's Liberty power of about 3.5 mW, as the sign-off
       counts it, 4.9 against 5.1 uW/um2
   * - M4 stripes in the kit's abstract
     - 109 VDD and 110 VSS stripes, 0.096 um wide, 0.768 um apart for each net, across the bank's full width
   * - M5 straps over a bank, core grid alone
     - 16.72 um at 5.4 um takes three straps of each net, 327 VDD and 330 VSS V4 vias a bank (floorplan of run
       ``tall-trial-facing-rerun``, which had the core grid alone over the banks; run record Derivative mxc_tall,
       section Tile buffer arrangement, trials run again)
   * - M5 straps over a bank, its own grid
     - 16.72 um at 2.7 um takes seven straps of each net, laid from 0.3 um inside the bank's west edge. The east
       VDD strap, 16.69 um from that edge, lies past the M4 stripes' ends at 16.672 um and takes no via. Six VDD
       straps make 654 V4 vias a bank, and seven VSS straps 770 (counted on the floorplan of run ``release-2.3.1``,
       the same section)
   * - current in each V4 via
     - 4.8 mA over 654 vias is 7.3 uA on VDD (6.2 uA on VSS), against 14.6 uA with the core grid alone and
       17.4 uA in a tile-buffer macro (6.4 mA over six straps crossing 61 stripes, 366 vias). With the Liberty
       power, 14.9 uA against 31.0 uA
   * - longest M4 run to a via
     - 1.35 um, half the strap pitch, against 2.7 um with the core grid alone
   * - M6 and M7 over a bank
     - the core's straps, seven or eight M6 straps of each net over the 84 um height and one or two M7 straps of
       each net over the 16.72 um width (one of each net over bank 2), where a tile-buffer macro has three or four

On the R180 banks (0 and 2) the east edge is the pin edge, and the east VDD strap (x 29.712 to 29.832 um over
bank 0) stands over the pin column (x 29.776 to 29.800 um). It is on M5 and the pins are reached on M4, and the
check of pin access on the routed layout covers it. The derivative's static drop is held to the goal of 1.35% on
each rail by the sign-off's analysis (measured figures: see `Measured figures`_).

Clock tree, scan and spares of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as in `Clock tree`_, by the same builder, from SLVT BUFx12f and BUFx16f cells at most 90 um
apart, with the same skew target and the same routing rule for the nets above the leaves. ``core_clk`` enters the
west edge at mid-height, at y 54.012 um, where the core's middle is at 54.27 um. The core is 323.6 um wide, so
161.8 um lie between the pin and the middle of the core and as much between the middle and either end, two spans
where the 5:1 strip's 206 um take three. The targets are release 2.2's.

The SRAM buffers are hooked up as in release 2.2, except that at most two of them take their input from one clock
net (``SRAM_BUFFERS_PER_NET``). The clock pins of the four stash banks and the scale bank all lie along the rows
under the banks. On the derivative's first routed layout, without the bound, four of the five SRAM buffers there
(banks 1 to 3 and the scale bank) took their input from one net above the leaves, and the slew at the scale bank's
SRAM buffer reached 73.7 ps at SS against the limit of 70 ps. The level ``mxc`` sets no bound.

Once the SRAM buffers have their nets, a tree net whose slew on the placement estimate at SS exceeds 55 ps at any load
is split in two (``CLOCK_SPLIT_SLEW``, ``flow/clock_net_split.tcl``), where a buffer drives it and it has at least two
loads. A net over the bound behind a clock gate or with one load is named in the log and left. The buffer gets a copy of
the same cell on the same input net. The two loads farthest apart start two groups, every other load joins the nearer,
and each of the two buffers stands halfway from the old place to the middle of its group. The tree keeps its depth, so
the sinks below move by a few ps, where a buffer added in series would delay them by a whole stage. On release 2.4's
derivative two nets read over 55 ps there and every other net at most 50.3 ps: the upper net ``clknet_6_3__f_core_clk``,
whose two SRAM buffers stood 99 and 113 um from its driver (79.1 ps), and the branch net of a DMA fill-entry gate with
nine leaf buffers (60.3 ps). Routed, they were the only nets over 45 ps at TT, with 61.6 and 58.5 ps against the limit
of 60 ps. The level ``mxc`` sets no bound, so its signed-off layout stays as it is. Its estimate reads up to 72.0 ps at
nets that route within the limits, so a bound of 55 ps would split nets there that need no split.

The root net of a gate's branch, from the buffer behind the gate to the gate's leaf buffers, is split by the same steps
where its farthest load stands more than 60 um from its driver (``CLOCK_SPLIT_SPAN``). The transpose gates' branches
route over the stash banks and through their channels, where M6, the trunk rule's only horizontal layer, is the router's
most crowded, and a net's routed length there changes from one layout to the next with the same places:
``clknet_0__12658_`` routed 120.5 um on one layout and 164.5 um on another and read 37.5 and 67.6 ps at TT, where its
estimate at SS was 43.2 ps. Of the eight such nets, every one that read 48 ps or more at TT on either layout reaches
beyond 60 um (three of the five that do), and the three within 60 um read at most 45.3 ps.

Scan has 16 chains by the rule of `Scan`_: chain 15 holds the ``pclk`` flip-flops and chains 0 to 14 the
``core_clk`` flip-flops, within 5% of each other, stitched along the tree with both ends of every core chain in the
western third beside the scan ports. Spare cells follow `Spare cells`_, one group in each tile of a grid over the
core whose tiles are at most 26 x 28 um, here 13 by 4 tiles of 24.9 x 26.6 um, with groups added where a point of
the rows would lie beyond reach. Every standard cell must lie within 30 um of a group, and the share stays within
0.8% to 1.5%.

Checks of each level
~~~~~~~~~~~~~~~~~~~~

CI runs the model's tests, the sign-off's lock, design, bench, coverage and mutant checks, and the cases of the spare
check and the pin comparison once, since both levels share them. It then places each level and checks the placed
layout.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - ``mxc``
     - ``mxc_tall``
   * - CI, both levels
     - constraints and clocking of the placed database, the floorplan check and its failing copies, spares,
       equivalence of the placed netlist, early sign-off of the placed DEF
     - the same
   * - floorplan check
     - the frozen outline, turned stash banks, soft blockages at the stash channels, macro halos and keep-outs, pin
       sides
     - the exact outline with its area, rows and aspect, upright banks facing across 10 um channels, soft blockages
       at both stash channel mouths, macro halos and keep-outs, pin sides and fields with the north field clear of
       zone 2
   * - CI, one level
     - placed pins, macros, rows, blockages and supply grid against release 2.2 (``make compare-base``), seen to
       fail with one pin moved, and the database's bank abstract against the copy, seen to fail against the kit's
     - the database's bank abstract against the kit's (``make check-bank-abstract``)
   * - ``make signoff``
     - sign-off with ``signoff/mxc.toml`` and every own check
     - sign-off with ``signoff/mxc_tall.toml`` and every own check
   * - release run
     - LEF pins against those of the previous release (``make compare-pins``), in releases 2.4 to 2.4.2 a LEF
       written from release 2.3.1's floorplan
     - the same

The own checks are the tracker loop, the clock reports, the clock routing, the threshold-voltage mix, the hold
buffers, the scan shift, the reset state, the spares and the equivalence of the final netlist. ``make track-usage``
and the clock trunk (``flow/clock_trunk.tcl``) know only the 5:1 floorplan, and both refuse the derivative.

Measured figures
----------------

The estimates of this specification against the runs recorded in ``runs/``. Figures on SRAM paths rest on the
macros' typical-only timing views and are estimates. The figures of run ``release-2.4`` are in run record Release
2.4, those of ``release-2.4.2`` in run record Release 2.4.2 (its ``mxc`` is release 2.4's layout), and the floorplan
utilization of runs ``release-2.2`` and ``release-2.3`` in the sections Figures of the
specification, read again, of their run records.

.. list-table::
   :header-rows: 1
   :widths: 36 26 38

   * - Figure
     - Estimate from this specification
     - Measured, run
   * - synthesized and placed cells
     - 34,000 and 48,000
     - 30,550 synthesized, 42,100 placed with 460 spare and tie cells (``release-2.4``)
   * - outline at 53%
     - 407.38 x 82.08 um core
     - 412.99 x 83.16 um core, frozen at RTL freeze, 52.9% at the floorplan (``release-2.2``), 55.8% on the final
       layout by the sign-off's cell and macro areas (``release-2.4``)
   * - turned bank pins reachable on M5
     - all
     - all 1,068, once the banks sit on M4 and M5 track crossings (``first-route``)
   * - tracker loop setup slack, SS
     - about 370 ps
     - +147.7 ps at 800 ps on extracted parasitics (``release-2.4``)
   * - clock insertion, skew, port-register offset at SS
     - 300 ps, 30 ps, 30 ps
     - 287.9 ps, 23.2 ps, 15.1 ps (``release-2.4``)
   * - SLVT share
     - at most 28%
     - 11.5% (``release-2.4``)
   * - power on the workload, TT
     - 67 mW
     - 88.5 mW, 64.2 mW of it the macros' Liberty power and estimates, 24.3 mW outside them (``release-2.4``)
   * - static drop, each rail
     - 0.6% at the 67 mW estimate
     - 0.99% on VDD, 0.96% on VSS (``release-2.4``)
   * - scan chain length
     - about 530 flip-flops
     - 724 to 726 on the core chains, 122 on the ``pclk`` chain (``release-2.4``)
   * - spare groups, share of the placed cells, worst reach
     - at least 40, about 1%, 30 um
     - 46 groups, 414 spare cells, 0.98% of the placed cells, 26.7 um (``release-2.4``)
   * - derivative: outline and utilization
     - 325.728 x 108.540 um, 52.9%
     - 52.8% at the floorplan (``release-2.3``), 56.0% on the final layout by the sign-off's cell and macro areas,
       44,958 cells (``release-2.4.2``)
   * - derivative: upright bank pins reachable on M4
     - all
     - every bank pin routed on the kit's abstract, no router violation, DRC clean (``release-2.3``)
   * - derivative: tracker loop, clock insertion, skew, port-register offset at SS
     - positive, 300 ps, 30 ps, 30 ps
     - +125.5 ps, then 268.6 ps, 29.0 ps and 17.2 ps (``release-2.4.2``)
   * - derivative: power outside the macros, static drop
     - 25.3 mW, 1.35%
     - 25.1 mW, and 1.11% on VDD and 1.20% on VSS at the scale bank (``release-2.4.2``), 0.47 to 0.53% at the stash
       banks (``tall-probe1``)
   * - derivative: SLVT share, hold cells, spare groups
     - 28%, 5,000, about 1%
     - 13.4%, 3,150 hold cells with 40 on scan inputs, 48 groups, 0.96% and 25.7 um (``release-2.4.2``)

Timing across levels
--------------------

The block is one flat level with no hardened partition inside it, so flat timing across a hierarchy has nothing to
judge here. The sign-off run times the whole layout flat at every corner and mode.
