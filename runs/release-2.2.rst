Release 2.2
===========

Release 2.2 is a new layout of the 1.25 GHz grade with release 2.1's function, in release 2.0's outline, pins and
macros, with power outside the macros and the block's static drop brought back within budget. Release 2.1's change
was folded into the main tree (dee6361), its patches, connection table and sign-off configuration removed, and the
metal-only stages kept for the next change.

Release 2.1 rebuilt
-------------------

In a fresh clone of d883260 with an empty build folder, ``make eco THREADS=8`` took 316 s (run ``rebuild-2.1``).
Its final DEFs are those of run ``release-2.1`` byte for byte: ``8b3dfab4...`` for release 2.0's layout and
``9d91070d...`` for the changed one.

Power report of release 2.1
---------------------------

``make power-report`` on the sign-off files of run ``release-2.1`` (changed layout, workload at TT) gives 26.33 mW
outside the macros. Leakage is 0.08 mW of it, so the power is dynamic, and a Vt swap would gain little.

.. code-block:: text

   class                cells        mW
   clock network          541     5.863
   flip-flops           11005    12.714
   logic                28885     7.303
   hold cells            4060     0.444
   spares                 460     0.004

   flavour              cells        mW  leakage mW
   LVT                  25584     6.807      0.0209
   SLVT                  4565     6.875      0.0600
   RVT                  14802    12.646      0.0032

   group                                                    flops      mW  uW each  clock gate
   column[].u_tracker.incoming[]                              480   1.101     2.29  ungated
   u_tile_buf.scales[][]                                      512   0.749     1.46  ungated
   column[].u_tracker.amax[]                                  480   0.738     1.54  ungated
   u_row_quant.fwd_codes[]                                    128   0.245     1.91  ungated
   u_bwd_read.unskew_codes[]                                  128   0.228     1.78  ungated
   u_bwd_read.bwd_rsp_codes[]                                 128   0.212     1.65  ungated
   u_transpose.pair_scales[]                                   64   0.099     1.55  ungated

An ungated idle SDFHx1 draws about 1.45 uW, since its clock pin toggles on every edge, and a gated idle one 0.03 to
0.3 uW. The tracker registers are in the column-tracker loop or change every row, the forward codes and the unskew
stage load in most cycles, and the unskew stage has no load condition. The tile buffer's column scales load once a
tile into each half, the response register in about a third of the cycles, the pair registers once in eight rows
and the register file's counters (32 flops each, 0.048 mW) once a tile or less. These groups were gated.

Clock gates
-----------

Commit ef2eca0 gates each half of the column scales, the backward response's codes and scale (``bwd_rsp_valid``
stays ungated), the transpose's pair group, slot and scales, and the three event counters, each through
``mxc_clock_gate`` with ``scan_en`` as test enable and the load or event or the synchronized reset as enable (design
specification, section Clock gating). The first layout with them (run ``gates-1``) read 24.45 mW outside the
macros in the sign-off's power check, 1.87 mW below release 2.1:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Flops
     - Release 2.1 (mW)
     - ``gates-1`` (mW)
   * - column scales
     - 512
     - 0.749
     - 0.036
   * - response codes and scale
     - 136
     - 0.226
     - 0.109
   * - pair group, slot and scales
     - 71
     - 0.109
     - 0.022
   * - tile, fill and spill counters
     - 96
     - 0.144
     - 0.004
   * - all flip-flops
     - 11,005
     - 12.714
     - 11.675
   * - clock network
     - 541 cells
     - 5.863
     - 5.140

The flip-flops gave 1.04 mW and the clock network 0.72 mW, since the leaf buffers under the new gates stop with
them. The sign-off's full run on ``gates-1`` failed ``rtl``: its reader inferred a memory with two write clocks from
the one array of both halves' scales (``$mem_v2``), so each half became its own register (184aadb). Run ``gates-2``
of that commit passed every check but the drop goal and the record, with ``rtl`` passing, at 24.64 mW.

Each new gate asserts beside it that its group would keep its value whenever its enable is low. A checker file of
the testbench with ``bind`` statements was written first, and passed all twelve runs, but the sign-off's design check
counts a bind as the bench reaching inside the design (item ``bench/inside``), so the assertions stand in the RTL.
In run ``gate-checks-bad`` one enable term at a time was removed in a copy of the tree, and every copy failed with
the assertion's message:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Copy
     - Enable left
     - Runs failing
   * - column scales, load term removed
     - reset
     - 12 of 12
   * - response, load term removed
     - reset
     - 12 of 12
   * - pair, load term removed
     - reset
     - 12 of 12
   * - tile, fill, spill counter, reset term removed
     - the event
     - 6, 6 and 5 of 12, those with a core reset while the counter is not 0
   * - tile counter, event term removed
     - reset
     - 12 of 12

