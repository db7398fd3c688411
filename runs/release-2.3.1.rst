Release 2.3.1
=============

Release 2.3.1 keeps release 2.3's layouts of both levels and changes their hand-off timing models: models of the
scan shift mode are added, and every setup and hold table is rebuilt on 16 data transitions so that the models hold
over the ports' range of transition and load. The work that led to it is in run record Timing models over a grid;
this record gives the release run.

Release run
-----------

Run ``release-2.3.1`` cloned 1cf5209 afresh, linked an empty build folder and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, which lays out and signs off both levels in turn, each with its own checks (2,958 s). For
each level it then ran ``make views``, ``check-views``, ``port-timing`` (which ends with ``model-flat``),
``model-flat``, and the three checks' cases ``model-flat-case``, ``port-timing-case`` and ``check-views-case``. It
compared each level's LEF with release 2.3's (``make compare-pins``), and on the derivative ran ``make hold-margin``
and ``make stage-power POWER_STAGE=6_final``, once with the placement estimate that the target calibrates and once
with the final SPEF. The run took 4,043 s in all. Every target passed but the sign-off of ``mxc`` under the release bars.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Result
     - ``mxc``
     - ``mxc_tall``
   * - final DEF (sha256)
     - ``3302c16a...``, release 2.3's (and 2.2's)
     - ``5141e07f...``, release 2.3's
   * - LEF view (sha256)
     - ``eaae6f34...``, release 2.3's, 1,460 pins identical
     - ``b615ef2c...``, release 2.3's, 1,460 pins identical
   * - sign-off under the release bars
     - SIGNOFF FAIL on ``rtl`` alone, 28 passed
     - SIGNOFF PASS, 29 passed
   * - own checks (``make own-checks``)
     - all pass
     - all pass
   * - models against flat timing, both modes (``make model-flat``)
     - PASS, -0.4 to +0.7 ps
     - PASS, -0.5 to +0.6 ps
   * - port timing, both modes (``make port-timing``)
     - PASS, least setup 93.0 ps (spill inputs, SS), hold 12.3 ps (fill inputs, FF)
     - PASS, least setup 93.9 ps (spill outputs, SS), hold 8.8 ps (fill inputs, FF)
   * - views read back (``make check-views``)
     - PASS, four models, hand-off constraints within 0.01 ps of the sign-off
     - the same
   * - the three cases
     - each check fails on its bad copy as required
     - the same

The sign-off's summary ends, for ``mxc``:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 608 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL mxc (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

and for ``mxc_tall``:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxc_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off's figures equal release 2.3's at both levels: setup at SS +83.6 and +92.2 ps, shift setup +381.5 and
+364.8 ps, hold at FF +9.8 and +4.4 ps, power outside the macros 24.72 and 24.41 mW, drop 1.04% and 1.20%. The
``rtl`` row of ``mxc`` was tried again in this run and fails as before, so it stays in ``signoff/pending`` as a
fault of the command.

CI (``.ci/run`` in a fresh clone with an empty home folder, both levels placed and checked) passed in 629 s at
875b102, the commit of these records. After the README, the closure record and the integration notes were rewritten (fb3a8eb, no
change to anything that builds), it passed in 624 s in the same way, and in 645 s at 7e77ff5, after the release
statements and cross-document references of the documents were brought up to this release.

The ``rtl`` row was tried again at 51f8f3e on its own (``signoff run signoff/mxc.toml --only rtl``, 191 s). It
leaves ``u_row_quant.stage1_max[2][14]`` of the final netlist and ``stage1_max[89]`` of the RTL unpaired and reports
15 of 11,006 registers differing, all ``stage2_max`` bits, as in the release run.

Timing models
-------------

The views of both levels are those of run ``grid-dense`` byte for byte, and so are the reports of ``make
model-flat`` and ``make port-timing`` but for the run's name. The worst differences over the grid by level, mode
and corner are in run record Timing models over a grid, and by group in its section Differences by group.

The derivative's measurements
-----------------------------

``make hold-margin LEVEL=mxc_tall`` compares hold slack at each endpoint between the clock tree, global route and
the extracted final layout. Among the endpoints within 30 ps of their limit at global route, the largest loss to the
final layout is 7.67 ps at FF, at ``u_bwd_read.request_valid``, so the rule gives 8 ps and the hold repair margin of
12 ps stands, as on release 2.0 (7.12 ps).

