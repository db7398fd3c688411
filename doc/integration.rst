Rockslide-MXC integration notes
===============================

Rockslide-MXC (``mxc``) is a hardened, flat ASAP7 block that quantizes BF16 activation tiles into MX FP4 with
``core_clk`` at 1.25 GHz (800 ps). The die carries 48 instances, one beside each tensor-core cluster. Each instance
sits between its cluster's vector unit, along the block's north edge, and its tensor engine, along the south edge,
and the DMA engine and the APB fabric reach it from the west. The east edge has no pins.

The block is delivered at two levels, which lay out the same netlist. The level ``mxc`` is the 5:1 strip of 415.152 x
85.320 um (35,420.8 um2), whose outline was frozen at RTL freeze (aefb550). The derivative ``mxc_tall`` is 325.728 x
108.540 um, for a die whose clusters leave the block a shorter edge (section `Derivative mxc_tall`_). Both carry the
cell name ``mxc``, so a die takes one level or the other. This is release 2.4.2, commit d959bfa, and its figures come
from the release run ``release-2.4.2`` (run record Release 2.4.2) unless another run is named. Its layout of ``mxc`` is
release 2.4's, rebuilt to the same final DEF with the same sign-off figures, so a figure of ``mxc`` that names run
``release-2.4`` holds for it too. The ports and registers are specified in the Rockslide-MXC interface, and the budgets
and the physical design in the Rockslide-MXC design specification.

Hand-off views
--------------

``make views`` writes the views of a level's final routed layout to ``build/flow/views`` for ``mxc``, and with
``LEVEL=mxc_tall`` to ``build/flow-tall/views``. Only the file names carry the level's name. The GDS cell, the LEF
macro, the Liberty cell, the netlist module and the SPEF design are ``mxc`` at both levels.

==============  ======================  ==========================  ==================================================
View            ``mxc``                 ``mxc_tall``                Contents
==============  ======================  ==========================  ==================================================
GDS             ``mxc.gds``             ``mxc_tall.gds``            layout with the kit's cells merged, and the nine
                                                                    SRAMs as empty cells of their own names, since the
                                                                    kit's fakeram macros have no layout
LEF             ``mxc.lef``             ``mxc_tall.lef``            outline, pins and obstructions
Liberty         ``mxc_SS.lib``,         ``mxc_tall_SS.lib``,        models of the functional mode at SS (0.63 V, 100
                ``mxc_FF.lib``          ``mxc_tall_FF.lib``         C) and FF (0.77 V, 0 C), one corner a file, each a
                                                                    library of the file's name
Liberty, shift  ``mxc_shift_SS.lib``,   ``mxc_tall_shift_SS.lib``,  models of the scan shift mode at SS and FF
                ``mxc_shift_FF.lib``    ``mxc_tall_shift_FF.lib``
netlist         ``mxc.v``               ``mxc_tall.v``              final netlist with scan chains, flat
SPEF            ``mxc.spef``            ``mxc_tall.spef``           parasitics of the final DEF, extracted as the
                                                                    sign-off extracts them, with the kit's single RC
                                                                    set and its via resistances
SDC             ``mxc_func_SS.sdc``,    ``mxc_tall_func_SS.sdc``,   constraints of each mode at each corner, plain SDC
                ``mxc_func_FF.sdc``,    ``mxc_tall_func_FF.sdc``,   that sources no file
                ``mxc_shift_SS.sdc``,   ``mxc_tall_shift_SS.sdc``,
                ``mxc_shift_FF.sdc``    ``mxc_tall_shift_FF.sdc``
manifest        ``MANIFEST.txt``        ``MANIFEST.txt``            run, commit, and the sha256 of the final DEF and
                                                                    of every view
==============  ======================  ==========================  ==================================================

The port budgets count from the mean clock arrival at the block's registers. The project's own constraints find
that reference with the sign-off installation's helper when they are read, and the hand-off files name it instead.
Each file sets the reference of its clock's budgets to the register clock pin that the sign-off run of the same
layout chose as the one nearest the mean at that mode and corner, and a comment beside it gives the run, the mean
and that pin's arrival. The pin is taken from the sign-off rather than chosen again, because the constraints read
alone can choose another pin, which the comment also names. How closely the registers gather around the mean, and how
far their late arrivals differ, was not measured. The pin differs between SS and FF, so each mode has a file per
corner. Each file ends with ``set_propagated_clock [all_clocks]``, because the clock tree is built.

