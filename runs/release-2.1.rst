Release 2.1
===========

Release 2.1 adds ``ERROR`` bit 2 ``TILE_ABANDONED`` and ``ID`` version 0x03 as a metal-only change on the release
2.0 layout, from the spare cells that release 2.0 placed.

The sign-off's rtl check of release 2.0
---------------------------------------

Before the change, the ``rtl`` check of release 2.0 was read again. Its ``points.txt`` of run ``release-2.0`` lists
the 15 bits of ``u_row_quant.stage2_max`` as unmatched and one register on each side without a partner:

.. code-block:: text

   unmatched registers u_row_quant.stage2_max[0]
   ...
   only in the final netlist: u_row_quant.stage1_max[0][14]
   only in the RTL: u_row_quant.stage1_max[119]

``stage1_max`` is an array of eight 15-bit words, so ``stage1_max[119]`` of the flattened RTL is word 0, bit 14, the
same register. The check reads the final netlist flat and proves it with its own solver, whose log shows only the
command line. The cone of ``u_row_quant.stage1_max[0][14]`` was compared in the final netlists of runs ``grade-a``
(``rtl`` passed) and ``release-2.0`` (``rtl`` failed), which come from the same synthesized netlist:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Side
     - ``grade-a``
     - ``release-2.0``
   * - Cell, clock
     - SDFHx1_ASAP7_75t_R on ``clknet_leaf_0__12622_``
     - the same
   * - D
     - ``_20236_`` from AO221 ``_40868_``, whose cone starts at ``u_in_stage.row_group[0].head[14]`` and
       ``head[30]``
     - the same cells and nets, two buffers of repair renamed
   * - SE
     - ``net1699``, the scan-enable tree
     - the same
   * - SI
     - ``rebuffer11941`` (BUFx2) from QN of ``stage1_max[0][10]``
     - ``rebuffer15170`` (INVx1) from ``_18684_``, the output of the logic's inverter ``_39316_`` on QN of
       ``stage1_max[0][6]``: the chain order changed, and setup repair took the hop through a functional inverter
   * - QN and its loads
     - ``_01916_``: INVx2 ``_39460_`` of the logic, and ``scan_repeater9816`` to the next chain stage
     - ``_01916_``: ``_39460_``, and SI of ``stage1_max[0][13]`` directly

The flip-flop, its D cone, clock, scan enable and output polarity are the same in both. It differs only on the scan
side, which the check holds off (``scan_en`` = 0), and a scan hop through a functional inverter is a legal netlist
that the scan shift of every chain passes. The cause therefore does not lie in the netlist or the flow, no release
2.0.1 was made, and the row stays in ``signoff/pending`` with this reading. In the change's own sign-off the ``rtl``
check passed on the changed layout, whose netlist has the same flip-flop with the same cones, against the patched
RTL (runs ``eco-lt`` and ``release-2.1``).

The change
----------

The RTL patch (``eco/patches/10-rtl.patch``) registers ``row_framing_error && running`` as ``tile_abandoned`` in the
input stage and ORs it into ``ERROR`` bit 2 at the edge at which ``row_framing_seen`` sets bit 0. The connections
are written by hand in ``eco/tile_abandoned.tcl``. Every net that they read was found from a register name of the
release 2.0 netlist, directly or by stepping from a register pin to the driving gate's named input, each step
checked against the gate's master:

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Signal
     - Net
     - Found as
   * - ``~row_framing_error``, ``~running``, ``~hold_wdata[2]``
     - ``_10984_``, ``_10798_``, ``_06451_``
     - QN of the registers
   * - core reset, true and inverted
     - ``net6974``, ``net6981``
     - pin B of ``row_framing_seen``'s NOR2, then its buffer and inverter tree, the net nearest the spare
   * - ``~(write to ERROR)``
     - ``_26475_``
     - pin B3 of ``error[0]``'s OA331
   * - ``~fire``, ``~(index == ERROR)`` as two terms
     - ``net10570``, ``_26068_``, ``net9961``
     - pins A, B and C of that OR4
   * - APB read load, ``ID`` read term
     - ``_32743_``, ``_26002_``
     - pin A2 of ``apb_prdata[0]``'s AO22, pin A2 of ``apb_prdata[1]``'s AO332
   * - the D nets of ``apb_prdata[0]`` and ``core_rdata[2]``
     - ``_26000_``, ``_26094_``
     - moved to the inputs of the new AO22s, whose outputs take the D pins
   * - clocks
     - ``clknet_leaf_31_core_clk``, ``clknet_leaf_50_core_clk``
     - CLK of ``row_framing_error`` and of ``error[0]``, both ungated

