Derivative mxc_tall
===================

Release 2.3 adds the level ``mxc_tall``: the block of release 2.2 in a 3:1 outline of 325.728 x 108.540 um, laid
out from the same synthesized netlist by the same flow scripts, with every rule that only the derivative needs
selected by make's ``LEVEL``. This record gives the runs that decided the derivative's floorplan, clock and grid, and
the base level's runs that show release 2.2's layout unchanged. The release run is in the record Release 2.3. All
runs are at eight threads for the layout and at the slow corner (SS) unless a line says otherwise.

Release 2.2's layout kept
-------------------------

The flow scripts are shared, so each change to them was followed by a rebuild of the level ``mxc``:

- Run ``mxc-place-1`` (placement of 675a975's scripts, in a worktree of its own): ``make compare-base`` passes, all
  1,561 records equal to release 2.2's placed DEF (1,460 pins, 9 macros, 3 blockages, 1,065 rows, VDD and VSS with
  72,559 wiring elements). The floorplan and placed DEFs are release 2.2's byte for byte (``1f8d4337...``,
  ``9142fd59...``). ``make compare-base-case``, with ``dma_fill_ready`` moved 48 nm, fails naming the pin.
- Runs ``mxc-rebuild-1`` (675a975) and ``mxc-rebuild-2`` (900bdc4, with the SRAM buffer bound in
  ``flow/post_cts.tcl``): ``make final LEVEL=mxc`` gives the final DEF ``3302c16a...``, release 2.2's.

Stash bank orientation
----------------------

The first trial placed the upright banks as drawn and mirrored (R0, MY), with the read data at the bottom of the pin
edge and the write data, address, enables and clock 39 to 84 um up the channel, whose only mouth is at its south
end. From placement to global route the transpose and fill paths into the banks' write data lost 70 to 223 ps
(runs ``tall-trial-facing-v1`` and ``tall-trial-stacked-v1``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Worst path, ps
     - facing, placed
     - facing, routed
     - stacked, placed
     - stacked, routed
   * - transpose to stash banks
     - +108.6
     - -36.8
     - +68.3
     - -2.1
   * - fill port to stash banks
     - +83.2
     - -94.6
     - +67.0
     - -155.8

Turned upside down (R180 west, MX east), each bank has its write data, address, enables and clock in the lower half
of the pin edge, near the mouth, and its read data, whose paths keep 230 ps and more, deep in the channel. Every
later run uses that orientation.

Tile buffer arrangement
-----------------------

Runs ``tall-trial-facing`` and ``tall-trial-stacked`` (the scripts of 5816898 without the stash banks' own grid,
``make groute LEVEL=mxc_tall TILE_ARRANGEMENT=...``) place and route each arrangement globally before the pins were
fixed. ``scripts/zone_paths.tcl`` gives the worst path of each class that crosses the zones, here at global route:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class
     - facing (ps)
     - stacked (ps)
     - facing less stacked
   * - vu ports to input registers
     - +258.8
     - +255.4
     - +3.4
   * - input registers to trackers
     - +274.9
     - +199.9
     - +75.0
   * - input registers to row quantizer
     - +116.5
     - +109.9
     - +6.6
   * - input registers to tile buffer
     - +173.1
     - +164.6
     - +8.5
   * - tile buffer reread
     - +429.7
     - +342.5
     - +87.2
   * - reread to column quantizer
     - +72.1
     - +95.2
     - -23.1
   * - column quantizer to transpose
     - +184.5
     - +197.2
     - -12.7
   * - transpose to stash banks
     - +108.3
     - +42.5
     - +65.8
   * - fill port to stash banks
     - +35.6
     - -0.1
     - +35.7
   * - bank read to backward read
     - +429.2
     - +448.6
     - -19.4
   * - bank read to spill port
     - +263.8
     - +237.6
     - +26.2
   * - backward response registers to ports
     - +154.0
     - +138.7
     - +15.3

The global router left 169 gcell edges over their adjusted capacity (173 tracks) with facing pairs and 244 (264
tracks) with stacked pairs, every one with free tracks; release 2.2's placement routed the same way leaves one.
Stacked pairs leave the middle of the 93 um zone 3 nearly empty and run the tile buffer's traffic over the north pair
on M6, and their band between the pairs carries both pairs' read data. The classes on the stash side (fill port,
bank reads, backward responses) are placed alike in both arrangements and differ by placement spread alone. The
facing arrangement is taken for the trackers (+75.0 ps), the tile buffer's reread (+87.2 ps), the transpose to the
banks (+65.8 ps) and the congestion; it gives up 23.1 ps on the reread to the column quantizer, which keeps +72.1 ps.