``make check-views`` reads the views back against the netlist, the pins and the manifest, and times each SDC file
with the netlist, the SPEF and the kit's Liberty in the open timer without the helper. Each file must give the
sign-off's worst setup and hold slack of its mode and corner within 0.5 ps. In run ``release-2.4.2`` the four files
of each level give them within 0.01 ps.

The check reads the kit's Liberty as the sign-off does, with the clock gates' falling-arc condition
``(ENA) + (!ENA * SE)`` taken out. With the kit's files as they are, the open timer passes no rising edge through a
clock gate whose SE is held at 1, so in shift mode the registers behind the block's 68 clock gates go untimed (run
``release-2.0``, on a layout with 61 gates, read hold at FF 10.27 ps against the sign-off's 8.18 ps that way). A top
that times the shift mode in the open timer needs the same copy of the Liberty.

Pins
----

Every signal pin of ``mxc`` is on the die edge. The LEF gives each pin's place, and the order along each edge
follows the bit order of each bus.

=====  ====================  ==================================================  =====  ==========================
Edge   Group                 Signals, in order along the edge                    Pins   Place and layer
=====  ====================  ==================================================  =====  ==========================
north  ``vu_``               ``vu_valid``, ``vu_ready``, ``vu_first``,           520    x 221.1 to 412.9 um, M5
                             ``vu_slot[4:0]``, ``vu_data[511:0]``, west to east
south  ``bwd_``              ``bwd_req_valid``, ``bwd_req_ready``,               149    x 13.6 to 166.0 um, M5
                             ``bwd_req_slot[4:0]``, ``bwd_req_col[4:0]``,
                             ``bwd_rsp_valid``, ``bwd_rsp_scale[7:0]``,
                             ``bwd_rsp_codes[127:0]``, west to east
south  ``fwd_``              ``fwd_valid``, ``fwd_ready``, ``fwd_last``,         139    x 384.2 to 413.0 um, M5
                             ``fwd_scale[7:0]``, ``fwd_codes[127:0]``, west to
                             east
west   ``dma_`` fill and     ``dma_fill_valid``, ``dma_fill_ready``,             346    y 44.2 to 83.7 um, M4 and
       ``apb_``              ``dma_fill_first``, ``dma_fill_last``,                     M6 in turn
                             ``dma_fill_slot[4:0]``, ``dma_fill_data[255:0]``,
                             then ``apb_psel``, ``apb_penable``,
                             ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``,
                             ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
                             ``apb_prdata[31:0]``, south to north
west   clocks, resets, scan  ``presetn``, ``pclk``, ``core_clk``,                6      y 41.4 to 43.9 um
       control               ``core_rst_n``, ``scan_en``, ``scan_mode``, south          (``core_clk`` at 42.4 um),
                             to north                                                   M4 and M6 in turn
west   ``dma_`` spill and    ``dma_spill_req_valid``, ``dma_spill_req_ready``,   298    y 1.6 to 41.1 um, M4 and
       scan data             ``dma_spill_req_slot[4:0]``, ``dma_spill_valid``,          M6 in turn
                             ``dma_spill_ready``, ``dma_spill_last``,
                             ``dma_spill_data[255:0]``, ``scan_in[15:0]``,
                             ``scan_out[15:0]``, south to north
all                                                                              1,458
=====  ====================  ==================================================  =====  ==========================

The supplies ``VDD`` and ``VSS`` are M9 straps across the full height, 1.6 um wide, alternating every 13.5 um, with
M8 straps of the same width and pitch across the full width beneath them.

Clocks, resets and bring-up
---------------------------

==============  ======================================  ========================================================
Port            Function mode                           Notes
==============  ======================================  ========================================================
``core_clk``    1.25 GHz                                200 MHz in scan shift
``pclk``        200 MHz, asynchronous to ``core_clk``   200 MHz in scan shift
``core_rst_n``  active low, asynchronous                low for at least 16 ``core_clk`` and 6 ``pclk`` cycles,
                                                        whichever is longer (30 ns at the rated clocks)
``presetn``     active low, asynchronous                low for at least 4 ``pclk`` cycles (20 ns)
==============  ======================================  ========================================================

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

A write to ``CONFIG`` takes 7 to 9 ``pclk`` cycles, longer than a tile at full rate, so in sustained traffic the
tiles that start during the write take the old or the new scale rule in order. Software that needs a given tile
under a given rule must write ``CONFIG`` before that tile's row 0 is offered and after the tile before it has
started, which takes a gap of about 31 cycles in the vector unit's input at one write per tile (interface, section
Scale rules).

