Release 2.4
===========

Release 2.4 lays out both levels again from synthesis with one change of function: a core-register read that the
core has acknowledged before a core reset now returns the value that it read. Three changes of the flow that the new
layouts needed on the way to sign-off are recorded here with the runs that showed them.

The fault
---------

The core side of the APB crossing loaded ``core_rdata`` whenever the synchronized request was up and the acknowledge
was low (``fire``). A core reset clears the acknowledge while the request may still be up, so ``fire`` rose again
inside the reset and loaded ``core_rdata`` from registers that the reset had just cleared. The APB side, which had
already seen the acknowledge, completed the read normally with that value, and the 32 bits changed at a ``core_clk``
edge unrelated to ``pclk`` while the APB side could be taking them. ``fire`` is now held low while the core is in
reset (40e0170), which keeps the read data of an acknowledged access as it was loaded, as the crossing entry for
``u_apb_regs.core_rdata`` in the sign-off configuration states.

The locked testbench's test ``reset_core`` now ends with ``read_resets``, which reads ``FILL_COUNT`` at 1 with a
minimum-length core reset starting at every quarter of a ``pclk`` cycle over 11 cycles of the access. Run
``bench-old-rtl`` (``signoff run signoff/mxc.toml --only lock,design,bench`` on 8af93d5 with the new bench) failed
that test, and run ``bench-fix`` on 40e0170 passed it:

.. code-block:: text

   bench-old-rtl, run.test=reset_core,seed=6,period_ns=0.8.log:
   10635.652 ns, core cycle 13277: ERROR FILL_COUNT read across a core reset 2 pclk cycles into the access completed without apb_pslverr and read 00000000, expected 1
   INFO 34 of 44 FILL_COUNT reads across a core reset were served
   INFO 7 errors of the kind: FILL_COUNT read across a core reset

   bench-fix, the same log:
   INFO 34 of 44 FILL_COUNT reads across a core reset were served

Run ``pre-layout-2.4`` (``--only lock,design,bench,coverage,mutants`` on 40e0170) passed every one of those checks:
lines 99.73% and branches 99.34%, 29 of 30 mutants of the sign-off's draw caught and 20 of 20 of its control draw.
Mutant 98, which inverts the new term ``!core_rst`` of ``fire``, is caught by ``test=bwd_latency``. Mutant 18
survives as before.

Layouts on the way
------------------

Each candidate below was laid out from synthesis at eight threads and signed off with ``make signoff-level
SIGNOFF_FLAGS=--record`` unless stated otherwise.

Port buffer on ``fwd_ready``
   Run ``candidate-2.4a`` (40e0170, a fresh clone) gave SIGNOFF FAIL for ``mxc`` on the electrical check alone, and
   the derivative's sign-off was not run:

   .. code-block:: text

      FAIL  electrical   12 of 13 items passed, 238 s
              fail port_buffers: 1 ports meet logic with no buffer or pad between: fwd_ready

   Port buffering had put a buffer on every input, ``fwd_ready`` among them (849 inputs), but the timing-driven
   placement keeps its own repair, which took that buffer away and left ``fwd_ready`` on an OR2x6 and a repair
   buffer. After global placement ``flow/port_buffers.tcl`` (f368eda) now puts a buffer back on each input that
   meets logic and marks every input net dont_touch, so that no later repair changes it. On the derivative 38
   ``dma_fill_data`` inputs met the first of a pair of inverters that setup repair had put there, and 1873199 keeps
   an inverter as an input's single stage. The ``rtl`` check passed on this layout.