``make stage-power LEVEL=mxc_tall POWER_STAGE=6_final`` on the final layout against the sign-off's figure, in mW:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Sign-off
     - Placement estimate, calibrated
     - Final SPEF, uncalibrated
     - Calibrated less sign-off
   * - clock network
     - 5.07
     - 5.09
     - 5.14
     - +0.02
   * - flip-flops
     - 11.68
     - 11.69
     - 11.74
     - +0.01
   * - logic
     - 7.28
     - 7.36
     - 7.52
     - +0.08
   * - hold cells
     - 0.38
     - 0.38
     - 0.38
     - 0
   * - outside the macros
     - 24.41
     - 24.52
     - 24.78
     - +0.11

The calibrated estimate reads 0.11 mW (0.45%) high, against 0.03 mW on release 2.1's layout, where its factors
were taken, and the logic class carries most of it.

Figures of the hand-off documents
---------------------------------

The README, the closure record and the integration notes give the figures below as this run's. The lines are copied from
the run's own logs and reports, which are kept in its build folder, and no check was run again for this section; only
the build folder's size was read afresh, at 630cd93 (below). Paths are inside the build folder, and where a quoted line
names the folder's own location it is shortened to ``...``. The own checks (``make own-checks``) print their lines into
the log of ``make signoff``, for ``mxc`` first and then for ``mxc_tall``. Times in the sign-off's reports are in ns.

The sign-off's figures and its mutant and static drop items for ``mxc``, in ``signoff/full/report.json``:

.. code-block:: text

   "bench_tile_cycles": 32.0,
   "bench_bwd_latency_cycles": 5.0,
   "lines_percent": 99.73368841544607,
   "branches_percent": 99.33774834437087,
   "placed_cells": 43115,
   "router_violations": 0,
   "power_mw": 88.86922459992813,
   "macro_power_mw": 64.14932462267576,
   "drc_violations": 0,
   "hold_slack_func_SS_ns": 0.031222,
   "hold_slack_shift_SS_ns": 0.031222,
   "clock_arrival_core_clk_func_SS_ns": 0.26122003142804634,
   "clock_arrival_core_clk_func_FF_ns": 0.17620579865833486,
   "port_skew_ns": 0.014278968571953654,

   "name": "all",
   "text": "96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent); see .../signoff/full/mutants/mutants.csv"
   "name": "control",
   "text": "100 % (at least 70), 20 of 20 caught (0 others proved equivalent)"
   "name": "drop/VDD",
   "text": "0.98143 % (at most 2.5), 6.87 mV at u_tile_buf.half[1].part[0].u_sram.u_macro (284.787, 24.408)"
   "name": "drop/VSS",
   "text": "1.0424 % (at most 2.5), 7.3 mV at clkbuf_leaf_25_core_clk (257.364, 16.2)"

The same for ``mxc_tall``, in ``signoff/tall/report.json``, with the sign-off's clock skew:

.. code-block:: text

   "bench_tile_cycles": 32.0,
   "bench_bwd_latency_cycles": 5.0,
   "lines_percent": 99.73368841544607,
   "branches_percent": 99.33774834437087,
   "placed_cells": 43002,
   "router_violations": 0,
   "drc_violations": 0,
   "hold_slack_func_SS_ns": 0.01752,
   "hold_slack_shift_SS_ns": 0.01752,
   "clock_arrival_core_clk_func_SS_ns": 0.21622865465907,
   "clock_arrival_core_clk_func_FF_ns": 0.14410346802058446,
   "clock_skew_ns": 0.027034000000000002,
   "port_skew_ns": 0.01424634534093,

   "name": "all",
   "text": "96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent); see .../signoff/tall/mutants/mutants.csv"
   "name": "control",
   "text": "100 % (at least 70), 20 of 20 caught (0 others proved equivalent)"
   "name": "drop/VDD",
   "text": "1.111 % (at most 2.5), 7.78 mV at u_stash.u_scale_bank.u_macro (112.64, 11.904)"
   "name": "drop/VSS",
   "text": "1.2036 % (at most 2.5), 8.43 mV at u_stash.u_scale_bank.u_macro (112.64, 11.52)"

The own clock report at SS in the functional mode, ``flow/layout-reports/clock_func_SS.log`` for ``mxc``:

.. code-block:: text

   pass  core_clk register skew -20.2 ps, u_core_reset.sync_stage3$_DFF_P_/CLK to u_in_stage.skid_valid$_DFF_P_/CLK, limit 30.0 ps at SS
   pass  core_clk SRAM skew 18.6 ps, u_transpose.pair_slot[0]$_DFF_P_/CLK to u_stash.g_bank[1].u_bank.u_macro/clk, limit 30.0 ps at SS
   pass  core_clk insertion 288.8 ps at u_stash.g_bank[1].u_bank.u_macro/clk, limit 300.0 ps at SS
   pass  core_clk port register u_dma_port.dma_fill_ready$_DFF_P_/CLK 14.2 ps from the mean, limit 30.0 ps
   pass  core_clk clock-path slew 59.9 ps at clkbuf_sram10768/A, limit 70 ps (clock_path_slew_limit 70, timer rise/fall 70), 0 pin edges over

and ``flow-tall/layout-reports/clock_func_SS.log`` for ``mxc_tall``:

.. code-block:: text

   pass  core_clk register skew -22.9 ps, u_apb_regs.spill_count[5]$_DFF_P_/CLK to u_apb_regs.core_rdata[5]$_DFFE_PP_/CLK, limit 30.0 ps at SS
   pass  core_clk SRAM skew 19.1 ps, u_stash.g_bank[0].u_bank.u_macro/clk to u_bwd_read.capture_words[113]$_DFF_P_/CLK, limit 30.0 ps at SS
   pass  core_clk insertion 251.4 ps at u_bwd_read.capture_words[113]$_DFF_P_/CLK, limit 300.0 ps at SS
   pass  core_clk port register u_bwd_read.capture_words[72]$_DFF_P_/CLK 14.7 ps from the mean, limit 30.0 ps
   pass  core_clk clock-path slew 61.2 ps at clkbuf_leaf_0__12660_/A, limit 70 ps (clock_path_slew_limit 70, timer rise/fall 70), 0 pin edges over

The clock slew at TT, line 64 of ``flow/layout-reports/clock_func_TT.log`` and of
``flow-tall/layout-reports/clock_func_TT.log``:

.. code-block:: text

   pass  core_clk clock slew 52.9 ps at clkbuf_sram10769/A, limit 60.0 ps at TT
   pass  core_clk clock slew 56.2 ps at clkbuf_leaf_0__12660_/A, limit 60.0 ps at TT

The trunk nets, from ``flow/layout-reports/clock_routing.log`` and ``flow-tall/layout-reports/clock_routing.log``
(``make clock-routing-report``):

.. code-block:: text

   pass  every one of 167 trunk nets, 24 of them into clock gates, has wire, a rule of at least twice the spacing on M5-M6-M7, drawn at its width where it widens, and no wire or via off those layers outside its pin windows
   pass  every one of 169 trunk nets, 27 of them into clock gates, has wire, a rule of at least twice the spacing on M5-M6-M7, drawn at its width where it widens, and no wire or via off those layers outside its pin windows

``make vt-report`` printed, with the outline of each level (the SLVT and total rows of its table):

.. code-block:: text

   vt report: build/flow/results/asap7/mxc/base/6_final.def
   flavour    cells   share   area um2
   SLVT        4836   11.2%      513.4
   total      43115  100.0%     6984.7
   die 415.152 x 85.320 um, 35420.8 um2; core 412.992 x 83.160 um, 34344.4 um2
   pass  SLVT 11.2% of cells, limit 28.0%

   vt report: build/flow-tall/results/asap7/mxc/base/6_final.def
   flavour    cells   share   area um2
   SLVT        2478    5.8%      295.2
   total      43002  100.0%     6952.0
   die 325.728 x 108.540 um, 35354.5 um2; core 323.568 x 106.380 um, 34421.2 um2
   pass  SLVT 5.8% of cells, limit 28.0%

``make hold-buffers`` printed:

.. code-block:: text

   hold buffers: build/flow/results/asap7/mxc/base/6_final.v
   pass hold buffers: 3459 in all, 53 on scan inputs, limits total 5000, scan 500
   hold buffers: build/flow-tall/results/asap7/mxc/base/6_final.v
   pass hold buffers: 2076 in all, 42 on scan inputs, limits total 5000, scan 500

``make scan-shift`` printed the chains of the final netlist, each line cut here after its stage count:

.. code-block:: text

   chain 0: 726 stages, ...
   chain 1: 726 stages, ...
   chain 2: 724 stages, ...
   chain 3: 725 stages, ...
   chain 4: 725 stages, ...
   chain 5: 726 stages, ...
   chain 6: 725 stages, ...
   chain 7: 725 stages, ...
   chain 8: 726 stages, ...
   chain 9: 724 stages, ...
   chain 10: 726 stages, ...
   chain 11: 726 stages, ...
   chain 12: 724 stages, ...
   chain 13: 725 stages, ...
   chain 14: 726 stages, ...
   chain 15: 122 stages, ...
   scan shift: PASS, 16 chains of 122 to 726 stages

   chain 0: 725 stages, ...
   chain 1: 725 stages, ...
   chain 2: 725 stages, ...
   chain 3: 725 stages, ...
   chain 4: 725 stages, ...
   chain 5: 725 stages, ...
   chain 6: 725 stages, ...
   chain 7: 726 stages, ...
   chain 8: 726 stages, ...
   chain 9: 725 stages, ...
   chain 10: 725 stages, ...
   chain 11: 726 stages, ...
   chain 12: 724 stages, ...
   chain 13: 726 stages, ...
   chain 14: 726 stages, ...
   chain 15: 122 stages, ...
   scan shift: PASS, 16 chains of 122 to 726 stages

Chain 12 of ``mxc_tall`` holds 724 stages, so the core chains hold 724 to 726 stages at both levels. The same chain
holds 724 stages in the ``make signoff`` log of run ``release-2.3``, kept beside its build folder, whose record gives
725 to 726 (the line cut after the stage count):

.. code-block:: text

   chain 12: 724 stages, ...

``make check-spares`` printed:

.. code-block:: text

   spare cells: build/flow/results/asap7/mxc/base/6_final.def
   PASS spares: groups 46, cells 414, share 0.96%, every standard cell within 26.85 um of a group centre
   spare cells: build/flow-tall/results/asap7/mxc/base/6_final.def
   PASS spares: groups 48, cells 432, share 1.01%, every standard cell within 25.67 um of a group centre

``make tracker-loop-slack`` printed, with the ends of each level's worst path:

.. code-block:: text

   tracker loop: worst setup slack 144.4 ps at the slow corner with derates, 480 endpoints, from column[24].u_tracker.amax[1]$_DFFE_PP_/QN to column[24].u_tracker.amax[4]$_DFFE_PP_/D
   tracker loop: pass
   tracker loop: worst setup slack 114.7 ps at the slow corner with derates, 480 endpoints, from column[11].u_tracker.amax[1]$_DFFE_PP_/QN to column[11].u_tracker.amax[14]$_DFFE_PP_/D
   tracker loop: pass

The worst setup path at SS of ``mxc``, from ``signoff/full/timing/func/SS/setup.rpt``, with its two delay cells:

.. code-block:: text

   Startpoint: dma_spill_req_slot[0] (input port clocked by core_clk)
   Endpoint: u_dma_port.spill_request_slot[0]$_DFF_P_
        1    0.5305    0.0257    0.0746    0.8601 v hold13461/Y (HB3xp67_ASAP7_75t_R)
        1    0.5519    0.0206    0.0569    0.9170 v hold13462/Y (HB2xp67_ASAP7_75t_R)
                                           0.0836   slack (MET)

That of ``mxc_tall``, from ``signoff/tall/timing/func/SS/setup.rpt``, with the 16 cells after the launching flip-flop:

.. code-block:: text

   Startpoint: u_in_stage.row_group[2].head[114]$_DFF_P_
   Endpoint: u_row_quant.stage1_max[5][4]$_DFF_P_
        6    3.2338    0.0549    0.0404    0.3894 ^ _42301_/Y (INVx1_ASAP7_75t_L)
        1    0.6153    0.0180    0.0331    0.4225 ^ _42588_/Y (AO32x1_ASAP7_75t_L)
        2    1.0342    0.0233    0.0382    0.4607 ^ _42590_/Y (OA332x1_ASAP7_75t_L)
        2    1.0096    0.0229    0.0415    0.5022 ^ _42591_/Y (OA332x1_ASAP7_75t_L)
        1    0.5768    0.0184    0.0382    0.5404 ^ _42592_/Y (OA332x1_ASAP7_75t_L)
        1    1.2089    0.0202    0.0405    0.5809 ^ _42593_/Y (OA222x2_ASAP7_75t_L)
        1    1.0452    0.0299    0.0132    0.5941 v _42594_/Y (AOI21x1_ASAP7_75t_L)
        1    0.6417    0.0149    0.0351    0.6292 v _42595_/Y (MAJx2_ASAP7_75t_L)
        1    1.0747    0.0153    0.0320    0.6612 v _42596_/Y (MAJx2_ASAP7_75t_L)
        1    0.5935    0.0148    0.0320    0.6933 v _42597_/Y (MAJx2_ASAP7_75t_L)
        1    0.6545    0.0139    0.0306    0.7239 v _42598_/Y (MAJx2_ASAP7_75t_L)
        2    1.0861    0.0153    0.0318    0.7557 v _42599_/Y (MAJx2_ASAP7_75t_L)
        1    2.4322    0.0264    0.0351    0.7908 v _42615_/Y (OR3x1_ASAP7_75t_SL)
       15    8.4871    0.0317    0.0222    0.8130 ^ _42616_/Y (INVx4_ASAP7_75t_L)
        1    0.5932    0.0170    0.0313    0.8443 ^ _42675_/Y (AO32x1_ASAP7_75t_L)
        1    0.8807    0.0208    0.0256    0.8699 ^ _42676_/Y (AO221x1_ASAP7_75t_L)
                       0.0208    0.0001    0.8700 ^ u_row_quant.stage1_max[5][4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           0.0922   slack (MET)

The worst hold path at FF of ``mxc``, from ``signoff/full/timing/func/FF/hold.rpt``:

.. code-block:: text

   Startpoint: dma_fill_last (input port clocked by core_clk)
   Endpoint: u_dma_port.fill_last$_DFF_P_
        1    0.5902    0.0116    0.0362    0.2145 v hold13349/Y (HB3xp67_ASAP7_75t_R)
                                           0.0098   slack (MET)

That of ``mxc_tall``, from ``signoff/tall/timing/func/FF/hold.rpt``:

.. code-block:: text

   Startpoint: dma_fill_data[22] (input port clocked by core_clk)
   Endpoint: u_dma_port.fill_port_data[22]$_DFF_P_
        1    5.9350    0.0203    0.0108    0.1504 ^ rebuffer1922/Y (INVx2_ASAP7_75t_L)
        1    5.8144    0.0194    0.0123    0.1627 v rebuffer1923/Y (INVx2_ASAP7_75t_L)
                                           0.0044   slack (MET)

At both levels the first path of ``timing/shift/FF/hold.rpt`` is that of ``timing/func/FF/hold.rpt``, line for line.

The clock gates, line 38 of ``flow/layout-reports/clock_func_SS.log`` and of
``flow-tall/layout-reports/clock_func_SS.log``:

.. code-block:: text

   core_clk clock gate output      68 pins, worst slew  39.7 ps at u_row_quant.stage_gate[4].u_gate2.u_icg/GCLK
   core_clk clock gate output      68 pins, worst slew  41.6 ps at u_dma_port.g_spill_entry[2].g_quarter[2].u_quarter_gate.u_icg/GCLK

The row of ``ICGx4_ASAP7_75t_SL`` cells in ``signoff/full/timing/func/SS/sta.tsv`` and in
``signoff/tall/timing/func/SS/sta.tsv``, the same at both levels, cut after its first instance name with its tabs shown
as spaces, followed by a count of the instance names on the row (``awk -F'\t' '$1 == "cell" && $2 ~ /ICG/ {print $2, NF
- 3}'``, read at 630cd93), which finds no other clock-gate cell:

.. code-block:: text

   cell ICGx4_ASAP7_75t_SL 0.0176949 u_apb_regs.u_fill_count_gate.u_icg ...
   ICGx4_ASAP7_75t_SL 68   (signoff/full)
   ICGx4_ASAP7_75t_SL 68   (signoff/tall)

The build folder as kept after the run, read with ``du -sh`` for this section rather than taken from a report:

.. code-block:: text

   6.4G    (the build folder)

No log or report of the run gives the spread of the registers' clock arrivals near the mean. The comments of the
views' constraint files give only the mean and the arrival at the chosen pin, as in ``flow/views/mxc_func_SS.sdc``:

.. code-block:: text

   # core_clk budgets count from this register clock pin, which the sign-off chose as the one nearest the
   # mean at SS: mean arrival 261.2 ps, this pin 261.3 ps here (run release-2.3.1; read alone, these constraints chose u_tile_buf.scale_gate[1].half_scales[112]$_DFF_P_/CLK).

Hold margin of both levels
--------------------------

The specification compares the hold loss after the clock tree's repair with the loss after global routing's. The
release run ran ``make hold-margin`` on the derivative alone (section The derivative's measurements). The same
comparison was run again on this run's layout of ``mxc``: ``scripts/hold_margin.tcl`` of 630cd93 (unchanged since
1cf5209) with the arguments of ``make hold-margin``, on the run's ``4_cts.odb``, ``5_1_grt.odb`` and ``6_final.odb``
with its SPEF, in a folder apart from the build folder. The lines of ``mxc`` come from that run, and those of
``mxc_tall`` from the release run's own ``make hold-margin LEVEL=mxc_tall`` log at 1cf5209; each compares a stage
with the extracted final layout, over the endpoints within 30 ps of their limit at the stage:

.. code-block:: text

   mxc       cts minus routed  largest 12.72 ps at u_dma_port.fill_valid$_DFF_P_/D, 26.22 ps at the stage and 13.50 ps routed
             grt minus routed  largest 9.25 ps at u_dma_port.fill_last$_DFF_P_/D, 20.02 ps at the stage and 10.77 ps routed
             hold margin: largest loss within 30 ps at grt 9.25 ps, margin 10 ps
   mxc_tall  cts minus routed  largest 15.62 ps at u_dma_port.fill_port_data[3]$_DFF_P_/D, 28.33 ps at the stage and 12.71 ps routed
             grt minus routed  largest 7.67 ps at u_bwd_read.request_valid$_DFF_P_/D, 28.55 ps at the stage and 20.88 ps routed
             hold margin: largest loss within 30 ps at grt 7.67 ps, margin 8 ps

The lines are those at FF. At SS no endpoint of ``mxc`` lay within 30 ps of its limit at either stage, and the
derivative had three at global route:

.. code-block:: text

   mxc       slow    stage within 30        no endpoints            (cts and grt)
   mxc_tall  slow    stage within 30             3    -8.11   -8.11   -4.43   -3.16    3.05    3.05    3.05   (grt)
             largest 3.05 ps at u_dma_port.fill_port_data[3]$_DFF_P_/D, 29.10 ps at the stage and 26.05 ps routed

The flow's hold repair margin of 12 ps stays
above the rule's 10 and 8 ps at both levels.

Vt report on a bad copy
-----------------------

The Vt report (``scripts/vt_report.py`` of 630cd93, unchanged since 1cf5209, with the arguments of ``make
vt-report``) passes on this run's final DEF of
``mxc`` and fails on a copy of it in which one synchronizer settling stage,
``u_apb_regs.u_acknowledge_sync.sync_stage1``, was given the RVT master of its cell (``SDFHx1_ASAP7_75t_R``), with
exit status 1:

.. code-block:: text

   synchronizer u_apb_regs.u_acknowledge_sync.sync_stage1$_DFF_P_ SDFHx1_ASAP7_75t_R RVT
   FAIL  synchronizer stage u_apb_regs.u_acknowledge_sync.sync_stage1$_DFF_P_ is RVT, not LVT

The rtl row at 630cd93
----------------------

The ``rtl`` row of ``mxc`` was tried again at 630cd93 (``signoff run signoff/mxc.toml --only rtl``, 204 s) on a build
folder of the same layout, whose final DEF has this run's sha256 ``3302c16a...``, with the same result. The summary
line, the first part of the failing item and the two notes on unpaired registers:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 204 s
           fail registers: 15 of 11006 registers' next states differ from the RTL: u_row_quant.stage2_max[0], ...
           note: 1 registers of the RTL have no partner: u_row_quant.stage1_max[89]
           note: 1 registers of the final netlist have no partner: u_row_quant.stage1_max[2][14]

Continuous integration of the figures' sources
----------------------------------------------

After the figures of the hand-off documents were given their sources (2150395 and 96b6852, documents and run records
only), CI (``.ci/run`` in a fresh clone with an empty home folder) passed in 688 s at 2150395 and in 711 s at
96b6852.

Failed or unchecked
-------------------

- The sign-off's ``rtl`` check fails on the level ``mxc``, a fault of the command that stays listed in
  ``signoff/pending``. The level ``mxc`` is therefore not signed off under the release bars.
- Mutant 18 survives the mutant check at both levels, as in every release since 2.0 (README, section Open items).
- The derivative's hold margin at FF is 4.4 ps in the sign-off and 8.8 ps at the fill data inputs in its models.
  The layout does not change in this release, so it stays as it is.
- The models' limits are listed in run record Timing models over a grid, section Not checked.