The clock tree inside the block is built from the ``core_clk`` pin. At ``mxc`` its mean insertion to the registers
is 257.5 ps at SS and 172.1 ps at FF in the sign-off of run ``release-2.4``, 3.7 and 4.1 ps earlier than in release
2.3.1, whose layout release 2.4 replaces. The derivative's figures are in section
`Derivative mxc_tall`_. The port budgets below count from that mean, so the top must balance the neighbours' clocks
to it rather than to the pin.

Timing at the boundary
----------------------

The budgets belong to the neighbour. The minimum delay is 0 in both directions, so a neighbour's input must hold
until the mean arrival and an output of the block may change from then on.

=========================  ================  ===============  ======================================
Interface                  Clock             Outside budget   Held by the neighbour
=========================  ================  ===============  ======================================
``vu_``                    ``core_clk``      400 ps each way  vector unit output registers and wire
``fwd_``                   ``core_clk``      445 ps each way  tensor engine
``bwd_``                   ``core_clk``      445 ps each way  tensor engine
``dma_``                   ``core_clk``      480 ps each way  DMA engine and the longer run from it
``apb_``                   ``pclk``          2.5 ns each way  APB fabric
``scan_in``, ``scan_out``  both, shift mode  2.0 ns each way  chip test logic
=========================  ================  ===============  ======================================

Every port is registered at the block's edge except ``fwd_ready`` and ``dma_spill_ready``. ``fwd_ready`` drives the
load enable of the forward output register, and ``dma_spill_ready`` the enable of the spill output register's clock
gate, which is checked at the gate's own clock pin, estimated at about 75 ps ahead of the mean at SS (design
specification, section Timing budgets). Both must come from a register in the neighbour and stay within their
budgets.

Timing models
-------------

Each level's views carry models of the functional and the scan shift mode at SS and FF. Setup and hold of an input
are the requirements at the block's pins, so a negative setup means that data may arrive after the clock edge at the
pin. Clock-to-output counts from the clock edge at the pin.

``make model-flat`` compares each model, port by port, rise and fall, with flat timing of the hand-off netlist and
SPEF at its corner and in its mode, and fails where a model is optimistic by more than 1 ps or pessimistic by more
than 10 ps. A difference is the model's figure less the flat one, positive where the model is pessimistic. The grid
takes data input transitions of 10, 20, 40, 80 and 160 ps, clock port transitions of 10, 20, 40 and 70 ps and output
loads of 1, 3, 6 and 12 fF, each axis swept with the others at 20 ps and 3 fF, with the two far corners and eight
points between these values (run record Timing models over a grid, section The check).

The models hold over the range in which flat timing keeps the constraints' transition limits, and the check compares
them at the edges of that range and at the far corner that the edges make. At ``mxc`` the range reaches 144 ps at the
data inputs at both corners, 60 ps at the clock ports at SS and 59 ps at FF, and the full 12 fF of output load,
against the constraints' limits of 160 ps and 70 ps. A 160 ps data edge or a 70 ps clock edge at a port is over the
limit by the time it reaches the first cell, since the port's own wire slows it. The input buffer ``input106`` then
sees 175.3 ps and the ``core_clk`` root buffer 79.8 ps at SS. These points lie outside the block's range and are not
compared.

Within the range the models of ``mxc`` lie within -0.4 and +0.7 ps of flat timing, and the two modes give the same
worst figures. The worst over every compared point, in ps, with the port and edge:

======  ============================================  ============================================
Corner  Lowest                                        Highest
======  ============================================  ============================================
SS      -0.4, ``dma_spill_data[1]`` fall, data 20     +0.7, ``bwd_rsp_codes[28]`` fall, data 10
        ps, clock 10 ps                               ps, clock 20 ps
FF      -0.3, ``apb_prdata[24]`` fall, load 12 fF     +0.5, ``bwd_rsp_codes[35]`` fall, data 10
                                                      ps, clock 20 ps
======  ============================================  ============================================

The range of ``mxc_tall`` reaches 159 ps at the data inputs at SS and 158 ps at FF, 63 ps at the clock ports at SS and
62 ps at FF, and the full 12 fF of output load at both corners. Each data input's first stage, but for the two that case
analysis holds, stands within 12.5 um of its pin, so a 160 ps data edge is over the limit only at the first stage itself
(``input113/A`` at 161.0 ps at SS). A 70 ps clock edge reaches 76.4 ps at the ``pclk`` root buffer, 44 um from its pin.
``make model-flat`` fails where a level's range falls below these figures or those of ``mxc`` above. Within the range
the models of ``mxc_tall`` lie within -0.2 and +0.5 ps of flat timing, and the two modes give the same worst figures:

======  ============================================  ============================================
Corner  Lowest                                        Highest
======  ============================================  ============================================
SS      -0.2, ``vu_data[58]`` rise, clock 15 ps       +0.5, ``dma_spill_data[184]`` fall, data 10
                                                      ps
FF      -0.1, ``dma_fill_data[4]`` fall, clock 15     +0.5, ``fwd_codes[3]`` fall, load 1 fF
        ps
======  ============================================  ============================================

``make port-timing`` times each model as the only cell of a top at its own corner, under the clocks and case
analysis of its mode's constraints (``constraints/mxc_func.sdc`` or ``constraints/mxc_shift.sdc``), and holds every
port group to the input and output delays of those files. Each margin is the worst over the group against its
budget, counted from the mean arrival of its clock at the block's registers, which the check reads again from the
final layout with its SPEF and without derates. That mean is 257.1 ps at SS and 171.9 ps at FF for ``core_clk`` and
52.0 and 33.9 ps for ``pclk`` at ``mxc``, and 229.2, 152.2, 60.7 and 38.7 ps at ``mxc_tall``. Every budget of both
modes is met at both levels, and the least margins of each level and mode are these:

============  ==========  ===================================  ==============================
Level         Mode        Least setup margin                   Least hold margin
============  ==========  ===================================  ==============================
``mxc``       functional  90.9 ps, spill outputs at SS         11.2 ps, APB inputs at FF
``mxc``       scan shift  2274.0 ps, APB outputs at SS         11.2 ps, APB inputs at FF
``mxc_tall``  functional  77.1 ps, fill inputs at SS           14.0 ps, fill inputs at FF
``mxc_tall``  scan shift  2302.6 ps, APB outputs at SS         10.6 ps, ``core_rst_n`` at FF
============  ==========  ===================================  ==============================

The functional models of ``mxc`` by group, in ps at SS / FF:

=================  ======  ============  =============  =============  ===============  ===========
Inputs             Budget  Clock         Setup          Hold           Setup margin     Hold margin
=================  ======  ============  =============  =============  ===============  ===========
``vu_*``           400     ``core_clk``  -4.8 / -53.1   155.2 / 125.9  120.7 / 251.5    69.3 / 23.3
``fwd_ready``      445     ``core_clk``  -31.7 / -42.5  172.9 / 126.6  99.0 / 194.4     52.4 / 23.6
``bwd_*``          445     ``core_clk``  -54.6 / -74.4  149.3 / 128.5  124.5 / 227.9    74.2 / 20.5
``dma_spill_*``    480     ``core_clk``  -64.7 / -62.4  169.1 / 133.9  97.8 / 180.4     54.4 / 15.0
``dma_fill_*``     480     ``core_clk``  -61.0 / -76.1  173.6 / 138.6  96.7 / 194.1     52.5 / 11.6
``apb_*``          2500    ``pclk``      81.7 / 28.9    12.4 / 14.3    2338.3 / 2405.2  31.6 / 11.2
``scan_in[15]``    400     ``pclk``      73.3 / 22.8    -16.4 / 5.2    4448.6 / 4516.7  53.0 / 16.4
``scan_in[14:0]``  400     ``core_clk``  -19.0 / -57.6  184.9 / 135.8  134.8 / 256.4    37.7 / 12.7
=================  ======  ============  =============  =============  ===============  ===========

==================  ======  ============  ===================  ===================  ===============  ============
Outputs             Budget  Clock         Clock-to-output max  Clock-to-output min  Setup margin     Hold margin
==================  ======  ============  ===================  ===================  ===============  ============
``vu_ready``        400     ``core_clk``  492.1 / 295.5        413.5 / 253.6        110.7 / 233.5    149.2 / 72.0
``fwd_*``           445     ``core_clk``  441.6 / 274.0        323.8 / 209.9        116.2 / 210.0    59.5 / 28.3
``bwd_*``           445     ``core_clk``  447.0 / 268.7        350.3 / 218.4        110.8 / 215.4    86.0 / 36.8
``dma_spill_*``     480     ``core_clk``  431.9 / 259.2        339.3 / 210.0        90.9 / 189.8     74.9 / 28.4
``dma_fill_ready``  480     ``core_clk``  421.7 / 259.9        359.8 / 224.0        101.1 / 189.1    95.5 / 42.3
``apb_*``           2500    ``pclk``      242.8 / 131.9        169.0 / 94.5         2274.0 / 2370.3  111.0 / 53.5
``scan_out[15]``    400     ``pclk``      233.9 / 124.1        198.3 / 106.1        4382.9 / 4478.0  140.3 / 65.2
``scan_out[14:0]``  400     ``core_clk``  485.7 / 297.2        361.7 / 219.5        117.0 / 231.8    97.4 / 37.9
==================  ======  ============  ===================  ===================  ===============  ============

