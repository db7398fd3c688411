Release 1.0
===========

Run ``release-1.0`` built release 1.0 from commit 73221c1 in a fresh clone with an empty build folder, at eight
threads:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make views check-views port-timing THREADS=8 RUN_NAME=release-1.0
   make layout-picture THREADS=8

It started at 21:51:57 and took 1,207 s to the end of ``make signoff`` (synthesis, the flow to GDS, the sign-off
command and every own check), and 1,233 s in all. Every step exited 0.

Sign-off
--------

The sign-off command, with the release bars, gave SIGNOFF PASS with 29 checks passed and frozen, antenna, rebuilt,
levels and faults not applicable. The record check compared the run's figures with ``runs/signoff.csv``, which run
``candidate`` had written from the same commit's flow, and all 17 agreed within 2%. Every figure equals the
candidate's.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 176 s
   PASS  electrical   13 of 13 items passed, 174 s
   PASS  drc          3 of 3 items passed, 833 s
   PASS  mutants      2 of 2 items passed, 878 s
   PASS  clocks       16 of 16 items passed, 1030 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, functional, SS / TT / FF (ps)
     - +92.4 / +181.1 / +221.5
   * - Hold, functional and shift, SS / TT / FF (ps)
     - +27.1 / +15.1 / +8.6
   * - Setup, shift, SS (ps)
     - +361.7
   * - Mean clock arrival of ``core_clk``, SS / FF (ps)
     - 262.8 / 179.8
   * - Clock skew, port registers from the mean, clock-pin slew at TT (ps), sign-off
     - 26.7, 15.1, 37.2
   * - Placed cells, cell area, utilization
     - 49,931, 7,532.2 um2, 57.8%
   * - Wire length
     - 447,696 um, 0 router violations
   * - Power at TT on the workload, of it the macros' stated power
     - 82.5 mW, 57.8 mW
   * - Static drop, worst rail
     - 1.36% (9.5 mV)
   * - DRC, beyond a stock block's markers
     - 0
   * - Coverage, lines and branches
     - 99.7%, 99.3%
   * - Mutants caught, all modules and control logic
     - 29 of 30, 20 of 20

Worst paths
-----------

The worst setup path at SS in the functional mode runs from the row quantizer's scale register through the FP4
rounding adders to a forward code register, and its launch register sits behind a clock gate. The worst hold path
at FF is a scan connection, from one flip-flop's output to the scan input of the next flip-flop in its chain, with no
cell between them. From the sign-off's reports (ns):

