Rockslide-MXC closure record
============================

Release 2.4.2 hands over two layouts of one netlist at 800 ps (1.25 GHz): ``mxc`` in the 5:1 strip of 415.152 x 85.320
um (final DEF ``9f920a55...``, release 2.4's) and the derivative ``mxc_tall`` in a 3:1 outline of 325.728 x 108.540 um
(final DEF ``563ebda9...``), laid out again with each port's own stage at its pin. Run ``release-2.4.2`` built both from
commit d959bfa in a fresh clone with an empty build folder at eight threads (run record Release 2.4.2). Under the
release bars the sign-off command gives SIGNOFF PASS at both levels, and every own check passes at both, so both are
signed off. Earlier releases are in their run records. Figures with no run named are ``release-2.4.2``'s (run record
Release 2.4.2), and where two stand together the first is ``mxc``'s.

How each class was closed
-------------------------

Setup
   At 889 ps setup came from pairing the tile buffer's macros by row part (run ``part-pairs``), the SLVT tree
   (``slvt-tree``) and repair of every path within 75 ps of its limit, from +58.9 ps (run ``trunk-layers-timing``) to
   +92.4 ps (``margin75-timing``). At 800 ps no RTL or layout script changed for timing (run record Speed grade
   1.25 GHz). Upright, the derivative's stash banks lost up to 223 ps into their write pins from placement to global
   route (runs ``tall-trial-facing-v1`` and ``tall-trial-stacked-v1``), so they stand upside down, and its facing
   tile-buffer pairs beat stacked pairs (``tall-trial-facing``). Setup at SS is +88.9 and +68.9 ps.

Hold
   Hold is repaired at both corners with RVT buffers and the kit's delay cells, keeping 12 ps in hand, and once more
   on the final global routes, after the chains are stitched again along the tree (run record Hold recovery). Each
   reset input takes three RVT buffers for the shift mode (run ``reset-hold``). Hold at FF is +8.6 and +7.2 ps.

Port budgets
   Budgets count from the mean clock arrival, known only once the tree is built, so the flow reads the constraints
   again after the tree. Every input pin meets a single buffer or inverter, which the flow puts back after global
   placement where placement's repair took it (``fwd_ready``, run ``candidate-2.4a``). In the sign-off the port
   registers lie within 15.7 and 16.1 ps of the mean against 30 ps, and the models keep at least 90.9 and 77.1
   ps of setup and 11.2 and 10.6 ps of hold in the tables of ``make port-timing``. On the derivative each port's own
   stage farther than 10 um from its pin moves to the pin after global placement, so that its models hold up to
   158 ps of data edge and 12 fF of load (run record Release 2.4.2).

Transitions
   The limits are 70 ps on clock and 160 ps on data paths. Design repair runs with both scan inputs free, since the
   functional constraints hold the bypass nets constant (runs ``scan-mode-free-electrical``, ``margin75-timing``).
   Four SRAM buffers on one net of the derivative reached 73.7 ps (run ``tall-1``), so at most two share a net there,
   and its tree nets over 55 ps on the placement estimate at SS are split in two (run ``tall-split``), as are its gate
   branch root nets that reach beyond 60 um (trial ``t53e``).

Clock tree
   The tree builder's tree of SLVT BUFx12f and BUFx16f, with SLVT ICGx4 gates (``slvt-tree``), has 154 and 189 trunk
   nets, held to M5 to M7 under double spacing by the rule of run ``net-layers``. Its cells stand at most 90 um apart
   since release 2.4, where 100 um let a gate's branch net reach 60.8 ps at TT and 80.1 ps at SS (run
   ``candidate-2.4c``). On the derivative two nets read 61.6 and 58.5 ps at TT in release 2.4, and the flow now splits
   a net over 55 ps on the placement estimate at SS, which found those two (run ``tall-split``). Insertion at SS is
   287.9 and 268.6 ps against 300, register skew 23.2 and 29.0 ps against 30, and clock slew at TT 55.3 and 44.0 ps
   against 60.