In the functional mode the reset inputs have no budget and are not timed here, since ``constraints/mxc_func.sdc``
gives the ``core_rst_n`` input on ``core_clk`` and the ``presetn`` input on ``pclk`` an input delay without a
reference, only as the start of the maximum delay to its synchronizer.

The model writer applies the constraints' derates to the input checks but leaves them out of every clock-to-output
arc, so each output's arcs are scaled by that output's own ratio of arrival with and without derates, early and
late, taken in the session that writes the model. The writer's setup and hold tables follow the data transition
only at their own columns, 40 ps apart around 60 ps and 80 ps apart around 120 ps, and the change between columns
is not linear.
Each setup and hold table is therefore rebuilt on 16 data transitions from 0 to 160 ps and at 320 ps, from its
column at 0 ps and the change of that input's slack measured in the same session. The reset inputs keep the
writer's hold tables, since the constraints remove that check and the writer, which leaves out exceptions with
``-to``, keeps it. A top therefore sees a hold check on ``core_rst_n`` and ``presetn`` that the block's own
constraints do not make.

The scan shift models are written from ``constraints/mxc_shift.sdc`` with the same derating and rebuilt tables. In
release 2.3.1 their tables equalled the functional ones to 0.02 ps except at the two reset inputs, which act on the
registers directly with ``scan_mode`` at 1, and at ``core_clk`` (run record Timing models over a grid), which was not
measured again on release 2.4's views. They hold the scan ports and the reset inputs to the 2000 ps budgets of the
shift constraints and the functional groups to their functional budgets, which leaves the ``core_clk`` groups more
than 4,200 ps of setup at the 5 ns shift period and every functional group the hold margins above. The scan ports
and reset inputs of ``mxc`` in that mode, in ps at SS / FF:

==================  ======  ============  ===============  ============
Port                Budget  Clock         Setup margin     Hold margin
==================  ======  ============  ===============  ============
``scan_in[15]``     2000    ``pclk``      2848.6 / 2916.7  53.0 / 16.4
``scan_in[14:0]``   2000    ``core_clk``  2734.8 / 2856.4  37.7 / 12.7
``core_rst_n``      2000    ``core_clk``  2398.8 / 2639.3  57.2 / 20.8
``presetn``         2000    ``pclk``      2780.8 / 2871.5  42.8 / 14.9
``scan_out[15]``    2000    ``pclk``      2782.9 / 2878.0  140.3 / 65.2
``scan_out[14:0]``  2000    ``core_clk``  2717.0 / 2831.8  97.4 / 37.9
==================  ======  ============  ===============  ============

Scan
----

The block has 16 scan chains of SDFH flip-flops, stitched along the clock tree so that neighbours share a leaf. Chains 0
to 14 hold the ``core_clk`` flip-flops, within 5% of each other, and chain 15 holds the ``pclk`` flip-flops, so no chain
mixes clocks and no lockup latch is needed. The core chains hold 724 to 726 flip-flops at both
levels, and chain 15 holds 122 at both. The spare flip-flops and the flip-flops of the two reset
synchronizers are in no chain. Both ends of every core chain lie in the western third of the block. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. SDFH has only an inverted output, so each chain inverts at every stage, and a chain
of odd length returns its input inverted.

Shift holds ``scan_en`` and ``scan_mode`` at 1, which bypasses the reset synchronizers so that both resets act from
their pins, and runs both clocks at 200 MHz. In function mode both are 0. Capture is not constrained or tested by
the project.

Power and static drop
---------------------

Each instance of ``mxc`` draws 88.5 mW at TT on the bench's sustained workload at 1.25 GHz, 24.3 mW of it outside
the macros, in run ``release-2.4``. The macros' 64.2 mW are
estimates, since the macros have no power views. Each counts at its Liberty power plus 4.45 mW for a tile-buffer
macro, 3.34 mW for a stash bank and 1.12 mW for the scale bank, the estimates of the design specification (section
Power grid) scaled with the access rate to 1.25 GHz. A top's drop analysis should take the macros the same way. The
48 instances together draw 4.25 W.

