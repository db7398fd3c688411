Rockslide-MXC integration notes
===============================

Rockslide-MXC (``mxc``) is a hardened, flat ASAP7 block that quantizes BF16 activation tiles into MX FP4 at
1.25 GHz. The die carries 48 instances, one beside each tensor-core cluster. Each instance sits between its
cluster's vector unit, along the block's north edge, and its tensor engine, along the south edge, and the DMA
engine and the APB fabric reach it from the west. The east edge has no pins.

The block is 415.152 x 85.320 um (35,420.8 um2), the outline frozen at RTL freeze (aefb550). This is release
2.3.1, which keeps release 2.3's layouts: release 2.2's in that outline and a derivative layout, ``mxc_tall``, in a
3:1 outline (section `Derivative mxc_tall (release 2.3)`_). Release 2.3.1 adds timing models of the scan shift mode
and holds the models to flat timing over the ports' range of transition and load (section `Timing models`_), and
changes nothing else that a top reads. Its functional models differ from release 2.3's only in their setup and hold
tables, now on 16 data transitions. Sections `Release 2.2`_ to `Release 2.0`_ say what each earlier release changes
for a top. Measured figures name their run. Those of releases 2.3.1 and 2.3 come from their release runs
``release-2.3.1`` (commit 1cf5209) and ``release-2.3`` (commit d31af9f), those of release 2.2 from ``release-2.2``, those of release 2.1 from
``release-2.1`` and those of release 2.0 from ``release-2.0`` (commit 2a1c924). The ports and registers are specified in the Rockslide-MXC interface, and the budgets and the physical
design in the Rockslide-MXC design specification.

Derivative mxc_tall (release 2.3)
---------------------------------

Release 2.3 adds a second layout of the block, ``mxc_tall``, for a die whose tensor-core clusters leave it a shorter
edge. It is the same block in a 3:1 outline of about the same area, with release 2.2's function (``ID`` reads
0x4D58_4303) and with release 2.2's clocks, modes, port budgets, throughput and latency. Release 2.2's layout,
``mxc``, does not change. A die takes one layout or the other, since both carry the cell name ``mxc``. The netlist
module and the LEF macro keep that name, and only the view files carry the level's name.

The die is 325.728 x 108.540 um (35,354.5 um2), and its rows stand 1.08 um inside every edge. In run
``release-2.3`` its LEF passes ``make compare-pins ORDER=1`` against release 2.0's, with 520 pins on the north edge,
288 on the south and 650 on the west in release 2.0's order. The pin sides are
release 2.0's, with the vector unit on the north edge, the tensor engine's forward and backward ports on the south
edge, DMA, APB, clocks, resets and scan on the west edge, and the east edge clear. Along each edge the pins keep
release 2.0's order and layers, which ``make compare-pins ORDER=1`` checks against release 2.0's LEF, so the top
routes the same buses in the same order. Their places differ from release 2.2's with the outline.

.. list-table::
   :header-rows: 1
   :widths: 9 30 10 8 26 17

   * - Edge
     - Group
     - Layers
     - Pins
     - Pin centres (um)
     - Pitch (um)
   * - north
     - ``vu_``
     - M5
     - 520
     - x 131.676 to 323.484
     - 0.370
   * - south
     - ``bwd_``
     - M5
     - 149
     - x 13.356 to 101.820
     - 0.598
   * - south
     - ``fwd_``
     - M5
     - 139
     - x 294.732 to 323.532
     - 0.209
   * - west
     - ``dma_`` spill and scan data
     - M4, M6 in turn
     - 298
     - y 1.644 to 52.688
     - 0.172
   * - west
     - clocks, resets, scan control
     - M4, M6 in turn
     - 6
     - y 53.004 to 55.504 (``core_clk`` at 54.012)
     - 0.500
   * - west
     - ``dma_`` fill and ``apb_``
     - M4, M6 in turn
     - 346
     - y 55.836 to 106.896
     - 0.148

Each group lists its signals in the order of `Pins`_, and the pitch is the group's length over its pin count. The
supplies are 24 M9 straps of each net across the full height, 1.6 um wide, each net every 13.5 um, with M8 straps of
the same width and pitch across the full width beneath them. The top feeds each M9 strap at points at most 10 um
apart, as for ``mxc``.

The hand-off views are written as for ``mxc`` (section `Hand-off views`_) to ``build/flow-tall/views``, and their
files carry the name ``mxc_tall``. A top reads the cell ``mxc`` from them, and ``make check-views`` holds each file
to the names below. Instances are placed as section `Placing the instances`_ describes.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - File
     - Cell or library inside
   * - GDS
     - ``mxc_tall.gds``
     - cell ``mxc``
   * - LEF
     - ``mxc_tall.lef``
     - macro ``mxc``
   * - Liberty
     - ``mxc_tall_SS.lib``, ``mxc_tall_FF.lib``
     - libraries ``mxc_tall_SS`` and ``mxc_tall_FF``, each with the cell ``mxc``
   * - Liberty, scan shift
     - ``mxc_tall_shift_SS.lib``, ``mxc_tall_shift_FF.lib``
     - libraries ``mxc_tall_shift_SS`` and ``mxc_tall_shift_FF``, each with the cell ``mxc``
   * - netlist
     - ``mxc_tall.v``
     - module ``mxc``
   * - SPEF
     - ``mxc_tall.spef``
     - design ``mxc``
   * - SDC
     - ``mxc_tall_func_SS.sdc``, ``mxc_tall_func_FF.sdc``, ``mxc_tall_shift_SS.sdc``, ``mxc_tall_shift_FF.sdc``
     -
   * - manifest
     - ``MANIFEST.txt``
     - run, commit, the sha256 of the final DEF and of every view

The four stash banks stand upright in this layout and are laid out against the kit's abstract as it is, not
against the changed copy of section `Stash-bank memory layout`_. Until the sign-off of the routed layout shows every
upright bank pin reached with no short or spacing violation against that abstract, the banks' pin edge remains a
caveat for ``mxc_tall`` as it is for ``mxc``.

