Release 2.4.1
=============

Release 2.4.1 keeps release 2.4's function and the layout of ``mxc``, and lays the derivative ``mxc_tall`` out again
with one change of its clock tree. Release 2.4's derivative missed the plan's clock slew at TT and could not have its
timing models compared with flat timing. Both levels are signed off in this release.

The miss
--------

In run ``release-2.4`` the own clock report of ``mxc_tall`` read:

.. code-block:: text

   FAIL  core_clk clock slew 61.6 ps at clkbuf_sram11204/A, limit 60.0 ps at TT
   pass  core_clk clock-path slew 69.5 ps at clkbuf_sram11204/A, limit 70 ps (clock_path_slew_limit 70, timer rise/fall 70), 0 pin edges over

and ``make model-flat`` found the inputs of ``clkbuf_sram11207`` and ``clkbuf_sram11204`` at 72.79 and 72.57 ps at
SS with the constraints' derates, over the 70 ps clock-path limit at every point of the grid (run record Release
2.4, section Views).

Probe ``tall-nets`` read, in sessions of the router's timer on that run's databases, the worst slew at the loads of
every net driven by a tree buffer or clock gate: on the final layout with its SPEF at TT and SS, and on the clock
tree stage's database with the flow's placement estimate at SS (``set_wire_rc -clock -layer M5``). The script was
not kept. The worst nets, in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Net (driver)
     - routed, TT
     - routed, SS
     - estimate, SS
     - loads
   * - ``clknet_6_3__f_core_clk`` (BUFx12f)
     - 61.6
     - 69.5
     - 79.1
     - four leaf buffers and two SRAM buffers, the farthest 112.6 um from the driver's output pin, 226.3 um of wire
   * - ``clknet_0__12612_`` (BUFx16f)
     - 58.5
     - 64.6
     - 60.3
     - nine leaf buffers of the gate of DMA fill entry 1, the farthest 73.9 um from the driver's output pin, 161.8 um
       of wire
   * - next worst
     - 44.5
     - 50.6
     - 50.3
     - ``clknet_0__12652_`` routed, ``clknet_7_3__f_core_clk`` estimated, in release 2.4

Two nets stood apart from every other, routed and estimated alike, so the flow can find them after the clock tree
stage. The same estimate of ``mxc``'s release 2.4 tree reads up to 72.0 ps (``clknet_leaf_16_core_clk``), where the
routed tree of that level meets both limits (55.3 ps at TT, 61.9 ps at SS), so the bound is set for the derivative
alone.

The fix
-------

``flow/clock_net_split.tcl`` (de59c8d), sourced from the clock tree hook once the SRAM buffers have their nets,
splits every tree net whose estimated slew at SS exceeds ``CLOCK_SPLIT_SLEW`` (55 ps in ``flow/mxc_tall.mk``). The
buffer gets a copy of the same cell on the same input net, the two loads farthest apart start two groups, every
other load joins the nearer, and each of the two buffers moves halfway from the old place towards the middle of its
group. The tree keeps its depth, so the sinks below move by a few ps, where an added stage would delay them by a
buffer's delay. The clock-buffer rail rule then runs again for the copies, and the detailed placement legalizes
them. The derivative's clock tree stage log:

.. code-block:: text

   clock net split: clknet_0__12612_ read 60.3 ps at 9 loads, 4 now driven by clkbuf_0__12612__split
   clock net split: clknet_6_3__f_core_clk read 79.1 ps at 6 loads, 3 now driven by clkbuf_6_3__f_core_clk_split
   clock net split: clknet_0__12612_ now 32.0 ps, clknet_0__12612__split 33.1 ps
   clock net split: clknet_6_3__f_core_clk now 38.7 ps, clknet_6_3__f_core_clk_split 41.9 ps
   clock net split: 2 nets over 55 ps split

Before the flow change, the split was tried on the release 2.4 clock tree stage database with four placements of
the two buffers, in a session of the router's timer (probe ``tall-split-place``, script not kept). With both buffers
left in place, or with only the copy moved halfway, one net stayed over 55 ps (60.8 and 56.3 ps). With both moved
halfway the worst tree net was 50.3 ps, a net that was not split, and with both moved 30% of the way the copy read
47.6 ps.

Run ``tall-split`` laid the derivative out with the change, from release 2.4's synthesis in a copy of run
``release-2.4``'s build folder, which the stages' content stamps let start at the floorplan, since the level's
settings file had changed. It gave SIGNOFF PASS (without the release bars) and every own check passed, and ``make
views``, ``check-views``, ``model-flat`` and ``port-timing`` passed. Its final DEF is the one of the release run below.

Release run
-----------