In run ``r7-enable-high`` each new enable was held at 1 in a copy. The response gate and the three counter gates
then change no output and the locked bench passes. Those groups keep their load condition or count under the gate,
so no input can make the extra edges change them, and the four mutants are listed as equivalent at the ports. The
scale and pair registers take their data without a load condition, so an enable held at 1 changes the outputs, and
the locked bench fails (11 of 12 and 12 of 12 runs). Removing the reset term of the scale, pair or response gate
changes no flop that anything reads, since their groups hold no reset value and the valid bits behind them are
reset; in run ``gate-reset-terms`` a copy with each of the three terms removed passed every run, and those mutants
are listed as equivalent at the ports too.

Power at each stage
-------------------

``make stage-power`` reads a stage's database with the workload's activity from a bench run of the synthesized
netlist, estimates parasitics from placement and scales each class by its ratio to the sign-off on release 2.1's
final layout (within 0.03 mW of the sign-off with the sign-off's own parasitics; the placement estimate reads 2%
high, mostly in switching power). On the layout of run ``record-2.2``:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Stage
     - Clock network
     - Flip-flops
     - Logic
     - Hold cells
     - Outside the macros
   * - placement, ideal clock
     - 1.10
     - 12.46
     - 7.01
     - 0
     - 20.57
   * - clock tree
     - 5.28
     - 11.79
     - 7.08
     - 0.40
     - 24.54
   * - global route
     - 5.26
     - 11.70
     - 7.10
     - 0.66
     - 24.73
   * - sign-off, final layout
     - 5.25
     - 11.70
     - 7.11
     - 0.66
     - 24.72

The figures at the clock tree and at global route were on target before detailed routing was judged.

Static drop
-----------

The worst drop of release 2.1 was at the scale bank: 10.5 mV (1.50%) on VDD and 9.6 mV (1.37%) on VSS at
(174.88, 11.9 um), the bank's centre, where the analysis draws the bank's 4.65 mW. Over the bank the core grid had
two M6 straps and one M7 strap of each net, so that single M7 strap carried the whole bank. The drop was split by
layer from a solution of the same network on copies of the database, outside the project; no committed figure
rests on that analysis but the sizing below. On VDD the M5 strap took 2.2 mV, M6 2.3, M7 1.8, M8 0.8 and the M4
stripes with their V4 vias 2.4 mV.

Commit 0fb7747 gives the bank a macro grid of its own by instance name (design specification, section Power grid):
M6 straps of each net every 5.4 um instead of 10.8, and two M7 straps of each net instead of one, nothing on M5 and
nothing over the west 2.2 um of the bank, where its pins are. No strap was moved. Of the variants compared on the
release 2.1 layout, halving the M6 pitch alone left the bank at 1.28%, and three M7 straps with the core's M6 at
1.20%. With the change the bank itself reads 5.9 mV (0.85%) on VDD and 6.4 mV (0.91%) on VSS. By layer, from the
same analysis, with the powers of run ``ir-1`` (mV at the bank):

.. code-block:: text

   segment      VDD before  VDD after  VSS before  VSS after
   M4 and V4          2.42       2.06        2.53       2.26
   M5                 2.24       0.76        2.22       0.81
   V5                 0.59       0.35        0.62       0.39
   M6                 2.34       1.18        1.97       0.94
   V6                 0.25       0.21        0.28       0.23
   M7                 1.80       0.92        1.20       0.98
   V7, M8, V8         0.88       0.44        0.79       0.75
   total             10.52       5.93        9.61       6.37

The sign-off's worst points, from which the block's figure is taken, move away from the bank:

.. code-block:: text

   release-2.1   drop/VDD 1.5041 % (at most 2.5), 10.5 mV at u_stash.u_scale_bank.u_macro (174.88, 11.904)
                 drop/VSS 1.3741 % (at most 2.5), 9.62 mV at u_stash.u_scale_bank.u_macro (174.88, 11.52)
   record-2.2    drop/VDD 0.98143 % (at most 2.5), 6.87 mV at u_tile_buf.half[1].part[0].u_sram.u_macro (284.787, 24.408)
                 drop/VSS 1.0424 % (at most 2.5), 7.3 mV at clkbuf_leaf_25_core_clk (257.364, 16.2)

