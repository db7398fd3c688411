Rockslide-MXC closure record
============================

Release 1.0 of Rockslide-MXC is the layout of run ``release-1.0``, built from an empty build folder in a fresh clone
of commit 73221c1 at eight threads. On it the sign-off command gives SIGNOFF PASS with 29 checks passed under the
release bars, and every check of the project's own passes. The layout is the RTL frozen at aefb550 with assertions added in ee8a9ff, which change no gate,
inside the frozen outline of 415.152 x 85.320 um. The sections below describe that closure.

Release 1.1 (commit e20a8b5, run ``release-1.1``) recovers area and power from hold repair on the same RTL and
outline, and is signed off the same way. Its changes and figures are in section Release 1.1 below.

How each class was closed
-------------------------

Setup
   The tile buffer was split into pairs by row part (run ``part-pairs``), which took global routing from 251
   overflowed tracks and -22.6 ps to none and +15.6 ps. The SLVT clock tree then cut insertion and skew
   (``slvt-tree``). After the transition limits and the clock routing rule, timing repair took every path within
   75 ps of its limit, which lifted setup at SS from +58.9 to +92.4 ps for 0.7% more cell area (run record Closure at the frozen
   outline).

Hold
   Hold repair runs at both corners with RVT buffers and keeps 12 ps in hand. The reset inputs get three RVT buffers
   each for the shift mode, where their hold is checked. Hold is +8.6 ps at FF in both modes.

Port budgets
   The budgets count from the mean clock arrival, which exists only once the tree is built, so the constraints are
   read again after the tree and before timing repair. The SRAM clock buffers are hung on the register tree at the
   middle of their partners' arrivals. Every register on a port path is within 15.1 ps of the mean at every corner.

Clock tree
   The builder's tree of SLVT BUFx12f and BUFx16f, at most 100 um apart, with the clock gates sized to ICGx4. Its
   161 trunk nets are routed on M5 to M7 under double spacing. The plan's trunk and taps were built once on the same
   placement and measured worse (run record Clock structure).

Transitions
   Limits of 70 ps on clock paths and 160 ps on data paths in both modes. Design repair runs with both scan inputs
   free, since the functional constraints make the scan and reset bypass nets constant, and again after timing
   repair, which had left one scan enable branch at 482 ps.

Static drop
   A grid of M1 and M2 rails, M5 to M7 straps and an M8 and M9 mesh of 1.6 um straps every 13.5 um, with the turned
   stash banks reached by M6 straps over them. The worst drop is 1.36% (9.5 mV) at 82.5 mW.

DRC and LVS
   The stash banks are read with a copy of the kit's abstract whose M4 obstruction and stripes stand 120 nm back
   from the pin edge (run record Stash bank abstract). The router ends with 0 violations, the kit's deck finds nothing beyond
   a stock block's markers, and LVS matches.

