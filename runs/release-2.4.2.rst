Release 2.4.2
=============

Release 2.4.2 keeps release 2.4's function and the layout of ``mxc``, and lays the derivative ``mxc_tall`` out again
so that its ports take the edges and loads that release 2.3.1's derivative took. Release 2.4.1's derivative was
signed off, but its timing models held only up to 73 ps of data input transition and 11.6 fF of output load at SS,
against 129 ps and 12 fF in release 2.3.1.

The loss
--------

``make model-flat LEVEL=mxc_tall`` on run ``release-2.4.1``'s views gave:

.. code-block:: text

   - data 80 ps, clock 20 ps, load 3 fF: at SS 1 pin, the worst ``rebuffer1903/A`` at 166.1 ps against 160.0 ps, ...
   - data 20 ps, clock 20 ps, load 12 fF: at SS 16 pins, the worst ``fwd_codes[76]`` at 163.0 ps against 160.0 ps.
   ... 73 ps at the data inputs at SS, 62 ps at the clock ports at SS, 11.6 fF at the outputs at SS, 73 ps at the
   data inputs at FF, 61 ps at the clock ports at FF.

Probe ``tall-ports`` read, on the final databases of run ``release-2.4.1``, each port's first or last stage and its
distance from the pin (the script was not kept):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``mxc``
     - ``mxc_tall``
   * - input first stages more than 50 / 100 / 150 um from their pins
     - 1 (``scan_mode``, held by case analysis) / 0 / 0
     - 87 / 73 / 10
   * - farthest input first stage
     - 70.7 um, ``scan_mode`` (an OR2x2, held by case analysis), then 48.2 um, ``apb_pwdata[3]``
     - 183.6 um, ``dma_fill_data[38]`` to ``rebuffer1903`` (INVx1), 187.9 um of wire
   * - output drivers more than 50 um from their pins
     - 66
     - 83
   * - outputs driven by an INVx1
     - 16, all SLVT
     - 52, 37 of them LVT

Since release 2.4 every input net is kept from repair after global placement, so that each input meets only its
buffer or a pin register. Timing-driven placement had by then left the port buffers and the inverters of its own
repair wherever the wire to the port's register was shortest, and on the derivative the fill port registers stand up
to 117 um in from the west edge. The wire in front of such a stage slows the edge that the top drives, and no repair
may buffer it. The 16 pins over the limit at 12 fF were 9 outputs and 7 of their drivers' output pins. Eight of the
outputs were driven by an INVx1 in LVT that timing-driven placement had put in place of the port buffer, and
``fwd_scale[7]`` by its BUFx2 50.7 um from the pin. At ``mxc`` the data inputs' first stages stand within 48.2 um of
their pins, and
its range, 144 ps at the data inputs, is set by ``input106``, 46.3 um from its pin, at 175.3 ps with a 160 ps edge.

The fix
-------

``flow/port_buffers.tcl`` (dbf2e30) moves, where ``PORT_STAGE_REACH`` is set (10 um, in ``flow/mxc_tall.mk`` only),
each input's single buffer or inverter and each output's buffer that stands farther from its pin to the pin, where
detailed placement legalizes it. An input that meets a pin register farther away, and an output driven by anything
but a buffer, get the port buffer (BUFx2) at the pin, and the output nets are kept from repair as the input nets are.
``make model-flat`` now fails where a level's range falls below its figures (``MODEL_RANGE``, 1d3c61c). Three faults
came to light on the way, each fixed in a commit of its own:

- The restitch along the tree took every buffer between a scan-out pin and the chain's last flop as the port's and
  removed it. With the scan-out buffer at its pin, design repair had put a buffer on the last flop's output net that
  also fed logic, so the logic's input was left undriven (5f213ad).
- One root net of a gate branch (``clknet_0__12658_``) routed 164.5 um against 120.5 um on another layout with the
  same places, and took the clock slew at TT and the register skew over their limits. A gate's branch root net whose
  farthest leaf buffer stands beyond 60 um is now split as well (``CLOCK_SPLIT_SPAN``, 2d30ac8).
- Hold repair made an output's port buffer an HB1xp67 delay cell, which a 12 fF load took to 280 ps. Each output's
  buffer is kept from repair once setup is repaired at the clock tree stage, and hold repair pads in front of it
  (0f2d11a). Marked from the placement hook on instead (672fb7d, 934f446), the mark changed design repair at
  placement and so the whole tree.