Each new gate and flip-flop took the nearest free spare of its kind to the cell it feeds:

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 42

   * - Function
     - Spare
     - Farthest driver
     - Connection
   * - ``tile_abandoned``
     - ``spare_07_flop``
     - 49.1 um
     - D from the AO22, CLK on leaf 31, stitched between ``u_transpose.pair_first`` and ``pair_second``
   * - its D
     - ``spare_07_ao22``, ``spare_07_nor2``
     - 10.5, 52.9 um
     - NOR2 of ``~row_framing_error`` and ``~running``, AND with ``~reset`` (AO22, B pins tied)
   * - its QN to ``ERROR``
     - ``spare_07_buf``
     - 2.2 um
     - see review row V1
   * - ``running`` brought over 198 um
     - ``spare_28_buf``, ``spare_22_buf``, ``spare_13_buf``
     - 13.7, 79.1, 80.6 um
     - three buffers in a row
   * - ``ERROR`` bit 2
     - ``spare_02_flop``
     - 15.2 um
     - CLK on leaf 50, stitched between ``u_apb_regs.scale_rule`` and ``error[1]``
   * - its D
     - ``spare_02_aoi22``, ``spare_02_oai22``, ``spare_02_inv0``
     - 53.8, 10.0, 0.5 um
     - AOI22(reset, reset, ``~tile_abandoned``, OAI22(bit 2, bit 2, ``~hold_wdata[2]``, ``~write``))
   * - ``ID`` bit 0
     - ``spare_02_ao22``
     - 23.7 um
     - old D OR (load AND ``ID`` read)
   * - read-back into ``core_rdata[2]``
     - ``spare_01_ao22``, ``spare_01_nor2``, ``spare_01_aoi22``
     - 22.6, 16.2, 26.1 um
     - old D OR (``index == ERROR`` AND ``fire`` AND bit 2)

Fifteen of the 414 spares are taken from six groups (01, 02, 07, 13, 22 and 28), 43 pins moved and 15 nets added.
The two scan hops lengthen chains 0 and 6 from 726 to 727 stages, at stages 608 and 626, and make both inverting.
``make check-spares`` reads 15 spares taken and 399 free, every standard cell within 26.62 um of a group centre and
within 50.61 um of one of the 40 groups left whole.

The routing stage unwired the 25 nets that had wires and whose pins changed and routed them and the 15 new nets
again. The router left no violation after three passes and found no antenna violation. Against the start's DEF,
``make eco-report`` finds every one of the start's 128,909 cells (fill and taps included) in the same place with
the same master, and 30 nets rerouted besides the 15 new ones (0.06% of 47,251), which the sign-off counts as 45
nets rerouted against the change's goal of at most 230. Of the 30, 25 changed pins and 5 are neighbours that the
router moved (``_20220_``, ``_22003_``, ``net6684``, the gated clock leaf ``clknet_leaf_0__12664_`` and
``clknet_leaf_49_core_clk``). The wire of the changed nets by layer, before and after:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Before (um)
     - 95.8
     - 212.3
     - 167.0
     - 139.0
     - 126.0
     - 78.1
   * - After (um)
     - 236.5
     - 315.1
     - 265.1
     - 264.1
     - 250.4
     - 42.9

Vias change on V1 to V6, so the masks of M2 to M7 and V1 to V6 change. M1, M8, M9 and every base layer stay. In
run ``release-2.1`` the change's stages took 0.6 s to connect, 1.4 s to route and 15.6 s for the final report and
GDS, against 199 s for release 2.0's flow from the floorplan to the final database and 221 s from an empty build
folder, at eight threads. The changed DEF (sha256 9d91070d...) was the same as in the runs before it.

New paths
---------

