Engineering changes
===================

A change to a signed-off layout is made on that layout's final database, so that the main tree still rebuilds the
layout that was signed off. The RTL, model, testbench and case changes are patches in ``eco/patches``, which
``make eco`` applies with ``patch -p1`` in name order to a copy of the tree under ``build/eco/tree``. The copy is
synthesized with the frozen synthesis script for the change's sign-off, and the stages of ``flow/eco.mk`` change the
start's final database. The change has a sign-off configuration of its own with the locked limits, a ``[frozen]``
table against the start's final DEF and the change's own goals.

No change is open. A change starts from the final database of the level that make's ``LEVEL`` selects (``START_DB`` in
``flow/eco.mk``). In release 2.4.2 that is, by default, the final database of ``mxc``, whose layout is release 2.4's
(run record Release 2.4, the final DEF's sha256 ``9f920a55...``). Release 2.4's fix of the core-register crossing was
laid out anew at both levels rather than made as a change, and the derivative's changes of releases 2.4.1 and 2.4.2
(the split of its slowest clock nets, and each port's stage at its pin) were laid out anew at that level, so no change
script or patch belongs to any of them. The stages have
been run only at ``mxc``: for release 1.2 on the release 1.1 layout (run record Release 1.2 change) and for release 2.1
on the release 2.0 layout (run records Release 2.1 and Release 2.2, run ``rebuild-2.1``). They have never been run with
``LEVEL=mxc_tall``, so no change has been made or timed on the derivative's layout or its spare cells, and the build
folder ``build/eco`` is the same for both levels.

Starting a change
-----------------

A metal-only change on the layout of ``mxc`` is started as follows.

1. Write the RTL, model, testbench and case changes as patches in ``eco/patches``, numbered in the order they apply
   (``10-rtl.patch``, ``20-model.patch``, ``30-tb.patch``).
2. Write the change's connection table in ``eco/`` by hand from the patched RTL: the nets that it reads, found from
   register names of the start's final netlist, and each new gate or flip-flop on the nearest free spare of its kind.
   Name it on make's command line or in ``flow/eco.mk`` as ``ECO_CONNECTIONS``, and the spare input that the failing
   equivalence copy moves as ``ECO_BAD_PIN``.
3. Write the change's sign-off configuration in ``signoff/``, which includes the locked limits and reads the patched
   copy's design description (``build/eco/design.json``) and the changed layout, with a ``[frozen]`` table that
   keeps ports, pins, pin order, outline, placement, base layers and clock tree against the start's final DEF.
4. Add the configuration's run and ``own-checks LAYOUT=eco`` to ``make signoff``, and the patched copy's sign-off
   checks that need no layout to ``make ci``.

The metal-only stages keep every cell of the start where it is, with its master, and leave fill alone:

``eco_1_connect``
  Moves the used spare inputs off their group's tie net onto the change's nets and leaves the others tied. Each new
  flip-flop is clocked from the ungated leaf of the register it sits beside, takes its reset through its D logic and
  joins a core-clock chain between two neighbours on that leaf. It writes the connection table, the changed nets, the
  spares used and the new scan hops to ``build/eco/work``.

``eco_2_route``
  Unwires every net whose pins changed and routes those nets again incrementally. A routing violation or an antenna
  violation stops the change, since no diode may be added.

``eco_finish``
  The stock flow's final report and GDS merge of the changed database, with the start's constraints.

``make eco-timing`` times every connected input pin at SS and FF in both modes against the flow's hold margin and
fails below it, since a short hop could only be padded with a spare buffer written into the table.
``make eco-equivalence`` proves the changed netlist equal to the patched RTL with scan held off, and
``make eco-equivalence-bad`` shows that proof failing on a copy with one of the change's connections moved to a wrong
net. ``make eco-report`` counts the cells and nets that differ from the start by name.

Earlier changes
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Release
     - Commit
     - Change
   * - 1.2
     - d2ad340
     - the ``CONFIG`` register and scale rule 1, on the release 1.1 layout with placement and repair stages
   * - 2.1
     - d883260
     - ``ERROR`` bit 2 ``TILE_ABANDONED`` and ``ID`` version 0x03, metal-only on the release 2.0 layout, with the
       connection table ``eco/tile_abandoned.tcl`` and the configuration ``signoff/mxc_eco.toml`` of that commit

The patches of both have since been applied to the main tree, and each release still builds from its commit.