Run ``release-2.4.1`` cloned de59c8d afresh, linked an empty build folder and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, which lays out and signs off both levels in turn, each with its own checks (3,673 s). For
each level it then ran ``make views``, ``check-views``, ``port-timing``, ``model-flat``, the three checks' cases
``model-flat-case``, ``port-timing-case`` and ``check-views-case``, ``hold-margin`` and ``layout-picture``, and it
compared each level's LEF with a LEF written from release 2.3.1's floorplan of the same level (``make compare-pins
REFERENCE_LEF=...``, the files of run ``release-2.4``). The run took 5,019 s in all.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Result
     - ``mxc``
     - ``mxc_tall``
   * - final DEF (sha256)
     - ``9f920a55...``, release 2.4's
     - ``6c2a0a71...``, that of ``tall-split``
   * - LEF view (sha256)
     - ``eaae6f34...``, release 2.4's, 1,460 pins identical
     - ``b615ef2c...``, release 2.4's, 1,460 pins identical
   * - sign-off under the release bars
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - own checks (``make own-checks``)
     - all pass
     - all pass
   * - views and their checks
     - every check passes, and each check's case fails on its bad copy
     - every check passes. The checks fail on the bad copies of their cases, but the target ``model-flat-case``
       failed, since it looked for a planted fault at a point that the check rightly does not compare (below)

``make signoff`` ended ``make signoff exit 0 after 3673 s``. The sign-off's summary ends, for ``mxc`` and then for
``mxc_tall``:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxc_tall: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone has no locked folder beside it, so the ``lock`` check had nothing to compare there. ``signoff lock`` in the
project's own checkout at 461b99b gave ``LOCK PASS`` (0 of 16 locked files missing or changed, log
``signoff-lock.log`` beside the release run's build folder). The record check compared each level with
``runs/signoff.csv`` as written in release 2.4 and passed. Run ``record-2.4.1``, ``signoff run signoff/mxc_tall.toml
--record`` on the build folder of this run, then wrote the derivative's rows anew (SIGNOFF PASS, 27 passed, the
record check not compared), and the file carries them after the release commit.

At the release commit de59c8d ``signoff/pending`` still lists the derivative's rows ``clock_slew_tt`` and
``model_flat``, which the run shows met. They were removed after the run, with the documents.

Every figure of ``mxc`` equals run ``release-2.4``'s, since the layout is the same. The derivative's own clock report
and model check, for which the release was made:

.. code-block:: text

   pass  core_clk clock slew 44.5 ps at clkbuf_sram11209/A, limit 60.0 ps at TT
   pass  core_clk clock-path slew 51.0 ps at clkbuf_sram11209/A, limit 70 ps (clock_path_slew_limit 70, timer rise/fall 70), 0 pin edges over
   pass  core_clk clock-path slew 42.6 ps at clkbuf_sram11209/A, limit 70 ps (clock_path_slew_limit 70, timer rise/fall 70), 0 pin edges over
   pass  core_clk register skew 29.9 ps, u_row_quant.stage3_group[2].data[98]$_DFF_P_/CLK to u_dma_port.g_fill_entry[0].words[6]$_DFF_P_/CLK, limit 30.0 ps at SS
   pass  core_clk SRAM skew -20.7 ps, u_dma_port.g_fill_entry[0].words[182]$_DFF_P_/CLK to u_stash.g_bank[2].u_bank.u_macro/clk, limit 30.0 ps at SS
   pass  core_clk insertion 272.2 ps at u_transpose.hold[110]$_DFF_P_/CLK, limit 300.0 ps at SS
   pass  core_clk port register u_transpose.hold[340]$_DFF_P_/CLK 17.0 ps from the mean, limit 30.0 ps
   models of the functional mode of run flow-tall against flat timing: PASS
   models of the scan shift mode of run flow-tall against flat timing: PASS

The two clock-path lines are SS and FF. The worst slew is now at an SRAM buffer whose net was not split,
``clknet_7_3__f_core_clk``, which read 50.3 ps on the estimate of release 2.4's clock tree stage. The split nets'
SRAM buffers stand 67.8 and 83.4 um from their drivers, against 98.9 and 113.3 um before, measured between the
cells' places.

