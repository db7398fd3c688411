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

Failed or unchecked
-------------------

- The sign-off's ``rtl`` check fails on the level ``mxc``, a fault of the command that stays listed in
  ``signoff/pending``. The level ``mxc`` is therefore not signed off under the release bars.
- Mutant 18 survives the mutant check at both levels, as in every release since 2.0 (README, section Open items).
- The derivative's hold margin at FF is 4.4 ps in the sign-off and 8.8 ps at the fill data inputs in its models.
  The layout does not change in this release, so it stays as it is.
- The models' limits are listed in run record Timing models over a grid, section Not checked.
