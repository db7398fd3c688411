Release 1.2 change
==================

Release 1.2 adds ``CONFIG`` and scale rule 1 as an engineering change on the final layout of release 1.1. The
patches in ``eco/`` were applied to a copy of the tree, the copy was synthesized with the frozen script, and
``make eco`` changed the release 1.1 final database by the stages of ``flow/eco.mk``. Run ``eco-record`` is that
layout in ``build/eco`` of the main checkout (commit f5067d7, eight threads), judged by the change's own sign-off
configuration ``signoff/mxc_eco.toml`` with ``--record``. Run ``eco-bench`` ran the checks that need no layout on
the patched copy, and ``eco-layout`` the layout checks on the same layout before the bench patch had landed.

Netlist
-------

The patched RTL synthesizes to 71 more registers than release 1.1 and keeps every register name of it. The
registers whose input logic changed are the read path and handshake of the register file (``apb_prdata``,
``core_rdata``, ``apb_pready``, ``apb_pslverr``, ``answered``, ``waiting``), the row quantizer's eight copies of
``stage3_scale``, and the 512 column-scale registers of the tile buffer, whose cones hold each tracker's scale
module. The database took on the new netlist through a target netlist that carries the start's scan flops and
chain links, so that only the changed cones differ:

.. code-block:: text

   eco target: 10928 flops take their scan master and chain links from the start database
   eco target: 71 new flops stay without scan, 0 flops of the start are gone
   eco netlist: every register and macro of the start kept, 71 registers added
   eco netlist: 128458 cells, 235 added and 39 removed against the start

The 71 new flip-flops are ``u_apb_regs.scale_rule``, ``pin_rule``, ``tile_rule``, ``head_rule`` and ``skid_rule``
of the input stage, ``stage1_rule`` and ``stage2_rule`` of the row quantizer, and ``incoming_rule`` and ``rule`` in
each of the 32 trackers. Each took SDFHx1 (LVT), the nearest clock-tree leaf of its clock, the scan enable of its
neighbours, and a place in the chain whose flip-flops lie nearest. Chain 0 grew by 14 flip-flops, chains 9, 2, 10,
11 and 8 by 10 to 6, and chains 1, 3, 4, 5, 6, 13 and 14 by 1 to 4. The core chains hold 720 to 734 flip-flops
(within 2%), and the ``pclk`` chain keeps 122.

Repair after the edit
---------------------

With the new cones placed, global routes gave -150.4 ps of setup at SS, on nets that design repair then found over
their slew and capacitance limits (9 slew and 1 capacitance violation, 21 buffers on 12 nets). Every start cell and
net that the edit left alone was held during repair, and setup repair aimed at the start's own worst slack on
global routes (+90.9 ps) where that is above the flow's margin. Left free on a trial patch, setup repair had
resized 2,945 start cells along paths that met, and hold repair had padded 60 more ends.

.. code-block:: text

   eco repair before: corner slow worst slack setup -150.4 tns -150.4 hold 22.9 tns 0.0
   eco repair after: corner slow worst slack setup 90.2 tns 0.0 hold 30.9 tns 0.0
   eco repair after: corner fast worst slack setup 228.7 tns 0.0 hold 11.4 tns 0.0

Changes against the start
-------------------------