.. list-table:: Before and after, ``mxc_tall``
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 2.4
     - release 2.4.1
   * - clock slew at TT / SS (ps, clock report)
     - 61.6 / 69.5, misses 60 at TT
     - 44.5 / 51.0
   * - models against flat timing
     - cannot run, 72.79 ps at ``clkbuf_sram11207/A`` at SS with derates
     - -0.5 to +0.6 ps
   * - setup at SS, shift setup at SS (ps)
     - +75.5, +351.3
     - +75.1, +350.9
   * - hold at SS / FF (ps)
     - +29.5 / +6.9
     - +33.3 / +9.6
   * - power outside the macros (mW), static drop VDD / VSS
     - 24.90, 1.11% / 1.20%
     - 24.93, 1.11% / 1.20%
   * - placed cells, hold buffers, on scan inputs
     - 44,397, 2,860, 51
     - 44,716, 3,124, 46
   * - insertion, register skew, SRAM skew (ps, clock report)
     - 268.1, 21.3, 19.8
     - 272.2, 29.9, 20.7
   * - mean insertion at SS / FF (ps, sign-off)
     - 229.9 / 152.8
     - 230.4 / 153.2
   * - port registers from the mean (ps, sign-off), clock skew figure (ps, sign-off)
     - 14.1, 25.4
     - 15.5, 32.0
   * - SLVT share, tracker loop (ps)
     - 8.4%, +123.5
     - 12.5%, +105.0
   * - port timing, least setup and hold (ps)
     - 79.2, 11.4, tables only
     - 82.0, 13.7
   * - first global route over the adjusted capacity
     - 418 tracks on 395 gcell edges
     - 401 tracks on 381 gcell edges

Lines of the run's logs behind the 2.4.1 figures (``make signoff`` log, then ``signoff/tall/report.json``):

.. code-block:: text

   tracker loop: worst setup slack 105.0 ps at the slow corner with derates, 480 endpoints, from column[10].u_tracker.amax[1]$_DFFE_PP_/QN to column[10].u_tracker.amax[10]$_DFFE_PP_/D
   pass  SLVT 12.5% of cells, limit 28.0%
   pass hold buffers: 3124 in all, 46 on scan inputs, limits total 5000, scan 500
   PASS spares: groups 48, cells 432, share 0.97%, every standard cell within 25.70 um of a group centre
   scan shift: PASS, 16 chains of 122 to 726 stages
   reset check: PASS, 8 handshake outputs known from edge 2 of the reset and 11 control outputs known from release to 200 pclk cycles after it

   "setup_slack_func_SS_ns": 0.075052,  "setup_slack_shift_SS_ns": 0.350859,
   "hold_slack_func_SS_ns": 0.033258,   "hold_slack_func_FF_ns": 0.009553,
   "outside_macro_power_mw": 24.933090021929544,  "power_mw": 89.0794507105116,
   "placed_cells": 44716,  "port_skew_ns": 0.015465070942841413,  "clock_skew_ns": 0.03204399999999999,
   "clock_arrival_core_clk_func_SS_ns": 0.2304389290571586,  "clock_arrival_core_clk_func_FF_ns": 0.1531712952582246,
   "text": "1.109 % (at most 2.5), 7.76 mV at u_stash.u_scale_bank.u_macro (112.64, 11.904)"
   "text": "1.1997 % (at most 2.5), 8.4 mV at u_stash.u_scale_bank.u_macro (112.64, 11.52)"

The figures of the report are quoted as key and value pairs, several to a line. The release 2.4 figures are those of
run record Release 2.4.

What moved besides the slew
---------------------------