The clock tree is built from the ``core_clk`` pin at mid-height of the west edge, and the port budgets count from
the mean insertion to the registers, as for ``mxc``. In run ``release-2.3`` that mean is 216.2 ps at SS and
144.1 ps at FF, against 261.2 and 176.2 ps for ``mxc`` (run ``release-2.2``, rebuilt unchanged in ``release-2.3``):
the strip is 90 um shorter, so a top that takes the derivative sees its registers clocked 45.0 ps earlier at SS and
32.1 ps earlier at FF than in the 5:1 layout, and balances its own tree to the layout that it takes.

The block's static drop in run ``release-2.3`` is 1.11% on VDD and 1.20% on VSS at most, both at the scale bank,
within the block's 1.35% share of the 2.5% limit, so the top keeps its 1.0% as for ``mxc``, with each M9 strap fed
at points at most 10 um apart. The stash banks read 0.47 to 0.53% and the tile buffer 0.87 to 0.97% (run
``tall-probe1``, the same grid). Power outside the macros is 24.4 mW on the workload at TT.

The models' port timing in run ``release-2.3.1`` meets every budget of both modes at SS and FF (``make
port-timing``). The least setup margin is on the spill outputs at SS, 93.9 ps (``mxc``: 93.0 ps on the spill
inputs), and the least hold margin on the fill data inputs at FF, 8.8 ps (``mxc``: 12.3 ps, the same inputs). The
hand-off constraints give the sign-off's worst setup and hold to 0.01 ps in both modes at both corners (``make
check-views``).

The derivative's ports keep the transition limits in flat timing up to a data transition of 129 ps at the inputs
(``dma_fill_data[158]`` is the first over), a clock transition of 61 ps at SS and 60 ps at FF at the clock ports,
and an output load of 12 fF, and its models hold within -0.5 and +0.6 ps of flat timing over that range (section
`Timing models`_ gives the grid). By group, corner and mode, in run ``release-2.3.1``:

Functional mode:

.. list-table::
   :header-rows: 1

   * - Group
     - Inputs
     - Outputs
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock-to-output max (ps)
     - Clock-to-output min (ps)
   * - vector unit
     - 519
     - 1
     - SS
     - 0.0 to 0.1
     - -0.2 to 0.0
     - 0.0 to 0.5
     - 0.0 to 0.4
   * -
     -
     -
     - FF
     - 0.0 to 0.1
     - -0.1 to 0.0
     - 0.1 to 0.4
     - 0.0 to 0.3
   * - forward codes
     - 1
     - 138
     - SS
     - 0.0 to 0.1
     - -0.2 to 0.0
     - -0.4 to 0.5
     - 0.0 to 0.6
   * -
     -
     -
     - FF
     - 0.0 to 0.1
     - -0.1 to 0.0
     - -0.2 to 0.4
     - 0.0 to 0.4
   * - backward read
     - 11
     - 138
     - SS
     - 0.0 to 0.1
     - -0.2 to 0.0
     - -0.5 to 0.5
     - 0.0 to 0.6
   * -
     -
     -
     - FF
     - 0.0 to 0.1
     - -0.1 to 0.0
     - -0.2 to 0.4
     - 0.0 to 0.4
   * - spill
     - 7
     - 259
     - SS
     - 0.0 to 0.1
     - -0.2 to 0.0
     - -0.3 to 0.4
     - 0.0 to 0.5
   * -
     -
     -
     - FF
     - 0.0 to 0.1
     - -0.1 to 0.0
     - -0.2 to 0.3
     - 0.0 to 0.4
   * - fill
     - 264
     - 1
     - SS
     - -0.2 to 0.1
     - -0.2 to 0.2
     - 0.1 to 0.4
     - 0.0 to 0.2
   * -
     -
     -
     - FF
     - -0.1 to 0.1
     - -0.1 to 0.1
     - 0.1 to 0.4
     - 0.0 to 0.3
   * - APB
     - 47
     - 34
     - SS
     - 0.0 to 0.2
     - -0.3 to 0.0
     - -0.3 to 0.2
     - 0.0 to 0.4
   * -
     -
     -
     - FF
     - 0.0 to 0.2
     - -0.2 to 0.1
     - -0.2 to 0.1
     - 0.0 to 0.2
   * - scan
     - 16
     - 16
     - SS
     - 0.0 to 0.2
     - -0.3 to 0.0
     - -0.2 to 0.5
     - 0.0 to 0.4
   * -
     -
     -
     - FF
     - 0.0 to 0.2
     - -0.2 to 0.0
     - -0.1 to 0.5
     - 0.0 to 0.4
   * - reset inputs
     - 2
     - 0
     - SS
     - 0.0 to 0.2
     - -0.3 to 0.2
     - none
     - none
   * -
     -
     -
     - FF
     - 0.0 to 0.2
     - -0.2 to 0.1
     - none
     - none

Scan shift mode:

.. list-table::
   :header-rows: 1

   * - Group
     - Inputs
     - Outputs
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock-to-output max (ps)
     - Clock-to-output min (ps)
   * - vector unit
     - 519
     - 1
     - SS
     - 0.0 to 0.1
     - -0.2 to 0.0
     - 0.0 to 0.5
     - 0.0 to 0.4
   * -
     -
     -
     - FF
     - 0.0 to 0.1
     - -0.1 to 0.0
     - 0.1 to 0.4
     - 0.0 to 0.3
   * - forward codes
     - 1
     - 138
     - SS
     - 0.0 to 0.1
     - -0.2 to 0.0
     - -0.4 to 0.5
     - 0.0 to 0.6
   * -
     -
     -
     - FF
     - 0.0 to 0.1
     - -0.1 to 0.0
     - -0.2 to 0.4
     - 0.0 to 0.4
   * - backward read
     - 11
     - 138
     - SS
     - 0.0 to 0.1
     - -0.2 to 0.0
     - -0.5 to 0.5
     - 0.0 to 0.6
   * -
     -
     -
     - FF
     - 0.0 to 0.1
     - -0.1 to 0.0
     - -0.2 to 0.4
     - 0.0 to 0.4
   * - spill
     - 7
     - 259
     - SS
     - 0.0 to 0.1
     - -0.2 to 0.0
     - -0.3 to 0.4
     - 0.0 to 0.5
   * -
     -
     -
     - FF
     - 0.0 to 0.1
     - -0.1 to 0.0
     - -0.2 to 0.3
     - 0.0 to 0.4
   * - fill
     - 264
     - 1
     - SS
     - -0.2 to 0.1
     - -0.2 to 0.2
     - 0.1 to 0.4
     - 0.0 to 0.2
   * -
     -
     -
     - FF
     - -0.1 to 0.1
     - -0.1 to 0.1
     - 0.1 to 0.4
     - 0.0 to 0.3
   * - APB
     - 47
     - 34
     - SS
     - 0.0 to 0.2
     - -0.3 to 0.0
     - -0.3 to 0.2
     - 0.0 to 0.4
   * -
     -
     -
     - FF
     - 0.0 to 0.2
     - -0.2 to 0.1
     - -0.2 to 0.1
     - 0.0 to 0.2
   * - scan
     - 16
     - 16
     - SS
     - 0.0 to 0.2
     - -0.3 to 0.0
     - -0.2 to 0.5
     - 0.0 to 0.4
   * -
     -
     -
     - FF
     - 0.0 to 0.2
     - -0.2 to 0.0
     - -0.1 to 0.5
     - 0.0 to 0.4
   * - reset inputs
     - 2
     - 0
     - SS
     - 0.0 to 0.2
     - -0.3 to 0.0
     - none
     - none
   * -
     -
     -
     - FF
     - 0.0 to 0.2
     - -0.2 to 0.0
     - none
     - none

Release 2.2
-----------

Release 2.2 has release 2.1's function, so ``ID`` reads 0x4D58_4303 and ``ERROR`` bit 2 is ``TILE_ABANDONED``, and
its clock, modes, port budgets, throughput and latency are release 2.0's. The layout inside is new, from synthesis,
with seven more clock gates and a stronger grid over the scale bank. The outline, pin sides, pin order and macros
are release 2.0's, and in run ``release-2.2`` the LEF view is byte for byte release 2.0's, with its 1,460 pins
identical (``make compare-pins``), so a top's floorplan takes it unchanged. The hand-off views come from the
release 2.2 layout (``make views``), and a top takes its GDS, netlist, SPEF, timing models and constraints together
in place of release 2.1's, since the cells inside differ.

Each instance draws 24.7 mW outside the macros on the workload at TT, 1.6 mW less than release 2.1, and the block's
static drop is 1.04% at most, so the top has its 1.0% of the 2.5% limit back (section Power and static drop). The
mean clock insertion to the registers is 261.2 ps at SS and 176.2 ps at FF, against 255.5 and 175.9 ps in release
2.0, so a top balanced to release 2.0's insertion sees the block's registers 5.7 ps later at SS and 0.3 ps later at
FF.

Release 2.1
-----------

Release 2.1 adds ``ERROR`` bit 2 ``TILE_ABANDONED``, set together with ``ROW_FRAMING`` when a row with ``vu_first``
is taken inside a tile and abandons it, and ``ID`` reads 0x4D58_4303 (interface, section Registers). Release 2.0
reads 0x4D58_4302, and software that finds that version ignores bit 2, which reads 0 there. Nothing else at the
ports or in the registers changes, and throughput and latency are release 2.0's.

The change is made in metal on the release 2.0 layout, from its spare cells, so the outline, pins, pin order, cells
and their places, fill and the base layers are release 2.0's, and only wires and vias on M2 to M7 differ. In run
``release-2.1`` the LEF view's pins were identical to release 2.0's (``make compare-pins``). The hand-off views of
release 2.1 (GDS, netlist, SPEF, timing models and constraints) come from the changed layout (``make views
LAYOUT=eco``), and a top takes them together in place of release 2.0's.

Release 2.0
-----------

Release 2.0 runs ``core_clk`` at 1.25 GHz (800 ps at SS), where releases 1.0 to 1.2 ran at 1.125 GHz (889 ps).
``pclk`` and scan shift stay at 200 MHz. The function is release 1.2's, with ``CONFIG`` and scale rule 1, and ``ID``
reads 0x4D58_4302 as in release 1.2, since the registers are the same. The port budgets are unchanged in
nanoseconds, so the neighbours keep theirs.

The outline, the pin sides and the pin order are those of release 1.2, so a top's floorplan takes either grade. In
run ``release-2.0`` the LEF view's 1,460 pins were identical to release 1.2's in direction, use, layer and shape
(``make compare-pins``), and the LEF file itself is byte for byte release 1.2's. The
layout inside is new, synthesized at 800 ps, and carries spare cells for metal-only changes (design specification,
section Spare cells). The hand-off views of release 2.0 come from the release 2.0 layout, and a top must take its
netlist, SPEF, timing models and GDS together, since the cells inside differ from release 1.2's.

Release 1.2
-----------

Release 1.2 adds the ``CONFIG`` register at 0x024 with its bit ``SCALE_RULE``, which selects for each tile the
scale rule of the other common shared-scale convention (interface, sections Registers and Scale rules). ``ID``
reads 0x4D58_4302, so software can tell release 1.2 from release 1.1 (0x4D58_4301), which has no ``CONFIG`` and
answers 0x024 with ``apb_pslverr``. ``CONFIG`` resets to 0, the rule of release 1.1, and a core reset clears it.
Software that never writes it sees release 1.1's behaviour except for the version.

A write to ``CONFIG`` takes 7 to 9 ``pclk`` cycles, longer than a tile at full rate, so in sustained traffic the
tiles that start during the write take the old or the new rule in order. Software that needs a given tile under a
given rule must write ``CONFIG`` before that tile's row 0 is offered and after the tile before it has started,
which takes a gap in the vector unit's input of about 31 cycles at one write per tile at 1.25 GHz (25 cycles at
release 1.2's 1.125 GHz).