Over the bank the change takes about 24 of 337 M6 tracks and 20 of 261 M7 tracks, and all of the bank's pins
routed without a violation. ``make track-usage`` gives the routed signal wire over the bank, over the 4.2 um strip
west of it where its pins are, and over the crossbar zone (x 182.2 to 214.2 um, zone 3 of the floorplan), with its
share of the layer's tracks in the box, on the final DEFs of runs ``release-2.0`` and ``release-2.2``:

.. code-block:: text

   layout        box                        M2             M3             M4             M5             M6             M7
   release-2.0   scale bank           0   0.0%       0   0.0%       2   0.0%      33   0.4%     155   2.7%      19   0.3%
   release-2.0   bank pins           34   1.4%      94   3.7%     191  10.1%     190  10.0%      80   5.6%      54   3.8%
   release-2.0   crossbar          2910   3.8%    3680   4.9%    4474   7.9%    1369   2.4%    3144   7.4%     364   0.9%
   release-2.2   scale bank           0   0.0%       0   0.0%       2   0.0%      43   0.6%     172   3.1%      17   0.3%
   release-2.2   bank pins           37   1.5%     101   4.0%     197  10.4%     183   9.7%      89   6.3%      37   2.6%
   release-2.2   crossbar          3325   4.4%    3207   4.2%    4493   7.9%    1415   2.5%    2528   5.9%     425   1.0%

The signal tracks over the bank, its pin strip and the crossbar stay within a point or so of release 2.0's on every
layer, and M6 over the crossbar has 1.5 points fewer. Global route ends with one gcell edge over its adjusted
capacity, with free tracks, and none short of tracks (release 2.0 and 2.1: three over, with free tracks). Over the
crossbar zone and the tile buffers the grid is unchanged.

The rtl check, read a third time
--------------------------------

On ``gates-2`` the sign-off's ``rtl`` check passed. On ``record-2.2``, whose RTL and synthesized netlist are the
same, it fails again on one register pair and the 15 bits of ``stage2_max`` behind it:

.. code-block:: text

   only in the final netlist: u_row_quant.stage1_max[2][14]
   only in the RTL: u_row_quant.stage1_max[89]

Word w, bit b of the flattened RTL is bit (7 - w) x 15 + b, as for the other 119 bits, which pair, so these are the
same register. Its cell, clock, scan enable and scan input (a direct hop from ``stage1_max[2][7]``) are those of
``gates-2``, and its D cone differs only in a pair of inverters (``rebuffer15210``, ``rebuffer15211``) that setup
repair put on the fan-in from ``u_in_stage.row_group[1].head[62]``. ``equiv`` proves the final netlist equal to the
synthesized one register by register, and ``make equivalence-final`` proves it equal to the RTL. The check's
pairing follows buffering in the cone, so the cause lies in the command, and the row stays in ``signoff/pending``
with all three readings.

Timing, cells and clock tree
----------------------------

Worst paths at SS in the functional mode: setup +83.6 ps from ``dma_spill_req_slot[0]`` to
``u_dma_port.spill_request_slot[0]``, the tracker loop +144.4 ps (``make tracker-loop-slack``), hold +31.2 ps on the
core reset synchronizer. At FF, hold +9.8 ps from ``dma_fill_last`` to ``u_dma_port.fill_last``. Shift setup is
+381.5 ps. SLVT is 11.2% of the 43,115 placed cells, the ten settling stages of the synchronizers are LVT and the core
reset's output stage SLVT, as in release 2.1. The hold cells are 3,459 RVT buffers and delay cells in 2,449 chains,
53 on scan inputs, and six reset buffers.

Clock tree at SS: insertion 260.9 to 288.8 ps with a mean of 273.8 ps at the registers and SRAMs, register skew
20.2 ps, SRAMs within 18.6 ps and port registers within 14.2 ps of the mean, worst clock pin slew 59.9 ps; at TT the
clock slew is 52.9 ps. The sign-off's mean insertion to the registers is 261.2 ps at SS and 176.2 ps at FF, against
255.5 and 175.9 ps in release 2.0. The 16 chains have 724 to 726 stages on the core clock and 122 on ``pclk``, and
every one shifts on the final netlist (``make scan-shift``), the gated groups included.