The limit on static drop, 2.5% of the supply on each rail, is shared between the levels, since their drops add. The
block takes 1.5% (10.5 mV at 0.70 V) of it and leaves the top 1.0% (7 mV). The block's own drop, measured as the
sign-off measures it, from its M9 straps held at the supply along their whole length, is 0.99% (6.9 mV) on VDD and
0.96% (6.7 mV) on VSS, both worst at a tile-buffer macro, in run ``release-2.4``.

The top's grid, from the bumps to the block's M9 straps, must keep within its 1.0%, and it must feed each of the
block's M9 straps at points at most 10 um apart along its length. The drop along a strap between two feed points is
the top's, since the block's figure holds the straps at the supply. At the block's power each strap draws about
50 uA per um of its length, and at 0.25 ohm/um it drops 0.16 mV (0.022%) between feed points 10 um apart and
0.63 mV (0.09%) at 20 um (design specification, section Power grid). A strap fed at one end alone would add several
tens of millivolts.

Placing the instances
---------------------

An instance can be placed R0 or MY. MY keeps the vector unit to the north and the tensor engine to the south and
puts the DMA, APB, clock and scan pins on the east side. Mirroring in y (MX) would swap the vector unit and the
tensor engine edges, and turning the block is not foreseen. The block's rows stand 1.08 um inside its edge on every
side, and a halo of 1.08 um around it keeps the top's cells off the pins, so that the top can reach each pin on its
own layer from outside. The block uses M1 to M7 for signals and M8 and M9 for its supply straps, so the top routes
no signal across it, and its own M8 and M9 grid must join the block's straps rather than cross them with other
nets.

Stash-bank memory layout
------------------------

The four stash banks (``fakeram_256x128``) of ``mxc`` are placed turned, with their pins along a long edge. The kit's
abstract covers the pins with its M4 obstruction and draws M4 supply stripes 48 nm behind the pin edge, and no via that
the technology allows reaches such a pin without entering the obstruction. The layout therefore reads a copy of the
abstract whose M4 obstruction and supply stripes stand 120 nm back from the pin edge. Read with the kit's own abstract,
a layout of the flow at df4871a, built before release 1.0, failed the sign-off's routing check with 3,046 violations on
M4, all within 60 nm of a bank's pin edge (run ``h3-kit-bank``, run record Stash bank abstract, section Sign-off with
the kit's abstract). The memory that replaces the kit's abstract must keep a strip 120 nm deep along its whole 84.0 um
pin edge free of its own M4 other than the signal pins, with its supply stripes ending 120 nm from the edge. M1 to M3
may stay obstructed and M5 and above open, as in the kit's abstract. The block's metal in the strip is the V4 vias on
the pins with their M4 covers, and M4 wires on the pin track.

Derivative mxc_tall
-------------------

The derivative ``mxc_tall`` lays out the same netlist in a 3:1 outline of 325.728 x 108.540 um (35,354.5 um2), with
release 2.2's function (``ID`` reads 0x4D58_4303), clocks, modes, port budgets, throughput and latency. Its zones
keep the strip's order from west to east, with the stash in the western third and the tile buffer east of it (design
specification, section Zones of the derivative). Its view files are listed in section `Hand-off views`_, and its
instances are placed as section `Placing the instances`_ describes.

The pin sides, the order along each edge and the layers are release 2.0's, which ``make compare-pins ORDER=1``
checked against release 2.0's LEF in run ``release-2.3``, so the top routes the same buses in the same order, and
only the places differ. Each group lists its signals in the order of section `Pins`_, and the pitch is the group's
length over its pin count.

=====  ============================  ==============  =====  ==========================================  ==========
Edge   Group                         Layers          Pins   Pin centres (um)                            Pitch (um)
=====  ============================  ==============  =====  ==========================================  ==========
north  ``vu_``                       M5              520    x 131.676 to 323.484                        0.370
south  ``bwd_``                      M5              149    x 13.356 to 101.820                         0.598
south  ``fwd_``                      M5              139    x 294.732 to 323.532                        0.209
west   ``dma_`` spill and scan data  M4, M6 in turn  298    y 1.644 to 52.688                           0.172
west   clocks, resets, scan control  M4, M6 in turn  6      y 53.004 to 55.504 (``core_clk`` at         0.500
                                                            54.012)
west   ``dma_`` fill and ``apb_``    M4, M6 in turn  346    y 55.836 to 106.896                         0.148
=====  ============================  ==============  =====  ==========================================  ==========