For the top nothing else changes. The pins, their order and shapes, the outline and the LEF are those of release
1.1 (the LEF view is byte for byte release 1.1's), and the clock tree is release 1.1's with 71 flip-flops
more on its leaves. The hand-off views of release 1.2 are those of the changed layout, written at its commit by
``make views LAYOUT=eco`` to ``build/eco/flow/views``, and their port timing is within 2.3 ps of release 1.1's at
every boundary: the least setup margin is on ``fwd_ready`` at SS (114.6 ps) and the least hold margin on the APB outputs
at FF (11.3 ps), in runs ``eco-record`` and ``release-1.2``. A top built against the release 1.1 views must take the release 1.2
netlist, SPEF, timing models and GDS together, since the cells inside the block differ.

Hand-off views
--------------

``make views`` writes the views of the final routed layout to the flow's build folder (``build/flow/views`` by
default), with a manifest of their sha256 sums and the run and commit that made them. ``make check-views`` reads
them back, and times each SDC file with the netlist, the SPEF and the kit's Liberty.

The port budgets count from the mean clock arrival at the block's registers. The project's own constraints find
that reference when they are read, with the sign-off installation's helper, against the built clock tree. The
hand-off files name it instead: each sets the reference of its clock's budgets to the register clock pin that the
sign-off run of the same layout chose as the one nearest the mean at that mode and corner, and a comment beside it
gives the run, the mean and that pin's arrival. Many registers lie within 0.01 ps of the mean midway between early
and late, and their late arrivals differ by up to about 1 ps, so the pin is taken from the sign-off rather than
chosen again. The pin differs between SS and FF, so each mode has a file per corner. Each file ends with
``set_propagated_clock [all_clocks]``, because the clock tree is built.

Read with ``mxc.v`` and ``mxc.spef`` and without the helper, each file is to give the sign-off's worst setup and
hold slack of its mode and corner within 0.5 ps in the open timer (``make check-views``). The check reads the kit's
Liberty as the sign-off does, with the clock gates' falling-arc condition ``(ENA) + (!ENA * SE)`` taken out. With
the kit's files as they are, the open timer passes no rising edge through a clock gate whose SE is held at 1, so in
shift mode the registers behind the 68 gates go untimed: on the release 2.0 views the shift mode at FF then read
hold 10.27 ps against the sign-off's 8.18 ps, and about 18,900 hold checks were missing, with 61 gates at the
time. A top that times the
shift mode in the open timer needs the same copy of the Liberty.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - View
     - File
     - Contents
   * - GDS
     - ``mxc.gds``
     - layout with the kit's cells merged. The nine SRAMs are empty cells of their own names, since the kit's
       fakeram macros have no layout.
   * - LEF
     - ``mxc.lef``
     - outline, pins and obstructions
   * - Liberty
     - ``mxc_SS.lib``, ``mxc_FF.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), one corner a file
   * - Liberty, scan shift
     - ``mxc_shift_SS.lib``, ``mxc_shift_FF.lib``
     - timing models of the scan shift mode at SS and FF, written from the shift constraints
   * - netlist
     - ``mxc.v``
     - final netlist with scan chains, flat
   * - SPEF
     - ``mxc.spef``
     - parasitics extracted from the final DEF with the kit's single RC set and its via resistances, as the sign-off
       extracts them
   * - SDC
     - ``mxc_func_SS.sdc``, ``mxc_func_FF.sdc``, ``mxc_shift_SS.sdc``, ``mxc_shift_FF.sdc``
     - constraints of the function and scan shift modes at each corner, plain SDC that sources no file
   * - manifest
     - ``MANIFEST.txt``
     - run, commit, the sha256 of the final DEF and of every view

Pins
----

Every signal pin is on the die edge. The LEF gives each pin's place, and the order along each edge follows the
bit order of each bus.

.. list-table::
   :header-rows: 1
   :widths: 9 16 46 10 19

   * - Edge
     - Group
     - Signals, in order along the edge
     - Pins
     - Place and layer
   * - north
     - ``vu_``
     - ``vu_valid``, ``vu_ready``, ``vu_first``, ``vu_slot[4:0]``, ``vu_data[511:0]``, west to east
     - 520
     - x 221.1 to 412.9 um, M5
   * - south
     - ``bwd_``
     - ``bwd_req_valid``, ``bwd_req_ready``, ``bwd_req_slot[4:0]``, ``bwd_req_col[4:0]``, ``bwd_rsp_valid``,
       ``bwd_rsp_scale[7:0]``, ``bwd_rsp_codes[127:0]``, west to east
     - 149
     - x 13.6 to 166.0 um, M5
   * - south
     - ``fwd_``
     - ``fwd_valid``, ``fwd_ready``, ``fwd_last``, ``fwd_scale[7:0]``, ``fwd_codes[127:0]``, west to east
     - 139
     - x 384.2 to 413.0 um, M5
   * - west
     - ``dma_`` fill and ``apb_``
     - ``dma_fill_valid``, ``dma_fill_ready``, ``dma_fill_first``, ``dma_fill_last``, ``dma_fill_slot[4:0]``,
       ``dma_fill_data[255:0]``, then ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``,
       ``apb_pslverr``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, south to north
     - 346
     - y 44.2 to 83.7 um, M4 and M6 in turn
   * - west
     - clocks, resets, scan control
     - ``presetn``, ``pclk``, ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``, south to north
     - 6
     - y 41.4 to 43.9 um (``core_clk`` at 42.4 um), M4 and M6 in turn
   * - west
     - ``dma_`` spill and scan data
     - ``dma_spill_req_valid``, ``dma_spill_req_ready``, ``dma_spill_req_slot[4:0]``, ``dma_spill_valid``,
       ``dma_spill_ready``, ``dma_spill_last``, ``dma_spill_data[255:0]``, ``scan_in[15:0]``, ``scan_out[15:0]``,
       south to north
     - 298
     - y 1.6 to 37.0 um, M4 and M6 in turn
   * - all
     -
     -
     - 1,458
     -

The supplies ``VDD`` and ``VSS`` are M9 straps across the full height, 1.6 um wide, alternating every 13.5 um, with
M8 straps of the same width and pitch across the full width beneath them.