Trials
------

Each trial laid out the derivative alone in a copy of an earlier build folder, from the stage that the change
touched, at eight threads, and read the own clock report on its final layout. ``make views model-flat`` ran where the
clock report passed or the range was the question.

.. list-table::
   :header-rows: 1
   :widths: 11 31 29 29

   * - Trial
     - Change
     - Clock report
     - Range of the ports (SS), other findings
   * - ``t53a``
     - stages at their pins (dbf2e30), from the floorplan, in a copy of run ``release-2.4.1``'s build folder
     - passes: slew 51.4 ps at TT, register skew 28.5 ps, SRAM skew 28.6 ps
     - 158 ps, 63 ps, 12 fF; its netlist had the undriven input found by the sign-off (below)
   * - ``t53b``
     - ``t53a`` and each clock's root buffer moved to its pin after the tree is built
     - fails: 66.3 ps at TT at ``clkbuf_leaf_0__12658_/A``, register skew 31.4 ps
     - clock ports 69 ps; 6.5 fF, ``fwd_codes[87]`` driven by an HB1xp67 at 281.4 ps with 12 fF
   * - ``t53c``
     - ``t53a`` with the scan ports left out of the move
     - fails: SRAM skew 47.1 ps, 61.3 ps at TT
     - sign-off structure and equivalence pass
   * - ``t53d``
     - ``t53a`` and the restitch fix (5f213ad), from the clock tree stage
     - fails: 67.6 ps at TT at ``clkbuf_leaf_0__12658_/A``, 71.5 ps at SS, register skew 31.4 ps
     - sign-off structure and equivalence pass
   * - ``t53e``
     - ``t53d`` and the split of far gate branch nets (2d30ac8), from the clock tree stage
     - passes: 43.9 ps at TT, register skew 29.3 ps, SRAM skew 27.1 ps
     - 6.6 fF, ``fwd_codes[87]`` driven by an HB1xp67 at 280.0 ps with 12 fF
   * - ``t53f``, ``t53g``
     - output buffers kept from repair from the placement hook on (672fb7d, 934f446)
     - ``t53f`` stopped at the restitch (``ODB-0370``, a dont_touch scan-out buffer); ``t53g`` fails: register
       skew 31.7 ps, and its flow's final report read -1.6 ps of hold at FF
     - not run
   * - ``t53h``
     - ``t53e`` with the output buffers kept from repair from hold repair at the clock tree stage on (0f2d11a)
     - passes: 44.0 ps at TT, register skew 29.0 ps, SRAM skew 27.0 ps
     - 159 ps, 63 ps, 12 fF; port timing and hold margin pass; its final DEF is the release run's

On ``t53a`` and ``t53d``, whose placement and tree are the same, the gate branch root net ``clknet_0__12658_``
routed 120.5 against 164.5 um with the same places of its driver and six leaf buffers, and read 37.5 against 67.6
ps at TT. Its estimate at SS was 43.2 ps, under the split bound of 55 ps. Probe ``tall-branch-nets`` (script not kept)
read the eight root nets of the transpose gates' branches on both layouts. Every one that reached 48 ps or more at TT
on either layout had its farthest leaf buffer beyond 60 um (``clknet_0__12653_``, ``12658`` and ``12659``), while two
others beyond 60 um (``clknet_0__12656_`` and ``12657``) stayed under 42 ps, and the three within 60 um read at most
45.3 ps. These nets cross the
stash banks and their channels. M6 is the trunk rule's only horizontal layer, and in the first global route of
``t53d`` it holds 332 of the 383 tracks over the adjusted capacity, with the tightest area, ``(77.5, 34.2) (79.8,
36.5) um: 107% of what detailed routing can fill``, in the channel between stash banks 2 and 3.

The clock roots of ``t53b`` would have taken the clock ports' range from 63 to 69 ps, but the tree of that layout
missed two clock targets, and the root move was not taken further.

First release run
-----------------

Run ``candidate-2.4.2`` cloned 1d3c61c afresh and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. ``mxc``
gave SIGNOFF PASS with the final DEF ``9f920a55...``. The derivative's final DEF was ``t53a``'s (``ef44c792...``), and
its sign-off failed two checks:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 51 s
           fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": _34997_.B1
   FAIL  equiv        5 of 6 items passed, 253 s
           fail registers: 1 of 11007 registers' next states differ from the synthesised netlist: u_dma_port.spill_slot[4]