Power and static drop
   Release 2.2 gated seven register groups that the workload changes rarely and gave the scale bank a grid of its own,
   which took power outside the macros from 26.33 to 24.72 mW and the drop from 1.50% to 1.04% (run record Release
   2.2). The derivative adds an M5 grid of its stash banks. Clock cells at a row end move in until their rails are
   fed as well as mid-row, since one at a channel row's end read 1.39% (run ``candidate-2.4b``). Release 2.4.2 reads
   24.30 and 25.07 mW and 0.99% and 1.20% (goals 25.3 mW, 1.35%).

Routing
   Signals stay on M1 to M7 and the supply on M8 and M9, with 0 router violations. The first global route leaves
   7 tracks over the adjusted capacity at ``mxc`` and 395 tracks on 379 gcell edges at ``mxc_tall``, none short of
   tracks. Of the derivative's 395, 338 are on M6, and the tightest area lies in the channel between stash banks 2
   and 3. The derivative's trial routes of release 2.3 left 169 gcell edges over it with facing pairs and 244 with
   stacked ones.

DRC and LVS
   The kit's deck finds nothing beyond a stock block's markers, and LVS matches. ``mxc``'s stash banks read a changed
   abstract (`Stash banks`_), and the derivative's the kit's with every pin routed (``make check-bank-abstract``).

Scan
   Sixteen chains are stitched by location after the first global placement and again along the tree, with 724 to 726
   stages at both levels and 122 on ``pclk``. Every chain shifts on the final netlist (``make
   scan-shift``).

Before and after
----------------

Figures (ps, mW) are the sign-off's unless marked as the flow's, with power outside the macros at TT and the drop on
the worst rail. The first row is the first whole sign-off run (run record First sign-off run), which read 82.2 mW in
all and -31.2 ps of shift hold at FF. ``tall-1``'s drop is run ``tall-probe1``'s, on a copy of its layout.

=================  ========  ======  ============  ===========  ========  =====  ==========  ========
Run                Level     Period  Setup at SS   Hold at FF   Power     Drop   Hold cells  Cells
=================  ========  ======  ============  ===========  ========  =====  ==========  ========
``first-route``    mxc       889     +45.0         +8.5         not read  1.35%  not read    46,533
``release-1.0``    mxc       889     +92.4         +8.6         24.71     1.36%  10,548      49,931
``release-1.1``    mxc       889     +102.8        +9.5         23.28     1.36%  3,736       43,255
``release-2.0``    mxc       800     +69.7         +8.2         26.32     1.50%  4,054       44,951
``release-2.3.1``  mxc       800     +83.6         +9.8         24.72     1.04%  3,459       43,115
``release-2.4``    mxc       800     +88.9         +8.6         24.30     0.99%  2,794       42,100
``tall-1``         mxc_tall  800     +77.8 (flow)  +9.9 (flow)  not read  1.20%  not read    not read
``release-2.3.1``  mxc_tall  800     +92.2         +4.4         24.41     1.20%  2,076       43,002
``release-2.4``    mxc_tall  800     +75.5         +6.9         24.90     1.20%  2,860       44,397
``release-2.4.1``  mxc_tall  800     +75.1         +9.6         24.93     1.20%  3,124       44,716
``release-2.4.2``  mxc_tall  800     +68.9         +7.2         25.07     1.20%  3,150       44,958
=================  ========  ======  ============  ===========  ========  =====  ==========  ========

Worst paths
-----------

The excerpts are from ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of the sign-off in
``build/signoff/full`` and ``build/signoff/tall`` (ns), the first path of the ``core_clk`` group: ``mxc``'s from run
``release-2.4.2``, which equal run ``release-2.4``'s, then ``mxc_tall``'s. At ``mxc`` the worst setup path is a fill
data input through its port buffer, which hold repair made a delay cell, and a second delay cell. At ``mxc_tall`` it
is a fill data input through its port buffer and a repair buffer, both of which hold repair made delay cells. The
worst hold path of the functional mode is a fill data input at both levels, at ``mxc`` behind its port buffer and a
delay cell, at ``mxc_tall`` behind an inverter pair of setup repair and a repair buffer.

