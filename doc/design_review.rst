Design review
=============

The architecture plan was read against the requirements by readers who had no part in it. Each finding below came
with a worked failing case, and the plan was changed for every one of them before the RTL was written. A second
reading of the plan, against the requirements alone, gave the findings S1 to S4. The last column names the bench
run or flow run that covers the finding. Bench runs are named after their plusargs (see the testbench's README).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With every port registered, ``fwd_ready`` low is seen one edge too late to hold the output register, so the
       block must either lose a row or add a bubble every row, which halves throughput. ``dma_spill_ready`` has
       the same fault.
     - ``fwd_ready`` and ``dma_spill_ready`` drive the load enable of their own output register directly. The path
       has 417 ps and 382 ps.
     - bench ``test=stalls``, and ``test=workload`` for 32 cycles a tile
   * - R2
     - high
     - Back-to-back tiles at 32 lanes: the next tile's final column maxima overwrite a single scale register one
       cycle before the reread of row 31 uses it, so row 31 of every tile gets the next tile's scales. The slot is
       overwritten the same way.
     - Column scales and slot are kept per tile-buffer half.
     - bench ``test=backtoback``
   * - R3
     - high
     - A reset asserted just after an edge cleared the logic at once, but the registered ready outputs stayed high
       until the next edge, so one transfer was taken by logic in reset.
     - Superseded by S3. Reset assertion is synchronized, the handshake outputs fall at one edge and the logic
       enters reset one edge later, so nothing is taken by logic in reset.
     - bench ``test=resets``, port monitors in every run
   * - R4
     - high
     - A plain clock spine from the west pin puts the port registers at the two ends of the strip 86 ps early and
       110 ps late against the mean, outside the 30 ps window, and costs about 2,000 hold buffers.
     - A buffered run to mid-strip, a balanced 2-4-8 tap tree on M7, and one latency target for every leaf tree.
     - sign-off ``clocks`` and the own clock report on run ``slvt-tree`` (port registers within 10 ps of the mean,
       skew 16.5 ps, insertion 292.9 ps at SS); the tree is the builder's with SLVT buffers, and the designed
       2-4-8 structure is not built
   * - R5
     - medium
     - After a core reset in mid-tile the vector unit resumes at row 13, which the block would count as row 0, so
       every later tile would be shifted and stored in the wrong slot.
     - ``vu_first`` marks row 0. After a reset rows are discarded until ``vu_first``. A mismatch sets
       ``ERROR.ROW_FRAMING`` and restarts the count.
     - bench ``test=reset_core``
   * - R6
     - medium
     - With ``fwd_ready`` held low the row quantizer's clock gates are closed, so a short reset never reaches the
       gated valid bits and stale rows leave after it.
     - Each clock gate is enabled by its advance signal or by the reset.
     - bench ``test=reset_core`` (reset under back pressure), four-state reset simulation
   * - R7
     - medium
     - Backward reads at one a cycle took every bank cycle, leaving the DMA one cycle in 17.
     - Captured words are kept under a {slot, column group} tag, hits need no bank access, writes to a slot clear
       its tag, and the DMA takes every free cycle.
     - bench ``test=backtoback``
   * - R8
     - medium
     - An upright stash bank needs 84.24 um, taller than the 82 um core of the 53% outline. Turned R90 its supply
       stripes run north to south, so an M4 to M5 macro grid can miss it.
     - Stash banks R90 as two facing stacked pairs, with a macro grid from M4 to M6 straps at most 8 um apart.
     - runs ``trial`` and ``first-route``; sign-off ``macros``, ``grid`` and ``routing`` on ``reset-hold``
       (passed)
   * - R9
     - low
     - An aged DMA request taken right after a write pair delays a waiting backward read to 8 or 9 cycles.
     - An aged DMA request takes only a free cycle that is not next to a write pair.
     - bench ``test=bwd_latency``
   * - R10
     - low
     - The power-grid generator's default vias from M6 upward break the via spacing rule, and M8 and M9 have no
       resistance in the platform, which stops the flow's drop analysis.
     - Every connection from M6 upward has a cut pitch that meets the rules, and M8 and M9 get resistances.
     - sign-off ``drc`` (0 markers) and ``ir`` (1.35%) on run ``reset-hold``
   * - S1
     - high
     - A backward read during a fill captures the old words and tags them, and reads after the fill hit the tag and
       return the old tile. Clearing on element writes alone leaves the old scale byte.
     - Every element-bank and scale-bank write to a slot clears its tag, also while a miss to that slot is in
       flight.
     - bench ``test=conflicts`` and ``test=backtoback``, stash protocol and backward read models
   * - S2
     - medium
     - After a core reset in mid-fill, the DMA engine's remaining beats are taken as a new fill of whatever slot
       ``dma_fill_slot`` shows, overwriting a good tile.
     - ``dma_fill_first`` added to the fill port. After a reset, beats are discarded until one with
       ``dma_fill_first``.
     - bench ``test=reset_core`` and ``test=dma``
   * - S3
     - medium
     - Handshake outputs cleared asynchronously by a reset change inside the setup window of a neighbour that keeps
       running, which can then skip a row or hang.
     - Reset assertion is synchronized too. The outputs fall on a clock edge and the logic enters reset one edge
       later. The minimum reset length includes the extra cycle.
     - bench ``test=resets``
   * - S4
     - medium
     - Choosing the column-quantizer lane count by cell count alone could pick 16 lanes, which halves throughput
       against the target of one tile per 32 cycles.
     - The lane count is fixed at 32 and the outline is sized from that netlist. The cell count is an estimate.
     - bench ``test=workload``, first synthesis

The tile-buffer floorplan changed after the first layouts (see run record Tile-buffer pairs): the macros are
paired by row part instead of by half, turned R180 and MX, with 14 um channels and no blockage in them. That change
was read the same way, against the requirements and the changed floorplan alone, and gave the findings T1 to T5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - medium
     - The 14 um channel width was argued from vertical track capacity inside the channel, which predicts about 160
       overflow tracks at 10 um. The run measured 0 to 2, because the macros block only M1 to M4 and nets also run
       on M5 and M7 over them. The width gained one track on one seed.
     - The width is now derived from the cell area that the channel must hold (49% of its free rows at 14 um,
       73% at 10 um). A comparison of 10, 12 and 14 um through the clock tree's hold repair and global route ran
       later on release 2.3.1's design: every width routed globally with free tracks on every edge, and 14 um took
       the fewest hold buffers.
     - run record Tile-buffer pairs, run record Tile-buffer channel width, specification section Floorplan
   * - T2
     - low
     - The turn puts the clock, enables and address of every tile-buffer macro at the foot of the channel, 39 to
       47 um below its mouth, which the floorplan did not state.
     - The pin order after the turn is stated, and one leaf buffer at the foot drives both facing clock pins.
     - specification section Floorplan, clock tree not built yet
   * - T3
     - low
     - Placed utilization (54.2%) was recorded without setting it against the 53% target, and without saying
       whether taps count.
     - The target is held at the floorplan step from the synthesized cells with scan flops and the macros, taps
       excluded (52.9% in run ``release-2.2``, run record Release 2.2, section Figures of the specification, read
       again; the figure of run ``part-pairs`` was not recorded).
     - outline step of every run
   * - T4
     - low
     - The record explained the RVT swap by area, although the three Vt flavours of a cell share one footprint, and
       it left out the step at which the Vt fix raised overflow from 251 to 1,089.
     - The record is corrected and the step is stated.
     - run record Tile-buffer pairs
   * - T5
     - low
     - Figures that rest on the typical-only SRAM timing view, such as hold and the SRAM paths, were not marked as
       estimates.
     - They are marked as estimates in the run records and the README.
     - README, run records

Release 1.2 change
------------------

The interface and specification changes for ``CONFIG`` and scale rule 1 were read against the requirements and the
release 1.2 change request by one reader who had no part in them and got only those documents. Each finding came
with a worked failing case, and the documents were changed for every one of them before the RTL patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - A core-register write takes 7 to 9 ``pclk`` cycles (35 to 45 ns) and a tile 28.4 ns, so in sustained
       traffic every ``CONFIG`` write meets the start of one or two tiles, and software cannot choose the rule of
       one given tile. The access time was given only as typical.
     - The interface states the limit, gives the access time as 6 to 8 cycles of access phase while the core runs,
       and says when a tile's rule is certain. A rule changed at every tile boundary needs gaps in the input.
     - bench ``test=workload`` (writes back to back in sustained traffic) and ``test=backtoback`` (certain rules with the input held in mid-tile), release 1.2's bench
   * - E2
     - medium
     - One write that spans the row 0 of two tiles allowed the earlier tile the new value and the later one the
       old value, which a broken crossing would also give.
     - ``CONFIG`` changes once, at one ``core_clk`` edge inside the access. Tiles up to that edge take the old
       value and later tiles the new one.
     - bench ``test=workload``, ``test=backtoback``, ``test=stalls``
   * - E3
     - medium
     - A write acknowledged by the core just before a core reset completes normally, and the reset then clears
       ``CONFIG``, so "completed before row 0, so new value" was wrong. Nothing said that a write that ends with
       ``apb_pslverr`` changes nothing.
     - ``CONFIG`` holds the last write that reached the core since the core reset ended, or 0. A write that ends
       with ``apb_pslverr`` leaves it as it was.
     - bench ``test=reset_core``, ``test=apb``, ``test=resets``
   * - E4
     - medium
     - A ``CONFIG`` write open when ``presetn`` falls never completes, so the window of "write in progress" had no
       end, and "an APB reset keeps ``CONFIG``" did not hold with a write open.
     - A row for a write open at an APB reset: it reaches the core before the APB side leaves reset or never, and
       the tiles in between take old or new in order.
     - bench ``test=apb``, ``test=resets``
   * - E5
     - medium
     - The first access after a core reset was defined by the core's time, which the APB side cannot see. Its
       outcome for ``CONFIG`` was open.
     - Stated in APB terms: an access whose setup phase comes while ``STATUS.CORE_READY`` reads 0 fails and a write
       then changes nothing; ``CORE_READY`` reads 1 within 4 ``pclk`` cycles of the core leaving reset.
     - bench ``test=reset_core``, ``test=apb``, ``test=reset_min``
   * - E6
     - medium
     - "Registers the rule beside its incoming magnitude" in each tracker read as one more register on the rule's
       input, which would give a tile's column scales the rule of the tile before it.
     - Each tracker holds one rule bit, loaded at the edge at which its maximum is loaded with row 0's element,
       and the scale module reads both together.
     - bench ``test=backtoback``, ``test=stalls``
   * - E7
     - low
     - The forwarded rows of a tile that the framing rules later abandon had no stated rule.
     - They use the tile's rule.
     - bench ``test=conflicts``
   * - E8
     - low
     - "The rule of every tile when ``SCALE_RULE`` is 0" and "the tiles that start from now on" read against the
       rule's sampling at row 0.
     - Both phrases now name the sampling at row 0.
     - interface, sections Registers and Number formats
   * - E9
     - low
     - In release 1.1 the APB side decodes 0x024 as unmapped, so a patch in the core side alone would still answer
       it with ``apb_pslverr``.
     - The register file's row of the patch table names the APB-side decode, the write enable and the read path.
     - bench ``test=apb``
   * - E10
     - low
     - Rule 1 departs from the requirements' scale formula, and no document said where it comes from.
     - The interface names rule 0 as the requirements' formula and the reset value, and rule 1 as added by the
       release 1.2 change request.
     - interface, section Scale rules
   * - E11
     - low
     - The patch adds flip-flops to a routed layout, and nothing said whether they are scan flip-flops or how they
       join the chains.
     - They are scan flip-flops, stitched into the nearest chain, with the chains kept within 5%.
     - ``make scan-shift LAYOUT=eco``, run record Release 1.2 change

Release 2.0 speed grade
-----------------------

The 1.25 GHz grade was read against the requirements, the release 2.0 change request, the architecture plan
(section Speed grade 1.25 GHz) and the specification, interface and integration notes, by one reader who had no
part in them. Each finding came with a worked failing case at 800 ps, from release 1.1 and 1.2 figures less the 89 ps of
period or from the kit's tables, and the documents were changed for every one of them. Run ``grade-a`` is the
first layout at 800 ps, without spare cells, and run ``release-2.0`` the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - Spare flip-flops placed after global placement and not marked would be stitched by location and again along
       the tree, about 2.4 more on each of the 15 core chains, with their tied SI and SE taken off the tie. The RVT
       step would swap every one of them, since a tied D and an open output leave unlimited slack.
     - Spare cells are named ``spare_*``, inserted after the first scan stitch, dont-touch and FIRM once legalized.
       The restitch along the tree and the RVT step after it skip them.
     - ``make check-spares`` (fails on a spare pin on a chain net, bad input in ``tests/cases/spares``) and ``make
       scan-shift`` on run ``release-2.0``
   * - G2
     - medium
     - The spare flip-flop's clock pin was not decided. Tied, it is an unclocked register that CI's check of
       unconstrained endpoints and the clock report would fail on. On ``core_clk`` it adds about 36 sinks to the tree
       and its limits.
     - The clock pin is tied low with the flip-flop's other inputs, so the tree does not reach it. CI's placement
       check and the clock report list the spare clock pins apart and fail on any other unclocked register.
     - CI's placement checks (``make ci-flow``), ``make clock-report`` and ``make reset-xcheck`` on run
       ``release-2.0``
   * - G3
     - medium
     - The kit's 7.5-track Liberty files hold no 2:1 mux, so the group of the change request cannot be built as
       named.
     - The mux is an AO22x1 with an INVx1 on the select.
     - ``make check-spares`` (cell types of each group) on run ``release-2.0``
   * - G4
     - medium
     - The 30 um spread rule named no metric. A cover of release 1.1's 43,255 cells needs 31 groups at 30 um
       Manhattan and 22 at 30 um Euclidean, and a plain 12 x 3 grid leaves 29 cells beyond 30 um (worst 30.8 um),
       among them the cells at the foot of both tile-buffer channels.
     - The reach is Manhattan, from each standard cell's centre to the nearest group's centre, because a metal-only
       change routes in x and y. The groups are placed by coverage.
     - ``make check-spares`` (count, mix, worst reach, bad input in ``tests/cases/spares``) on run ``release-2.0``
   * - G5
     - medium
     - The ties and the protection of the spares were not stated. A later tie repair would give each of the 23
       inputs of a group its own tie, every detailed placement moves unfixed cells, and cells added after the power
       grid step have no supply connection.
     - One TIELOx1 per group. Neither Liberty nor the constraints set a fanout limit on it, so one tie a group
       stands. The supplies are connected after insertion, and the cells and their tie nets are dont-touch.
     - CI's placement checks (``make ci-flow``, ``make check-floorplan``), ``make check-spares`` on run
       ``release-2.0``
   * - G6
     - medium
     - At 800 ps ``fwd_ready`` keeps 25.5 ps (114.5 ps at 889 ps) through 233 cells to 139 registers, which stand at
       x 299 to 407 um on release 1.1, up to 139 um from the pin. The specification placed them at the south edge
       of zone 5.
     - No region. The specification gives the registers' places as built. The budgets are met by timing on the
       2.0 layout.
     - sign-off setup at SS on runs ``grade-a`` and ``release-2.0``, ``make port-timing`` on run ``release-2.0``
   * - G7
     - medium
     - ``dma_spill_ready`` drives the enable of the spill output clock gate, checked at the gate's clock pin about
       75 ps ahead of the registers' mean at SS (ICGx4, BUFx16f and BUFx12f), so its path has about 173 ps of the
       248 ps in the budget table.
     - The budget table names the clock gate and its earlier check.
     - ``make port-timing`` on run ``release-2.0`` (clock-gating check of the spill output gate)
   * - G8
     - medium
     - Release 1.2's drop of 1.36% scales with the 2.0 currents to about 1.51%, over the block's 1.5% share of the
       2.5% limit.
     - Measured at 1.50% (10.5 mV on VDD) at 90.2 mW in run ``grade-a`` and at 90.5 mW in run ``release-2.0``. The
       integration notes (section Changes by release) give release 2.0's split as 1.6% for the block and 0.9% for
       the top, against release 1.x's 1.5% and 1.0%.
     - sign-off ``ir`` on runs ``grade-a`` and ``release-2.0``
   * - G9
     - low
     - At 1.12 mW the scale bank draws 3.10 uW/um2, above the grid's design point of 2.99 uW/um2, which the
       specification said no macro does.
     - The grid table and its sentence give the 2.0 macro powers, the scale bank's density above the design point,
       and the measured drop against the limit.
     - sign-off ``ir`` on runs ``grade-a`` and ``release-2.0``
   * - G10
     - medium
     - The interface's 57 cycles between one row 0 and the next for a certain rule are ceil(50 ns / 0.889 ns). At
       800 ps they are 45.6 ns, shorter than the 50 ns of a 45 ns access that starts up to one ``pclk`` cycle late,
       so the rule is not certain. A tile was still given as 28.4 ns.
     - 63 cycles (ceil(50 ns / 0.8 ns)) and 25.6 ns a tile in the interface, and a gap of about 31 cycles in the
       integration notes.
     - bench rule tests at ``+period_ns=0.8`` on runs ``grade-a`` and ``release-2.0``
   * - G11
     - medium
     - The power goal of 26.5 mW leaves 0.56 mW over release 1.2 scaled to 1.25 GHz (25.94 mW). Flip-flops that stay
       LVT at 800 ps and repair growth can take more, for example 0.41 mW with every flip-flop LVT and 0.24 mW for
       1,000 repair cells.
     - None in the documents. The power is measured on the release run against the goal.
     - sign-off goal ``outside_macro_power_mw`` (26.5 mW) on run ``release-2.0``
   * - G12
     - low
     - The settling time between synchronizer stages falls by 89 ps at 800 ps, to 658.5 ps for RVT stages, and the
       specification gave no figure for it.
     - The specification states the settling time at 800 ps, and the RVT step skips the synchronizer stages, so
       they keep LVT. No MTBF target, since the kit gives no resolution time constant.
     - timing of stage 1 to stage 2 at SS on run ``release-2.0``
   * - G13
     - low
     - The clock-path transition limit was argued as 8% of the period (71 ps), which is 64 ps at 800 ps, and the
       data-path limit as 18% of 889 ps.
     - The reasons for 70 ps and 160 ps are given without a share of the period.
     - ``make clock-report`` and sign-off ``electrical`` on run ``release-2.0``
   * - G14
     - low
     - Figures in the three documents still derive from 889 ps or 1.125 GHz: throughput, the crossing bound, the
       budget table, the tracker loop and backward read stage times, the clock tables, power and drop.
     - Every such figure is restated at 800 ps or 1.25 GHz, and measured figures name their run.
     - the documents against runs ``grade-a`` and ``release-2.0``
   * - G15
     - low
     - The budget table gave the scan ports as shift mode only, while the functional constraints time them at
       400 ps against the core mean, which leaves 373 ps at 800 ps.
     - The table lists the scan ports' functional budget and its reason.
     - sign-off setup in ``func`` at SS on runs ``grade-a`` and ``release-2.0``

Release 2.1 change
------------------

The metal-only change was read against the requirements, the release 2.1 change request, the architecture plan
(section Metal-only change) with its own review rows M1 to M5, and the changed interface and specification, by one
reader who had no part in them. The reader worked each case on the release 2.0 layout with its database, netlist,
parasitics and sign-off constraints, timing the new nets from their straight-line length, before the table of
connections was written. Run ``release-2.1`` is the release run of the change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - medium
     - The new ``tile_abandoned`` flop's QN also runs far, 62 um from group 07 to the bit 2 logic in group 02 beside
       ``ERROR``. Driven by the spare SDFHx1 alone it was estimated at 180 to 182 ps of slew at SS, over the 160 ps
       limit. The first layout of the change read 201 ps at ``spare_02_aoi22/B1`` and 199 ps at the scan neighbour.
     - The flop drives its scan neighbour and group 07's buffer, and the buffer drives the run to group 02.
     - sign-off ``electrical`` on run ``release-2.1``
   * - V2
     - low
     - The 198 um net from ``running`` to group 07 has only INVx1 and BUFx2 spares to drive it. One inverter
       driving 66 um reaches 150 ps of slew at SS.
     - Three buffers (groups 28, 22 and 13) split it into runs of 14 to 81 um.
     - sign-off ``electrical`` and ``slack`` on run ``release-2.1``
   * - V3
     - low
     - The plan's review places the new register beside ``row_framing_seen``, the specification beside
       ``row_framing_error``, 59 um apart on different leaves; the script places it from the register name.
     - The specification's place is kept, and the table names ``row_framing_error``.
     - the run record's list of the spares used
   * - V4
     - medium
     - The shift constraints false-path hold between ``core_clk`` and ``pclk``, and the shift test simulates without
       delays, so a core flop stitched into the ``pclk`` chain would pass both.
     - A new flop is stitched only between two neighbours on its own clock leaf, and the chain checks require one
       clock for every chain of the changed layout.
     - ``make scan-shift LAYOUT=eco`` and ``make check-spares`` on run ``release-2.1``
   * - V5
     - medium
     - The chain checks leave spares out by name. On the changed layout they would count 11,001 chained flops
       against 10,999 and fail, and a used spare left out of its chain would pass. Chains 0 and 6 grow from 726 to
       727 stages and change polarity.
     - The checks count spares by their connections, and the change's chain report gives each new hop.
     - ``make scan-shift LAYOUT=eco`` on run ``release-2.1``, and its bad copy with a hop moved
   * - V6
     - low
     - Spare cells and their tie nets are dont-touch, so the database refuses to move their pins.
     - The stage clears the flag on each cell and net it edits and sets it again, and runs no repair.
     - ``make eco`` and ``make eco-report`` (no cell resized)
   * - V7
     - medium
     - The frozen table has one exception list for every kept item, so a pattern such as ``spare*`` for the new
       clock sinks would also exempt the spares from ``placement`` and ``base_layers``.
     - The list names the two flops exactly. A run without it failed on ``clock_tree`` alone (run
       ``eco-frozen``), and ``make eco-report-bad`` shows the project's metal-only report failing on a copy with one
       spare moved by one site.
     - sign-off ``frozen`` on runs ``eco-frozen`` and ``release-2.1``
   * - V8
     - low
     - The spare flop is LVT and its neighbours RVT, so its shift hop was estimated at +19.0 ps at FF, against
       +35.1 ps for the hop it replaces.
     - Each connected pin is timed after routing, both modes, against the 12 ps hold margin.
     - ``make eco-timing`` on run ``release-2.1``
   * - V9
     - low
     - The reset check of the netlist watches only the handshake and control outputs, and the equivalence proofs
       leave power-up free, so a bit 2 that a core reset did not clear would rest on the proofs alone.
     - The patched bench reads ``ERROR`` after a core reset alone and an APB reset alone, at RTL and gate level.
     - patched bench and gate-level bench on run ``release-2.1``
   * - V10
     - low
     - The read-back term without ``fire`` would reload ``core_rdata[2]`` while the APB side reads it.
     - The term is ``fire`` and the ``ERROR`` index and bit 2, ORed into the register's D.
     - ``make eco-equivalence``, sign-off ``equiv`` and ``rtl`` on run ``release-2.1``
   * - V11
     - low
     - The proofs hold scan off, so a bad copy that moves a scan pin proves nothing.
     - The bad copy moves a functional pin (the read-back gate takes ``tile_abandoned`` in place of bit 2).
     - ``make eco-equivalence-bad`` on run ``release-2.1``
   * - V12
     - low
     - The router's antenna repair adds diode cells, which a metal-only change may not.
     - The routing stage runs no repair and stops on any antenna violation.
     - ``make eco`` and sign-off ``antenna`` on run ``release-2.1``
   * - V13
     - low
     - With groups 01, 02, 07, 13, 22 and 28 used, the register file's corner lies about 43 um from the nearest
       whole group by the reader's estimate from group centres, against the 27 um reach of release 2.0.
     - None for release 2.1. The spare check reports the reach of the groups left whole: 50.61 um to the farthest
       standard cell in run ``release-2.1``.
     - ``make check-spares`` on run ``release-2.1``
   * - M1
     - high
     - (plan) 30 of the 41 leaves near the register file are gated, and the nearest flops to both spare flops sit on
       gated leaves.
     - Each new flop takes the clock pin's net of the register it sits beside, ``row_framing_error`` (leaf 31) or
       ``error[0]`` (leaf 50), both ungated.
     - gate-level bench on the changed netlist with the DMA idle and with ``fwd_ready`` stalls; ``make
       clock-report LAYOUT=eco`` with the two new sinks
   * - M2
     - high
     - (plan) A flop between two ``pclk`` flops, or on another leaf, breaks the shift; the changed chains are 0 and 6.
     - Only hops with both neighbours on the flop's leaf are taken.
     - ``make scan-shift LAYOUT=eco``, sign-off shift-mode hold on run ``release-2.1``
   * - M3
     - medium
     - (plan) A row discarded while waiting sets nothing.
     - The interface and plan say so.
     - patched bench, core reset in mid-tile
   * - M4
     - low
     - (plan) Both bits are sticky, so an abandon after a stray row reads 0x5.
     - The interface says so.
     - patched bench
   * - M5
     - low
     - (plan) The change uses several groups, so a check that every group is whole would fail on it.
     - The check counts used and free spares and measures the reach of the groups left whole.
     - ``make check-spares`` on both layouts of run ``release-2.1``

Release 2.2 respin
------------------

The plan's section for release 2.2 was read once against the requirements before the recovery was designed, which
gave rows R1 to R7, and the plan was fixed for each of them. A second reader, who had no part in the recovery, then
read the requirements, the change request, the plan's section with rows R1 to R7, the specification's clock tree,
clock gating, power grid and spare cell sections and the working RTL against the release 2.1 layout's sign-off
data, netlist, DEF and drop map, and gave rows V1 to V9. That reader ran no layout or simulation. Run
``release-2.2`` is the release run of the respin.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - medium
     - The block's drop is measured with its M9 straps held at the supply, and the top's share ends at the straps,
       fed at points up to 20 um apart, so the drop along a strap between feed points is in neither share.
     - The top feeds each strap at most 10 um apart and takes that segment's drop into its own 1.0%. The
       integration notes state both, with the figure derived in the specification (corrected by V7).
     - integration notes, section Power and static drop
   * - R2
     - medium
     - An enable of "the advance signal or reset" misses a flop that changes for another reason: a backward-read tag
       that a landing tile clears gets no edge, and a lone response leaves ``bwd_rsp_valid`` high a second cycle.
     - Each enable is the OR of every condition that changes its group, and reset. The backward-read tags and
       ``bwd_rsp_valid`` stay ungated. Each new gate has an assertion beside it that its group would keep its value
       whenever the enable is low.
     - every bench run with the assertions; run ``gate-checks-bad``, one copy a removed term, each failing
   * - R3
     - medium
     - The plan's clock paragraph still prescribed the 2-4-8 tap trunk, which run ``clock-trunk`` measured at
       371 ps insertion, 81 ps skew and port registers 56 ps off the mean.
     - The plan gives the tree as built, which the respin keeps with its cells and settings.
     - clock report of run ``release-2.2``
   * - R4
     - low
     - Clock buffers leave little room for power: insertion 281.9 ps against 300, and a shift of the mean insertion
       by more than the 8 ps of FF hold margin shows as boundary hold at a top that keeps its balance.
     - The tree keeps its structure and cells. The integration notes give release 2.2's mean insertion at SS and FF
       beside release 2.0's.
     - clock report of run ``release-2.2``; integration notes, section Changes by release
   * - R5
     - low
     - Slack-driven Vt recovery would pick the synchronizer stages first, and RVT lengthens their settling time.
     - The respin makes no Vt or size swap for power. ``make vt-report`` lists every synchronizer stage and fails
       where a settling stage is not LVT.
     - ``make vt-report`` on run ``release-2.2``, seen to fail on a copy of run ``release-2.3.1``'s final DEF with
       one stage in RVT (run record Release 2.3.1, section Vt report on a bad copy)
   * - R6
     - low
     - The bench checks a set winning over a clear in the same cycle only against ``ROW_FRAMING``.
     - None in release 2.2: the bench is locked for the respin, and the gap stays listed.
     - listed in the README and the testbench's notes
   * - R7
     - low
     - A mutant that holds a new gate's enable at 1 changes no output and cannot be caught.
     - Run ``r7-enable-high`` held each new enable at 1 in a copy. The response gate and the three counter gates
       change no output (the locked bench passes), and are listed as equivalent at the ports. The scale and pair
       gates clock registers without a load condition, so an enable held at 1 changes the outputs, and the locked
       bench catches both.
     - run ``r7-enable-high``; closure record, section Mutants and bench
   * - V1
     - medium
     - The estimated gains (about 1.2 mW) leave 0.15 to 0.19 mW over the 1.03 mW needed, less than a rebuilt tree
       has moved power before (0.37 mW on the clock network between runs ``grade-a`` and ``grade-b``).
     - The gated layout was measured at every stage with the workload's activity (``make stage-power``) and by the
       sign-off before routing was judged: 24.45 mW outside the macros in run ``gates-1``, 0.85 mW under the goal,
       so no second source was needed.
     - runs ``gates-1``, ``gates-2`` and ``release-2.2``, goal ``outside_macro_power_mw``
   * - V2
     - medium
     - The scale and pair registers take their data unconditionally under the gate, so an assertion that D equals
       Q whenever the enable is low fails on correct RTL, and one on the gated clock can never fail.
     - Each assertion compares, at every edge of the ungated clock with the enable low, the value that the group
       must take by its load, clear or count condition with its present value, not the flip-flops' D pins.
     - every bench run; run ``gate-checks-bad``
   * - V3
     - low
     - In groups without a reset value (scales, pair, response codes) the reset term of the enable changes no flop
       that anything reads, so its removal cannot be seen.
     - The term is kept, as the rule asks. The failing copies remove the load term there, and the reset term only
       in the counters. A mutant that drops the reset term of one of those groups is equivalent at the ports.
     - runs ``gate-checks-bad`` and ``gate-reset-terms`` (each reset term removed, every run passing); closure
       record, section Mutants and bench
   * - V4
     - medium
     - A Vt or size swap of a clock gate or leaf buffer moves its branch by 7 to 21 ps, enough to break FF hold
       (+8.0 ps) or the 30 ps port-register offset.
     - The respin makes no Vt or size swap for power. The tree is built with the release 2.0 settings and cells.
     - clock report and hold at FF in both modes, run ``release-2.2``
   * - V5
     - medium
     - The scale bank takes its macro grid from the grid of every upright macro, so extra straps there would also
       cover the four tile buffers, where M6 signals already take 19.5% of the tracks against 2.7% over the bank.
     - The scale bank has a macro grid of its own, selected by instance name. The tile buffers keep theirs.
     - the grid in ``flow/pdn.tcl``; global route and router violations of run ``release-2.2``
   * - V6
     - low
     - The bank's 138 signal pins are on M4 along its west edge, and the strip beside it uses about a quarter of
       its M5 and M4 tracks, so an M5 strap pair at half pitch would stand in the halo over the pins.
     - No strap is added on M5, and none over the west 2.2 um of the bank; the bank is strengthened on M6 and M7.
     - zero router violations and DRC on run ``release-2.2``
   * - V7
     - medium
     - The specification's grid table gave the M5 and M9 straps twice their built pitch for each net and V5 four
       cuts for two, and the plan's strap-segment figure rested on the wrong M9 pitch: about 50 uA per um of strap,
       not 102, so 0.022% at 10 um and 0.09% at 20 um, not 0.05% and 0.18%.
     - The table, its sum and the strap-segment figure are derived again from the built grid in the
       specification (section Power grid), and the integration notes give the corrected figure.
     - specification, section Power grid; integration notes, section Power and static drop
   * - V8
     - low
     - The analysis draws the bank's whole current at its centre, so moving one strap onto that point would close the
       gap without feeding the macro any better.
     - No strap is moved. The change adds straps of the same pitch and offsets over the bank, and the record gives the
       drop at the bank by layer before and after.
     - run record Release 2.2, section Static drop
   * - V9
     - low
     - The integration notes count 61 clock gates for the shift-mode reading of the kit's clock-gate Liberty; the
       respin adds seven, with about 850 registers more behind gates.
     - The notes give the respin's count of 68 gates (run record Release 2.2, section Clock-gate count, read again).
     - integration notes, section Hand-off views; ``make check-views`` on run ``release-2.2``

Release 2.3 derivative
----------------------

The plan's section for the derivative ``mxc_tall`` was read against the requirements before any layout, which gave
rows D1 to D4, and the plan was fixed for each of them. A second reader, who had no part in the derivative, then read
the requirements, the change request, the plan's section with rows D1 to D4, the specification's floorplan, power
grid, clock tree, clock gating, timing budget, spare cell and scan sections, the flow scripts and the derivative's
first floorplan, trial placements with global routes (runs ``tall-trial-facing`` and ``tall-trial-stacked``, and the
two ``-v1`` runs with the stash banks the other way up) and first routed layout (run ``tall-1``), and gave rows V1 to
V8. That reader ran the floorplan, spare-cell, base-layout and clock reports on those databases, and no layout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - high
     - The derivative would read the stash bank's changed abstract, named in the flow's LEF list and in the block
       file that both sign-off configurations include, so a via on an upright pin reaching into the kit's obstruction
       would pass unseen.
     - The level selects the abstract in the flow (``flow/LEVEL.mk``) and in each level's sign-off configuration;
       the derivative reads the kit's. CI compares the derivative's bank master with the kit's abstract.
     - ``make check-bank-abstract`` in CI (seen to fail on the level ``mxc`` against the kit's abstract); sign-off
       macros, routing and drc on run ``tall-s2``, a copy of run ``tall-2``'s layout
   * - D2
     - medium
     - Shared scripts could move release 2.2's layout: instance or cell names select the same banks in both levels,
       and zones derived from the outline would move the north pins.
     - Every rule that only the derivative needs is selected by the level; ``mxc`` keeps its zone widths and reads
       only the macro outlines. CI compares ``mxc``'s placed pins, macros, rows and supply grid with release 2.2's.
     - ``make compare-base`` in CI (seen to fail with one pin moved); ``mxc``'s final DEF 3302c16a... rebuilt after
       each flow change; the release run's final DEF
   * - D3
     - low
     - The plan's outline broke the grid rules: 396 rows go over the area cap, and a 3:1 width with 394 rows lies off
       the eight-site grid.
     - The die is 325.728 x 108.540 um (394 rows, 749 steps), and the zones are computed from it.
     - ``make check-floorplan LEVEL=mxc_tall`` in CI; the sign-off's die-area goal
   * - D4
     - low
     - The north pin field was given three ways, and over the whole edge about 175 pins would stand over the stash
       banks with no rows under them for their port registers.
     - The north field lies over the tile-buffer and row-quantizer zones only, fixed after the arrangement trial;
       the integration notes give each field's range and pitch.
     - ``make check-floorplan LEVEL=mxc_tall`` (north pins clear of the stash); integration notes, section
       Derivative mxc_tall
   * - V1
     - high
     - On run ``tall-1`` the clock slew reached 73.7 ps at SS (limit 70) and 66.8 ps at TT (limit 60) at the scale
       bank's SRAM buffer: four of the nine SRAM buffers hung on one upper tree net with nine loads over 108 um
       along the band under the banks.
     - At the derivative at most two SRAM buffers share a net (``SRAM_BUFFERS_PER_NET`` in ``flow/mxc_tall.mk``);
       ``mxc`` has no bound, and its layout is unchanged.
     - ``make clock-report LEVEL=mxc_tall`` on run ``tall-2``: 61.2 ps at SS, 56.2 ps at TT; ``mxc``'s final DEF
   * - V2
     - medium
     - The derivative's views would carry the block's file names (``mxc.gds``, ``mxc_SS.lib``), the same as release
       2.2's 5:1 views.
     - The view files, model libraries and manifest carry the level's name; the cell, module and abstract keep
       ``mxc``.
     - ``make views check-views LEVEL=mxc_tall`` in the release run
   * - V3
     - medium
     - The drop over the upright banks was not analysed, and over a 16.72 um bank the core M7 leaves one or two
       straps of a net; on the R180 banks one VDD M5 stripe of the banks' grid stands over the pin column and meets
       no M4 stripe.
     - Measured before any change: the stash banks read 0.47 to 0.53% of drop, and the worst of the layout is the
       scale bank at 1.11% on VDD and 1.20% on VSS (run ``tall-probe1``), within the goal of 1.35%. No M7 strap is
       added; the stripe over the pins stays and is listed.
     - sign-off ir of runs ``tall-probe1`` and ``tall-s2`` (run ``tall-2``'s layout); the release run
   * - V4
     - low
     - The trial route had 169 gcell edges over their adjusted capacity by 173 tracks, 155 of those tracks on M6,
       the only horizontal layer over the upright banks, against one edge for release 2.2.
     - None; every edge had free tracks, and the routed layout has no router violation. The figures are recorded.
     - router violations and the sign-off's routing and drc checks on run ``tall-s2`` (run ``tall-2``'s layout)
   * - V5
     - low
     - The arrangement was chosen on nine of twelve path classes, counting the fill port to the banks, which both
       arrangements place alike.
     - The record and the flow's comment rest the choice on the trackers, the tile buffer's reread, the transpose to
       the banks and the congestion, and say that the stash-side classes differ by placement spread.
     - run record Derivative mxc_tall, section Tile buffer arrangement
   * - V6
     - low
     - ``make track-usage`` measures boxes typed for the 5:1 floorplan, which at the derivative cover other area.
     - The target refuses a level other than ``mxc``.
     - ``make track-usage LEVEL=mxc_tall`` stops with its message
   * - V7
     - low
     - ``make layout-picture LEVEL=mxc_tall`` would overwrite the block's picture.
     - The derivative's picture is ``doc/layout_tall.png``.
     - the release run's pictures
   * - V8
     - low
     - The optional clock trunk script holds the 5:1 strip's columns and a trunk line that crosses the upright
       banks.
     - The script stops at a level other than ``mxc``.
     - the script's guard; the trunk is off in both levels' flows