The input ``B1`` of ``_34997_`` read the output of ``u_dma_port.spill_request_slot[4]``, the last flop of scan chain
0. In ``t53a``'s placement that flop's output net fed ``_34997_`` and the chain's scan-out buffer, which the hook had
moved to its pin, and design repair had put ``load_slew10883`` in front of both. The restitch along the tree took
that buffer for one of the port's and removed it. The run was stopped there, and its logs were not kept beyond these
lines.

Release run
-----------

Run ``release-2.4.2`` cloned d959bfa afresh, linked an empty build folder and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` (3,023 s). For each level it then ran ``make views``, ``check-views``, ``port-timing``,
``model-flat``, the three checks' cases ``model-flat-case``, ``port-timing-case`` and ``check-views-case``,
``hold-margin`` and ``layout-picture``, and it compared each level's LEF with a LEF written from release 2.3.1's
floorplan of the same level (``make compare-pins REFERENCE_LEF=...``, the files of run ``release-2.4``). The run took
3,903 s in all.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Result
     - ``mxc``
     - ``mxc_tall``
   * - final DEF (sha256)
     - ``9f920a55...``, release 2.4's
     - ``563ebda9...``, that of ``t53h``
   * - LEF view (sha256)
     - ``eaae6f34...``, release 2.4's, 1,460 pins identical
     - ``b615ef2c...``, release 2.4.1's, 1,460 pins identical
   * - sign-off under the release bars
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - own checks (``make own-checks``)
     - all pass
     - all pass
   * - views and their checks
     - every check passes, and each check's case fails on its bad copy
     - the same

``make signoff`` ended ``make signoff exit 0 after 3023 s``. The sign-off's summary ends, for ``mxc`` and then for
``mxc_tall``:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxc_tall: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone has no locked folder beside it, so the ``lock`` check had nothing to compare there. ``signoff lock`` in the
project's own checkout gave ``LOCK PASS`` (0 of 16 locked files missing or changed). The record check compared each
level with ``runs/signoff.csv`` as written in release 2.4.1 and passed.

Every figure of ``mxc`` equals run ``release-2.4.1``'s, since the layout is the same. The derivative's own model check,
for which the release was made, and its clock report:

.. code-block:: text

   The range of the ports, each axis with the others at the centre, is 159 ps at the data inputs at SS (at least 159), 63 ps at the clock ports at SS (at least 63), 12 fF at the outputs at SS (at least 12), 158 ps at the data inputs at FF (at least 158), 62 ps at the clock ports at FF (at least 62), 12 fF at the outputs at FF (at least 12).
   models of the functional mode of run flow-tall against flat timing: PASS
   pass  core_clk clock slew 44.0 ps at clkbuf_leaf_0__12654_/A, limit 60.0 ps at TT
   pass  core_clk register skew -29.0 ps, u_core_reset.sync_stage3$_DFF_P_/CLK to u_row_quant.write_pointer$_DFF_P_/CLK, limit 30.0 ps at SS
   pass  core_clk SRAM skew 27.0 ps, u_transpose.pair_slot[4]$_DFF_P_/CLK to u_stash.g_bank[2].u_bank.u_macro/clk, limit 30.0 ps at SS
   pass  core_clk insertion 268.6 ps at u_dma_port.fetch_scale$_DFF_P_/CLK, limit 300.0 ps at SS

.. list-table:: Before and after, ``mxc_tall``
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 2.4.1
     - release 2.4.2
   * - range of the ports, data at SS / FF, clock at SS / FF, load at SS / FF (``make model-flat``)
     - 73 / 73 ps, 62 / 61 ps, 11.6 / 12 fF
     - 159 / 158 ps, 63 / 62 ps, 12 / 12 fF
   * - models against flat timing
     - -0.5 to +0.6 ps
     - -0.2 to +0.5 ps
   * - input first stages beyond 50 um of their pins, farthest (probe ``tall-ports``)
     - 87, 183.6 um
     - 1 (``scan_mode``), then ``scan_en`` at 42.4 um, both held by case analysis and left as they were, every
       other within 12.5 um
   * - outputs driven by an INVx1, drivers beyond 50 um of their pins
     - 52, 83
     - 0, 0
   * - setup at SS, shift setup at SS (ps)
     - +75.1, +350.9
     - +68.9, +356.3
   * - hold at SS / FF, worst mode (ps)
     - +33.3 / +9.6
     - +26.9 / +7.2 (shift, core reset input)
   * - power outside the macros (mW), static drop VDD / VSS
     - 24.93, 1.11% / 1.20%
     - 25.07, 1.11% / 1.20%
   * - placed cells, hold buffers, on scan inputs
     - 44,716, 3,124, 46
     - 44,958, 3,150, 40
   * - clock slew at TT / SS, insertion, register skew, SRAM skew (ps, clock report)
     - 44.5 / 51.0, 272.2, 29.9, 20.7
     - 44.0 / 49.2, 268.6, 29.0, 27.0
   * - mean insertion at SS / FF (ps, sign-off)
     - 230.4 / 153.2
     - 229.5 / 152.4
   * - port registers from the mean (ps, sign-off), clock skew figure (ps, sign-off)
     - 15.5, 32.0
     - 16.1, 33.4
   * - SLVT share, tracker loop (ps)
     - 12.5%, +105.0
     - 13.4%, +125.5
   * - port timing, least setup and hold (ps)
     - 82.0, 13.7
     - 77.1, 10.6
   * - hold margin, largest loss within 30 ps from global route (ps)
     - 13.79
     - 8.35
   * - first global route over the adjusted capacity
     - 401 tracks on 381 gcell edges
     - 395 tracks on 379 gcell edges, 338 of them on M6

Lines of the run's logs behind the 2.4.2 figures (``make signoff`` log, then ``signoff/tall/report.json``):

.. code-block:: text

   tracker loop: worst setup slack 125.5 ps at the slow corner with derates, 480 endpoints, from column[13].u_tracker.amax[1]$_DFFE_PP_/QN to column[13].u_tracker.amax[11]$_DFFE_PP_/D
   pass  SLVT 13.4% of cells, limit 28.0%
   pass hold buffers: 3150 in all, 40 on scan inputs, limits total 5000, scan 500
   PASS spares: groups 48, cells 432, share 0.96%, every standard cell within 25.67 um of a group centre
   scan shift: PASS, 16 chains of 122 to 726 stages
   reset check: PASS, 8 handshake outputs known from edge 2 of the reset and 11 control outputs known from release to 200 pclk cycles after it

   "setup_slack_func_SS_ns": 0.068906,  "setup_slack_shift_SS_ns": 0.356288,
   "hold_slack_func_SS_ns": 0.026919,   "hold_slack_func_FF_ns": 0.010581,  "hold_slack_shift_FF_ns": 0.00722,
   "outside_macro_power_mw": 25.07119243939796,  "power_mw": 89.21880086739935,
   "placed_cells": 44958,  "port_skew_ns": 0.016051058169454152,  "clock_skew_ns": 0.03339500000000001,
   "clock_arrival_core_clk_func_SS_ns": 0.22948894183054586,  "clock_arrival_core_clk_func_FF_ns": 0.1523686199228083,
   "text": "1.1096 % (at most 2.5), 7.77 mV at u_stash.u_scale_bank.u_macro (112.64, 11.904)"
   "text": "1.2007 % (at most 2.5), 8.4 mV at u_stash.u_scale_bank.u_macro (112.64, 11.52)"

The figures of the report are quoted as key and value pairs, several to a line. The release 2.4.1 figures are those
of run record Release 2.4.1. Setup at SS fell by 6.1 ps: the worst path is now a fill data input whose port buffer
and repair buffer hold repair made delay cells, an HB3xp67 and an HB1xp67 (closure record, section Worst paths). Hold
at FF fell to 7.2 ps in shift, at the core reset input into its first synchronizer stage, behind the three RVT buffers
of the reset rule. Power outside the macros rose by 0.14 mW, within the 25.3 mW goal. These were not traced further.

Views and their checks
----------------------

``make check-views`` gave, for ``mxc_tall``:

.. code-block:: text

   handoff mxc_tall_func_SS.sdc: reads without the helper, no warning; setup +68.91 ps (sign-off +68.91), hold +26.92 ps (sign-off +26.92)
   handoff mxc_tall_func_FF.sdc: reads without the helper, no warning; setup +177.45 ps (sign-off +177.45), hold +10.58 ps (sign-off +10.58)
   handoff mxc_tall_shift_SS.sdc: reads without the helper, no warning; setup +356.29 ps (sign-off +356.29), hold +26.92 ps (sign-off +26.92)
   handoff mxc_tall_shift_FF.sdc: reads without the helper, no warning; setup +565.57 ps (sign-off +565.57), hold +7.22 ps (sign-off +7.22)
   views in build/flow-tall/views: PASS

and for ``mxc`` the lines of run ``release-2.4``. ``make compare-pins`` gave ``PASS pins: size 325.728 x 108.54, 1460
pins identical`` for the derivative and the same for ``mxc`` at its size.

``make model-flat-case`` now requires a third failure, the level's range at the data inputs at SS raised by 1 ps. It
passed at both levels, for ``mxc`` and then for ``mxc_tall``:

.. code-block:: text

   FAIL model against flat: the range at SS, 144 ps at the data inputs, is below the level's 145
   FAIL model against flat: the range at SS, 159 ps at the data inputs, is below the level's 160

with the two planted model faults found as before. Before the floor was committed, the table step of the check was
run on run ``release-2.4.1``'s model check files of both levels with a floor of release 2.3.1's figures at the
derivative (129, 61 and 60 ps, 12 fF) and release 2.4.1's at ``mxc``: it failed at the derivative with ``the range at
SS, 73 ps at the data inputs, is below the level's 129``, the same at FF and for 11.6 fF at the outputs at SS, and
passed at ``mxc``.

``make port-timing`` passed at both levels, with the derivative's least margins at 77.1 ps of setup (fill inputs at
SS) and 10.6 ps of hold (``core_rst_n`` in shift at FF), and ``port-timing-case`` and ``check-views-case`` failed on
their bad copies as they must.

Hold margin
-----------

``make hold-margin`` gave, for ``mxc`` and then for ``mxc_tall``:

.. code-block:: text

   hold margin: largest loss within 30 ps at grt 7.57 ps, margin 8 ps
   hold margin: largest loss within 30 ps at grt 8.35 ps, margin 9 ps

The derivative's loss is now within the 12 ps kept in hand, where release 2.4.1's was 13.79 ps.

Record and comments
-------------------

Run ``record-2.4.2``, ``signoff run signoff/mxc_tall.toml --record`` on the build folder of this run, wrote the
derivative's rows of ``runs/signoff.csv`` anew (SIGNOFF PASS, 27 passed, the record check not compared), and the file
carries them after the release commit. The ``mxc`` rows are unchanged.

A read-only review of the documents after the run found that several comments of the derivative's settings stated
more than the trials show (8fe8448). Their commands did not change, but their content is an input of the stages of
both levels. Run ``verify-2.4.2`` laid both levels out again in a copy of this run's build folder with the new files,
the derivative from the floorplan and ``mxc`` from placement, and gave the same final DEFs, ``563ebda9...`` at
``mxc_tall`` and ``9f920a55...`` at ``mxc``.

Not run or not checked
----------------------

- The probes' scripts (``tall-ports``, ``tall-branch-nets``) were not kept, and their figures were read once.
- The trials' build folders of ``t53b``, ``t53c`` and ``t53f`` were removed during the work, so their figures rest
  on the lines read while they existed.
- The logs of ``candidate-2.4.2`` were removed by the next release run, so only the lines above remain.
- The clock ports' range still ends at the ``pclk`` root buffer, 44 um from its pin. Moving the roots (``t53b``) was
  not taken further, since that layout missed two clock targets.
- The register skew's closeness to 30 ps and the run-to-run change of the trunk nets' routes over the stash banks
  were measured on the trials, not mended. The derivative's global route leaves 395 tracks over the adjusted
  capacity, 338 of them on M6.
- Hold repair can still make an input's first stage a delay cell (156 of them are HB1xp67, HB2xp67 or HB3xp67 on this
  layout). They keep the data range, but no rule keeps it so.
- The shift models were not compared with the functional ones table by table again.
- ``make stage-power`` was not run on this layout.

Continuous integration
----------------------

CI (``.ci/run`` in a fresh clone with an empty home folder, both levels placed and checked) passed in 578 s at
50fa3e4, the commit of this record's first form:

.. code-block:: text

   SIGNOFF PARTIAL mxc_tall (not signed off): 4 passed; not applicable: lock; not run: design, bench, coverage, ...
   ci exit 0 after 578 s
