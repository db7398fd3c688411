Release 2.0
===========

Release 2.0 is the 1.25 GHz speed grade: release 1.2's function, folded into the main tree, on a new layout at a
core clock of 800 ps with spare cells (run record Speed grade 1.25 GHz). Run ``release-2.0`` built it from commit
2a1c924 in a fresh clone with an empty build folder, at eight threads:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make views RUN_NAME=release-2.0 THREADS=8
   make check-views THREADS=8
   make port-timing THREADS=8
   make model-flat THREADS=8
   make compare-pins REFERENCE_LEF=<views of run release-1.2>/mxc.lef
   make power-split
   make layout-picture THREADS=8

It took 1,409 s to the end of ``make signoff`` and 1,600 s in all. The final DEF is byte for byte
that of run ``grade-b`` (sha256 8b3dfab4...), which wrote the figures of ``runs/signoff.csv``.

Two earlier starts of the release did not finish. The first, at 7c50ab6, passed the sign-off as this run did, but
its hand-off constraints chose their port budgets' reference pin apart from the sign-off's, so ``make check-views``
read the fill-port input path 1.05 ps away from the sign-off (fixed in b7316c9). The second, at b7316c9, stopped at
the sign-off, whose output folder held files written by the first start's stopped processes; and its views showed
that ``make port-timing`` could not read the core period, which the functional clock now takes from its own
constraints file (fixed in 2a1c924).

Sign-off
--------

