Release 2.3
===========

Release 2.3 keeps release 2.2's layout of the block, the level ``mxc``, and adds the derivative ``mxc_tall`` in a
3:1 outline of 325.728 x 108.540 um, laid out from the same netlist by the same scripts. The derivative's runs,
from its trials to its closed layout, are in run record Derivative mxc_tall; this record gives the release run.

Release run
-----------

Run ``release-2.3`` cloned d31af9f afresh, linked an empty build folder and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, which lays out and signs off both levels in turn, each with its own checks (2,836 s).
For each level it then ran ``make views``, ``check-views``, ``port-timing``, ``model-flat``, ``power-split``,
``power-report`` and ``layout-picture``, and ``make compare-pins`` against release 2.0's LEF, at ``mxc`` exactly and
at ``mxc_tall`` with ``ORDER=1``; 3,255 s in all. Every target passed but the sign-off of ``mxc`` under the release
bars.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Result
     - ``mxc``
     - ``mxc_tall``
   * - final DEF (sha256)
     - ``3302c16a...``, release 2.2's
     - ``5141e07f...``, that of runs ``tall-2`` and ``tall-3``
   * - LEF view (sha256)
     - ``eaae6f34...``, release 2.0's, 1,460 pins identical
     - ``b615ef2c...``, 1,460 pins in release 2.0's sides, layers and order (520 north, 288 south, 650 west)
   * - sign-off under the release bars
     - SIGNOFF FAIL on ``rtl`` alone, 28 passed
     - SIGNOFF PASS, 29 passed
   * - own checks (``make own-checks``)
     - all pass
     - all pass

The sign-off's summary for ``mxc_tall``:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 477 s
   PASS  routing      6 of 6 items passed, 576 s
   PASS  ir           2 of 2 items passed, 648 s
   PASS  drc          3 of 3 items passed, 900 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxc_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   goals die_area_um2 pass 35355 (at most 35421)
   goals outside_macro_power_mw pass 24.407 (at most 25.3)
   goals setup_slack_func_SS_ns pass 0.092175 (at least 0.04)
   goals setup_slack_shift_SS_ns pass 0.36484 (at least 0.04)
   goals ir_drop_pct pass 1.2036 (at most 1.35)
   goals lines_percent pass 99.734 (at least 99.73)
   goals branches_percent pass 99.338 (at least 99.337)

and for ``mxc``:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 685 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL mxc (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars the pending ``rtl`` row of ``mxc`` counts as a failure, as in release 2.2, whose layout this
is byte for byte. The derivative lays out the same netlist, and there the same check passes.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mxc``
     - ``mxc_tall``
   * - setup at SS, functional and shift
     - +83.6 ps, +381.5 ps
     - +92.2 ps, +364.8 ps
   * - hold at SS and FF
     - +31.2 ps, +9.8 ps
     - +17.5 ps, +4.4 ps
   * - tracker loop at SS with OCV
     - +144.4 ps
     - +114.7 ps
   * - power outside the macros, TT, by ``make power-report``
     - 24.72 mW: clock network 5.25, flip-flops 11.70, logic 7.11, hold cells 0.66
     - 24.41 mW: clock network 5.07, flip-flops 11.68, logic 7.28, hold cells 0.38
   * - static drop, VDD and VSS
     - 0.98%, 1.04%
     - 1.11%, 1.20%
   * - mean insertion at the registers, SS and FF
     - 261.2 ps, 176.2 ps
     - 216.2 ps, 144.1 ps
   * - clock tree at SS (own check): insertion, skew, SRAMs, port registers
     - 288.8, 20.2, 18.6, 14.2 ps
     - 251.4, 22.9, 19.1, 14.7 ps
   * - clock slew at TT, worst clock pin at SS
     - 52.9 ps, 59.9 ps
     - 56.2 ps, 61.2 ps
   * - placed cells, SLVT share
     - 43,115, 11.2%
     - 43,002, 5.8%
   * - hold cells, on scan inputs
     - 3,459, 53
     - 2,076, 42
   * - scan chains
     - 724 to 726 stages, 122 on ``pclk``, all shift
     - 725 to 726, 122, all shift
   * - spares
     - 46 groups, 414 cells, 0.96%, 26.9 um
     - 48 groups, 432 cells, 1.01%, 25.7 um
   * - least port margins of the models (``make port-timing``)
     - setup 93.0 ps (spill inputs, SS), hold 12.3 ps (fill inputs, FF)
     - setup 93.9 ps (spill outputs, SS), hold 8.7 ps (fill inputs, FF)
   * - coverage, mutants
     - 99.73%, 99.34%; 29 of 30, 20 of 20
     - the same
   * - throughput, backward latency
     - 32 cycles a tile, 5 cycles
     - the same

The four constraint files of each level's views give the sign-off's worst setup and hold to 0.01 ps (``make
check-views``). ``doc/layout.png`` is unchanged, and ``doc/layout_tall.png`` is the derivative's layout of this run.
CI (``.ci/run`` in a fresh clone with an empty home folder, both levels placed and checked) passed in 643 s at
8baf39d and in 502 s at f224adb, the commit of these records.

Figures of the specification, read again
----------------------------------------

The specification's utilization figures of the derivative are read again from this run's ``make signoff`` log (the
Vt report, ``make vt-report``, of ``mxc_tall``), kept beside its build folder, at d31af9f:

.. code-block:: text

   utilization at the floorplan 52.8% (cells 5970.9 um2, macros 12203.5 um2)
   utilization at the final 55.7% (cells 6952.0 um2, macros 12203.5 um2)

The floorplan check counts the tap cells too. It was run again at 630cd93 (``scripts/check_floorplan.py``, unchanged
since d31af9f, with the arguments of ``make check-floorplan LEVEL=mxc_tall``) on this run's floorplan DEF,
``2_floorplan.def`` of the derivative, sha256 ``4854cf6e...``, the same in run ``release-2.3.1``:

.. code-block:: text

   pass  utilization 53.2% (cells 6119 um2, macros 12203 um2), allowed 50 to 62%
   FAIL  30610 instances unplaced

The check is written for a placed DEF, and the one failure is the floorplan's unplaced cells. On the placed DEF of
run ``release-2.3.1`` (``3_place.def`` of the derivative, at 630cd93) the same check exits 0 with 58 ``pass`` lines;
its utilization line and the lines that are not a pass:

.. code-block:: text

   pass  utilization 55.1% (cells 6773 um2, macros 12203 um2), allowed 50 to 62%
   info  48 spare flops, 48 of them wholly tied and held out of the chains
   open  scan chains are not stitched yet, so their count, balance, clocks and ends are not judged
   check_floorplan: 0 failed

Failed or unchecked
-------------------

- The first start of the release run (``release-2.3-a``, the same commit) filled the build disk while signing off
  the derivative, after the level ``mxc`` had finished with the verdict above. Every later step of that start failed
  at once, so it was run again in full from a fresh clone; no figure comes from the first start.
- The sign-off's ``rtl`` check fails on the level ``mxc``, a fault of the command that stays listed in
  ``signoff/pending``; the level ``mxc`` is therefore not signed off under the release bars.
- Mutant 18 survives the mutant check at both levels, as in every release since 2.0 (README, section Open items).
- The derivative's hold margin at FF (4.4 ps in the sign-off, 8.7 ps at the fill data inputs in its models) is
  thinner than the base level's; the hold repair margin of 12 ps was not measured again on it.
- ``make stage-power`` was not run on the derivative.
