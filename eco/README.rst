Engineering changes
===================

A change to a signed-off layout is made on that layout's final database, so that the main tree still rebuilds the
layout that was signed off. The RTL, model, testbench and case changes are patches in ``eco/patches``, which
``make eco`` applies with ``patch -p1`` in name order to a copy of the tree under ``build/eco/tree``. The copy is
synthesized with the frozen synthesis script for the change's sign-off, and the stages of ``flow/eco.mk`` change the
start's final database. The change has a sign-off configuration of its own (``signoff/mxc_eco.toml``) with the locked
limits, a ``[frozen]`` table against the start's final DEF and the change's own goals.

Release 2.1
-----------

Release 2.1 is a metal-only change on the release 2.0 layout. It adds ``ERROR`` bit 2 ``TILE_ABANDONED`` and ``ID``
version 0x03, as the Rockslide-MXC interface describes them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Change
   * - ``patches/10-rtl.patch``
     - input stage: register ``tile_abandoned`` (``row_framing_error && running``, cleared by the core reset) beside
       ``row_framing_error``; register file: ``ERROR`` bit 2, its write 1 to clear and read-back, ``ID`` 0x4D58_4303
   * - ``patches/20-model.patch``
     - the reference model's ``ID``, bit 2 and the separate clear of each bit, and its tests
   * - ``patches/30-tb.patch``
     - the testbench's register model and the runs of the new bit
   * - ``tile_abandoned.tcl``
     - the change's connections, written by hand from the patched RTL: the nets that it reads, found from register
       names of the release 2.0 netlist, and each new gate or flip-flop on the nearest free spare of its kind

The generated vectors in ``tests/cases`` are the same with the patched model, so no case file changes.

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

Release 1.2 (the ``CONFIG`` register and scale rule 1) was made on the release 1.1 layout with placement and repair
stages, at commit d2ad340. Its patches have since been applied to the main tree.