Clocks, resets and bring-up
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Port
     - Function mode
     - Notes
   * - ``core_clk``
     - 1.25 GHz
     - 200 MHz in scan shift
   * - ``pclk``
     - 200 MHz, asynchronous to ``core_clk``
     - 200 MHz in scan shift
   * - ``core_rst_n``
     - active low, asynchronous
     - low for at least 16 ``core_clk`` and 6 ``pclk`` cycles, whichever is longer (30 ns at the rated clocks)
   * - ``presetn``
     - active low, asynchronous
     - low for at least 4 ``pclk`` cycles (20 ns)

Both clocks must run while either reset is low. Each reset is taken through a two-stage synchronizer in its own
domain, for assertion as well as release. The domain's handshake outputs fall at the second rising edge after the
pin is first sampled low, and the logic behind them enters reset one edge later. After release the handshake outputs
can rise at the third edge, and the first transfer completes at the fourth edge at the earliest.

To bring the block up, start both clocks, hold both resets for their minimum lengths, and release them in either
order. APB accesses to core registers complete with ``apb_pslverr`` while the core is in reset, so software should
wait for ``STATUS.CORE_READY`` before configuring the core. Either domain can be reset alone later. A core reset
drops the work in flight and leaves the stash contents marked invalid, and the block then discards rows until one
with ``vu_first`` and fill beats until one with ``dma_fill_first``. An APB reset alone leaves the core running. The
Rockslide-MXC interface, section Clocks and resets, states this behaviour in full.

The clock tree inside the block is built from the ``core_clk`` pin, and its mean insertion to the registers is
261.2 ps at SS and 176.2 ps at FF in the sign-off of run ``release-2.2`` (255.5 and 175.9 ps in ``release-2.0``).
The port budgets below count from that mean, so the top must balance the neighbours' clocks to it rather than to
the pin.

Timing at the boundary
----------------------

The budgets belong to the neighbour. The minimum delay is 0 in both directions, so a neighbour's input must hold
until the mean arrival and an output of the block may change from then on.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 44

   * - Interface
     - Clock
     - Outside budget
     - Held by the neighbour
   * - ``vu_``
     - ``core_clk``
     - 400 ps each way
     - vector unit output registers and wire
   * - ``fwd_``
     - ``core_clk``
     - 445 ps each way
     - tensor engine
   * - ``bwd_``
     - ``core_clk``
     - 445 ps each way
     - tensor engine
   * - ``dma_``
     - ``core_clk``
     - 480 ps each way
     - DMA engine and the longer run from it
   * - ``apb_``
     - ``pclk``
     - 2.5 ns each way
     - APB fabric
   * - ``scan_in``, ``scan_out``
     - both, shift mode
     - 2.0 ns each way
     - chip test logic

Every port is registered at the block's edge. ``fwd_ready`` and ``dma_spill_ready`` are the exceptions.
``fwd_ready`` drives the load enable of the forward output register, and ``dma_spill_ready`` the enable of the spill
output register's clock gate, which is checked about 75 ps ahead of the mean (design specification, section Timing
budgets). Both must come from a register in the neighbour and stay within their budgets.

Timing models
-------------

The tables below are release 2.3.1's for ``mxc`` at 800 ps. Setup and hold of an input are the requirements at the
block's pins, so a negative setup means that data may arrive after the clock edge at the pin. Clock-to-output counts
from the clock edge at the pin. Each margin is the worst over the group against its budget, counted from the mean
arrival.

Written by ``scripts/port_timing.tcl`` (``make port-timing``) from the views of run ``release-2.3.1``. Each model of
the functional mode is the only cell of a top, timed at its own corner under the clocks and case analysis of
``constraints/mxc_func.sdc``. Every budget is read from the input and output delays of that file and the files that it
sources, and counts from the mean arrival of its clock at the block's registers, read from the final layout with its
SPEF and without derates.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - FF (ps)
   * - ``core_clk``
     - 260.9
     - 176.0
   * - ``pclk``
     - 52.1
     - 34.1

In this mode these ports have no budget and are not timed here: ``core_rst_n`` (an input delay on ``core_clk`` without
a reference as the start of a maximum delay, ``constraints/mxc_func.sdc`` line 31), ``presetn`` (an input delay on
``pclk`` without a reference as the start of a maximum delay, ``constraints/mxc_func.sdc`` line 32).

Inputs:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ps)
     - Clock
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Setup margin (ps)
     - Hold margin (ps)
   * - vector unit (``vu_*``)
     - 400
     - ``core_clk``
     - SS
     - 0.8
     - 162.6
     - 113.6
     - 62.8
   * -
     -
     -
     - FF
     - -53.2
     - 133.9
     - 248.4
     - 18.1
   * - forward codes (``fwd_ready``)
     - 445
     - ``core_clk``
     - SS
     - -41.8
     - 174.6
     - 105.0
     - 54.4
   * -
     -
     -
     - FF
     - -45.7
     - 137.9
     - 193.3
     - 16.2
   * - backward read (``bwd_*``)
     - 445
     - ``core_clk``
     - SS
     - -33.4
     - 150.2
     - 101.1
     - 76.9
   * -
     -
     -
     - FF
     - -65.3
     - 126.0
     - 215.1
     - 26.8
   * - spill (``dma_spill_*``)
     - 480
     - ``core_clk``
     - SS
     - -62.3
     - 178.5
     - 93.0
     - 46.0
   * -
     -
     -
     - FF
     - -61.6
     - 135.9
     - 176.7
     - 15.8
   * - fill (``dma_fill_*``)
     - 480
     - ``core_clk``
     - SS
     - -60.9
     - 179.5
     - 94.2
     - 46.7
   * -
     -
     -
     - FF
     - -79.3
     - 140.3
     - 192.8
     - 12.3
   * - APB (``apb_*``)
     - 2500
     - ``pclk``
     - SS
     - 79.5
     - 9.1
     - 2338.8
     - 38.5
   * -
     -
     -
     - FF
     - 28.3
     - 11.6
     - 2406.1
     - 15.8
   * - scan chain 15 (``scan_in[15]``)
     - 400
     - ``pclk``
     - SS
     - 64.2
     - -9.1
     - 4457.2
     - 46.3
   * -
     -
     -
     - FF
     - 22.2
     - 6.4
     - 4516.8
     - 15.6
   * - scan chains 0 to 14 (``scan_in[14:0]``)
     - 400
     - ``core_clk``
     - SS
     - -11.6
     - 160.9
     - 126.1
     - 62.8
   * -
     -
     -
     - FF
     - -55.0
     - 128.6
     - 250.8
     - 22.6