.. code-block:: text

   Startpoint: dma_fill_data[244] (input port clocked by core_clk)
   Endpoint: u_dma_port.fill_port_data[244]$_DFF_P_
        1    1.0643    0.0233    0.0358    0.7933 v input297/Y (HB1xp67_ASAP7_75t_R)
        1    0.5849    0.0317    0.1061    0.8994 v hold14440/Y (HB4xp67_ASAP7_75t_R)
                                           0.0889   slack (MET)
   Startpoint: dma_fill_data[171] (input port clocked by core_clk)
   Endpoint: u_dma_port.fill_port_data[171]$_DFF_P_
        1    0.3354    0.0217    0.0553    0.7845 ^ input216/Y (HB3xp67_ASAP7_75t_R)
        1    5.3691    0.1257    0.0806    0.8651 ^ rebuffer15403/Y (HB1xp67_ASAP7_75t_R)
                                           0.0689   slack (MET)
   Startpoint: dma_fill_data[20] (input port clocked by core_clk)
   Endpoint: u_dma_port.fill_port_data[20]$_DFF_P_
        1    3.1083    0.0106    0.0132    0.1748 v input259/Y (BUFx2_ASAP7_75t_L)
        1    0.5915    0.0116    0.0327    0.2075 v hold14879/Y (HB3xp67_ASAP7_75t_R)
                                           0.0086   slack (MET)
   Startpoint: dma_fill_data[34] (input port clocked by core_clk)
   Endpoint: u_dma_port.fill_port_data[34]$_DFF_P_
        1   11.5704    0.0182    0.0059    0.1489 ^ rebuffer1899/Y (INVx4_ASAP7_75t_SL)
        1    5.5028    0.0177    0.0223    0.1712 ^ load_slew10972/Y (BUFx2_ASAP7_75t_SL)
        1    5.0477    0.0269    0.0146    0.1858 v rebuffer1898/Y (INVx1_ASAP7_75t_SL)
                                           0.0106   slack (MET)

In shift at FF the derivative's worst hold path is the core reset input into the first synchronizer stage through its
port buffer and the three RVT buffers of the reset rule (run ``reset-hold``), with 7.2 ps of slack.

Tracker loop
------------

The requirements ask for the column trackers' loop to keep positive setup slack at SS with OCV and no exception.
``make tracker-loop-slack``, which ``make signoff`` runs, times the loop on each final layout with its extracted
parasitics. It printed, for ``mxc`` and then ``mxc_tall``, paths from one bit of a running maximum back into another:

.. code-block:: text

   tracker loop: worst setup slack 147.7 ps at the slow corner with derates, 480 endpoints, from column[13].u_tracker.amax[1]$_DFFE_PP_/QN to column[13].u_tracker.amax[4]$_DFFE_PP_/D
   tracker loop: pass
   tracker loop: worst setup slack 125.5 ps at the slow corner with derates, 480 endpoints, from column[13].u_tracker.amax[1]$_DFFE_PP_/QN to column[13].u_tracker.amax[11]$_DFFE_PP_/D
   tracker loop: pass

What rests on estimates
-----------------------

SRAM paths are timed with the kit's typical-only views (0.7 V, 25 C), derated by 10% at both corners. The macros'
power is their Liberty power plus the specification's estimates (4.45 mW for a tile-buffer macro, 3.34 mW for a stash
bank, 1.12 mW for the scale bank), since they have no power views, and the static drop rests on it. The activity for
power comes from the bench's sustained workload (``test=workload``) simulated without cell delays, so glitch power is
left out. At ``mxc`` the stash banks' abstract is a copy whose M4 keep-out assumes the memory's layout.

What is open
------------

Equivalence check of mxc
~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 2.3.1 the sign-off's ``rtl`` check failed on ``mxc``'s layout by leaving one row-quantizer register of the
final netlist and its RTL partner unpaired, while ``equiv`` and ``make equivalence-final`` proved the netlist equal, so
the item stood in ``signoff/pending`` as a fault of the command. On the layouts of releases 2.4 to 2.4.2 the check
passes at both levels, and the row is removed. The fault was not found, so it can come back on another netlist, and
``make equivalence-final`` still runs at every sign-off.

Mutants and bench
~~~~~~~~~~~~~~~~~