The sign-off's frozen check compares the final DEF with the release 1.1 final DEF, and ``make eco-report`` lists
every changed cell and net by name (``eco_changes.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``eco-record``
     - Target
   * - cells added
     - 284: 71 scan flip-flops, 102 logic gates, 86 buffers and inverters, 25 RVT hold buffers and delay cells
     -
   * - cells removed
     - 39, every one listed under ``except``: 33 AO32x1, 2 OA332x1, 1 AO21x1 and 3 inverters, each of them a gate
       of a changed cone that the new netlist does without
     - every removed cell listed
   * - cells resized
     - 2
     -
   * - cells moved
     - 1, a gate of a changed cone that took another function and went to its new loads
     - at most 432 (1% of 43,255)
   * - nets rerouted
     - 708 of 46,093 (1.5%)
     - at most 2,304 (5%)
   * - ports, pins, pin order, outline
     - unchanged
     - unchanged
   * - clock tree
     - unchanged but for the 71 flip-flops on its leaves, listed under ``except``
     - the same

The stages took 58.8 s in all at eight threads (netlist 6.0 s, placement 1.1 s, repair 26.9 s, routing 6.1 s,
final steps and GDS 18.7 s), and ``make eco`` with the copy's synthesis 87 s. The release 1.1 layout took 217 s
from synthesis to its final database in run ``release-1.1``, and its routed wires are kept, so the change's
layout stays that layout.

Timing and figures
------------------

Before is run ``release-1.1``, after is run ``eco-record``, both the sign-off's on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 change
   * - Setup, functional, SS / TT / FF (ps)
     - +102.8 / +204.2 / +240.0
     - +102.8 / +203.2 / +239.4
   * - Hold, both modes, SS / TT / FF (ps)
     - +28.9 / +16.6 / +9.5
     - +28.9 / +16.6 / +9.5
   * - Setup, shift, SS (ps)
     - +327.6
     - +273.8
   * - Tracker loop (ps)
     - +205.4
     - +204.2
   * - Power, outside the macros, clock (mW)
     - 81.07, 23.28, 4.96
     - 81.14, 23.35, 4.96
   * - Placed cells, cell area
     - 43,255, 6,943.8 um2
     - 43,500, 6,983.2 um2
   * - Hold cells, on scan inputs
     - 3,736, 46
     - 3,761, 69
   * - Wire
     - 462,320 um
     - 464,681 um
   * - Static drop, worst rail
     - 1.36% (9.5 mV)
     - 1.36% (9.5 mV)
   * - Coverage, lines and branches; mutants caught
     - 99.73%, 99.31%; 29 of 30, 20 of 20
     - 99.73%, 99.33%; 29 of 30, 20 of 20

The worst setup path at SS is release 1.1's (``u_row_quant.stage3_group[3].data[71]`` to
``u_row_quant.fwd_codes[115]``), untouched by the change. The shift mode's worst path is the APB-to-core crossing
under its 889 ps maximum delay, from ``u_apb_regs.hold_index[2]`` to ``u_apb_regs.slot_valid[11]``, whose cone now
decodes six core registers: 593.8 ps of arrival against 540.0 ps before. The power outside the macros rose by
0.07 mW, part of it from the ``CONFIG`` writes that the workload run now carries.

Sign-off
--------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 167 s
   PASS  slack        36 of 36 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  rtl          6 of 6 items passed, 389 s
   PASS  mutants      2 of 2 items passed, 1025 s
         note: survivor 18 (all): rtl/mxc_stash.sv:157: ... stuck at 1 ..., in the logic of u_stash.scale_enable
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS mxc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: cells_added=284 cells_removed=39 cells_resized=2 cells_moved=1 nets_rerouted=708

Every own check passed on the layout (``make own-checks LAYOUT=eco``): tracker loop +204.2 ps, clock reports at
SS, TT and FF in both modes (skew 17.9 ps, insertion 289.2 ps, worst tree pin 56.2 ps at SS), SLVT 5.2%, 3,761 hold
cells with 69 on scan inputs, scan shift through 16 chains of 122 to 734 stages, and the reset check. The hand-off
views of the layout passed ``make check-views``, ``make port-timing`` and the model comparison with flat timing.

Not checked
-----------

- The router's retry of detailed routing around the changed cells (for a pin that loses its access point) never
  ran, so it is untested.
- A new flip-flop behind a clock gate with no leaf of its own keeps the net that the netlist update gave it. The
  patch adds none, and a patch that adds a clock gate is not handled.
- One leaf took four of the new flip-flops. The clock report's skew and insertion cover them, and no leaf's slew
  came near its limit.
- The held repair leaves the start's 73 hold endpoints between 8.9 and 12 ps at FF on global-route estimates as
  they were, under the margin of 12 ps. Sign-off reads hold at FF +9.5 ps as in release 1.1.