Outputs:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ps)
     - Clock
     - Corner
     - Clock-to-output max (ps)
     - Clock-to-output min (ps)
     - Setup margin (ps)
     - Hold margin (ps)
   * - vector unit (``vu_ready``)
     - 400
     - ``core_clk``
     - SS
     - 473.7
     - 401.9
     - 130.2
     - 136.0
   * -
     -
     -
     - FF
     - 289.9
     - 250.4
     - 241.9
     - 65.6
   * - forward codes (``fwd_*``)
     - 445
     - ``core_clk``
     - SS
     - 447.1
     - 325.0
     - 111.8
     - 59.2
   * -
     -
     -
     - FF
     - 280.8
     - 212.1
     - 206.0
     - 27.3
   * - backward read (``bwd_*``)
     - 445
     - ``core_clk``
     - SS
     - 445.7
     - 339.9
     - 113.2
     - 74.0
   * -
     -
     -
     - FF
     - 266.8
     - 210.1
     - 220.0
     - 25.3
   * - spill (``dma_spill_*``)
     - 480
     - ``core_clk``
     - SS
     - 427.6
     - 337.3
     - 96.4
     - 71.4
   * -
     -
     -
     - FF
     - 258.3
     - 210.6
     - 193.5
     - 25.8
   * - fill (``dma_fill_ready``)
     - 480
     - ``core_clk``
     - SS
     - 420.4
     - 359.7
     - 103.5
     - 93.9
   * -
     -
     -
     - FF
     - 264.3
     - 227.8
     - 187.5
     - 42.9
   * - APB (``apb_*``)
     - 2500
     - ``pclk``
     - SS
     - 252.0
     - 171.4
     - 2265.3
     - 113.0
   * -
     -
     -
     - FF
     - 133.9
     - 95.3
     - 2368.6
     - 54.0
   * - scan chain 15 (``scan_out[15]``)
     - 400
     - ``pclk``
     - SS
     - 208.2
     - 177.6
     - 4409.0
     - 119.1
   * -
     -
     -
     - FF
     - 108.9
     - 94.2
     - 4493.6
     - 52.8
   * - scan chains 0 to 14 (``scan_out[14:0]``)
     - 400
     - ``core_clk``
     - SS
     - 489.1
     - 364.0
     - 114.8
     - 98.1
   * -
     -
     -
     - FF
     - 305.8
     - 227.8
     - 226.0
     - 43.0

The scan shift models hold the scan ports and the reset inputs to their 2000 ps budgets of the shift constraints,
and the functional groups to the same budgets as in the functional mode, which leave them more than 4,200 ps of
setup at the 5 ns shift period and the same hold margins as above. In run ``release-2.3.1``:

.. list-table::
   :header-rows: 1

   * - Group
     - Side
     - Setup margin at SS (ps)
     - Hold margin at SS (ps)
     - Setup margin at FF (ps)
     - Hold margin at FF (ps)
   * - scan chain 15 (``scan_in[15]``)
     - input
     - 2857.2
     - 46.3
     - 2916.8
     - 15.6
   * - scan chains 0 to 14 (``scan_in[14:0]``)
     - input
     - 2726.1
     - 62.8
     - 2850.8
     - 22.6
   * - core reset (``core_rst_n``)
     - input
     - 2315.5
     - 66.0
     - 2594.0
     - 28.6
   * - APB reset (``presetn``)
     - input
     - 2781.2
     - 41.3
     - 2871.8
     - 13.4
   * - scan chain 15 (``scan_out[15]``)
     - output
     - 2809.0
     - 119.1
     - 2893.6
     - 52.8
   * - scan chains 0 to 14 (``scan_out[14:0]``)
     - output
     - 2714.8
     - 98.1
     - 2826.0
     - 43.0

The model writer applies the constraints' derates to the input checks but leaves them out of every clock-to-output
arc, so the views are written with each output's arcs scaled by that output's own ratio of arrival with and without
derates, early and late, taken in the session that writes the model (release 1.0.1). The writer's setup and hold
tables follow the data input's transition only at their own columns, 40 ps apart at 60 ps and 80 ps apart at
120 ps, and its setup tables rose too little even there. Each setup and hold table is therefore rebuilt on 16 data
transitions from 0 to 160 ps and at 320 ps, from its column at 0 ps and the change of that input's slack measured in
the same session. The reset inputs keep the writer's hold tables, since the constraints remove that check and the
writer, which leaves out exceptions with ``-to``, keeps it. A top therefore sees a hold check there that the
block's own constraints do not make.

``make model-flat`` compares each model with flat timing of ``mxc.v`` and ``mxc.spef`` at its corner and in its
mode, port by port, and fails where a model is optimistic by more than 1 ps or pessimistic by more than 10 ps, over
data input transitions of 10, 20, 40, 80 and 160 ps, clock port transitions of 10, 20, 40 and 70 ps and output
loads of 1, 3, 6 and 12 fF, each axis swept with the others at 20 ps and 3 fF, with the two far corners and eight
points between these values. The range over which the models hold is where flat timing keeps the constraints'
transition limits:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port
     - Limit of the constraints
     - ``mxc``
     - ``mxc_tall``
   * - data input transition
     - 160 ps
     - at most 145 ps
     - at most 129 ps
   * - clock port transition
     - 70 ps
     - at most 55 ps (56 ps at SS)
     - at most 60 ps (61 ps at SS)
   * - output load
     - (none)
     - at most 11.0 fF at SS, 12 fF at FF
     - 12 fF