Register skew at SS rose from 21.3 to 29.9 ps, 0.1 ps inside the plan's 30 ps. The worst pair,
``u_row_quant.stage3_group[2].data[98]`` to ``u_dma_port.g_fill_entry[0].words[6]``, is a scan hop through three
scan repeaters that the restitch along the new tree made, and it keeps 162.8 ps of hold slack at SS (probe
``tall-skew``, a session of the router's timer on the final SPEF). Release 2.4's layout has no path between the two.
The fill entry's flip-flop arrives 10.2 ps later than in release 2.4 (270.5 against 260.3 ps), since the root net of
its gate's branch, ``clknet_0__12611_``, was routed over 140.7 um against 109.1 um, 24 um more of it on M7, with its
driver and the next buffer of the path in the same places. The sign-off's clock skew figure, which no check bounds,
rose from 25.4 to 32.0 ps. Setup repair at the clock tree stage swapped more cells to SLVT (12.5% against 8.4%) and
hold repair added 264 more hold buffers, and the tracker loop lost 18.5 ps to 105.0 ps, all within their limits.
These were not traced further.

Views
-----

``make check-views`` gave, for ``mxc_tall``:

.. code-block:: text

   handoff mxc_tall_func_SS.sdc: reads without the helper, no warning; setup +75.05 ps (sign-off +75.05), hold +33.26 ps (sign-off +33.26)
   handoff mxc_tall_func_FF.sdc: reads without the helper, no warning; setup +168.87 ps (sign-off +168.87), hold +9.55 ps (sign-off +9.55)
   handoff mxc_tall_shift_SS.sdc: reads without the helper, no warning; setup +350.86 ps (sign-off +350.86), hold +33.26 ps (sign-off +33.26)
   handoff mxc_tall_shift_FF.sdc: reads without the helper, no warning; setup +563.12 ps (sign-off +563.12), hold +9.55 ps (sign-off +9.55)
   views in build/flow-tall/views: PASS

and for ``mxc`` the lines of run ``release-2.4``. ``make compare-pins`` gave ``PASS pins: size 325.728 x 108.54, 1460
pins identical`` for the derivative and the same for ``mxc`` at its size.

The derivative's models now have a range to be compared in, 73 ps at the data inputs, 61 to 62 ps at the clock ports
and 11.6 fF of load at SS (12 fF at FF). The data range ends at ``rebuffer1903/A``, an INVx1 that setup repair put
on ``dma_fill_data[38]`` as that input's single stage, 188 um of wire from its pin, which reads 166.1 ps at SS with an
80 ps edge at the port. Its register, ``u_dma_port.fill_port_data[38]``, stands at x 113.6 um, and 86 of the
derivative's 256 fill port registers stand more than 50 um in from the west edge, up to 117.1 um, where ``mxc``
keeps all of them within 23.8 um (probe ``tall-fill-places``, the final layouts of this run). The same cells stand in
the same places in release 2.4's layout, whose models had no range at all.

``make model-flat-case`` failed at ``mxc_tall``:

.. code-block:: text

   FAIL model against flat: dma_fill_ready min rise at SS, data 20 ps, clock 20 ps, load 3 fF: model 345.9 ps, flat 326.9 ps, optimistic by 19.0 ps
   make: *** [Makefile:455: model-flat-case] Error 1

The case makes ``vu_valid``'s setup entry at 80 ps of data transition 2 ps optimistic, a point outside the
derivative's range, which the model check rightly does not compare. The entry is now the one at 40 ps (461b99b).
Run ``case-2.4.1``, ``make model-flat-case`` of 461b99b on this run's build folder, found both planted faults at both
levels, at ``mxc_tall`` and then at ``mxc``:

.. code-block:: text

   FAIL model against flat: vu_valid setup rise at SS, data 40 ps, clock 20 ps, load 3 fF: model -6.8 ps, flat -4.8 ps, optimistic by 2.0 ps
   FAIL model against flat: vu_valid setup rise at SS, data 40 ps, clock 20 ps, load 3 fF: model 2.6 ps, flat 4.6 ps, optimistic by 2.0 ps

Hold margin and stage power
---------------------------

``make hold-margin`` gave, for ``mxc`` and then for ``mxc_tall``:

.. code-block:: text

   hold margin: largest loss within 30 ps at grt 7.57 ps, margin 8 ps
   hold margin: largest loss within 30 ps at grt 13.79 ps, margin 14 ps

The derivative's loss still exceeds the 12 ps kept in hand, by 1.8 ps, and hold at FF is met with 9.6 ps.

``make stage-power LEVEL=mxc_tall POWER_STAGE=6_final THREADS=4``, run beside the release steps of ``mxc`` on the
same build folder once the derivative's layout was final, estimated it from its placement:

.. code-block:: text

   calibrated: clock network 5.309 mW, flip-flops 11.713 mW, logic 7.538 mW, hold cells 0.370 mW, outside the macros 24.930 mW

against 24.933 mW in the sign-off. It was not run at ``mxc``, whose layout is release 2.4's.

Comments of the split script
----------------------------

After the release run the comments of ``flow/clock_net_split.tcl`` were rewritten, so that the file no longer opens
with a summary of its option and steps. Its commands did not change, but its content is an input of the clock tree
stage of both levels. Run ``verify-2.4.1`` laid both levels out again from the clock tree stage in a copy of this
run's build folder, with the new file, and gave the same final DEFs, ``6c2a0a71...`` at ``mxc_tall`` and
``9f920a55...`` at ``mxc``.

Not run or not checked
----------------------

- The probes' scripts were not kept, and their figures were read once.
- The register skew's rise and the tracker loop's loss were explained by their paths alone, not by a layout without
  the split on the same placement.
- The shift models were not compared with the functional ones table by table again.
- The derivative's global route still leaves about 400 tracks over the adjusted capacity, none short of tracks, and
  the router routes every net with no violation. The cause was not investigated.

Continuous integration
----------------------

CI (``.ci/run`` in a fresh clone with an empty home folder, both levels placed and checked) passed in 578 s at
4e3ce05, the commit of this record's corrected form:

.. code-block:: text

   SIGNOFF PARTIAL mxc_tall (not signed off): 4 passed; not applicable: lock; not run: design, bench, ...
   exit 0 after 578 s