Static drop at a row end
   Run ``candidate-2.4b`` (f368eda for ``mxc``, 1873199 for ``mxc_tall``) passed every check of ``mxc`` but one goal,
   and the derivative gave SIGNOFF PASS:

   .. code-block:: text

      FAIL  goals        8 of 9 items passed, 0 s
              fail ir_drop_pct: 1.3899 (at most 1.35)
      "text": "1.3899 % (at most 2.5), 9.73 mV at clkbuf_5_0__f_core_clk (255.852, 40.5)"

   The last line is from that run's ``signoff/full/report.json``, read during the run. The build folder was used
   again for ``candidate-2.4c``, whose report replaced it, so only the first two lines, from the log of ``make
   signoff-level``, are kept.
   The BUFx12f ``clkbuf_5_0__f_core_clk`` sat at the west end of a row in the channel between two tile-buffer macros
   (x 255.258 to 267.030 um). The VSS strap at x 255.18 um falls 18 nm outside that row, so the row's VSS rail met
   its first via at x 260.58 um, 5.3 um from the buffer, and the VSS drop rose from 0.96% in ``candidate-2.4a`` to
   1.39%. After the tree is built, ``flow/clock_buffer_rails.tcl`` (701305e) moves each cell that drives a clock net
   along its row until both of its rails are fed as well as at the middle of a row between two straps 5.4 um apart
   (1.35 um of rail, the two sides taken in parallel). Cells inside a row never move. In ``candidate-2.4c`` 17 clock
   cells moved at ``mxc`` and 48 at ``mxc_tall``, and in run ``release-2.4``, with the tree of 5f43428, 14 moved at
   ``mxc`` and 55 at ``mxc_tall``, by at most 3.35 and 3.24 um (the clock tree stage's logs).

Clock slew
   Run ``candidate-2.4c`` (701305e) gave SIGNOFF PASS at both levels, but the own clock report failed at both. At
   ``mxc`` a clock gate's branch net, one BUFx16f driving six leaf buffers over 117 um, reached 60.8 ps at TT at
   ``clkbuf_leaf_5__12658_/A`` against the limit of 60 ps. At ``mxc_tall`` a branch net of nine leaf buffers reached
   80.1 ps at SS at ``clkbuf_leaf_8__12612_/A``, over the constraints' 70 ps, and 75.4 ps at TT. Neither net's cells
   had been moved by the rule above. Trials on 701305e:

   .. list-table::
      :header-rows: 1
      :widths: 30 35 35

      * - Trial
        - ``mxc``
        - ``mxc_tall``
      * - ``trial-slew60``, the builder's slew aim at 60 ps
        - 85.1 ps at SS at ``clkbuf_sram9864/A``
        - stopped
      * - ``trial-dist90``, tree cells at most 90 um apart
        - 61.9 ps at SS, 55.3 ps at TT, insertion 287.9 ps
        - 69.5 ps at SS and 61.6 ps at TT at ``clkbuf_sram11204/A``
      * - ``trial-reach``, as ``trial-dist90``, and an SRAM buffer's net driven from at most 90 um
        - 53.5 ps at TT, SRAM skew -99.4 ps
        - 58.4 ps at TT, SRAM skew -37.7 ps
      * - ``trial-single``, as ``trial-dist90``, and one SRAM buffer a net on the derivative
        - as ``trial-dist90``
        - 62.3 ps at TT at ``clkbuf_leaf_6__12612_/A``, SRAM skew -37.2 ps
      * - ``trial-dist80``, tree cells at most 80 um apart on the derivative
        - not run
        - 70.1 ps at SS and 67.2 ps at TT, register skew 35.4 ps, SRAM skew -32.5 ps
      * - ``trial-dist80-single``, as ``trial-dist80``, and one SRAM buffer a net
        - not run
        - 90.9 ps at SS and 88.5 ps at TT at ``clkbuf_leaf_0__12655_/A``, register skew 44.6 ps, SRAM skew -47.0 ps
      * - ``trial-upsize``, as ``trial-dist90`` (5f43428), and the driver of each SRAM buffer's net made a BUFx16f
        - not run
        - 69.3 ps at SS and 63.9 ps at TT at ``clkbuf_leaf_6__12612_/A``, SRAM skew 20.2 ps

   In ``trial-dist90`` the derivative's slew was at an SRAM buffer that shared a net with a second one, 99 and 113 um
   from the net's driver. The reach bound of ``trial-reach`` left some SRAM buffers no branch near their registers'
   arrival, and one SRAM buffer a net left others so, and both were dropped. The tree's cells now stand at most 90 um
   apart at both levels (``flow/config.mk``, 5f43428), which every clock target of ``mxc`` meets. ``trial-upsize``,
   run on the derivative after that commit, made five SRAM buffers' drivers BUFx16f and moved the worst slew to a
   clock gate's branch net of nine leaves, so the attempts on the derivative were stopped there.

Run ``candidate-2.4d`` (5f43428, in a worktree whose build folder started empty) gave SIGNOFF PASS at both levels
with ``--record``, which wrote ``runs/signoff.csv``, and every own check passed at ``mxc``. At ``mxc_tall`` the own
clock report missed one target:

.. code-block:: text

   FAIL  core_clk clock slew 61.6 ps at clkbuf_sram11204/A, limit 60.0 ps at TT
   pass  core_clk clock-path slew 69.5 ps at clkbuf_sram11204/A, limit 70 ps (clock_path_slew_limit 70, timer rise/fall 70), 0 pin edges over

The net above that SRAM buffer, ``clknet_6_3__f_core_clk``, is driven by a BUFx12f at (125.28, 73.98) and feeds four
leaf buffers and two SRAM buffers, at (76.63, 23.76) and (165.94, 1.35), that is 99 and 113 um from the driver. The
placement estimate cannot show such a net. In ``trial-dist80-single`` the branch input that read
90.9 ps at SS once routed, ``clkbuf_leaf_0__12655_/A``, read 41.0 ps with the placement estimate after the tree
(propagated clocks, the flow's wire model, read at the clock tree stage's database, in a log kept beside the release
run's build folder as ``placement-estimate-trial-dist80-single.log``). The item stands in ``signoff/pending`` with
these figures.

Two make calls for different levels must not be started together on an empty build folder, since both build the one
synthesis. A start of both levels 30 s apart removed the synthesized netlist under the first, which stopped and was
started again. Its log was overwritten by the second start, so the message is not kept. ``make signoff`` builds the
levels one after the other and is not affected.

Release run
-----------

Run ``release-2.4`` cloned 0f8d36c afresh, linked an empty build folder and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, which lays out and signs off both levels in turn, each with its own checks (2,759 s). For
each level it then ran ``make views``, ``check-views``, ``port-timing``, ``model-flat``, the three checks' cases
``model-flat-case``, ``port-timing-case`` and ``check-views-case``, ``hold-margin`` and ``layout-picture``. Each
level's LEF was compared with a LEF written from release 2.3.1's floorplan of the same level (``make compare-pins
REFERENCE_LEF=...``), since the views of release 2.3.1 were not kept. For it a clone of 1cf5209 was built to its
floorplan and ``write_abstract_lef -bloat_occupied_layers`` written from ``2_floorplan.odb``. The final DEFs equal those of
``candidate-2.4d`` at both levels, and so do the sign-off's figures.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Result
     - ``mxc``
     - ``mxc_tall``
   * - final DEF (sha256)
     - ``9f920a55...``
     - ``052081ff...``
   * - sign-off under the release bars
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - own checks (``make own-checks``)
     - all pass
     - the clock report fails on the clock slew at TT, all others pass
   * - views and their checks
     - every check passes, and each check's case fails on its bad copy
     - ``check-views`` passes and its case fails on its bad copy. ``port-timing``'s tables pass and its case shows the
       port failure, but ``model-flat`` fails, and so do both cases that look for a model failure, which stop on the
       same flat timing first

The sign-off's summary ends, for ``mxc`` and then for ``mxc_tall``:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxc_tall: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone has no locked folder beside it, so the ``lock`` check had nothing to compare there. ``signoff lock`` in the
project's own checkout at 84ac404 gave ``LOCK PASS`` (0 of 16 locked files missing or changed, log
``signoff-lock.log`` beside the release run's build folder). The ``rtl`` check passed at both
levels (6 of 6 items), so ``signoff/pending`` no longer lists it.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - ``mxc`` 2.3.1
     - ``mxc`` 2.4
     - ``mxc_tall`` 2.3.1
     - ``mxc_tall`` 2.4
   * - setup at SS (ps)
     - +83.6
     - +88.9
     - +92.2
     - +75.5
   * - shift setup at SS (ps)
     - +381.5
     - +392.4
     - +364.8
     - +351.3
   * - hold at SS / FF (ps)
     - +31.2 / +9.8
     - +28.0 / +8.6
     - +17.5 / +4.4
     - +29.5 / +6.9
   * - power outside the macros (mW)
     - 24.72
     - 24.30
     - 24.41
     - 24.90
   * - static drop VDD / VSS
     - 0.98% / 1.04%
     - 0.99% / 0.96%
     - 1.11% / 1.20%
     - 1.11% / 1.20%
   * - placed cells
     - 43,115
     - 42,100
     - 43,002
     - 44,397
   * - hold buffers, on scan inputs
     - 3,459, 53
     - 2,794, 29
     - 2,076, 42
     - 2,860, 51
   * - mean insertion at SS / FF (ps)
     - 261.2 / 176.2
     - 257.5 / 172.1
     - 216.2 / 144.1
     - 229.9 / 152.8
   * - insertion, register skew (ps, clock report)
     - 288.8, 20.2
     - 287.9, 23.2
     - 251.4, 22.9
     - 268.1, 21.3
   * - clock slew at SS / TT (ps)
     - 59.9 / 52.9
     - 61.9 / 55.3
     - 61.2 / 56.2
     - 69.5 / 61.6
   * - port registers from the mean (ps, sign-off)
     - 14.3
     - 15.7
     - 14.2
     - 14.1
   * - SLVT share
     - 11.2%
     - 11.5%
     - 5.8%
     - 8.4%
   * - tracker loop (ps)
     - +144.4
     - +147.7
     - +114.7
     - +123.5

The release 2.3.1 figures are those of run record Release 2.3.1. Lines of the run's logs behind the 2.4 figures
(``make signoff`` log, then ``signoff/full/report.json`` and ``signoff/tall/report.json``):

.. code-block:: text

   make signoff exit 2 after 2759 s
   FAIL  core_clk clock slew 61.6 ps at clkbuf_sram11204/A, limit 60.0 ps at TT
   pass  core_clk clock slew 55.3 ps at clkbuf_sram9863/A, limit 60.0 ps at TT
   pass  core_clk clock-path slew 61.9 ps at clkbuf_sram9864/A, limit 70 ps (clock_path_slew_limit 70, timer rise/fall 70), 0 pin edges over
   pass  core_clk clock-path slew 69.5 ps at clkbuf_sram11204/A, limit 70 ps (clock_path_slew_limit 70, timer rise/fall 70), 0 pin edges over
   pass  core_clk insertion 287.9 ps at u_apb_regs.tile_count[25]$_DFF_P_/CLK, limit 300.0 ps at SS
   pass  core_clk insertion 268.1 ps at u_transpose.hold[110]$_DFF_P_/CLK, limit 300.0 ps at SS
   pass  core_clk register skew 23.2 ps, u_row_quant.count[1]$_DFF_P_/CLK to u_in_stage.head_valid$_DFF_P_/CLK, limit 30.0 ps at SS
   pass  core_clk register skew -21.3 ps, u_core_reset.sync_stage3$_DFF_P_/CLK to column[24].u_tracker.row_valid$_SDFF_PP0_/CLK, limit 30.0 ps at SS
   pass  core_clk SRAM skew -23.0 ps, u_transpose.g_slice[6].codes[13]$_DFF_P_/CLK to u_stash.g_bank[0].u_bank.u_macro/clk, limit 30.0 ps at SS
   pass  core_clk SRAM skew 19.8 ps, u_transpose.g_slice[2].codes[25]$_DFF_P_/CLK to u_stash.g_bank[1].u_bank.u_macro/clk, limit 30.0 ps at SS
   tracker loop: worst setup slack 147.7 ps at the slow corner with derates, 480 endpoints, from column[13].u_tracker.amax[1]$_DFFE_PP_/QN to column[13].u_tracker.amax[4]$_DFFE_PP_/D
   tracker loop: worst setup slack 123.5 ps at the slow corner with derates, 480 endpoints, from column[24].u_tracker.amax[1]$_DFFE_PP_/QN to column[24].u_tracker.amax[4]$_DFFE_PP_/D
   pass  SLVT 11.5% of cells, limit 28.0%
   pass  SLVT 8.4% of cells, limit 28.0%
   pass hold buffers: 2794 in all, 29 on scan inputs, limits total 5000, scan 500
   pass hold buffers: 2860 in all, 51 on scan inputs, limits total 5000, scan 500
   PASS spares: groups 46, cells 414, share 0.98%, every standard cell within 26.71 um of a group centre
   PASS spares: groups 48, cells 432, share 0.97%, every standard cell within 25.70 um of a group centre
   scan shift: PASS, 16 chains of 122 to 726 stages

   "setup_slack_func_SS_ns": 0.088883,  "setup_slack_shift_SS_ns": 0.392405,
   "hold_slack_func_SS_ns": 0.028037,   "hold_slack_func_FF_ns": 0.008609,
   "outside_macro_power_mw": 24.299262941061542,  "power_mw": 88.45649542371837,
   "placed_cells": 42100,  "port_skew_ns": 0.015682764657232118,  "clock_skew_ns": 0.026470999999999995,
   "clock_arrival_core_clk_func_SS_ns": 0.2574592353427679,  "clock_arrival_core_clk_func_FF_ns": 0.17207252462782577,
   "text": "0.98643 % (at most 2.5), 6.9 mV at u_tile_buf.half[1].part[0].u_sram.u_macro (284.787, 24.408)"
   "text": "0.95643 % (at most 2.5), 6.7 mV at u_tile_buf.half[1].part[0].u_sram.u_macro (284.787, 24.792)"

   "setup_slack_func_SS_ns": 0.075516,  "setup_slack_shift_SS_ns": 0.351305,
   "hold_slack_func_SS_ns": 0.029549,   "hold_slack_func_FF_ns": 0.006921,
   "outside_macro_power_mw": 24.90181009723659,  "power_mw": 89.05057383089179,
   "placed_cells": 44397,  "port_skew_ns": 0.014130234423819138,  "clock_skew_ns": 0.02544200000000002,
   "clock_arrival_core_clk_func_SS_ns": 0.22990276557618086,  "clock_arrival_core_clk_func_FF_ns": 0.1527554556147767,
   "text": "1.1089 % (at most 2.5), 7.76 mV at u_stash.u_scale_bank.u_macro (112.64, 11.904)"
   "text": "1.199 % (at most 2.5), 8.39 mV at u_stash.u_scale_bank.u_macro (112.64, 11.52)"

The figures of the report are quoted as key and value pairs, several to a line. The cell, core and macro areas,
from which the specification's utilization on the final layout is taken ((cell area + macro area) / core area,
55.8% and 55.9%):

.. code-block:: text

   "cell_area_um2": 6943.9437,  "core_area_um2": 34344.41472,  "macro_area_um2": 12203.472,  "synth_cells": 30550
   "cell_area_um2": 7037.88264,  "core_area_um2": 34421.16384,  "macro_area_um2": 12203.472,  "synth_cells": 30550

The core chains hold 724 to 726 stages at ``mxc`` (chain 10 at 724 in the ``make signoff`` log) and 725 to 726 at
``mxc_tall``. The spare cells are 46 groups of 10 at ``mxc`` (``spare cells: 46 groups of 10 cells``, 460 with their
tie cells, ``pre cts: 460 spare cells fixed``).

Views
-----

The LEF views equal those of releases 2.3 and 2.3.1 byte for byte (sha256 ``eaae6f34...`` and ``b615ef2c...``), and
each compares with its level's LEF of release 2.3.1's floorplan:

.. code-block:: text

   PASS pins: size 415.152 x 85.32, 1460 pins identical
   PASS pins: size 325.728 x 108.54, 1460 pins identical

``make check-views`` gave, for ``mxc`` and then for ``mxc_tall``:

.. code-block:: text

   handoff mxc_func_SS.sdc: reads without the helper, no warning; setup +88.88 ps (sign-off +88.88), hold +28.04 ps (sign-off +28.04)
   handoff mxc_func_FF.sdc: reads without the helper, no warning; setup +175.39 ps (sign-off +175.39), hold +8.61 ps (sign-off +8.61)
   handoff mxc_shift_SS.sdc: reads without the helper, no warning; setup +392.40 ps (sign-off +392.41), hold +28.04 ps (sign-off +28.04)
   handoff mxc_shift_FF.sdc: reads without the helper, no warning; setup +588.43 ps (sign-off +588.43), hold +8.61 ps (sign-off +8.61)
   views in build/flow/views: PASS
   handoff mxc_tall_func_SS.sdc: reads without the helper, no warning; setup +75.52 ps (sign-off +75.52), hold +29.55 ps (sign-off +29.55)
   handoff mxc_tall_func_FF.sdc: reads without the helper, no warning; setup +178.42 ps (sign-off +178.42), hold +6.92 ps (sign-off +6.92)
   handoff mxc_tall_shift_SS.sdc: reads without the helper, no warning; setup +351.31 ps (sign-off +351.30), hold +29.55 ps (sign-off +29.55)
   handoff mxc_tall_shift_FF.sdc: reads without the helper, no warning; setup +563.97 ps (sign-off +563.97), hold +6.92 ps (sign-off +6.92)
   views in build/flow-tall/views: PASS

``make port-timing`` wrote its tables to ``flow/port-timing/port_timing_func.rst`` and ``port_timing_shift.rst`` (and
the same under ``flow-tall``), and ``make model-flat`` to ``flow/model-flat/model_flat_func.rst`` and
``model_flat_shift.rst``. The integration notes give their figures. Each table ends with its verdict:

.. code-block:: text

   port timing of the functional mode of run flow: PASS
   port timing of the scan shift mode of run flow: PASS
   models of the functional mode of run flow against flat timing: PASS
   models of the scan shift mode of run flow against flat timing: PASS
   port timing of the functional mode of run flow-tall: PASS
   port timing of the scan shift mode of run flow-tall: PASS

The views and tables name the run ``flow`` and ``flow-tall``, the names of the build folders, since the release run
gave make no ``RUN_NAME``. Both MANIFESTs name commit 0f8d36c. That of ``mxc`` gives a clean tree, and that of
``mxc_tall`` gives ``doc/layout.png`` changed, which the picture step of ``mxc`` had rewritten just before.

On the derivative ``make model-flat`` stopped on a Tcl error (``not enough arguments to math function "max"``): flat
timing broke a transition limit at every point of an axis, which the script did not foresee. It now fails with a
message that names the pins (``scripts/model_flat.tcl`` after 0f8d36c), which the same build folder gave:

.. code-block:: text

   FAIL model against flat: flat timing breaks a transition limit at every point of axis 0 with the others at the centre 20/20/3, so the block has no range to compare the models in: {clkbuf_sram11207/A 72.79 70.00} {clkbuf_sram11204/A 72.57 70.00}

The own clock report times those pins without the constraints' derates (69.5 ps at SS, ``make clock-report``). The
same pins read 72.79 and 72.57 ps with derates in a session of the router's timer on the hand-off views (log
``derated-slew-mxc_tall.log`` beside the release run's build folder).

Hold margin
-----------

``make hold-margin`` gave, for ``mxc`` and then for ``mxc_tall``:

.. code-block:: text

   hold margin: largest loss within 30 ps at grt 7.57 ps, margin 8 ps
   hold margin: largest loss within 30 ps at grt 13.69 ps, margin 14 ps

The flow keeps 12 ps in hand (``HOLD_SLACK_MARGIN``), which the derivative's loss now exceeds by 1.7 ps. Hold at FF
is still met there with 6.9 ps in the sign-off, and the margin was not changed, since a larger one adds hold buffers
at both levels and the layout would be new again.

Not run or not checked
----------------------

- ``make stage-power`` was not run on these layouts, so the stage power estimate's calibration is not confirmed on
  them.
- The derivative's global route leaves 418 tracks over the adjusted capacity on 395 gcell edges, none short of
  tracks, against 173 tracks on its trial floorplan of release 2.3. The router routed every net with no violation,
  but the rise was not investigated.
- The clock slew at TT of the derivative and its model check are open (``signoff/pending``).
- The shift models were not compared with the functional ones table by table again.

Continuous integration
----------------------

CI (``.ci/run`` in a fresh clone with an empty home folder, both levels placed and checked) passed in 577 s at
84ac404, the commit of this record's first form:

.. code-block:: text

   SIGNOFF PARTIAL mxc_tall (not signed off): 4 passed; not applicable: lock; not run: design, bench, ...
   exit 0 after 577 s
