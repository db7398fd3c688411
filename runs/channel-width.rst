Tile-buffer channel width
=========================

The specification derives the 14 um width of the two tile-buffer channels from the cells that a channel must hold,
and the design review (row T1) listed a comparison of 10, 12 and 14 um with hold repair done as not run. Runs
``channel-10`` and ``channel-12`` are that comparison on the current design. Each ran in a copy of the tree at
630cd93 (release 2.3.1's flow, documents changed since) with one change to ``flow/zones.tcl``: ``tile_channel`` set
to 10 or 12 um. The tile buffer keeps its east edge, so zone 4 narrows and zone 3 widens by 8 or 4 um. The ``vu_``
pin field keeps the west end that 14 um channels give it, so that the pins stand where release 2.3.1's LEF has them.
Synthesis was release 2.3.1's netlist (its synthesis stamp unchanged); the runs went through floorplan, placement,
the trial global route of the placement (``make groute``), the clock tree with its hold repair (``make cts``) and the
stock flow's global route with its repair (its ``do-5_1_grt`` step), at eight threads, and stopped there. Detailed
routing was not run.

The 14 um column is run ``release-2.3.1``'s own layout: its clock tree and global route figures come from that run's
logs and stage reports at 1cf5209, and run ``channel-14`` is ``make groute`` on that run's placement in a copy of its
build folder, at 630cd93. All three are one placement each, on one seed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 10 um (``channel-10``)
     - 12 um (``channel-12``)
     - 14 um (``channel-14``, ``release-2.3.1``)
   * - Trial global route of the placement: edges over the adjusted capacity (tracks)
     - 2 (2)
     - 0
     - 1 (1)
   * - Trial global route: worst setup, worst hold (ideal clocks, ps)
     - +12.5, +10.4
     - +48.1, +9.3
     - +37.1, +10.9
   * - Hold buffers inserted at the clock tree
     - 2,426
     - 2,423
     - 1,999
   * - Global route after the clock tree: edges over the adjusted capacity after repair (tracks)
     - 7 (7)
     - 1 (1)
     - 4 (4)
   * - Global route: setup at SS, hold at FF (propagated clocks, ps)
     - +70.1, +10.2
     - +72.3, +9.4
     - +75.1, +12.8
   * - Global route wire length (first route of the stage)
     - 564,466 um
     - 564,037 um
     - 561,474 um
   * - Cells and area at global route
     - 42,614, 6,957.1 um2
     - 43,721, 7,000.4 um2
     - 43,064, 6,982.5 um2
   * - Standard cells in the west and east channel at placement, taps left out
     - 164.2 and 146.1 um2
     - 199.4 and 169.9 um2
     - 229.0 and 220.2 um2
   * - Standard cells in the west and east channel at global route, taps left out, share of the rows between halos
     - 178.0 and 160.7 um2 of 366.9 um2, 49% and 44%
     - 228.8 and 182.1 um2 of 460.5 um2, 50% and 40%
     - 253.4 and 245.5 um2 of 554.1 um2, 46% and 44%

Every edge over the adjusted capacity still had free tracks in all three. The lines of the trial global routes,
from each run's ``5_0_groute.log`` (runs ``channel-10`` and ``channel-12`` at 630cd93 with the width changed, run
``channel-14`` at 630cd93 on release 2.3.1's placement), each ``GRT-9011`` line cut after its first clause and the
two slack lines joined, and the component count of ``channel-14``'s ``5_0_groute.def``:

.. code-block:: text

   channel-10  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
               [INFO GRT-9011] Tightest area (262.2, 45.6) (264.5, 47.9) um: 99% of what detailed routing can fill
               worst slack max 12.5 / worst slack min 10.4
   channel-12  [INFO GRT-9011] Tightest area (153.9, 58.1) (156.2, 60.4) um: 96% of what detailed routing can fill
               worst slack max 48.1 / worst slack min 9.3
   channel-14  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
               [INFO GRT-9011] Tightest area (153.9, 58.1) (156.2, 60.4) um: 97% of what detailed routing can fill
               worst slack max 37.1 / worst slack min 10.9
               COMPONENTS 42363 ;

The hold buffers of the clock tree stage, its log's ``RSZ-0032`` lines (``4_1_cts.log``), summed in the table:

.. code-block:: text

   channel-10     [INFO RSZ-0032] Inserted 27 hold buffers.
                  [INFO RSZ-0032] Inserted 2399 hold buffers.
   channel-12     [INFO RSZ-0032] Inserted 206 hold buffers.
                  [INFO RSZ-0032] Inserted 2217 hold buffers.
   release-2.3.1  [INFO RSZ-0032] Inserted 82 hold buffers.
                  [INFO RSZ-0032] Inserted 1917 hold buffers.

The global route after the clock tree: the last ``GRT-9010`` line of its log (``5_1_grt.log``, after the repair), its
first ``GRT-0018`` line, and the stage report (``5_1_grt_corners.rpt``):

.. code-block:: text

   channel-10     [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
                  [INFO GRT-0018] Total wirelength: 564466 um
                  corner slow  worst slack setup 70.1 tns 0.0 hold 32.7 tns 0.0
                  corner fast  worst slack setup 166.6 tns 0.0 hold 10.2 tns 0.0
                  cells 42614, area 6957.1 um2
   channel-12     [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
                  [INFO GRT-0018] Total wirelength: 564037 um
                  corner slow  worst slack setup 72.3 tns 0.0 hold 31.9 tns 0.0
                  corner fast  worst slack setup 166.3 tns 0.0 hold 9.4 tns 0.0
                  cells 43721, area 7000.4 um2
   release-2.3.1  [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
                  [INFO GRT-0018] Total wirelength: 561474 um
                  corner slow  worst slack setup 75.1 tns 0.0 hold 31.8 tns 0.0
                  corner fast  worst slack setup 161.0 tns 0.0 hold 12.8 tns 0.0
                  cells 43064, area 6982.5 um2

The channel areas were read from each stage's DEF, at 630cd93, by a short script written for this reading and not kept
in the project. It sums the standard cells whose centre lies between the two facing macros of a pair and below their top
(46.8 um above the core's foot), tap cells left out, against the rows between the 1.08 um halos. Its lines, condensed to
one line for each stage with the west channel first:

.. code-block:: text

   channel-10, 3_place   1249 cells, 164.2 um2 and 1159 cells, 146.1 um2 of 366.9 um2 of rows
   channel-10, 5_1_grt   1422 cells, 178.0 um2 and 1378 cells, 160.7 um2 of 366.9 um2 of rows
   channel-12, 3_place   1400 cells, 199.4 um2 and 1254 cells, 169.9 um2 of 460.5 um2 of rows
   channel-12, 5_1_grt   1806 cells, 228.8 um2 and 1432 cells, 182.1 um2 of 460.5 um2 of rows
   release-2.3.1, 3_place  1546 cells, 229.0 um2 and 1529 cells, 220.2 um2 of 554.1 um2 of rows
   release-2.3.1, 5_1_grt  1898 cells, 253.4 um2 and 1920 cells, 245.5 um2 of 554.1 um2 of rows

Diagnosis
---------

At 10 um the channel's mouth is where the trial global route is tightest (x 262.2 to 264.5 um at the top of the
west pair's channel). The narrower channel holds fewer cells (178 against 253 um2 in the west channel), so more of
them stand outside it, which is the likely reason that hold repair at the clock tree took 427 more buffers than at
14 um; the cells outside the channel were not counted by kind. The router still found free tracks on every edge,
and setup and hold at global route stayed positive at both corners, with setup at SS and hold at FF 5.0 ps and
2.6 ps below the 14 um layout's. 12 um sits between them on hold buffers
and setup, and has the fewest edges over the adjusted capacity. One placement each is too few to rank widths that
differ by a few picoseconds: run record Tile-buffer pairs saw 0 to 2 tracks between three seeds of one floorplan.

Outcome
-------

No width fails at global route. The 14 um width stays: it needs the fewest hold buffers at the clock tree and keeps the
most setup slack at SS and hold slack at FF of the three at global route, and the 8 um that 10 um would give zone 3 are
not needed there. The layout and its flow settings do not change; the trials ran only on copies of the tree.

Not checked
-----------

- Detailed routing, extraction and the sign-off were not run on ``channel-10`` or ``channel-12``.
- Each width was placed once, on one seed; the spread between seeds was not measured at 10 or 12 um.
- The trials moved zone 4's west edge east and kept the ``vu_`` pins, so the pin field starts 8 or 4 um west of the
  tile buffer; the effect of that on the input and tracker paths was not separated from the channel's.
- Every figure that involves an SRAM path rests on the kit's typical-only SRAM timing view, so these figures are
  estimates.