- Mutant 18, the scale-bank enable stuck at 1, survives at both levels (29 of 30 caught). The RTL's assertion catches
  it in every bench run (run ``m18-by-hand``), but the mutant check leaves assertions out. It changes only spill data
  while ``dma_spill_valid`` is low after a reset (``make scale-bank-proof``), which the interface leaves free, so it
  is not equivalent at the ports and no port test can rightly catch it.
- Mutants that hold the response or a counter gate's enable at 1 (run ``r7-enable-high``) or drop the reset term of
  the scale, pair or response gate (run ``gate-reset-terms``) change no output in any bench run and are listed as
  equivalent at the ports, since each group keeps its load condition or takes no value that anything reads.
- The bench shows a set winning over a clear in the same cycle only against ``ROW_FRAMING``, so a write of 0x4 that
  won over an abandon in that cycle would not be caught. The bench is locked since release 2.2.
- The clock-gate assertions check that each gate opens for every change of its group, not that it stays closed
  otherwise. A gate opened too often costs power alone, which the power goal measures.
- The RTL carries concurrent assertions, which Yosys reads only with ``read_slang --ignore-assertions``.

Hold and clock margins
~~~~~~~~~~~~~~~~~~~~~~

Hold at FF keeps 8.6 and 7.2 ps, the derivative's in shift at the core reset input into the first synchronizer stage.
The 12 ps hold repair margin covers the largest loss from global route to the extracted layout at both levels, 7.6 and
8.35 ps (``make hold-margin``). No top has been timed flat, so a top should time hold across the boundary. Insertion at
SS at ``mxc`` is 287.9 ps against 300, and the mean is 257.5 ps, 3.7 ps earlier than release 2.3.1's 261.2 ps.

The derivative's register skew at SS is 29.0 ps against the plan's 30 ps, between the core reset synchronizer's last
stage, ``u_core_reset.sync_stage3`` at x 30.7 um, and ``u_row_quant.write_pointer`` at x 250.2 um. On the
trials of this release it read 28.5 to 31.7 ps. Trials ``t53b`` and ``t53d`` missed 30 ps and the clock slew at TT
with the placement and tree of ``t53a``, which met both, and ``t53c`` and ``t53g`` missed a clock target with
placements of their own (run record Release 2.4.2, section Trials). The trunk nets' horizontal runs are held to M6,
the router's most crowded layer in the stash channels, so their lengths and the skew change from one layout to the
next. The sign-off's clock skew figure, which no check bounds, is 33.4 ps there and
26.5 ps at ``mxc``.

Clock structure
~~~~~~~~~~~~~~~

The trunk nets have double spacing but the minimum width, since M5 to M7 allow no width between the minimum and five
times it, and a wide rule on the 20 longest took insertion to 302.2 ps (run ``net-layers-wide``). The tree is the
builder's, not the plan's trunk and taps, which reached 371.4 ps of insertion and 80.6 ps of register skew on the same
placement (run ``clock-trunk``, run record Clock structure).

Stash banks
~~~~~~~~~~~

The turned banks of ``mxc`` rest on a copy of the kit's abstract whose M4 obstruction and stripes stand 120 nm back
from the pin edge. With the kit's own the layout has 3,046 router violations on M4 at the bank pins (run
``h3-kit-bank``), so the memory must keep that strip free of its own M4 (run record Stash bank abstract). On the
derivative's R180 banks one VDD M5 stripe stands over the pin column with no M4 stripe under it (drop 0.5%, run
``tall-probe1``), and the stacked tile-buffer arrangement was judged at global route alone.

Timing models
~~~~~~~~~~~~~