The supplies are 24 M9 straps of each net across the full height, 1.6 um wide, each net every 13.5 um, with M8
straps of the same width and pitch across the full width beneath them. The top feeds each M9 strap at points at most
10 um apart, as for ``mxc``.

The four stash banks stand upright (R180 and MX) on the kit's own abstract. Every bank pin net is routed with no
router violation, and the sign-off's routing, macros and DRC checks pass (runs ``tall-2`` and ``tall-s2``), so the
pin-edge requirement of section `Stash-bank memory layout`_ does not apply to this level.

The clock tree is built from the ``core_clk`` pin at mid-height of the west edge. Its mean insertion to the
registers is 229.5 ps at SS and 152.4 ps at FF in the sign-off of run ``release-2.4.2``, 0.9 and 0.8 ps earlier than
in release 2.4.1, whose derivative release 2.4.2 replaces. The derivative is about 90 um shorter than the strip, so a
top that takes it sees the block's registers clocked 28.0 ps earlier at SS and 19.7 ps earlier at FF than with
``mxc``, and balances its own tree to the level that it takes.

In run ``release-2.4.2`` power outside the macros is 25.07 mW on the workload at TT, and the block's static drop is
1.11% on VDD and 1.20% on VSS, both at the scale bank and within the block's goal of 1.35%, so the top keeps its
1.0% as for ``mxc``. The stash banks read 0.47 to 0.53% and the tile buffer 0.87 to 0.97% (run ``tall-probe1``, the
same grid). Its models' port timing and their comparison with flat timing are given beside those of ``mxc`` in
section `Timing models`_.

.. image:: layout_tall.png
   :width: 80%

Changes by release
------------------

The figures of each row are those of the release's own run, named after it (``release-1.0`` and so on). Power is
that outside the macros on the workload at TT, and the drop is the block's worst rail, followed by the split of the
2.5% limit between the block and the top, which is an allocation and not a measurement. A top takes the GDS, netlist,
SPEF, timing models and constraints of one release together, since the cells inside differ from one layout to the
next.

.. list-table::
   :header-rows: 1
   :widths: 10 17 13 26 12 10 12

   * - Release
     - Function, ``ID``
     - Clock
     - Layout and views
     - LEF
     - Mean insertion, SS / FF
     - Power, drop, block's and top's shares
   * - 1.0, 73221c1
     - first release, 0x4D58_4301
     - 1.125 GHz (889 ps), ``pclk`` and shift 200 MHz
     - first layout, SPEF from the router's extraction, one SDC a mode, no derates in the models' output arcs
     - ``eaae6f34...``
     - 262.8 / 179.8 ps
     - 24.71 mW, 1.36%, 1.5% / 1.0%
   * - 1.0.1, 8cf435d
     - 1.0's
     - 1.0's
     - 1.0's layout. SPEF from the sign-off's extractor, SDC per mode and corner, output arcs derated, setup tables
       rebuilt
     - the same
     - 1.0's
     - 1.0's
   * - 1.1, e20a8b5
     - 1.0's
     - 1.0's
     - new layout that recovers area and power from hold repair (chains stitched again along the tree, delay
       cells, RVT flip-flops)
     - the same
     - 261.6 ps at SS
     - 23.28 mW, 1.36%, 1.5% / 1.0%
   * - 1.2, d2ad340
     - ``CONFIG`` at 0x024 with scale rule 1, 0x4D58_4302
     - 1.0's
     - engineering change on 1.1's layout, views with ``LAYOUT=eco``
     - the same
     - 1.1's tree, 71 flip-flops more on its leaves
     - 23.35 mW, 1.36%, 1.5% / 1.0%
   * - 2.0, 2a1c924
     - 1.2's
     - 1.25 GHz (800 ps), port budgets the same in ns
     - new layout at 800 ps with spare cells
     - the same
     - 255.5 / 175.9 ps
     - 26.32 mW, 1.50%, 1.6% / 0.9%
   * - 2.1, d883260
     - ``ERROR`` bit 2 ``TILE_ABANDONED``, 0x4D58_4303
     - 2.0's
     - metal-only change on 2.0's layout (M2 to M7, V1 to V6), views with ``LAYOUT=eco``
     - the same
     - 2.0's tree
     - 26.33 mW, 1.50%, 1.6% / 0.9%
   * - 2.2, b51928d
     - 2.1's
     - 2.0's
     - new layout, seven more clock gates and a grid of its own over the scale bank
     - the same
     - 261.2 / 176.2 ps, 5.7 / 0.3 ps later than 2.0
     - 24.72 mW, 1.04%, 1.5% / 1.0%
   * - 2.3, d31af9f
     - 2.2's
     - 2.0's
     - ``mxc`` is 2.2's layout, rebuilt. Adds ``mxc_tall`` in a 3:1 outline
     - the same, and ``b615ef2c...`` for ``mxc_tall``
     - ``mxc_tall`` 216.2 / 144.1 ps
     - ``mxc_tall`` 24.41 mW, 1.20%, 1.5% / 1.0%
   * - 2.3.1, 1cf5209
     - 2.2's
     - 2.0's
     - 2.3's layouts. Adds scan shift models, and the setup and hold tables are rebuilt on 16 data transitions
     - the same at both levels
     - 2.3's
     - 2.3's
   * - 2.4, 0f8d36c
     - 2.2's, with a core-register read across a core reset mended
     - 2.0's
     - new layouts of both levels
     - the same at both levels
     - 257.5 / 172.1 ps, ``mxc_tall`` 229.9 / 152.8 ps
     - 24.30 mW, 0.99%, ``mxc_tall`` 24.90 mW, 1.20%, 1.5% / 1.0%
   * - 2.4.1, de59c8d
     - 2.4's
     - 2.0's
     - ``mxc`` is 2.4's layout, rebuilt. New layout of ``mxc_tall`` with two clock tree nets split
     - the same at both levels
     - 2.4's, ``mxc_tall`` 230.4 / 153.2 ps
     - 2.4's, ``mxc_tall`` 24.93 mW, 1.20%, 1.5% / 1.0%
   * - 2.4.2, d959bfa
     - 2.4's
     - 2.0's
     - ``mxc`` is 2.4's layout, rebuilt. New layout of ``mxc_tall`` with each port's own stage at its pin, so that its
       models hold up to 158 ps of data edge and 12 fF of load
     - the same at both levels
     - 2.4's, ``mxc_tall`` 229.5 / 152.4 ps
     - 2.4's, ``mxc_tall`` 25.07 mW, 1.20%, 1.5% / 1.0%