Setup at SS and hold at FF through every pin that the change connected, by the router's timer with the flow's
extraction (``make eco-timing``), against the 12 ps hold margin:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup at SS, func (ps)
     - Hold at FF (ps)
   * - ``spare_07_flop/D`` (``tile_abandoned``)
     - +369.2
     - +72.2
   * - ``spare_07_flop/SI``, ``pair_second/SI``
     - shift +4,803.8, +4,849.9
     - +41.3, +27.2
   * - ``spare_02_flop/D`` (bit 2)
     - +453.3
     - +60.2
   * - ``spare_02_flop/SI``, ``error[1]/SI``
     - shift +4,814.8, +4,822.0
     - +37.3, +34.6
   * - ``apb_prdata[0]/D``
     - +502.5
     - +73.2
   * - ``core_rdata[2]/D``
     - +304.3
     - +68.6

No hop fell under the margin, so no spare was taken as padding. In the sign-off the worst shift setup, +324.4 ps,
is the ``pclk`` to ``core_clk`` bound of 800 ps from ``hold_index[0]`` into ``core_rdata[2]`` through the new
read-back AO22, 57 ps of it in that gate. Hold at FF reads 8.0 ps against release 2.0's 8.2 ps on the same
fill-port path, whose capture clock leaf the router moved.

The first layout of the change drove the ``tile_abandoned`` net from the spare flop alone, and the sign-off's
``electrical`` check failed on it at SS (run ``eco-lt``):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 286 s
         fail slew/func/SS: 3 pins over; worst spare_02_aoi22/B1 0.2011 ns (at most 0.16), u_transpose.pair_second$_DFF_P_/SI 0.199 ns (at most 0.16)

Group 07's buffer now drives the run to ``ERROR`` (run ``eco-el``: ``electrical`` 13 of 13).

Tests
-----

The patched bench runs the cases of the change request in the twelve runs of the locked bench (``tb/README.rst``
in the patched copy). It ran in a worktree of 409a4e9 with the three patches: every run passed on the
patched RTL (run ``tb21-bench``) and failed on the release 2.0 RTL, only on ``ID`` and bit 2 (run
``tb21-on-r20``). A replay of the bench's ``ERROR`` reads through the patched model compared 262 values of
``TILE_ABANDONED`` and passed, and failed with the release 2.0 model. The gate-level bench on the changed netlist,
with these cases, passed in the sign-off's ``gatesim`` check (24 of 24). The mutants of the patched RTL left the same
survivor as release 2.0 (29 of 30, 20 of 20); only one mutant of three draws touches ``tile_abandoned``, and it was
caught, so the mutant check says little about the new bit.

``make eco-equivalence`` proves the changed netlist equal to the patched RTL with scan held off, after naming the two
spare flops after their RTL registers in the proof's copy. Without the names the checker found no partner for them
and gave no answer after 1,200 s. ``make eco-equivalence-bad`` moves ``spare_01_aoi22/B1`` from bit 2 to
``tile_abandoned`` and the proof fails:

.. code-block:: text

   equivalence: equivalent, 6_final.v against the RTL
   netlist edit: spare_01_aoi22/B1 moved from eco_error2 to eco_abandoned
   equivalence: not equivalent, 6_final_bad.v against the RTL

Release run
-----------

Run ``release-2.1`` built commit d883260 in a fresh clone with an empty build folder at eight threads:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make views check-views port-timing model-flat LAYOUT=eco THREADS=8
   make compare-pins LAYOUT=eco REFERENCE_LEF=<release-2.0 views>/mxc.lef
   make power-split LAYOUT=eco; make power-split LAYOUT=base; make layout-picture LAYOUT=eco THREADS=8