Before and after
----------------

Power outside the macros by unit and class, from ``make power-report`` on the sign-off files of runs
``release-2.1`` and ``release-2.2``, in mW. The column trackers are ``u_col_tracker``, the tree's buffers and gates
are the clock tree, and the totals include the spare cells (0.004 mW in release 2.1):

.. code-block:: text

   unit            release 2.1: clock  flops  logic   hold  total   release 2.2: clock  flops  logic   hold  total
   clock tree                   5.863  0.000  0.000  0.000  5.863                5.246  0.000  0.000  0.000  5.246
   u_row_quant                  0.000  3.890  1.914  0.002  5.805                0.000  3.883  1.968  0.053  5.904
   u_tile_buf                   0.000  1.858  1.272  0.148  3.279                0.000  1.143  1.220  0.276  2.639
   u_in_stage                   0.000  2.409  0.587  0.206  3.202                0.000  2.418  0.556  0.197  3.171
   u_col_tracker                0.000  2.026  0.989  0.006  3.022                0.000  2.066  0.927  0.017  3.010
   u_bwd_read                   0.000  0.696  0.753  0.020  1.470                0.000  0.580  0.758  0.004  1.342
   u_transpose                  0.000  0.612  0.694  0.015  1.321                0.000  0.523  0.619  0.001  1.142
   u_dma_port                   0.000  0.642  0.358  0.046  1.045                0.000  0.640  0.314  0.112  1.066
   u_col_quant                  0.000  0.247  0.573  0.001  0.820                0.000  0.253  0.583  0.003  0.840
   u_apb_regs                   0.000  0.309  0.014  0.000  0.323                0.000  0.172  0.011  0.000  0.183
   ports and the rest           0.000  0.026  0.148  0.000  0.178                0.000  0.026  0.151  0.000  0.177

The tile buffer, backward read, transpose and register file lose 0.72, 0.12, 0.09 and 0.14 mW of flip-flop power,
and the clock tree 0.62 mW. The other units move by less than 0.1 mW, which the new placement and repair explain.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.1
     - Release 2.2
     - Target
   * - power outside the macros, workload, TT
     - 26.33 mW
     - 24.72 mW
     - at most 25.3 mW
   * - clock network, flip-flops, logic, hold cells
     - 5.86, 12.71, 7.30, 0.44 mW
     - 5.25, 11.70, 7.11, 0.66 mW
     -
   * - static drop VDD, VSS
     - 1.50%, 1.37%
     - 0.98%, 1.04%
     - at most 1.35%
   * - setup at SS, functional and shift
     - +70.9, +324.4 ps
     - +83.6, +381.5 ps
     - at least +40 ps
   * - hold at SS and FF
     - +30.4, +8.0 ps
     - +31.2, +9.8 ps
     - at least 0
   * - clock insertion at SS, skew, SRAMs, port registers
     - 281.9, 15.4, 12.0, 10.4 ps
     - 288.8, 20.2, 18.6, 14.2 ps
     - 300, 30, 30, 30 ps
   * - clock slew at TT, worst clock pin at SS
     - 53.6, 60.2 ps
     - 52.9, 59.9 ps
     - 60, 70 ps
   * - SLVT share, hold cells, on scan inputs
     - 10.2%, 4,054, 57
     - 11.2%, 3,459, 53
     - 28%, 5,000, 500
   * - placed cells, cell area
     - 44,951, 7,125.4 um2
     - 43,115, 6,984.7 um2
     -
   * - coverage, lines and branches
     - 99.73%, 99.34%
     - 99.73%, 99.34%
     - at least release 2.1's
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 26, 14

The figures of release 2.2 are those of run ``record-2.2``, which the release run ``release-2.2`` rebuilt and
reproduced (section Release run).

Release run
-----------