Software tells the releases apart by ``ID`` (interface, section Registers). Version 0x03 has ``ERROR`` bit 2
``TILE_ABANDONED``, set together with ``ROW_FRAMING`` when a row with ``vu_first`` is taken inside a tile and
abandons it. Version 0x02 reads that bit as 0, and software that finds it ignores the bit. Version 0x01 has no
``CONFIG`` and answers 0x024 with ``apb_pslverr``. ``CONFIG`` resets to 0, the one rule of releases 1.0 to 1.1, and
a core reset clears it, so software that never writes it sees the scale rule of those releases.

Known weaknesses
----------------

- The derivative's register skew at SS is 29.0 ps against the plan's 30 ps, and the sign-off's clock skew figure
  there is 33.4 ps.
- Paths into and out of the SRAMs, and the macros' share of the power and the static drop, are estimates, since the
  kit's macros have typical-only timing views and no power views.
- The stash banks of ``mxc`` were laid out against a changed abstract (section `Stash-bank memory layout`_).
- Hold at FF has 8.6 ps of margin inside ``mxc`` and 7.2 ps inside ``mxc_tall`` in the sign-off of run
  ``release-2.4.2``. No top of this block has been timed flat, so a top should time hold across the boundary with
  the block's netlist and SPEF.
- One mutant of the sign-off's draw (the scale-bank enable stuck at 1) survives at both levels in run
  ``release-2.4``. A proof shows that it changes no handshake or status output and no data output while its valid
  is high, and assertions in the RTL catch it in simulation. Its spill data differs while ``dma_spill_valid`` is low
  after a reset.
- The RTL carries concurrent assertions, which Yosys reads only with ``read_slang --ignore-assertions``.
- The timing models hold over the ports' range in section `Timing models`_, which ends below the constraints'
  transition limits: at the data inputs at 144 ps at ``mxc`` and 158 ps at ``mxc_tall``, at the clock ports at 59
  to 63 ps, where the clock's own pin wire slows the edge to the root buffer. The models of both levels were compared with flat timing one axis at a time about the
  centre, with the far corners and the edge corner, by arrival times and checks alone, and by the timer that wrote
  them (runs ``release-2.4`` and ``release-2.4.2``). There is no TT model.
- Capture mode of the scan chains has no constraints and no test.
- The synchronizers have no MTBF figure, since the kit gives no resolution time constant for its flip-flops.