The flow rebuilt release 2.0's final DEF (sha256 8b3dfab4..., run ``release-2.0``'s), and the change gave the
changed DEF 9d91070d... ``make signoff`` took 2,703 s, both sign-off runs and the own checks of both layouts
included, and the whole run 2,909 s. The make target ends with status 2, because release 2.0's configuration fails.
The sign-off's last lines:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 716 s
         note: 1 registers of the RTL have no partner: u_row_quant.stage1_max[119]
         note: 1 registers of the final netlist have no partner: u_row_quant.stage1_max[0][14]
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL mxc (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       8 of 8 items passed
         note: clock_tree: frozen.except allows 2 changes
   PASS  rtl          6 of 6 items passed, 816 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

A first start of the run, at 5bd505d, stopped short of a verdict for the change: ``make signoff`` built the changed
layout but not the patched copy's synthesized netlist, which the change's ``size``, ``equiv`` and ``gatesim``
checks read, since only the working tree had made it by hand. ``make eco`` now makes it (d883260). Every other check
of that start passed, on the same two DEFs, and its view checks gave the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``release-2.0``)
     - Release 2.1 (``release-2.1``)
   * - Setup at SS, TT, FF (ps)
     - +69.7, +142.0, +173.0
     - +70.9, +141.4, +172.7
   * - Hold at SS, FF, both modes (ps)
     - +30.4, +8.2
     - +30.4, +8.0
   * - Shift setup at SS (ps)
     - +333.3
     - +324.4
   * - Tracker loop at SS (ps)
     - +152.7
     - +152.7
   * - Power on the workload, outside the macros (mW)
     - 90.48, 26.32
     - 90.49, 26.33
   * - Clock network, flip-flops, logic (mW)
     - 5.86, 12.71, 7.75
     - 5.86, 12.72, 7.75
   * - Static drop, VDD
     - 1.50%
     - 1.50%
   * - Clock insertion, skew, SRAMs, port registers at SS (ps)
     - 281.8, 15.4, 11.9, 10.4
     - 281.9, 15.4, 12.0, 10.4
   * - Placed cells, cell area, wire
     - 44,951, 7,125.4 um2, 466,878 um
     - 44,951, 7,125.4 um2, 467,434 um
   * - Scan chains
     - 724 to 726, 122
     - 724 to 727, 122
   * - Spares
     - 414 free, reach 26.62 um
     - 15 taken, 399 free; 26.62 um, 50.61 um to a whole group
   * - Coverage, mutants
     - 99.73%, 99.33%; 29/30, 20/20
     - 99.73%, 99.34%; 29/30, 20/20

The views of the changed layout (``LAYOUT=eco``) pass every check: the four hand-off constraint files give the
sign-off's worst setup and hold to 0.00 ps (``make check-views``, which reads the Liberty as the sign-off does),
the port timing meets every budget at SS and FF, the models lie within -0.4 and +0.5 ps of flat timing, and the
LEF's 1,460 pins are identical to release 2.0's (``make compare-pins``); the LEF file is byte for byte release
2.0's (sha256 eaae6f34...).

.. code-block:: text

   handoff mxc_func_SS.sdc: reads without the helper, no warning; setup +70.91 ps (sign-off +70.91), hold +30.39 ps (sign-off +30.39)
   handoff mxc_func_FF.sdc: reads without the helper, no warning; setup +172.73 ps (sign-off +172.73), hold +7.98 ps (sign-off +7.98)
   handoff mxc_shift_SS.sdc: reads without the helper, no warning; setup +324.39 ps (sign-off +324.39), hold +30.39 ps (sign-off +30.39)
   handoff mxc_shift_FF.sdc: reads without the helper, no warning; setup +557.37 ps (sign-off +557.37), hold +7.98 ps (sign-off +7.98)
   views in /work/release21/build/eco/flow/views: PASS
   PASS pins: size 415.152 x 85.32, 1460 pins identical

Failed or not checked
---------------------

- Release 2.0's configuration fails the sign-off's ``rtl`` check as before, listed in ``signoff/pending``.
- The stage pads no short hop on its own; none fell under the margin. The bench's same-cycle rule is checked only
  against ``ROW_FRAMING`` (patched ``tb/README.rst``), and only one mutant touches the new bit.
- The register-file corner lies 50.6 um from the nearest whole spare group after the change, and no limit is set
  for the reach of the groups left whole.
- The new-path figures of ``make eco-timing`` are the router's timer with the flow's extraction, not the
  sign-off's; the sign-off's slack and electrical checks passed on the same layout.
- The sign-off's gate-level bench ran the patched bench on the changed netlist, so the cases with the DMA idle and
  with ``fwd_ready`` stalls ran there at gate level, without delays.
