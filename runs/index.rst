Runs
====

Each row is one flow run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
27 ps of setup uncertainty, with ideal clocks before the clock tree and propagated clocks after it. Overflow is the
global router's count of tracks over capacity. Area is the standard-cell area from the netlist that the run placed,
macros excluded. The records beside this file give the cause and fix of each decision.

.. list-table::
   :header-rows: 1
   :widths: 14 11 11 9 9 8 9 7 12 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``trial``
     - a3608c1
     - global route
     - -63.5
     - -633.6
     - not run
     - 339
     - not run
     - 30,730 synthesized
     - 5,957
   * - ``trial-cts``
     - a3608c1
     - clock tree
     - +5.5
     - 0
     - -1.1
     - not run
     - not run
     - 7,963 hold buffers added
     - not read
   * - ``baseline``
     - e3042cc
     - global route
     - -22.6
     - -168.3
     - not run
     - 251
     - not run
     - 30,366 synthesized
     - not read
   * - ``part-pairs``
     - 4f20001 (RTL 49d9387)
     - global route
     - +15.6
     - 0
     - +7.6
     - 0
     - not run
     - 31,639 synthesized, 35,749 placed
     - 5,999.5

   * - ``first-route``
     - 52aa047 (RTL 8903779)
     - final, GDS
     - +40.5
     - 0
     - +8.3 at FF
     - 0
     - 0
     - 46,528 placed
     - 7,339.9
   * - ``reset-hold``
     - 67e1682 (RTL aefb550)
     - final, GDS
     - +30.2
     - 0
     - +7.4 at FF
     - 0
     - 0
     - 47,768 placed
     - 7,415.6
   * - ``slvt-tree``
     - adec82d (RTL aefb550)
     - final, GDS, sign-off
     - +68.8
     - 0
     - +6.9 at FF
     - 0
     - 0
     - 46,379 placed
     - 7,314.0
   * - ``trunk-rule``
     - b7e3310 with the clock routing rule
     - final, GDS
     - +57.8 (flow)
     - 0
     - +7.5 at FF (flow)
     - 0
     - 0 router
     - not read
     - not read
   * - ``clock-trunk``
     - b7e3310, CLOCK_TRUNK=1
     - final, GDS
     - +28.0 (flow)
     - 0
     - +6.3 at FF (flow)
     - 0
     - 0 router
     - not read
     - not read
   * - ``h3-kit-bank``
     - df4871a, the kit's bank abstract
     - layout checks
     - not run
     - not run
     - not run
     - 0
     - 3,046 router
     - not read
     - not read
   * - ``clock-rule-full``
     - 82f8dd5
     - final, GDS, sign-off
     - +62.3
     - 0
     - +7.9 at FF
     - 0
     - 0
     - 48,987 placed
     - 7,477.1
   * - ``trunk-layers-timing``
     - 235cd22
     - final, GDS, timing checks
     - +58.9
     - 0
     - +6.7 at FF
     - 0
     - 0
     - 48,278 placed (flow)
     - 7,426.1
   * - ``margin75-timing``
     - 6a9e747 settings
     - final, GDS, timing checks
     - +92.4
     - 0
     - +8.6 at FF
     - 0
     - 0
     - 49,926 placed (flow)
     - 7,532.0
   * - ``candidate``
     - 6a9e747 (RTL aefb550, assertions ee8a9ff)
     - final, GDS, sign-off
     - +92.4
     - 0
     - +8.6 at FF
     - 0
     - 0
     - 49,931 placed
     - 7,532.2
   * - ``release-1.0``
     - 73221c1
     - final, GDS, sign-off, views
     - +92.4
     - 0
     - +8.6 at FF
     - 0
     - 0
     - 49,931 placed
     - 7,532.2
   * - ``release-1.0.1``
     - 8cf435d
     - final, GDS, sign-off, views
     - +92.4
     - 0
     - +8.6 at FF
     - 0
     - 0
     - 49,931 placed
     - 7,532.2
   * - ``restitch``
     - 6264530
     - final (flow)
     - +93.1
     - 0
     - +8.6 at FF (flow)
     - 0
     - 0
     - 45,583 placed (flow)
     - 7,199.7
   * - ``r11``
     - 00dd653
     - final (flow)
     - +103.1
     - 0
     - +4.7 at FF (flow)
     - 0
     - 0
     - 45,343 placed (flow)
     - 7,178.4
   * - ``r11b``
     - 010540c
     - final, sign-off
     - +99.2
     - 0
     - +5.3 at FF
     - 0
     - 0
     - 43,674 placed
     - 6,958.8
   * - ``r11d``
     - 19be8b6
     - final, sign-off
     - +96.5
     - 0
     - +7.6 at FF
     - 0
     - 0
     - 42,769 placed
     - 6,917.4
   * - ``r12a``
     - fecf4f3
     - final, sign-off
     - +102.5
     - 0
     - +2.4 at FF
     - 0
     - 0
     - 43,134 placed
     - 6,937.2
   * - ``release-1.1``
     - e20a8b5
     - final, GDS, sign-off, views
     - +102.8
     - 0
     - +9.5 at FF
     - 0
     - 0
     - 43,255 placed
     - 6,943.8
   * - ``eco-layout``
     - 6a14227, RTL patch only
     - engineering change, layout checks
     - +102.8
     - 0
     - +9.5 at FF
     - 0
     - 0
     - 43,500 placed
     - 6,983.2
   * - ``eco-bench``
     - e506531 patches
     - patched copy, lock, design, bench, coverage, mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``eco-record``
     - f5067d7
     - engineering change, sign-off with ``--record``, views
     - +102.8
     - 0
     - +9.5 at FF
     - 0
     - 0
     - 43,500 placed
     - 6,983.2
   * - ``release-1.2``
     - d2ad340
     - both layouts, sign-off, views of the change
     - +102.8
     - 0
     - +9.5 at FF
     - 0
     - 0
     - 43,500 placed
     - 6,983.2
   * - ``grade-a``
     - 3221473
     - sign-off at 800 ps
     - +81.7
     - 0
     - +6.1 at FF
     - 0
     - 0
     - 44,144 placed
     - 7,049.4
   * - ``grade-b``
     - 4938b51
     - sign-off at 800 ps with spare cells, recorded
     - +69.7
     - 0
     - +8.2 at FF
     - 0
     - 0
     - 44,951 placed
     - 7,125.4
   * - ``release-2.0``
     - 2a1c924
     - sign-off, own checks, views
     - +69.7
     - 0
     - +8.2 at FF
     - 0
     - 0
     - 44,951 placed
     - 7,125.4
   * - ``eco-frozen``
     - 3dc7dc1
     - release 2.1 change, sign-off ``frozen`` alone, no exception
     - not run
     - not run
     - not run
     - not run
     - 0
     - 44,951 placed
     - 7,125.4
   * - ``eco-lt``
     - 3dc7dc1
     - release 2.1 change, sign-off logic and timing checks
     - met, stopped before its report
     - 0
     - met
     - 0
     - 0
     - 44,951 placed
     - 7,125.4
   * - ``eco-el``
     - 7ccf473
     - release 2.1 change with the buffer of V1, sign-off ``electrical``, ``slack``
     - met, stopped before its report
     - 0
     - met
     - 0
     - 0
     - 44,951 placed
     - 7,125.4
   * - ``tb21-bench``, ``tb21-on-r20``, ``tb21-mutants``
     - 409a4e9 and the patches of 7ccf473
     - patched bench on the patched RTL and on the release 2.0 RTL, coverage and mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``eco-rec``
     - 7ccf473
     - release 2.1 change, whole sign-off, recorded
     - +70.9
     - 0
     - +8.0 at FF
     - 0
     - 0
     - 44,951 placed
     - 7,125.4
   * - ``release-2.1-a``
     - 5bd505d
     - release 2.0 and the change, stopped: the change's synthesized netlist not built
     - +70.9
     - 0
     - +8.0 at FF
     - 0
     - 0
     - 44,951 placed
     - 7,125.4
   * - ``release-2.1``
     - d883260
     - release 2.0 and the change, sign-off, own checks, views of the change
     - +70.9
     - 0
     - +8.0 at FF
     - 0
     - 0
     - 44,951 placed
     - 7,125.4
   * - ``rebuild-2.1``
     - d883260
     - release 2.1 rebuilt in a fresh clone, both final DEFs equal to ``release-2.1``'s
     - +70.9
     - 0
     - +8.0 at FF
     - 0
     - 0
     - 44,951 placed
     - 7,125.4
   * - ``gates-1``
     - ef2eca0
     - whole sign-off; ``rtl`` failed on a memory of two write clocks
     - +78.5
     - 0
     - +5.6 at FF
     - 0
     - 0
     - 43,131 placed
     - 6,962.5
   * - ``gate-checks-bind``
     - ef2eca0 and a bench bind file
     - design and bench; ``design`` failed on the bind
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``r7-enable-high``
     - ef2eca0, six copies
     - bench with each new enable held at 1
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``gate-checks-bad``
     - 184aadb, seven copies
     - bench with one enable term removed, all failing
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``gate-reset-terms``
     - 1bce454, three copies
     - bench with the reset term of the scale, pair or response gate removed, all passing
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``m18-by-hand``
     - 184aadb, one copy
     - bench with mutant 18 applied, failing
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``gates-2``
     - 184aadb
     - whole sign-off; the drop goal and the record failed
     - +75.4
     - 0
     - +9.3 at FF
     - 0
     - 0
     - 42,527 placed
     - 6,960.6
   * - ``ir-1``
     - dee6361 and the scale bank's grid
     - layout and the sign-off's ``ir`` alone, 0.99% and 0.97%
     - +77.9 (flow)
     - 0
     - +3.9 at FF (flow)
     - 0
     - 0
     - 43,842 placed
     - 7,056.3
   * - ``record-2.2``
     - 0fb7747
     - whole sign-off, recorded; ``rtl`` open
     - +83.6
     - 0
     - +9.8 at FF
     - 0
     - 0
     - 43,115 placed
     - 6,984.7
   * - ``release-2.2``
     - b51928d
     - release 2.2, sign-off under the release bars (``rtl`` failed, a fault of the command), own checks, views
     - +83.6
     - 0
     - +9.8 at FF
     - 0
     - 0
     - 43,115 placed
     - 6,984.7
   * - ``tall-trial-facing-v1``
     - bac9b81, banks R0 and MY
     - derivative, facing tile pairs, trial global route
     - -94.6
     - -1,368.9
     - +9.4 (ideal)
     - 599
     - not run
     - 44,360 components
     - not read

   * - ``tall-trial-stacked-v1``
     - bac9b81, banks R0 and MY
     - derivative, stacked tile pairs, trial global route
     - -155.8
     - -2,828.0
     - +8.3 (ideal)
     - 235
     - not run
     - 45,142 components
     - not read

   * - ``tall-trial-facing``
     - 5816898 without the banks' grid
     - derivative, facing tile pairs, trial global route; chosen
     - +35.6
     - 0
     - +9.5 (ideal)
     - 173
     - not run
     - 44,519 components
     - not read

   * - ``tall-trial-stacked``
     - 5816898 without the banks' grid
     - derivative, stacked tile pairs, trial global route
     - -0.1
     - -0.1
     - +8.0 (ideal)
     - 264
     - not run
     - 45,957 components
     - not read

   * - ``tall-1``
     - 5816898
     - derivative, final; clock slew 73.7 ps at SS over its limit
     - +77.8 (flow)
     - 0
     - +9.9 at FF (flow)
     - 0
     - 0
     - not read
     - not read

   * - ``tall-probe1``
     - 5816898, copy of ``tall-1``
     - sign-off's power, ir, clocks, electrical and slack alone; drop 1.11% and 1.20%
     - +81.0
     - 0
     - +6.5
     - not run
     - not run
     - not read
     - not read

   * - ``tall-2``
     - 900bdc4
     - derivative, final, with at most two SRAM buffers on a net
     - +85.8 (flow)
     - 0
     - +9.8 at FF (flow)
     - 0
     - 0
     - 42,949 (flow)
     - 6,949.7 (flow)

   * - ``tall-s2``
     - 900bdc4, copy of ``tall-2``
     - whole sign-off of the derivative; ``record`` failed, no rows yet
     - +92.2
     - 0
     - +4.4 at FF
     - 0
     - 0
     - 43,002 placed
     - 6,952.0

   * - ``tall-record``
     - 8baf39d, layout of ``tall-3``
     - whole sign-off of the derivative, recorded; SIGNOFF PASS
     - +92.2
     - 0
     - +4.4 at FF
     - 0
     - 0
     - 43,002 placed
     - 6,952.0
   * - ``release-2.3-a``
     - d31af9f
     - first start of the release run; ``mxc`` as ``release-2.3``, then the build disk filled
     - +83.6 (``mxc``)
     - 0
     - +9.8 at FF
     - 0
     - 0
     - 43,115 placed
     - 6,984.7

   * - ``release-2.3``
     - d31af9f
     - release 2.3, both levels under the release bars: ``mxc`` FAIL on ``rtl`` alone, ``mxc_tall`` PASS; own checks, views
     - +83.6 / +92.2
     - 0
     - +9.8 / +4.4 at FF
     - 0
     - 0
     - 43,115 / 43,002 placed
     - 6,984.7 / 6,952.0

   * - ``grid-2.3``
     - d31af9f views, 9dee36c views
     - release 2.3's models of both levels over the grid of transition and load: 8 misses at ``mxc_tall``, 2 at ``mxc``
     - +83.6 / +92.2
     - 0
     - +9.8 / +4.4 at FF
     - 0
     - 0
     - 43,115 / 43,002 placed
     - 6,984.7 / 6,952.0

   * - ``grid-dense``
     - 1cf5209 views
     - models of both modes with setup and hold tables on 16 data transitions, both levels, every check passing
     - +83.6 / +92.2
     - 0
     - +9.8 / +4.4 at FF
     - 0
     - 0
     - 43,115 / 43,002 placed
     - 6,984.7 / 6,952.0

   * - ``release-2.3.1``
     - 1cf5209
     - release 2.3.1, both levels under the release bars: ``mxc`` FAIL on ``rtl`` alone, ``mxc_tall`` PASS; own checks, views of both modes
     - +83.6 / +92.2
     - 0
     - +9.8 / +4.4 at FF
     - 0
     - 0
     - 43,115 / 43,002 placed
     - 6,984.7 / 6,952.0

   * - ``channel-10``
     - 630cd93 with 10 um tile-buffer channels
     - trial, clock tree and global route
     - +70.1
     - 0
     - +10.2 at FF
     - 7
     - not run
     - 42,614 at global route
     - 6,957.1

   * - ``channel-12``
     - 630cd93 with 12 um tile-buffer channels
     - trial, clock tree and global route
     - +72.3
     - 0
     - +9.4 at FF
     - 1
     - not run
     - 43,721 at global route
     - 7,000.4

   * - ``channel-14``
     - 630cd93, run ``release-2.3.1``'s placement
     - trial global route of the placement
     - +37.1
     - 0
     - +10.9 (ideal)
     - 1
     - not run
     - 42,363 components
     - not read

   * - ``tall-trial-facing-rerun``
     - 5816898 without the banks' grid
     - derivative, facing tile pairs, trial global route again, as ``tall-trial-facing``
     - +35.6
     - 0
     - +9.5 (ideal)
     - 173
     - not run
     - 44,519 components
     - not read

   * - ``tall-trial-stacked-rerun``
     - 5816898 without the banks' grid
     - derivative, stacked tile pairs, trial global route again, as ``tall-trial-stacked``
     - -0.1
     - -0.1
     - +8.0 (ideal)
     - 264
     - not run
     - 45,957 components
     - not read

   * - ``bench-old-rtl``
     - 8af93d5 with the bench of 40e0170
     - bench, ``test=reset_core`` fails
     - not run
     - not run
     - not run
     - not run
     - not run
     - none
     - not read

   * - ``candidate-2.4a``
     - 40e0170
     - final, sign-off of ``mxc``: electrical fails
     - +86.6
     - 0
     - +7.2 at FF
     - not read
     - 0
     - 43,592 placed
     - 6,993.2

   * - ``candidate-2.4b``
     - f368eda, 1873199 for ``mxc_tall``
     - final, sign-off: ``mxc`` misses the drop goal
     - +85.2
     - 0
     - not read
     - not read
     - 0
     - not read
     - not read

   * - ``candidate-2.4c``
     - 701305e
     - final, sign-off: own clock report misses
     - +84.1, +88.0
     - 0
     - +9.0, +5.8 at FF
     - not read
     - 0
     - 43,185 and 44,400 placed
     - 6,998.4 and 7,072.3

   * - ``candidate-2.4d``
     - 5f43428
     - final, sign-off with ``--record``
     - +88.9, +75.5
     - 0
     - +8.6, +6.9 at FF
     - 7 and 418 over the adjusted capacity, none short
     - 0
     - 42,100 and 44,397 placed
     - 6,943.9 and 7,037.9

   * - ``release-2.4``
     - 0f8d36c
     - final, sign-off under the release bars, views and their checks
     - +88.9, +75.5
     - 0
     - +8.6, +6.9 at FF
     - 7 and 418 over the adjusted capacity, none short
     - 0
     - 42,100 and 44,397 placed
     - 6,943.9 and 7,037.9

   * - ``tall-split``
     - f9d8e5d with de59c8d's change not yet committed
     - derivative final, sign-off, own checks, views and model check
     - +75.1
     - 0
     - +9.6 at FF
     - 401 over the adjusted capacity, none short
     - 0
     - 44,716 placed
     - 7,039.8

   * - ``release-2.4.1``
     - de59c8d
     - final, sign-off under the release bars, views and their checks
     - +88.9, +75.1
     - 0
     - +8.6, +9.6 at FF
     - 7 and 401 over the adjusted capacity, none short
     - 0
     - 42,100 and 44,716 placed
     - 6,943.9 and 7,039.8
   * - ``t53a``
     - dbf2e30
     - derivative final, clock report, views and model check
     - +79.8 (flow)
     - 0
     - +9.8 at FF (flow)
     - 308 over the adjusted capacity, none short
     - 0 router
     - 43,932 placed
     - 7,037.6
   * - ``t53b``
     - dbf2e30 with the clock roots moved to their pins after the tree
     - derivative final, clock report, views and model check
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``t53c``
     - dbf2e30 with the scan ports left out of the move
     - derivative final, clock report, structure and equivalence checks
     - +62.7 (flow)
     - 0
     - +12.0 at FF (flow)
     - not read
     - not read
     - not read
     - not read
   * - ``candidate-2.4.2``
     - 1d3c61c
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone, stopped in the derivative's sign-off
     - ``mxc`` SIGNOFF PASS; ``mxc_tall`` FAIL on ``structure`` and ``equiv``
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``t53d``
     - 5f213ad
     - derivative final, clock report, structure and equivalence checks
     - +80.8 (flow)
     - 0
     - +9.7 at FF (flow)
     - 383 over the adjusted capacity, none short
     - 0 router
     - 43,635 placed
     - 7,029.5
   * - ``t53e``
     - 2d30ac8
     - derivative final, clock report, structure and equivalence checks, views and model check
     - +70.8 (flow)
     - 0
     - +13.1 at FF (flow)
     - 395 over the adjusted capacity, none short
     - 0 router
     - 43,928 placed
     - 7,042.1
   * - ``t53f``
     - 672fb7d
     - stopped at the clock tree stage (``ODB-0370``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``t53g``
     - 934f446
     - derivative final, clock report
     - +54.2 (flow)
     - 0
     - -1.6 at FF (flow)
     - 343 over the adjusted capacity, none short
     - 0 router
     - 44,861 placed
     - 7,082.5
   * - ``t53h``
     - 0f2d11a
     - derivative final, clock report, views, model check, port timing and hold margin
     - +63.1 (flow)
     - 0
     - +12.9 at FF (flow)
     - 395 over the adjusted capacity, none short
     - 0 router
     - 44,905 placed
     - 7,080.7
   * - ``release-2.4.2``
     - d959bfa
     - final, sign-off under the release bars, views and their checks
     - +88.9, +68.9
     - 0
     - +8.6, +10.6 at FF (+7.2 in shift)
     - 7 and 395 over the adjusted capacity, none short
     - 0
     - 42,100 and 44,958 placed
     - 6,943.9 and 7,083.1

``trial`` is recorded in ``trial-floorplan.rst``, ``baseline`` and ``part-pairs`` in ``tile-buffer-pairs.rst``.
The placement WNS of ``part-pairs`` is +1.7 ps with TNS 0, and its tracker loop has +223.7 ps of slack at placement.
``first-route`` and ``reset-hold`` are recorded in ``first-route.rst``, with the figures of each stage, and their
sign-off runs in ``first-signoff.rst`` and ``signoff-runs.rst``. ``slvt-tree`` is recorded in ``clock-tree.rst`` and
its sign-off run in ``signoff-runs.rst``; its figures are the sign-off run's, and the DRC column counts the sign-off
deck's markers beyond a stock block's. The hold column is the functional mode's worst at either corner, from
extracted parasitics.

``trunk-rule`` and ``clock-trunk`` are recorded in ``clock-structure.rst``, with the figures of the flow's final
report, since the sign-off command did not run on them. ``h3-kit-bank`` ran the sign-off's layout checks on a layout
of df4871a with the kit's own stash-bank abstract, recorded in ``bank-abstract.rst``; its router column counts the
routing check's violations. ``clock-rule-full``, ``trunk-layers-timing``, ``margin75-timing`` and ``candidate`` are recorded in
``closure.rst``, ``release-1.0`` in ``release-1.0.rst`` and ``release-1.0.1`` in ``release-1.0.1.rst``. ``restitch``, ``r11``,
``r11b``, ``r11d`` and ``r12a`` are recorded in ``hold-recovery.rst`` (the first two with the flow's figures, since
the sign-off did not run on them), and ``release-1.1`` in ``release-1.1.rst``. ``eco-layout``, ``eco-bench`` and
``eco-record`` are recorded in ``scale-rule-eco.rst`` and ``release-1.2`` in ``release-1.2.rst``; the figures of
the last two rows are those of the changed layout. Their figures are the sign-off command's unless marked
as the flow's. ``grade-a``, ``grade-b``, ``grade-b-rtl`` and ``nospare-rtl`` are recorded in
``speed-grade.rst`` and ``release-2.0`` in ``release-2.0.rst``. The runs of release 2.1, from ``eco-frozen`` on, are
recorded in ``release-2.1.rst``, with the figures of the changed layout. ``eco-lt`` ran on the change before the
buffer of review row V1 and failed ``electrical``; ``eco-frozen``, ``eco-lt`` and ``eco-el`` ran on the working tree
of the commit named, whose table of connections each one's layout matches. The ``tb21`` runs ran in a worktree of
409a4e9 with the three patches. ``release-2.1-a`` is the first start of the release
run, whose change's verdict could not be reached.

The runs of release 2.2 are recorded in ``release-2.2.rst``. ``gate-checks-bind`` ran in a worktree of ef2eca0 with
the bind file, and ``ir-1`` in a worktree of dee6361 with only the grid changed, whose figures marked as the flow's
come from its final report. The copies of ``r7-enable-high``, ``gate-checks-bad``,
``gate-reset-terms`` and ``m18-by-hand`` ran the design and bench checks alone.

The derivative's runs are recorded in ``mxc-tall.rst``. Its trial rows give the worst setup at global route with
ideal clocks, before any repair, and their overflow counts the tracks over the router's adjusted capacity, every one
with free tracks; ``tall-3`` (04bc173) gave ``tall-2``'s final DEF again. ``mxc-place-1``, ``mxc-rebuild-1`` and
``mxc-rebuild-2`` rebuilt the level ``mxc`` after each change to the shared scripts and gave release 2.2's placed
and final DEFs. The release run is recorded in ``release-2.3.rst``; its rows give ``mxc`` before ``mxc_tall``.

``grid-2.3`` and ``grid-dense`` ran the model check, and ``grid-dense`` every view check, on release 2.3's layouts in
a copy of that release run's build folder, and are recorded in ``timing-models.rst``. Their timing columns are the
layouts' sign-off figures of ``release-2.3``. ``release-2.3.1`` is recorded in ``release-2.3.1.rst``.

``channel-10``, ``channel-12`` and ``channel-14`` compare tile-buffer channel widths on release 2.3.1's design and
are recorded in ``channel-width.rst``; the first two ran in copies of the tree with the width changed, and their
timing is the flow's at global route after the clock tree, with propagated clocks. ``tall-trial-facing-rerun`` and
``tall-trial-stacked-rerun`` ran the derivative's two trials again and are recorded in ``mxc-tall.rst``.

The runs of release 2.4 are recorded in ``release-2.4.rst``. ``bench-old-rtl`` ran the locked bench of release 2.4 on
the RTL before the fix. ``candidate-2.4a`` to ``candidate-2.4d`` each laid out both levels from synthesis. Their WNS
is the sign-off's setup at SS of ``mxc`` (and of ``mxc_tall`` where two stand). The trials of release 2.4 that read
only the clock report are given in the record alone.

The runs of release 2.4.1 are recorded in run record Release 2.4.1. ``tall-split`` laid out the derivative alone in
a copy of run ``release-2.4``'s build folder and gave the final DEF of ``release-2.4.1``, whose ``mxc`` is release
2.4's again. ``case-2.4.1`` and ``record-2.4.1`` ran on the build folder of ``release-2.4.1``, the first a check's
case and the second the derivative's sign-off with ``--record``, and ``verify-2.4.1`` laid both levels out again from
the clock tree stage in a copy of it and gave the same final DEFs. They have no row.

The runs of release 2.4.2 are recorded in run record Release 2.4.2. Each ``t53`` trial laid out the derivative alone
in a copy of an earlier trial's build folder, the first in one of run ``release-2.4.1``'s, from the stage that its
change touched, and its timing columns are the flow's final report. ``candidate-2.4.2`` was the first release run of
the derivative's fix, stopped once its sign-off failed. ``record-2.4.2`` ran the derivative's sign-off with
``--record`` on the build folder of ``release-2.4.2``, and ``verify-2.4.2`` laid both levels out again in a copy of it
with the rewritten comments and gave the same final DEFs. They have no row.