Run ``release-2.2`` cloned b51928d afresh, linked an empty build folder and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` (1,361 s), then ``make views``, ``check-views``, ``port-timing``, ``model-flat``,
``compare-pins`` against release 2.0's LEF, ``power-split``, ``power-report``, ``stage-power`` at placement, clock
tree and global route, and ``layout-picture``, 1,640 s in all. Its final DEF (``3302c16a...``) is that of run
``record-2.2``, so every figure above is the release run's. The sign-off's summary:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 697 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL mxc (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

   goals outside_macro_power_mw pass 24.72 (at most 25.3)
   goals setup_slack_func_SS_ns pass 0.08359 (at least 0.04)
   goals setup_slack_shift_SS_ns pass 0.38155 (at least 0.04)
   goals ir_drop_pct pass 1.0424 (at most 1.35)
   goals lines_percent pass 99.734 (at least 99.73)
   goals branches_percent pass 99.338 (at least 99.337)

Under the release bars the pending ``rtl`` row counts as a failure, so the verdict is FAIL on that check alone. Every
own check passed: tracker loop +144.4 ps, the clock and clock-routing reports, the Vt report with its synchronizer
stages, hold buffers, the scan shift of all 16 chains, the reset state, the spare cells, and the final netlist's
equivalence with the RTL. The views' four constraint files give the sign-off's worst setup and hold to 0.01 ps
(``make check-views``), port timing and the models against flat timing pass, and the LEF is byte for byte release
2.0's (``eaae6f34...``), with 1,460 pins identical. CI (``.ci/run`` in a fresh clone with an empty home folder)
passed in 327 s at b51928d, and in 337 s at 7c33116, the commit of these records.

Figures of the specification, read again
----------------------------------------

The specification's spare-cell and utilization figures of this layout are read again from this run's ``make
signoff`` log, kept beside its build folder, at b51928d: the spare step at placement, the clock tree stage's fixing of
the spares, the Vt report (``make vt-report``) and the spare check (``make check-spares``) on the final DEF.

.. code-block:: text

   spare cells: 46 groups of 10 cells, 46 on the tile grid of 16 x 3 and 0 added for reach, flop SDFHx1_ASAP7_75t_L
   pre cts: 460 spare cells fixed
   utilization at the floorplan 52.9% (cells 5970.9 um2, macros 12203.5 um2)
   utilization at the final 55.9% (cells 6984.7 um2, macros 12203.5 um2)
   spare cells 414 and 46 tie cells, placed standard cells 43069 without taps, fill, decap and the spares' tie cells, share 0.96%
   PASS spares: groups 46, cells 414, share 0.96%, every standard cell within 26.85 um of a group centre

Clock-gate count, read again
----------------------------

Release 2.2's layout has 68 clock gates on ``core_clk``, seven more than release 2.0's 61. The own clock report of run
``release-2.2``, ``flow/layout-reports/clock_func_SS.log`` in its build folder, counts their outputs:

.. code-block:: text

   core_clk clock gate output      68 pins, worst slew  39.7 ps at u_row_quant.stage_gate[4].u_gate2.u_icg/GCLK

The same report of run ``release-2.0``, in that run's build folder:

.. code-block:: text

   core_clk clock gate output      61 pins, worst slew  39.9 ps at u_dma_port.g_spill_entry[2].g_quarter[2].u_quarter_gate.u_icg/GCLK

The row of ``ICGx4_ASAP7_75t_SL`` cells in each run's ``signoff/full/timing/func/SS/sta.tsv``, counted at 630cd93
(``awk -F'\t' '$1 == "cell" && $2 ~ /ICG/ {print $2, NF - 3}'``), finds no other clock-gate cell:

.. code-block:: text

   ICGx4_ASAP7_75t_SL 68   (release-2.2)
   ICGx4_ASAP7_75t_SL 61   (release-2.0)

The lines were read from the two runs' kept build folders, and no check was run again.

Failed or unchecked
-------------------

- The sign-off's ``rtl`` check fails on the release layout, a fault of the command that stays listed; under the
  release bars the verdict is therefore SIGNOFF FAIL on that check alone.
- The survivor of the mutant check is mutant 18, the scale bank enable stuck at 1, as in every release. The RTL's
  assertion ``scale_enable_used`` fails all twelve runs on a copy with it applied by hand (run ``m18-by-hand``), but
  the sign-off's mutant check leaves assertions out, and the mutant changes the spill data while its valid is low
  after a reset, which the interface leaves free, so it is not equivalent at the ports and no port test can rightly
  catch it.
- The bench checks a set winning over a clear in the same cycle only against ``ROW_FRAMING``; the bench is locked.
- The clock-gate assertions check that a gate opens for every change of its group, not that it stays closed
  otherwise.
- The stage power estimate is calibrated on one layout and confirmed on two more; its global-routing parasitics are
  not calibrated.
- The drop's split by layer and the grid variants come from an analysis outside the project, and the specification's
  strap model was checked against the measured drop only at the scale bank.
- No Vt or size swap was made for power, so none was timed.