.. image:: images/tall-trial-facing.png
   :width: 100%

.. image:: images/tall-trial-stacked.png
   :width: 100%

Congestion at global route, horizontal layers above and vertical layers below, facing then stacked:

.. image:: images/tall-trial-facing-congestion.png
   :width: 49%

.. image:: images/tall-trial-stacked-congestion.png
   :width: 49%

The horizontal layers are busy over banks 1 to 3, since the kit's abstract blocks M2 and M4 there and leaves M6, and
in the band of rows under the banks; the vertical layers along the first stash channel.

First routed layout
-------------------

Run ``tall-1`` (5816898 with the stash banks' grid, ``make final LEVEL=mxc_tall``) routed with no router violation.
Setup after the tree +62.9 ps, at global route +68.7 ps, final +77.8 ps; hold +23.4 ps at SS and +9.9 ps at FF (the
flow's report). The clock tree missed its slew limits: 73.7 ps at SS (limit 70) and 66.8 ps at TT (limit 60) at the
scale bank's SRAM buffer. Four of the nine SRAM buffers had taken their input from one upper tree net with nine
loads over 108 um along the band under the banks, where all five SRAM clock pins of the stash lie. From 900bdc4 at
most two SRAM buffers share a net at the derivative (``SRAM_BUFFERS_PER_NET``).

Static drop
-----------

Run ``tall-probe1`` is the sign-off's power, ir, clock, electrical and slack checks on a copy of run ``tall-1``'s
layout, whose grid is the release's. Both rails pass: VDD 7.78 mV (1.11%) and VSS 8.43 mV (1.20%), each worst at the
scale bank, against the goal of 1.35%. By macro, worst point of each:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Macro
     - VDD
     - VSS
   * - scale bank
     - 7.78 mV, 1.11%
     - 8.43 mV, 1.20%
   * - tile buffer, four macros
     - 6.25 to 6.81 mV, 0.89 to 0.97%
     - 6.12 to 6.60 mV, 0.87 to 0.94%
   * - stash banks, four upright
     - 3.27 to 3.48 mV, 0.47 to 0.50%
     - 3.45 to 3.72 mV, 0.49 to 0.53%
   * - standard cells
     - 7.05 mV, 1.01%
     - 7.75 mV, 1.11%

The stash banks' own grid (M5 every 2.7 um for each net) leaves them the least drop of any macro, so no M7 strap was
added over them. On the R180 banks one VDD M5 stripe stands over the pin column, where no M4 stripe lies under it.

Closed layout
-------------

Run ``tall-2`` (900bdc4, ``make final LEVEL=mxc_tall``) and run ``tall-3`` (04bc173, comments changed since) give the
same final DEF, ``5141e07f...``. The sign-off of a copy of it (run ``tall-s2``, ``signoff run signoff/mxc_tall.toml
-j 8``) passes 28 checks and fails only ``record``, which had no rows of ``mxc_tall`` yet; ``rtl`` passes on the
derivative. Figures of run ``tall-s2``:

- Setup at SS +92.2 ps functional (``u_in_stage.row_group[2].head[114]`` to ``u_row_quant.stage1_max[5][4]``) and
  +364.8 ps in shift. Hold +17.5 ps at SS, and +4.4 ps at FF in both modes at the input port ``dma_fill_data[22]``.
- Power outside the macros on the workload at TT 24.41 mW (clock 5.07, sequential 11.68, combinational 7.66 mW).
- Static drop 1.20% (VSS, at the scale bank).
- Clock: mean insertion at the registers 216.2 ps at SS, 168.9 ps at TT and 144.1 ps at FF; skew 27.0 ps; port
  registers within 14.2 ps of the mean.
- Router violations 0, DRC 0, LVS, macros and routing pass.
- Coverage 99.73% of lines and 99.34% of branches, mutants 29/30 and 20/20.

Run ``tall-record`` (``signoff run signoff/mxc_tall.toml -j 8 --record`` at 8baf39d on the layout of ``tall-3``)
gives SIGNOFF PASS with 28 checks passing and the same figures, and wrote the derivative's rows of
``runs/signoff.csv`` (d31af9f).

The project's own checks on run ``tall-2`` (``make own-checks LEVEL=mxc_tall``):

- Tracker loop +114.7 ps at SS with OCV, no exception.
- Clock report at SS, TT and FF in both modes: insertion 251.4 ps at the latest register, register skew -22.9 ps,
  SRAMs 19.1 ps and port registers 14.7 ps from the mean, clock slew 61.2 ps at SS and 56.2 ps at TT (limits 70 and
  60). Every trunk net on its rule and layers.
- Vt: SLVT 5.8% of 43,002 cells, LVT 64.5%, RVT 29.7%; every synchronizer stage LVT but the core reset's output stage
  (SLVT).
- Hold buffers: the report stopped at first, since setup repair had put a pair of inverters between the core reset
  port and its reset buffers, which the report traced through buffers alone. From 04bc173 it follows inverter pairs
  and fails on an odd count (cases ``reset_inverter_pair`` and ``reset_inverter_once``); it then gives 2,076 hold
  buffers, 42 on scan inputs.
- Scan shift passes on 16 chains of 122 to 726 stages; reset check passes; spares 48 groups of 432 cells, 1.01%,
  every cell within 25.67 um of a group; the final netlist is equivalent to the RTL.

Stash bank pins on the kit's abstract
-------------------------------------

The derivative reads the kit's stash bank abstract in the flow and in the sign-off (``make check-bank-abstract``
compares the database's master with it: 269 pins, 486 pin shapes and 4 obstructions). On run ``tall-2`` every bank
pin net is routed, the router reports no violation, and the sign-off's routing, macros and DRC checks pass
(``tall-s2``), so each upright pin is reached along its M4 track with no short or spacing violation against the
kit's abstract. The pin-edge caveat of the changed copy therefore does not apply to the derivative.

Tile buffer arrangement, trials run again
-----------------------------------------

The specification gives figures of runs ``tall-trial-facing`` and ``tall-trial-stacked`` that the sections above do
not hold: the placement slacks of the stash paths, the placed cells of the column quantizer and the transpose by
region, the M6 share of the overflow, the wire length and the V4 vias over a bank. Their databases were not kept, so
both trials ran again as ``tall-trial-facing-rerun`` and ``tall-trial-stacked-rerun``: a copy of the tree at
5816898 with ``flow/pdn.tcl`` of its parent (5816898 without the stash banks' grid, as above), with release
2.3.1's synthesized netlist (RTL, constraints and synthesis script unchanged from 5816898 to 1cf5209), ``make groute
LEVEL=mxc_tall TILE_ARRANGEMENT=facing`` and ``stacked`` at eight threads. Both gave the trials' figures of section
Tile buffer arrangement again: every zone path at global route to 0.1 ps and the overflow to the track.

The zone paths at global route, from ``scripts/zone_paths.tcl`` in each rerun's global route log
(``5_0_groute.log``), each line cut after its slack:

.. code-block:: text

   class                                   facing   stacked
   vu ports to input registers              258.8     255.4
   input registers to trackers              274.9     199.9
   input registers to row quant             116.5     109.9
   input registers to tile buffer           173.1     164.6
   tile buffer reread                       429.7     342.5
   reread to column quant                    72.1      95.2
   column quant to transpose                184.5     197.2
   transpose to stash banks                 108.3      42.5
   fill port to stash banks                  35.6      -0.1
   bank read to backward read               429.2     448.6
   bank read to spill port                  263.8     237.6
   unskew to bwd ports                      154.0     138.7

The same log's overflow, wire, worst slacks with ideal clocks and, from each rerun's ``5_0_groute.def``, the
component count:

.. code-block:: text

   facing   [INFO GRT-9010] 169 gcell edges exceed the adjusted capacity by 173 tracks; all have free tracks.
            [INFO GRT-0018] Total wirelength: 569218 um
            worst slack max 35.6 / tns max 0.0 / worst slack min 9.5
            COMPONENTS 44519 ;
   stacked  [INFO GRT-9010] 244 gcell edges exceed the adjusted capacity by 264 tracks; all have free tracks.
            [INFO GRT-0018] Total wirelength: 632706 um
            worst slack max -0.1 / tns max -0.1 / worst slack min 8.0
            COMPONENTS 45957 ;

The final congestion report of the same log, its last column (tracks over capacity) by layer, put side by side:

.. code-block:: text

   Layer     facing   stacked
   M2             7         2
   M3             1        19
   M4             9         7
   M5             1         7
   M6           155       220
   M7             0         9
   Total        173       264

The zone paths into the stash banks at placement, from ``scripts/zone_paths.tcl`` in the same logs:

.. code-block:: text

   facing   transpose to stash banks  slack 112.2   fill port to stash banks  slack  69.1
   stacked  transpose to stash banks  slack 109.3   fill port to stash banks  slack  86.6

The placed cells by region and the supply vias over the banks were counted from the DEFs, at 630cd93, by short
scripts written for this reading and not kept in the project. Cells are counted by instance name (``u_col_quant.``,
``u_transpose.``) at their origin in the facing rerun's ``3_place.def``:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Region
     - column quantizer
     - transpose
   * - zone 2 west of x 102.12 um, the east edge of the bank pairs
     - 0
     - 583
   * - x 102.12 to 121.00 um, the scale bank's east edge
     - 0
     - 796
   * - zone 3, x 121.00 to 131.49 um
     - 2
     - 178
   * - zone 4 above the tile buffer's top at y 47.88 um
     - 386
     - 63
   * - zone 4 below y 47.88 um
     - 9
     - 0
   * - all
     - 397
     - 1,620

The V4 vias (``VIA45``) of each supply net inside each stash bank's outline, from the floorplan DEFs; each of the
four banks gives the same counts:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Floorplan
     - VDD
     - VSS
   * - ``tall-trial-facing-rerun``, the core grid alone
     - 327
     - 330
   * - run ``release-2.3.1`` (``2_floorplan.def`` at 1cf5209), the banks' own grid
     - 654
     - 770

What failed or was not checked
------------------------------

- Run ``tall-1``'s clock slew (fixed in ``tall-2``), and the hold buffer report's stop on the reset net (fixed in the
  report).
- The sign-off's ``record`` check of run ``tall-s2``, before the derivative had rows in ``runs/signoff.csv``.
- The stacked arrangement was taken to global route only.
- Hold at FF is +4.4 ps on the derivative against +9.8 ps on release 2.2's layout, and the clock skew 27.0 ps against
  the limit of 30.
- The drop figures by macro are read from the sign-off's voltage files of run ``tall-probe1``, the layout before the
  SRAM buffer bound; the bound moves clock buffers only.