.. code-block:: text

   Startpoint: u_row_quant.stage3_scale[7][0]$_DFF_P_
   Endpoint: u_row_quant.fwd_codes[127]$_DFFE_PP_
                       0.0314    0.0052    0.2723 ^ u_row_quant.stage3_scale[7][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                       0.0197    0.0000    1.0101 ^ u_row_quant.fwd_codes[127]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                       0.0306    0.0021    1.1323 ^ u_row_quant.fwd_codes[127]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0270    1.1053   clock uncertainty
                                 0.0206    1.1259   clock reconvergence pessimism
                                -0.0234    1.1025   library setup time
                                           0.0924   slack (MET)

   Startpoint: u_tile_buf.scales[1][95]$_DFFE_PP_
   Endpoint: u_col_quant.cq_scales[88]$_DFF_P_
                       0.0228    0.0040    0.1665 ^ u_tile_buf.scales[1][95]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                       0.0150    0.0001    0.1979 v u_col_quant.cq_scales[88]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                       0.0194    0.0025    0.1901 ^ u_col_quant.cq_scales[88]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.1981   clock uncertainty
                                -0.0154    0.1827   clock reconvergence pessimism
                                 0.0066    0.1893   library hold time
                                           0.0086   slack (MET)

Own checks
----------

.. code-block:: text

   tracker loop: worst setup slack 233.3 ps at the slow corner with derates, 480 endpoints, from column[4].u_tracker.amax[1]$_DFFE_PP_/QN to column[4].u_tracker.amax[3]$_DFFE_PP_/D
   pass  core_clk register skew -17.6 ps, u_in_stage.row_count[0]$_DFFE_PP_/CLK to column[20].u_tracker.row_valid$_SDFF_PP0_/CLK, limit 30.0 ps at SS
   pass  core_clk SRAM skew 18.1 ps, u_transpose.g_slice[5].codes[49]$_DFF_P_/CLK to u_stash.g_bank[3].u_bank.u_macro/clk, limit 30.0 ps at SS
   pass  core_clk insertion 290.8 ps at u_apb_regs.fill_count[16]$_DFF_P_/CLK, limit 300.0 ps at SS
   pass  core_clk port register u_apb_regs.fill_count[16]$_DFF_P_/CLK 14.1 ps from the mean, limit 30.0 ps
   pass  core_clk clock-path slew 55.7 ps at clkbuf_leaf_0__12573_/A, limit 70 ps (clock_path_slew_limit 70, timer rise/fall 70), 0 pin edges over
   pass  core_clk clock slew 49.4 ps at clkbuf_leaf_0__12573_/A, limit 60.0 ps at TT
   pass  every one of 161 trunk nets, 18 of them into clock gates, has wire, a rule of at least twice the spacing on M5-M6-M7, ...
   pass  SLVT 3.1% of cells, limit 28.0%
   scan shift: PASS, 16 chains of 122 to 721 stages
   reset check: PASS, 8 handshake outputs known from edge 2 of the reset and 11 control outputs known from release to 200 pclk cycles after it

The clock report passed in both modes at SS, TT and FF. The worst clock-tree pin read 55.7, 49.4 and 48.0 ps at
SS, TT and FF. The floorplan held 53.1% of the core, and the final layout 57.5% by the Vt report's count.

Views
-----

``make check-views`` passed on the views of the run (``views in build/flow/views: PASS``), and ``make
port-timing`` found every margin positive, the least being the hold of the vector unit inputs at FF (18.3 ps). The
manifest reads:

.. code-block:: text

   run release-1.0
   commit 73221c1745acc5491cd5007e451c99c75c1c6d18
   dirty no
   sha256 c10108bd91fa37c81baf4d4b53254932b9b605e56ea9fd233289f88a51550d29 mxc.gds
   sha256 eaae6f34e34399082229e9cf85b88b0e449d58337991c4b6788ef8902b36e2a4 mxc.lef
   sha256 086a7624619e770d7e3de8df2d201e2e163db566740f7d89de6e5625536b2e66 mxc_SS.lib
   sha256 db9a1a29218fefefb101a7f62348902975acba3e4d387ab04a3943bfa58b139e mxc_FF.lib
   sha256 cba16397164df5847e4541615b34576f3499cf38a884625f2d91ad3cddeeeed2 mxc.v
   sha256 b58daca148f70002c847f3eff90b74299cd95661ea8822d56ca96acf346784e9 mxc.spef
   sha256 5be3be271f48d65b35f6b3858ba32cd7e9f08ae331c2adb4cc5220724339da75 mxc_func.sdc
   sha256 74d888ccbd8ff2f84ef47f37a7ac9e6362c818de998c1b60a4fc32ab5f3dd717 mxc_shift.sdc
   sha256 b8ec14bf7e0560505960bf88cf332b4a2e524a0d1884e91349075475a6989d22 mxc_views.sdc

``doc/layout.png`` is the picture that ``make layout-picture`` drew of this layout.

Continuous integration
----------------------

``.ci/run`` in another fresh clone of 73221c1, with an empty home folder, passed in 241 s: the model's 95 tests, the
sign-off checks lock, design, bench, coverage and mutants, and the flow through placement with its floorplan check,
the equivalence proof and the early sign-off.

Not checked
-----------

- The Murphi models (``make model``) were not run again, since the RTL's logic is unchanged since aefb550.
- Capture mode of the scan chains has no constraints and no test.