Scan shift
   16 chains stitched by location after the first global placement, the ``pclk`` flip-flops in a chain of their
   own. The routed netlist shifts a pattern through every chain (``make scan-shift``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Overflow or DRC
     - Cells
   * - ``trial``
     - global route
     - -63.5
     - not run
     - 339 overflow
     - 30,730 synthesized
   * - ``part-pairs``
     - global route
     - +15.6
     - +7.6
     - 0 overflow
     - 35,749 placed
   * - ``first-route``
     - sign-off
     - +45.0
     - -47.9 in shift
     - 0
     - 46,533
   * - ``slvt-tree``
     - sign-off
     - +68.8
     - +6.9 at FF
     - 0
     - 46,379
   * - ``release-1.0``
     - sign-off
     - +92.4
     - +8.6 at FF
     - 0
     - 49,931

Worst paths
-----------

The worst setup path at SS in the functional mode runs from the row quantizer's scale register through the FP4
rounding adders to a forward code register. Its launch register sits behind a clock gate:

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

The worst hold path at FF is a scan connection, from one flip-flop's output to the scan input of the next flip-flop
in its chain, with no cell between them:

.. code-block:: text

   Startpoint: u_tile_buf.scales[1][95]$_DFFE_PP_
   Endpoint: u_col_quant.cq_scales[88]$_DFF_P_
                       0.0228    0.0040    0.1665 ^ u_tile_buf.scales[1][95]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                       0.0150    0.0001    0.1979 v u_col_quant.cq_scales[88]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                       0.0194    0.0025    0.1901 ^ u_col_quant.cq_scales[88]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.1981   clock uncertainty
                                -0.0154    0.1827   clock reconvergence pessimism
                                 0.0066    0.1893   library hold time
                                           0.0086   slack (MET)

Tracker loop
------------

The requirements ask for the worst setup slack of the column trackers' one-cycle amax loop at SS with OCV, positive
and with no exception on those paths. ``make tracker-loop-slack`` times it on the final layout with its extracted
parasitics, and ``make signoff`` runs it. On the release layout it printed:

.. code-block:: text

   tracker loop: constraints constraints/mxc_func.sdc, database build/flow/results/asap7/mxc/base/6_final.odb
   tracker loop: worst setup slack 233.3 ps at the slow corner with derates, 480 endpoints, from column[4].u_tracker.amax[1]$_DFFE_PP_/QN to column[4].u_tracker.amax[3]$_DFFE_PP_/D
   tracker loop: pass

The worst loop path runs from one magnitude bit of column 4's running maximum through the 15-bit compare and the
select back into another bit of the same register.

What rests on estimates
-----------------------

- Every path into or out of an SRAM is timed with the macros' typical-only views, derated by 10% at both corners.
- The macros' power (4 mW for each tile-buffer macro, 3 mW for each stash bank, 1 mW for the scale bank) is the
  specification's estimate, since the macros have no power views, and the static drop rests on it.
- The activity for power comes from the bench's sustained workload (``test=workload``), simulated without cell
  delays, so glitch power is left out.
- The stash banks' abstract is a copy whose M4 keep-out assumes the memory's layout.

What is open
------------

- Mutant 18 of the sign-off's draw, the scale-bank enable stuck at 1, survives (29 of 30 caught). Its extra reads
  change no port, the bench may not reach inside the design, and the RTL assertions that catch it in every run are
  left out of the mutant simulation.
- The stash banks rest on the changed abstract. Read with the kit's own abstract, the same layout has 3,046 router
  violations on M4 at the bank pins, so the real memory must keep a 120 nm strip along its pin edge free of its own
  M4 (run record Stash bank abstract).
- The trunk clock nets have double spacing but the minimum width, since M5 to M7 allow no width between the minimum
  and five times it, and a wide rule on the 20 longest nets took insertion to 302.2 ps.
- The plan's trunk and taps are not the tree that is built (run record Clock structure).
- The hold margin at FF is 8.6 ps. The Liberty models of release 1.0 read output hold up to 25 ps better than flat
  timing, because the model writer left the derates out of the clock-to-output arcs. Release 1.0.1 writes them with
  the derates, within 0.5 ps of flat timing at every port (run record Release 1.0.1).

Release 1.1
-----------

Hold repair had spent 10,548 RVT buffers in release 1.0, 4,786 of them on scan connections, whose chains were
stitched before the clock tree existed. Release 1.1 stitches the chains again along the built tree, lets hold repair
use the kit's delay cells, keeps a hold margin of 12 ps that the measured loss from global routing to the extracted
layout sets, repairs hold once more on the final global routes, and gives the flip-flops with setup slack to spare
the RVT flavour (run record Hold recovery).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Hold buffers, of them on scan inputs
     - 10,548, 4,786
     - 3,736, 46
   * - Placed cells, cell area
     - 49,931, 7,532.2 um2
     - 43,255, 6,943.8 um2
   * - Power on the workload, outside the macros
     - 82.5 mW, 24.7 mW
     - 81.1 mW, 23.3 mW
   * - Setup at SS, hold at FF
     - +92.4 ps, +8.6 ps
     - +102.8 ps, +9.5 ps
   * - Tracker loop at SS
     - +233.3 ps
     - +205.4 ps

The tracker loop lost 28 ps because its registers are RVT flip-flops now, whose clock-to-output at SS is longer, and
it keeps +205.4 ps.


Release 1.1's 10.4 ps of setup over release 1.0 comes from threshold voltages on two paths: release 1.0's worst
path gained 40.8 ps from seven cells that took SLVT at the repair after global routing, and the new worst path lost
31.3 ps to its two RVT flip-flops (run record Release 1.1, section Setup against release 1.0).

Release 1.2
-----------

Release 1.2 adds ``CONFIG`` and scale rule 1 as an engineering change on release 1.1's final layout. The patched
copy of the tree is synthesized with the frozen script, the database takes on the new netlist with the start's
scan carried over, and the new cells are placed, clocked, stitched, repaired and routed with every other cell and
net of the start held (run record Release 1.2 change). Its own sign-off configuration, with a frozen table against
the release 1.1 final DEF, gives SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cells added, removed, resized, moved
     -
     - 284, 39, 2, 1
   * - Nets rerouted
     -
     - 708 of 46,093
   * - Setup at SS, hold at FF
     - +102.8 ps, +9.5 ps
     - +102.8 ps, +9.5 ps
   * - Tracker loop at SS
     - +205.4 ps
     - +204.2 ps
   * - Hold cells, of them on scan inputs
     - 3,736, 46
     - 3,761, 69
   * - Power outside the macros
     - 23.28 mW
     - 23.35 mW

The change touched no path that limited release 1.1: the worst setup path at SS is the same, and hold at FF moved
by less than 0.1 ps. Repair after the edit mended 9 slew and 1 capacitance violations on the new nets and brought setup at SS
from -150.4 ps on global routes back to the start's +90.2 ps there, without touching a start cell outside the
changed cones.

Open for release 1.2:

- The scale-bank enable mutant still survives. ``make scale-bank-proof`` shows it invisible at every handshake and
  status output and at every data output while its valid is high, but after a reset the spill data differs while
  ``dma_spill_valid`` is low, so it is not equivalent at the ports in every cycle.

- In sustained traffic the rule cannot be chosen for a given tile, because a ``CONFIG`` write takes longer than a
  tile. The bench changes the rule with back-to-back writes at full rate, where it changed at 32 of 71 tile
  boundaries, and at every boundary only where it holds the input for the write. The change asked for a change at
  every tile boundary in sustained traffic, which the interface's access time does not allow.
- The router's retry of detailed routing around changed cells is untested, and a patch that adds a clock gate is
  not handled by the change's scripts.

Release 2.0
-----------

Release 2.0 is release 1.2's function laid out anew at 800 ps for the 1.25 GHz grade, with the release 1.2
floorplan, macro placement, pin placement, power grid and clock structure scripts and 46 groups of spare cells (run
record Speed grade 1.25 GHz, run ``release-2.0``). Synthesis at 800 ps left -33.4 ps by ideal clocks and fan-out
wires, on ``fwd_ready`` into the forward output registers and on the register file's 32-bit counters. Placement
repair met both, and the first placement had +44.2 ps at SS, so no RTL or layout script changed for timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Core clock
     - 889 ps
     - 800 ps
   * - Setup at SS, hold at FF
     - +102.8 ps, +9.5 ps
     - +69.7 ps, +8.2 ps
   * - Tracker loop at SS
     - +204.2 ps
     - +152.7 ps
   * - SLVT share
     - 5.2%
     - 10.2%
   * - Hold cells, of them on scan inputs
     - 3,761, 69
     - 4,054, 57
   * - Clock insertion and skew at SS
     - 289.2 ps, 17.9 ps
     - 281.8 ps, 15.4 ps
   * - Power outside the macros, limit
     - 23.35 mW, 23.4 mW
     - 26.32 mW, 26.5 mW
   * - Static drop
     - 1.36%
     - 1.50%

The worst setup and hold paths at 800 ps are the fill port's inputs, through the hold cells that their minimum
input delay of 0 ps needs. The spare cells and the synchronizer stages kept LVT cost 12.0 ps of setup and 0.28 mW
against the first layout of the grade (run ``grade-a``), most of it in the rebuilt clock tree.

Open for release 2.0:

- The sign-off's ``rtl`` check leaves one register pair of the layout without partners and fails on the 15 bits
  behind it, while ``equiv`` proves the final netlist equal to the synthesized one and the equivalence checker
  proves it equal to the RTL (``make equivalence-final``). It stands in ``signoff/pending`` as a fault of the
  command.
- ``make check-views`` failed on the shift mode at FF, whose hand-off constraints read hold 10.27 ps against the
  sign-off's 8.18 ps. The cause, found for release 2.1, is the kit's clock-gate Liberty: with SE held at 1 the open
  timer passes no rising edge through a gate. The check now reads the Liberty as the sign-off does.
- Power outside the macros keeps 0.7% of its limit.
- The static drop takes a share of 1.6% from the top, against release 1.x's 1.5%.

Release 2.1
-----------

Release 2.1 is a metal-only change on the release 2.0 layout: ``ERROR`` bit 2 ``TILE_ABANDONED`` and ``ID`` version
0x03 from 15 spare cells of six groups (run record Release 2.1, run ``release-2.1``). No cell was added, removed,
resized or moved, fill included. The changed nets, 15 new and 25 with new pins, were routed again with 5 of their
neighbours, and M2 to M7 with V1 to V6 change. Closure took one fix: the new flop's output drove 55 um to ``ERROR``
on its own and broke the 160 ps slew limit at SS, so a spare buffer of its group drives that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup at SS, hold at FF
     - +69.7 ps, +8.2 ps
     - +70.9 ps, +8.0 ps
   * - Shift setup at SS
     - +333.3 ps
     - +324.4 ps
   * - Power outside the macros, limit
     - 26.32 mW, 26.5 mW
     - 26.33 mW, 26.5 mW
   * - Static drop
     - 1.50%
     - 1.50%
   * - Nets rerouted, cells changed
     - none
     - 45 (goal at most 230), 0

Open for release 2.1:

- The sign-off's ``rtl`` check of the release 2.0 layout stays open as a fault of the command. Its flip-flop and
  cones equal those of a layout that passed, and only its scan input differs (run record Release 2.1).
- The register-file corner of the block now lies 50.6 um from the nearest whole spare group, against 26.6 um before.
- A short scan hop would need a spare buffer written into the table by hand. The stage times every connected pin and
  fails below the hold margin, but pads nothing itself.


Release 2.2
-----------

Release 2.2 is a new layout of the 1.25 GHz grade with release 2.1's function, from synthesis, in release 2.0's
outline, pins and macros (run record Release 2.2, run ``release-2.2``). Two budgets were recovered. A power report of
release 2.1 by unit, class and register group showed the column scales of the tile buffer (512 flip-flops, 0.75 mW),
the backward response register, the transpose's pair registers and the register file's counters clocked on every
edge while the workload changes them rarely. Seven clock gates on them took 1.01 mW from the flip-flops and 0.61 mW
from the clock network. The drop map showed the scale bank's whole current carried by one M7 strap of each net and
two M6 straps, and a macro grid of the bank's own, with twice the M6 straps and two M7 straps of each net, took the
bank from 10.5 to 5.9 mV. The layout closed at the first attempt with both changes. No Vt or size swap was made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup at SS, hold at FF
     - +70.9 ps, +8.0 ps
     - +83.6 ps, +9.8 ps
   * - Shift setup at SS
     - +324.4 ps
     - +381.5 ps
   * - Power outside the macros, goal
     - 26.33 mW, 26.5 mW
     - 24.72 mW, 25.3 mW
   * - Static drop, goal
     - 1.50%, 2.5%
     - 1.04%, 1.35%
   * - Clock insertion at SS, skew
     - 281.9 ps, 15.4 ps
     - 288.8 ps, 20.2 ps
   * - Hold cells, SLVT share
     - 4,054, 10.2%
     - 3,459, 11.2%

Open for release 2.2:

- The sign-off's ``rtl`` check stays open as a fault of the command, read a third time on the release 2.2 netlist:
  its one unpaired register differs from the passing run ``gates-2`` only by a pair of inverters in its D cone.
- Mutant 18 still survives the sign-off's mutant check, which leaves out the RTL's assertion that catches it.
- The clock-gate assertions show that each gate opens for every change of its group, not that it stays closed
  otherwise.

Release 2.3: the derivative mxc_tall
------------------------------------

Release 2.3 lays out release 2.2's netlist a second time, as the level ``mxc_tall`` in a 3:1 outline of 325.728 x
108.540 um, while release 2.2's layout, the level ``mxc``, stays as it was (run record Derivative mxc_tall; the
figures below are run ``release-2.3``'s, run record Release 2.3). Three
decisions shaped it. The upright stash banks first stood as drawn, with their write data, address and clock up to
84 um deep in channels open only to the south, and the trial routes lost up to 223 ps on the paths into them; turned
upside down, those pins stand by the mouth. Of the two tile-buffer arrangements, facing pairs at the south edge beat
stacked pairs on the trackers, the reread and the transpose to the banks, with 169 against 244 gcell edges over
their adjusted capacity. The first routed layout missed the clock slew limit at the SRAM buffers along the band
under the banks, four of which had taken one upper tree net; at most two share a net at the derivative. The drop
was measured before the grid was touched again: the stash banks' own grid leaves them 0.5%, and the worst point is
the scale bank at 1.20%.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxc`` (release 2.2)
     - ``mxc_tall``
   * - Setup at SS, hold at FF
     - +83.6 ps, +9.8 ps
     - +92.2 ps, +4.4 ps
   * - Shift setup at SS
     - +381.5 ps
     - +364.8 ps
   * - Power outside the macros, goal
     - 24.72 mW, 25.3 mW
     - 24.41 mW, 25.3 mW
   * - Static drop, goal
     - 1.04%, 1.35%
     - 1.20%, 1.35%
   * - Clock insertion at SS, skew (own check)
     - 288.8 ps, 20.2 ps
     - 251.4 ps, 22.9 ps
   * - Mean insertion at SS and FF (sign-off)
     - 261.2 ps, 176.2 ps
     - 216.2 ps, 144.1 ps
   * - Hold cells, SLVT share
     - 3,459, 11.2%
     - 2,076, 5.8%

Open for release 2.3:

- Hold at FF keeps 4.4 ps at the derivative's fill data inputs, and the sign-off's clock skew is 27.0 ps against
  its limit of 30.
- The stacked arrangement was judged at global route alone.
- The level ``mxc`` keeps the sign-off's ``rtl`` row open as a fault of the command; the derivative passes that
  check.

Release 2.3.1: timing models over a top's range
-----------------------------------------------

Release 2.3.1 keeps release 2.3's layouts of both levels byte for byte and changes the hand-off timing models alone
(run record Timing models over a grid). The figures below are run ``release-2.3.1``'s (run record Release 2.3.1).
Release 2.3's models had been compared with flat timing at one transition and one load. Over a grid of data
transitions from 10 to 160 ps, clock transitions from 10 to 70 ps and loads from 1 to 12 fF they passed at every grid
point, all of whose input transitions fall on the tables' columns, but points between those columns and at the
edges of the block's range read the setup of inputs behind long wires up to 1.3 ps short, since the writer's tables
join columns up to 80 ps apart with straight lines while the change with transition is curved. The writer now
rebuilds every setup and hold table on 16 data transitions from measured slack, and both modes of both levels lie
within -0.5 and +0.7 ps of flat timing. The same grid showed that a port driven at the constraints' own transition
limit is over it by its first cell, so the block's range ends below the limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxc``
     - ``mxc_tall``
   * - Models against flat timing, before and after
     - -1.1 ps (``apb_pwdata[8]`` setup at 145 ps), -0.4 to +0.7 ps
     - -1.3 ps (``dma_fill_data[225]`` setup at 129 ps), -0.5 to +0.6 ps
   * - Range: data transition, clock transition, load
     - 145 ps, 55 ps, 11.0 fF
     - 129 ps, 60 ps, 12 fF
   * - Port timing, least setup and hold margin, both modes
     - 93.0 ps, 12.3 ps
     - 93.9 ps, 8.8 ps
   * - Hold repair margin: largest loss from global route, rule, margin
     - 7.1 ps (release 2.0), 8 ps, 12 ps
     - 7.7 ps, 8 ps, 12 ps
   * - Power outside the macros: final-stage estimate against the sign-off
     - (release 2.2's stages)
     - 24.52 mW against 24.41 mW

Open for release 2.3.1:

- No TT model, and the models are not compared by the output transitions that they give a top.
- The models keep a hold check on the reset inputs that the constraints remove.
- The level ``mxc`` keeps the sign-off's ``rtl`` row open as a fault of the command.