A 160 ps data edge or a 70 ps clock edge at a port is over the limit by the time it reaches the first cell, since
the port's own wire slows it: at ``mxc`` the APB input buffer of ``apb_pwdata[8]`` then sees 174.2 ps and the
``core_clk`` root buffer 83.9 ps, and at 12 fF the spill data outputs reach 171.9 ps at SS. These points lie
outside the block's range and are not compared. The models are compared at the edges above instead. Within the
range the models lie within -0.4 and +0.7 ps of flat timing at ``mxc`` (the derivative's figures are in section
`Derivative mxc_tall (release 2.3)`_). A difference is the model's figure less the flat one, positive where the
model is pessimistic, and each cell gives the lowest and highest over the group's ports, rise and fall, and the
points compared, in run ``release-2.3.1``. Functional mode:

.. list-table::
   :header-rows: 1

   * - Group
     - Inputs
     - Outputs
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock-to-output max (ps)
     - Clock-to-output min (ps)
   * - vector unit
     - 519
     - 1
     - SS
     - 0.0 to 0.2
     - -0.3 to 0.0
     - 0.0 to 0.6
     - 0.0 to 0.5
   * -
     -
     -
     - FF
     - 0.0 to 0.2
     - -0.2 to 0.0
     - 0.0 to 0.4
     - 0.0 to 0.4
   * - forward codes
     - 1
     - 138
     - SS
     - 0.0 to 0.2
     - -0.3 to 0.0
     - -0.3 to 0.6
     - 0.0 to 0.7
   * -
     -
     -
     - FF
     - 0.0 to 0.2
     - -0.2 to 0.0
     - -0.1 to 0.5
     - 0.0 to 0.4
   * - backward read
     - 11
     - 138
     - SS
     - 0.0 to 0.2
     - -0.3 to 0.0
     - -0.2 to 0.6
     - 0.0 to 0.6
   * -
     -
     -
     - FF
     - 0.0 to 0.2
     - -0.2 to 0.0
     - -0.1 to 0.4
     - 0.0 to 0.4
   * - spill
     - 7
     - 259
     - SS
     - 0.0 to 0.2
     - -0.3 to 0.0
     - -0.2 to 0.6
     - 0.0 to 0.6
   * -
     -
     -
     - FF
     - 0.0 to 0.2
     - -0.2 to 0.0
     - -0.1 to 0.4
     - 0.0 to 0.4
   * - fill
     - 264
     - 1
     - SS
     - -0.1 to 0.2
     - -0.3 to 0.1
     - 0.0 to 0.6
     - 0.0 to 0.5
   * -
     -
     -
     - FF
     - -0.1 to 0.2
     - -0.2 to 0.1
     - 0.1 to 0.4
     - 0.0 to 0.3
   * - APB
     - 47
     - 34
     - SS
     - -0.3 to 0.0
     - -0.1 to 0.3
     - -0.4 to 0.2
     - 0.0 to 0.5
   * -
     -
     -
     - FF
     - -0.2 to 0.0
     - 0.0 to 0.2
     - -0.3 to 0.1
     - 0.0 to 0.3
   * - scan
     - 16
     - 16
     - SS
     - 0.0 to 0.2
     - -0.3 to 0.0
     - 0.0 to 0.7
     - 0.0 to 0.6
   * -
     -
     -
     - FF
     - 0.0 to 0.2
     - -0.2 to 0.0
     - -0.1 to 0.6
     - 0.0 to 0.4
   * - reset inputs
     - 2
     - 0
     - SS
     - -0.1 to 0.2
     - -0.3 to 0.2
     - none
     - none
   * -
     -
     -
     - FF
     - 0.0 to 0.1
     - -0.2 to 0.1
     - none
     - none

Scan shift mode:

.. list-table::
   :header-rows: 1

   * - Group
     - Inputs
     - Outputs
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock-to-output max (ps)
     - Clock-to-output min (ps)
   * - vector unit
     - 519
     - 1
     - SS
     - 0.0 to 0.2
     - -0.3 to 0.0
     - 0.0 to 0.6
     - 0.0 to 0.5
   * -
     -
     -
     - FF
     - 0.0 to 0.2
     - -0.2 to 0.0
     - 0.0 to 0.4
     - 0.0 to 0.4
   * - forward codes
     - 1
     - 138
     - SS
     - 0.0 to 0.2
     - -0.3 to 0.0
     - -0.3 to 0.6
     - 0.0 to 0.7
   * -
     -
     -
     - FF
     - 0.0 to 0.2
     - -0.2 to 0.0
     - -0.1 to 0.5
     - 0.0 to 0.4
   * - backward read
     - 11
     - 138
     - SS
     - 0.0 to 0.2
     - -0.3 to 0.0
     - -0.2 to 0.6
     - 0.0 to 0.6
   * -
     -
     -
     - FF
     - 0.0 to 0.2
     - -0.2 to 0.0
     - -0.1 to 0.4
     - 0.0 to 0.4
   * - spill
     - 7
     - 259
     - SS
     - 0.0 to 0.2
     - -0.3 to 0.0
     - -0.2 to 0.6
     - 0.0 to 0.6
   * -
     -
     -
     - FF
     - 0.0 to 0.2
     - -0.2 to 0.0
     - -0.1 to 0.4
     - 0.0 to 0.4
   * - fill
     - 264
     - 1
     - SS
     - -0.1 to 0.2
     - -0.3 to 0.1
     - 0.0 to 0.6
     - 0.0 to 0.5
   * -
     -
     -
     - FF
     - -0.1 to 0.2
     - -0.2 to 0.1
     - 0.1 to 0.4
     - 0.0 to 0.3
   * - APB
     - 47
     - 34
     - SS
     - -0.3 to 0.0
     - -0.1 to 0.3
     - -0.4 to 0.2
     - 0.0 to 0.5
   * -
     -
     -
     - FF
     - -0.2 to 0.0
     - 0.0 to 0.2
     - -0.3 to 0.1
     - 0.0 to 0.3
   * - scan
     - 16
     - 16
     - SS
     - 0.0 to 0.2
     - -0.3 to 0.0
     - 0.0 to 0.7
     - 0.0 to 0.6
   * -
     -
     -
     - FF
     - 0.0 to 0.2
     - -0.2 to 0.0
     - -0.1 to 0.6
     - 0.0 to 0.4
   * - reset inputs
     - 2
     - 0
     - SS
     - 0.0 to 0.2
     - -0.3 to 0.0
     - none
     - none
   * -
     -
     -
     - FF
     - 0.0 to 0.2
     - -0.2 to 0.0
     - none
     - none