The models of ``mxc`` hold up to 144 ps of data input transition, 60 ps at the clock ports at SS and 59 ps at FF, and 12
fF of output load. Those of ``mxc_tall`` hold up to 159 ps at SS and 158 ps at FF at the data inputs, 63 and 62 ps at
the clock ports and 12 fF, where release 2.3.1's derivative reached 129 ps, 61 and 60 ps and 12 fF, and ``make
model-flat`` fails where a level's range falls below these figures. The derivative's first stages stand within 12.5 um
of their pins, but for the two inputs that case analysis holds (specification, section Pins of the derivative), so its
data range ends at the first stage itself, at ``input113/A`` with 161.0 ps at SS for a 160 ps edge. Its clock ports'
range ends at the ``pclk`` root buffer, ``clkbuf_0_pclk``, which the tree builder put 44 um from its pin, and which
reads 76.4 ps at SS for a 70 ps edge. With both roots moved to their pins after the tree (trial ``t53b``) the clock
ports took 69 ps, but that layout missed the clock slew at TT and the register skew, and the move was not kept. The
first stages of the strip's data inputs stand up to 48.2 um from their pins, so its data range ends at 144 ps at
``input106``. Hold repair makes an output's port buffer a delay cell where nothing stops it, which a 12 fF load took to
280 ps on a trial (``t53e``), so the derivative keeps its output buffers from repair from hold repair on. The strip has
no such rule, and its outputs meet 12 fF on this layout alone. Hold repair still makes the first stage of an input a
delay cell where it needs delay there, as at 156 of the derivative's inputs (HB1xp67, HB2xp67 and HB3xp67), and the data
range holds with them, but no rule keeps it so. There is no TT model. The models of both levels are compared with flat
timing one axis at a time about the centre, with the far corners, by the timer that wrote them, and by arrivals and
checks, not by the output transitions given to a top. They keep a hold check on the two reset inputs, which the
constraints remove. A top timing the shift mode flat in the open timer must read the kit's clock-gate Liberty without
its falling-arc condition, as the sign-off does (integration notes, section Hand-off views).

Scan
~~~~

Capture mode has no constraints and no test, and CI checks only the first scan stitch at placement.

Function and synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``CONFIG`` write takes longer than a tile at full rate, so the rule of a tile is certain only when writes are 63
cycles or more apart from one row 0 to the next. The synchronizers have no figure for their mean time between
failures, since the kit gives no resolution time constant, and their settling stages stay LVT (``make vt-report``).

Engineering changes and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal-only stages pad no short hop themselves, so a change would write a spare buffer into its table by hand. The
router's retry of detailed routing around changed cells is untested, and a patch that adds a clock gate is not handled
by the change's scripts (run record Release 1.2 change). The stage power estimate (``make stage-power``) is calibrated
on one layout and confirmed on four more, the derivative's among them (24.52 mW against 24.41 mW in the sign-off of
run ``release-2.3.1``, and 24.93 mW against 24.93 mW in run ``release-2.4.1``). It was not run on ``mxc``'s layout
of release 2.4.
SRAM timing and the macros' power and drop are estimates (`What rests on estimates`_).

Releases
--------

=======  =======  ===========================================================  ==========================
Release  Commit   Change                                                       Run record
=======  =======  ===========================================================  ==========================
1.0      73221c1  first layout, 889 ps, in the frozen outline                  Release 1.0
1.0.1    8cf435d  views: sign-off extraction, constraints by mode and corner   Release 1.0.1
1.1      e20a8b5  hold recovery: scan restitch, delay cells, RVT flip-flops    Release 1.1
1.2      d2ad340  ``CONFIG`` and scale rule 1, a change on 1.1's layout        Release 1.2
2.0      2a1c924  the 1.25 GHz grade, new layout at 800 ps with spare cells    Release 2.0
2.1      d883260  ``ERROR`` bit 2 and ``ID`` 0x03, metal-only on 2.0's layout  Release 2.1
2.2      b51928d  new layout with seven clock gates and the scale bank's grid  Release 2.2
2.3      d31af9f  ``mxc`` as 2.2, and the derivative ``mxc_tall``              Release 2.3
2.3.1    1cf5209  layouts as 2.3, timing models of both modes over a range     Release 2.3.1
2.4      0f8d36c  core-register read across a core reset, new layouts          Release 2.4
2.4.1    de59c8d  ``mxc`` as 2.4, the derivative with two tree nets split       Release 2.4.1
2.4.2    d959bfa  ``mxc`` as 2.4, the derivative's port stages at their pins    Release 2.4.2
=======  =======  ===========================================================  ==========================
