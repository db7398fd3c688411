Release 1.2
===========

Release 1.2 adds the ``CONFIG`` register and scale rule 1 as an engineering change on the frozen release 1.1
layout. The main tree builds release 1.1's layout unchanged, and ``make eco`` makes the changed layout from it (run
record Release 1.2 change). Run ``release-1.2`` built both from commit d2ad340 in a fresh clone with an empty build
folder, at eight threads:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make views check-views port-timing LAYOUT=eco THREADS=8 RUN_NAME=release-1.2
   make layout-picture LAYOUT=eco THREADS=8

It took 2,953 s to the end of ``make signoff`` and 3,245 s in all. Every step exited 0.

A first release run of 086038a failed: the sign-off of the release 1.1 layout passed, but every check of the
change's configuration stopped on a missing file, because ``make signoff`` built the changed layout without the
change's design description, which only ``make eco`` wrote:

.. code-block:: text

   SIGNOFF PASS mxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ERROR design       0 of 1 items passed, 0 s
         error run: design: there is no file build/eco/design.json
   SIGNOFF FAIL mxc_eco (not signed off): 1 passed; failed: design, bench, coverage, ...

``make signoff`` now builds it first (d2ad340), and the release was run again. The own checks of both layouts had
passed in that run, and its changed layout's DEF was byte for byte that of run ``eco-record``.

Sign-off
--------

The sign-off command gave SIGNOFF PASS under the release bars for both configurations. The release 1.1 layout's
passed 29 checks (record 17 of 17), with frozen, antenna, rebuilt, levels and faults not applicable. The change's
passed 30, with antenna, rebuilt, levels and faults not applicable, and its record 18 of 18 against the figures of
run ``eco-record``.

.. code-block:: text

   SIGNOFF PASS mxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 198 s
         note: clock_tree: frozen.except allows 71 changes
         note: placement: frozen.except allows 40 changes
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  slack        36 of 36 items passed, 268 s
   PASS  rtl          6 of 6 items passed, 429 s
   PASS  mutants      2 of 2 items passed, 1173 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The change's figures equal those of run ``eco-record`` (run record Release 1.2 change): setup at SS +102.8 ps,
hold at FF +9.5 ps in both modes, shift setup +273.8 ps, 81.14 mW on the workload with 23.35 mW outside the macros
(goal at most 23.4 mW), 43,500 placed cells and 6,983.2 um2, 1.36% static drop, lines 99.73% and branches 99.33%,
29 of 30 and 20 of 20 mutants caught, and the frozen figures cells_added 284, cells_removed 39, cells_resized 2,
cells_moved 1 and nets_rerouted 708. The release 1.1 layout's figures equal run ``release-1.1``'s.

Layouts
-------

Both final DEFs are byte for byte those of the runs before: the release 1.1 layout's equals release 1.1's
manifest, so ``make final`` on this commit still builds release 1.1, and the changed layout's equals run
``eco-record``'s.

.. code-block:: text

   2331d16685a27aa582e7886f67f704a19276f9011bf46de9fecce4dec468e8c0  build/flow/results/asap7/mxc/base/6_final.def
   9a60d6e2ed1517e14428a518e91780c035d34a7d6c3455aade1878db62e01103  build/eco/flow/results/asap7/mxc/base/6_final.def

Own checks
----------

Every own check passed on both layouts:

.. code-block:: text

   tracker loop: worst setup slack 205.4 ps at the slow corner with derates, 480 endpoints (release 1.1 layout)
   tracker loop: worst setup slack 204.2 ps at the slow corner with derates, 480 endpoints (changed layout)
   pass hold buffers: 3736 in all, 46 on scan inputs, limits total 5000, scan 500
   pass hold buffers: 3761 in all, 69 on scan inputs, limits total 5000, scan 500
   scan shift: PASS, 16 chains of 122 to 722 stages
   scan shift: PASS, 16 chains of 122 to 734 stages
   pass  SLVT 5.2% of cells, limit 28.0%

The clock reports passed at SS, TT and FF in both modes on both layouts, and the reset check on both netlists.

Views
-----

The views of release 1.2 are those of the changed layout. ``make check-views LAYOUT=eco`` passed, each mode's
constraints read with ``mxc.v`` and ``mxc.spef`` in the open timer without the helper:

.. code-block:: text

   handoff mxc_func_SS.sdc: reads without the helper, no warning; setup +102.77 ps (sign-off +102.77), hold +28.93 ps (sign-off +28.93)
   handoff mxc_func_FF.sdc: reads without the helper, no warning; setup +239.42 ps (sign-off +239.38), hold +9.49 ps (sign-off +9.49)
   handoff mxc_shift_SS.sdc: reads without the helper, no warning; setup +273.83 ps (sign-off +273.83), hold +28.93 ps (sign-off +28.93)
   handoff mxc_shift_FF.sdc: reads without the helper, no warning; setup +564.45 ps (sign-off +564.46), hold +9.49 ps (sign-off +9.49)

``make port-timing LAYOUT=eco`` passed at both corners, and the models were within -0.3 ps (``apb_prdata[4]``
maximum clock-to-output at SS) and +0.5 ps (``fwd_scale[3]``, ``scan_out[14]`` and ``dma_spill_data[230]`` minimum
clock-to-output at SS) of flat timing. The port timing is within 2.3 ps of release 1.1's at every boundary, with
the least setup margin on ``fwd_ready`` at SS (114.6 ps) and the least hold margin on the APB inputs at FF
(11.3 ps), in runs ``eco-record`` and ``release-1.2``. The LEF is byte for byte release 1.1's. The manifest reads:

.. code-block:: text

   run release-1.2
   commit d2ad3400689498d669c69f7286d355749b078637
   layout 9a60d6e2ed1517e14428a518e91780c035d34a7d6c3455aade1878db62e01103
   dirty no
   sha256 e0f2d696cc1a7aa485f8866e477e73324cb846d74e9ffb222bb7542b32d6cf1b mxc.gds
   sha256 eaae6f34e34399082229e9cf85b88b0e449d58337991c4b6788ef8902b36e2a4 mxc.lef
   sha256 2d3d187f4ed29e96ccc4582adf36959aa42dc01a15ebf0b040ba59911c3be3b7 mxc_SS.lib
   sha256 0a3fca9d3a07303c3aba1cd345cdf6498ad4ad38411c1af2ea4a3fe5998b1e77 mxc_FF.lib
   sha256 f5272f856b574fb849013bbb0e7846ebda13d9520f64858137d777e74e7fd4a2 mxc.v
   sha256 b0d34f369ca4053679b3fe8c7df9a6602e84f0a6656bb9c77930a2163a01bf76 mxc.spef
   sha256 045705a36876c2d0dc1678da390653d3f1b857810d6da0573e82ea9b33235ba3 mxc_func_SS.sdc
   sha256 3fdd62b2acd91c1df24ed707ceab32ee07b3f28b0bf5e163da5243add1aa9537 mxc_func_FF.sdc
   sha256 fca10f0674330d7bbf57488b9d405c271a43f9a65768311e270040628abeaa60 mxc_shift_SS.sdc
   sha256 308a1051cd1afad370a34a3c011f2cecb8f6b9401edd08ac105eeae1fdf3eb42 mxc_shift_FF.sdc

``doc/layout.png`` is the picture that ``make layout-picture LAYOUT=eco`` drew of the changed layout.

Continuous integration
----------------------

``.ci/run`` in fresh clones of 086038a and of 006a633, which records this release, with an empty home folder passed
in 495 s and 497 s: the model's 95 tests, the sign-off checks lock, design, bench, coverage and mutants of the
release 1.1 configuration, the patched copy's 120 model tests and the same five checks of the change's
configuration, and the flow through placement with its floorplan check, the equivalence proof and the early
sign-off.

Release 1.1
-----------

A fresh clone of e20a8b5, release 1.1's commit, still builds its layout: ``make final THREADS=8`` gave the final
DEF sha256 2331d166..., equal to release 1.1's manifest, in 313 s.

Open at the release
-------------------

- The scale-bank enable mutant still survives. ``make scale-bank-proof`` shows it invisible at every handshake and
  status output and at every data output while its valid is high, but after a reset the spill data differs while
  ``dma_spill_valid`` is low, so it is not equivalent at the ports in every cycle.
- In sustained traffic the rule cannot be chosen for a given tile, because a ``CONFIG`` write takes longer than a
  tile. The bench changes the rule with back-to-back writes at full rate, where it changed at 32 of 71 tile
  boundaries, and at every boundary only where it holds the input for the write. The change request asked for a new
  rule at every tile boundary in sustained traffic, which the interface's access time does not allow. At one write
  per tile, a tile's rule is certain with a gap of about 25 cycles in the vector unit's input at 1.125 GHz.

Not checked
-----------

- The Murphi models (``make model``) were not run again, since the change touches no part of the stash protocol or
  the backward read pipeline that they model.
- Capture mode of the scan chains has no constraints and no test.
- The scale-bank proof (``make scale-bank-proof``) ran on the main tree's RTL, which the change's patch leaves as it
  is in the proof's three modules, and not on the patched copy.