Scan
----

The block has 16 scan chains of SDFH flip-flops, stitched along the clock tree so that neighbours share a leaf.
Chains 0 to 14 hold the ``core_clk`` flip-flops, within 5% of each other, and chain 15 holds the ``pclk``
flip-flops, so no chain mixes clocks and no lockup latch is needed. Release 2.2 has 724 to 726 flip-flops on each
core chain and 122 on chain 15 (run ``release-2.2``). The spare flip-flops are in no chain. Both ends of every core
chain lie in the western third of the strip. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Shift holds ``scan_en`` and
``scan_mode`` at 1, which bypasses the reset synchronizers so that both resets act from their pins, and runs both
clocks at 200 MHz. SDFH has only an inverted output, so each chain inverts at every stage, and a chain of odd length
returns its input inverted. In function mode both are 0. Capture is not constrained or tested by the project. The
flip-flops of the two reset synchronizers are kept out of the chains.

Power and static drop
---------------------

Each instance draws 88.9 mW at TT on the bench's sustained workload at 1.25 GHz, 24.7 mW of it outside the macros,
in run ``release-2.2`` (release 2.1: 90.5 and 26.3 mW). The macros' 64.1 mW are estimates, since the macros have no
power views. Each counts at its Liberty power plus 4.45 mW for a tile-buffer macro, 3.34 mW for a stash bank and
1.12 mW for the scale bank, the estimates of the design specification (section Power grid) scaled with the access
rate to 1.25 GHz. A top's drop analysis should take the macros the same way. The 48 instances together draw 4.27 W.

The limit on static drop, 2.5% of the supply on each rail, is shared between the levels, since their drops add.
Release 2.2 takes 1.5% (10.5 mV at 0.70 V) of it for the block and leaves the top 1.0% (7 mV), as releases 1.0 to
1.2 did. Releases 2.0 and 2.1 took 1.6% and left the top 0.9%. The block's own drop, measured as the sign-off
measures it, from its M9 straps held at the supply along their whole length, is 0.98% (6.9 mV) on VDD, worst at a
tile-buffer macro, and 1.04% (7.3 mV) on VSS, worst at a leaf clock buffer, in run ``release-2.2``. In release 2.1 it
was 1.50% and 1.37%, worst at the scale bank, whose grid release 2.2 strengthens.

The top's grid, from the bumps to the block's M9 straps, must keep within its 1.0%, and it must feed each of the
block's M9 straps at points at most 10 um apart along its length. The drop along a strap between two feed points is
the top's, since the block's figure holds the straps at the supply: at the block's power each strap draws about
50 uA per um of its length, and at 0.25 ohm/um it drops 0.16 mV (0.022%) between feed points 10 um apart and
0.63 mV (0.09%) at 20 um (design specification, section Power grid). A strap fed at one end alone would add several
tens of millivolts.

Placing the instances
---------------------

An instance can be placed R0 or MY. MY keeps the vector unit to the north and the tensor engine to the south and
puts the DMA, APB, clock and scan pins on the east side. Mirroring in y (MX) would swap the vector unit and the
tensor engine edges, and turning the block is not foreseen. The block's rows stand 1.08 um inside its edge on every
side; a halo of 1.08 um around it keeps the top's cells off the pins, so that the top can reach each pin on its
own layer from outside. The block uses M1 to M7 for signals and M8 and M9 for its supply straps, so the top routes
no signal across it, and its own M8 and M9 grid must join the block's straps rather than cross them with other
nets.

Stash-bank memory layout
------------------------

The four stash banks (``fakeram_256x128``) are placed turned, with their pins along a long edge. The kit's abstract
covers the pins with its M4 obstruction and draws M4 supply stripes 48 nm behind the pin edge, and no via that the
technology allows reaches such a pin without entering the obstruction. The layout therefore reads a copy of the
abstract whose M4 obstruction and supply stripes stand 120 nm back from the pin edge. With the kit's own abstract the
same layout shows 3,046 router violations on M4, all within 60 nm of a bank's pin edge. The memory that replaces the
kit's abstract must keep a strip 120 nm deep along its whole 84.0 um pin edge free of its own M4 other than the
signal pins, with its supply stripes ending 120 nm from the edge. M1 to M3 may stay obstructed and M5 and above open,
as in the kit's abstract. The block's metal in the strip is the V4 vias on the pins with their M4 covers, and M4 wires
on the pin track.

Known weaknesses
----------------

- Paths into and out of the SRAMs, and the macros' share of the power and the static drop, are estimates, since the
  kit's macros have typical-only timing views and no power views.
- The stash banks were laid out against a changed abstract (section Stash-bank memory layout).
- Hold at FF has 9.8 ps of margin inside the block in run ``release-2.2``. No top of this block has been timed flat,
  so a top should time hold across the boundary with the block's netlist and SPEF.
- One mutant of the sign-off's draw (the scale-bank enable stuck at 1) survives. A proof shows that it changes no
  handshake or status output and no data output while its valid is high, and assertions in the RTL catch it in
  simulation. Its spill data differs while ``dma_spill_valid`` is low after a reset.
- The RTL carries concurrent assertions, which Yosys reads only with ``read_slang --ignore-assertions``.
- The timing models hold over the ports' range in section Timing models, which ends below the constraints'
  transition limits. They were compared with flat timing one axis at a time about the centre, with the far corners,
  by arrival times and checks alone, and by the timer that wrote them. There is no TT model.
- Capture mode of the scan chains has no constraints and no test.
- The synchronizers have no MTBF figure, since the kit gives no resolution time constant for its flip-flops.