The sign-off command gave SIGNOFF FAIL under the release bars, with every check but ``rtl`` passing, ``record`` 18
of 18 against run ``grade-b`` and ``goals`` 6 of 6:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 543 s
         fail registers: 15 of 11004 registers' next states differ from the RTL: u_row_quant.stage2_max[0], ... [open: tool: ...]
         note: 1 registers of the RTL have no partner: u_row_quant.stage1_max[119]
         note: 1 registers of the final netlist have no partner: u_row_quant.stage1_max[0][14]
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL mxc (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

The ``rtl`` failure is the one listed in ``signoff/pending`` as a fault of the command (run record Speed grade
1.25 GHz, section Spare cells and synchronizers). The release bars allow no open item, so the verdict is FAIL and
not OPEN. ``make equivalence-final``, which stands in for the check, passed in the same run.

Figures of the run, equal to run ``grade-b``'s: setup at SS +69.7 ps, TT +142.0 ps, FF +173.0 ps; hold at SS
+30.4 ps and at FF +8.2 ps in both modes; shift setup at SS +333.3 ps; 90.48 mW on the workload, 26.32 mW of it
outside the macros (goal 26.5 mW); static drop 1.50% (10.5 mV) on VDD and 1.37% on VSS; 44,951 placed cells,
7,125.4 um2; lines 99.73% and branches 99.33%; 29 of 30 and 20 of 20 mutants caught.

Own checks
----------

Every own check of ``make signoff`` passed:

.. code-block:: text

   tracker loop: worst setup slack 152.7 ps at the slow corner with derates, 480 endpoints
   pass  core_clk insertion 281.8 ps at u_transpose.g_slice[0].codes[50]$_DFF_P_/CLK, limit 300.0 ps at SS
   pass  core_clk register skew 15.4 ps, limit 30.0 ps at SS
   pass  core_clk clock slew 53.5 ps at clkbuf_leaf_0__12643_/A, limit 60.0 ps at TT
   pass  SLVT 10.2% of cells, limit 28.0%
   pass hold buffers: 4054 in all, 57 on scan inputs, limits total 5000, scan 500
   scan shift: PASS, 16 chains of 122 to 726 stages
   reset check: PASS, 8 handshake outputs known from edge 2 of the reset and 11 control outputs known from release to 200 pclk cycles after it
   PASS spares: groups 46, cells 414, share 0.92%, every standard cell within 26.62 um of a group centre
   equivalence: equivalent, 6_final.v against the RTL

The clock reports passed at SS, TT and FF in both modes, and so did the clock routing report.

Views
-----

``make check-views`` failed on one of its items. The views read back against the netlist, the pin plan and the
manifest, and the models loaded in the timer. Three of the four hand-off constraint files, read with ``mxc.v`` and
``mxc.spef`` in the open timer without the helper, gave the sign-off's worst setup and hold to 0.02 ps; the shift
mode at FF did not:

.. code-block:: text

   handoff mxc_func_SS.sdc: reads without the helper, no warning; setup +69.71 ps (sign-off +69.71), hold +30.40 ps (sign-off +30.40)
   handoff mxc_func_FF.sdc: reads without the helper, no warning; setup +172.98 ps (sign-off +172.98), hold +8.18 ps (sign-off +8.18)
   handoff mxc_shift_SS.sdc: reads without the helper, no warning; setup +333.33 ps (sign-off +333.33), hold +30.40 ps (sign-off +30.40)
   FAIL handoff mxc_shift_FF.sdc: hold slack 10.27 ps, sign-off 8.18 ps, 2.10 ps apart

The sign-off's worst shift hold at FF is the fill input ``dma_fill_data[136]`` into the D pin of
``u_dma_port.fill_port_data[136]``, 8.18 ps, the same path as in the functional mode. The router's timer, reading
the final database with the same hand-off file and SPEF, gives that path and 8.18 ps too. Reading the hand-off
netlist, the open timer and OpenROAD both find no path from that input at all with ``scan_en`` held at 1, so the
D-pin checks of the scan flip-flops drop out of the shift mode and the worst hold becomes 10.27 ps on another path.
The constraints are the same in both readings. The check stays failing and is listed.

A later reading found another cause. The D pins keep their unconditional hold arc in every reading, but the open
timer passes no rising edge through the kit's clock gates once SE is held at 1, since their falling arc's condition
``(ENA) + (!ENA * SE)`` is then true and disables the arc of both edges. The sign-off reads copies of the Liberty
without that condition, and the router's timer keeps the rising edge. Read with the sign-off's copies, the hand-off
netlist gives 8.18 ps on the same path. Read with the kit's Liberty as it is, about 18,900 hold checks of the
registers behind the layout's 61 clock gates were missing. ``make check-views`` now reads the Liberty that way
(commit 94562fb).

``make port-timing`` passed at both corners, every group's margin zero or more against its budget, and ``make model-flat`` passed, the models within -0.4 ps (``apb_prdata[14]`` maximum clock-to-output at SS) and +0.5 ps (``fwd_codes[69]`` minimum clock-to-output at SS) of flat timing. ``make compare-pins`` found the
LEF's 1,460 pins identical to those of release 1.2's views in direction, use, layer and shape, and the LEF itself
is byte for byte release 1.2's (sha256 eaae6f34...), so a top's floorplan takes either grade. The manifest reads:

.. code-block:: text

   run release-2.0
   commit 2a1c924e41325db0e2852d4c1922a5418ddf5f1a
   layout 8b3dfab4df9061838aca7c97f58d63cdadd90a5ccec9132241b157235d41ba18
   dirty no
   sha256 02f6130aee01f17e6c4869daca1895f6667737cf4fee00958df76ebc7bc0d5f6 mxc.gds
   sha256 eaae6f34e34399082229e9cf85b88b0e449d58337991c4b6788ef8902b36e2a4 mxc.lef
   sha256 74962390a2dac8d643997826f4b4cad2d1c563b41018e7c715a01983759cb5e5 mxc_SS.lib
   sha256 89f76170656b668ef7877e8839bacf66f10ba79a734299c1c58d26d0bee85453 mxc_FF.lib
   sha256 61a65c93e77da9ce75fa176736c7f5421f5186078ff78aeea97a5106350c5dee mxc.v
   sha256 87202ce1684b21a881fe7faeba310f6b2628b60db3f5c1374d35ab212249b057 mxc.spef
   sha256 2b8cc1678133de66d9acfd7146d931c0eefbaa50cbdb16f4a9a489dc7df3ca3b mxc_func_SS.sdc
   sha256 5a7675d42367afd96883b3f2cbf3eeeda088bbfba726d9e36982cf0fb5cda1a2 mxc_func_FF.sdc
   sha256 db12bbd6ead5e3c7c14e45c0400b5ba06e8c0d5da63b939441b24cf428fdf457 mxc_shift_SS.sdc
   sha256 cad6d9bff3a9278500db945edd0a1bfd1849f0da923d68905aac79be31e3b991 mxc_shift_FF.sdc

``doc/layout.png`` is the picture that ``make layout-picture`` drew of this layout.

Release 1.2
-----------

A fresh clone of d2ad340, release 1.2's commit, with an empty build folder still builds its change layout:
``make eco THREADS=8`` gave the final DEF sha256 9a60d6e2..., that of run ``release-1.2``, in 390 s. That commit's
bench and limits differ from the present lock, so its lock check was not part of this.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of b4ad01d with an empty home folder passed in 372 s: the model's tests, the sign-off
checks lock, design, bench, coverage and mutants, and the flow through placement with the floorplan check, the
spare cell check and its cases, the equivalence proof and the early sign-off. In a fresh clone of ab63395, which
records this release, it passed in 247 s, with the pin comparison's cases as well.

Figures read again on the release layout
----------------------------------------

The specification gives figures of this layout that the sections above do not hold. They were read again on the
run's own build folder (run ``release-2.0``, 2a1c924), from its logs and sign-off reports, and where no report held
them, measured again on its final database. No stage ran again.

The scan swap, the chains after the restitch and the flip-flops taken to RVT, from the ``make signoff`` log:

.. code-block:: text

   scan swap: 10999 flops replaced by SDFH, 6 reset synchronizer flops kept out of the chains
   chains hold all 10999 scan flops
   post cts: 10742 flip-flops to RVT, each with more than 115 ps of setup slack at D and QN

Its sixteen chain lines, each cut after the stage count:

.. code-block:: text

   chain 0: 726 stages, ...
   chain 1: 725 stages, ...
   chain 2: 724 stages, ...
   chain 3: 726 stages, ...
   chain 4: 724 stages, ...
   chain 5: 726 stages, ...
   chain 6: 726 stages, ...
   chain 7: 726 stages, ...
   chain 8: 725 stages, ...
   chain 9: 724 stages, ...
   chain 10: 725 stages, ...
   chain 11: 724 stages, ...
   chain 12: 726 stages, ...
   chain 13: 724 stages, ...
   chain 14: 726 stages, ...
   chain 15: 122 stages, ...

The spill output clock gate, from the sign-off's timing table (``signoff/full/timing/func/SS/sta.tsv``) and power
table (``signoff/full/power/instances.tsv``, the scale bank's row, in W):

.. code-block:: text

   slack  max  setup  0  0.088547  u_dma_port.u_spill_output_gate.u_icg/ENA  dma_spill_ready
   u_stash.u_scale_bank.u_macro  fakeram7_128x64  0.0033666561357676983  3.102238770225085e-5  0.00012889999197795987  0.003526578424498439

The gate's clock arrival against the registers' mean was measured again at 630cd93, by a short script for the router's
timer written for this reading and not kept in the project, on the final database and its SPEF, with the SS libraries
and ``constraints/mxc_func.sdc`` of 2a1c924, read as that commit's ``scripts/clock_report.tcl`` reads them, and the mean
taken as that report takes it: the midway between early and late rising arrival over the 10,880 register clock pins of
``core_clk``, SRAMs left out. Setup at the gate's enable in the same run of the timer, with its own reference for the
port budget (the sign-off resolves that reference apart, hence its 88.5 ps):

.. code-block:: text

   registers 10880, mean 252.4 ps; u_dma_port.u_spill_output_gate.u_icg/CLK early 170.1 late 196.9 midway 183.5 ps, 68.9 ps ahead of the mean
   970.1 ^ u_dma_port.u_spill_output_gate.u_icg/CLK (ICGx4_ASAP7_75t_SL)
    91.2   slack (MET)

So the gate's clock pin stands 68.9 ps ahead of the registers' mean by the clock report's measure, and its early
arrival, with which the check captures, 82.3 ps ahead.

The ``fwd_`` output registers (``u_row_quant.fwd_codes``, ``fwd_scale``, ``fwd_last`` and ``fwd_valid``), read from
the final DEF at 630cd93 by a short script (count, then the least and greatest x and y of the cell origins in um):

.. code-block:: text

   138 315.09 406.944 8.1 52.11

Open at the release
-------------------

Besides the ``rtl`` check (section Sign-off), two margins were thin. Power outside the macros kept 0.7% of its goal
(26.32 against 26.5 mW), and the block's static drop took 1.6% of the 2.5% that it shares with the top, against
release 1.x's 1.5% (integration notes, section Changes by release). Release 2.2's layout brought both back, with
24.72 mW against its goal of 25.3 mW (run record Release 2.2) and a share of 1.5%.

Not checked
-----------

- The Murphi models (``make model``) were not run again, since the grade changes no part of the stash protocol or
  the backward read pipeline.
- The scale-bank proof (``make scale-bank-proof``) passed on this tree before the release run (1 min 39 s), not in
  the release clone.
- Capture mode of the scan chains has no constraints and no test.
