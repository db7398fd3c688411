Release 1.2 engineering change
==============================

Release 1.2 adds the ``CONFIG`` register and scale rule 1 (Rockslide-MXC interface, sections Registers and Scale
rules) to the frozen release 1.1 design. The main tree's RTL, testbench, bench data, constraints and flow stay as
they are, so that ``make final`` still rebuilds the release 1.1 layout, and the change is made on that layout.

The patches apply with ``patch -p1`` in name order to a copy of the tree under ``build/eco/tree``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``10-rtl.patch``
     - ``CONFIG`` at 0x024 and ``ID`` version 0x02 in the register file, the tile's rule taken with row 0 in the
       input stage and carried to the row quantizer's scale module and to a rule bit in each column tracker, and a
       rule input to the scale module. 71 flip-flops are added. The tile buffer, the column quantizer, the stash and
       the ports do not change.

``make eco`` applies the patches, synthesizes the copy with the frozen synthesis script, and changes the release
1.1 final database by the stages in ``flow/eco.mk``. The design specification, section Units and pipeline, lists
what each unit gains, and the run record of the change gives the cells and nets that it touched.
