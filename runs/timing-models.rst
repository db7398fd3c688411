Timing models over a grid
=========================

Release 2.3.1 holds the hand-off timing models of both levels to flat timing over the range of transition and load
that a top can give the block's ports, and adds models of the scan shift mode. The layouts are release 2.3's and did
not change. The release run is recorded in run record Release 2.3.1.

The check
---------

``make model-flat`` times each model as the only cell of a top and compares it, port by port, rise and fall, with
flat timing of the hand-off netlist and SPEF at the model's corner and in its mode, with the constraints' derates.
A difference is the model's figure less the flat one, positive where the model is pessimistic, and it must lie
between -1 and +10 ps. Each axis of the grid is swept with the other two at 20 ps and 3 fF:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Axis
     - Grid
     - Points between the grid's values
   * - data input transition
     - 10, 20, 40, 80, 160 ps (160 ps is the data-path limit)
     - 30, 60, 120 ps
   * - clock port transition
     - 10, 20, 40, 70 ps (70 ps is the clock-path limit)
     - 15, 30, 55 ps
   * - output load
     - 1, 3, 6, 12 fF
     - 2, 9 fF

The two far corners, every axis at its smallest and every axis at its largest, complete the grid's 13 points. The
eight points between the grid's values were added because the grid's input transitions all fall on columns of
the models' tables, where a table holds the value that the writer measured, so the grid alone does not test the
interpolation between columns. Flat timing reads the transition limits of the constraints at every point, and a
point at which a pin goes over one is reported with its pins and not compared. Where the largest value of an axis is
outside the limits, the check finds by bisection the largest value that keeps them (to 1 ps, or 0.1 fF on the load
axis) and compares the models there too, and at the far corner made of these edges.

``make model-flat-case`` runs the check on copies of the functional SS model with one setup table entry of
``vu_valid`` (clock 20 ps, data 80 ps) 2 ps smaller and the early clock-to-output of ``dma_fill_ready`` 19 ps longer.
The check must fail on both, and does: ``vu_valid setup rise at SS, data 80 ps, clock 20 ps, load 3 fF: ...
optimistic by 2.0 ps``, at that point alone, and ``dma_fill_ready min rise`` at every point.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Run
     - Models
     - Result
   * - ``grid-2.3``
     - ``mxc``: release 2.3's views. ``mxc_tall``: views written in the working tree of 9dee36c with the mode added
       to the writer, whose functional models are release 2.3's byte for byte, and shift models from the same
       writer
     - All 13 grid points that lie within the limits pass. Points between columns and at the edges miss: 8 at
       ``mxc_tall`` in each mode, 2 at ``mxc`` (functional mode only)
   * - ``grid-dense``
     - views of 1cf5209 in the build folder of run ``release-2.3``, setup and hold tables rebuilt on 16 data
       transitions
     - every compared point of both modes at both levels passes, -0.5 to +0.7 ps
   * - ``release-2.3.1``
     - views of 1cf5209 in a fresh clone
     - as ``grid-dense``

What missed first
-----------------

On ``grid-2.3`` every miss was a setup requirement read short at SS, on inputs behind long wires:

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - Level
     - Point
     - Worst
     - Ports
   * - ``mxc_tall``
     - data 120 ps, and the edge at 129 ps
     - -1.3 ps at 129 ps
     - setup of ``dma_fill_data[225]``, ``[255]``, ``[235]``, ``[74]``, rise and fall, in both modes
   * - ``mxc``
     - data 145 ps, the edge
     - -1.1 ps
     - setup of ``apb_pwdata[8]`` and ``[19]``

The hold tables were read long at the same points by up to 1.1 ps (``dma_fill_data[225]``, pessimistic), and at
60 ps both were 0.9 ps off at FF on ``dma_fill_data[255]``, inside the bars. The clock-to-output arcs stayed within
-0.5 and +0.7 ps at every point, with loads between the tables' load columns.

The setup and hold tables have their data-transition columns at 0, 5, 10, 20, 40, 80, 160 ps and near 315 ps. The
change of setup and hold with the port's transition is not linear, since the port's wire slows the edge further
before the first cell and that cell's delay grows with its input transition, so a straight line between 80 and
160 ps lies up to 1.3 ps off the measured change, and between 40 and 80 ps up to 0.9 ps. The writer now rebuilds every
setup and hold table on 16 data transitions, 0, 5, 10, 15, 20, 30, 40, 50, 60, 70, 80, 100, 120, 140, 160 and
320 ps, from its 0 ps column and the change of that input's slack measured at each of them in the session that
writes the model, as release 1.0.1 did for the setup tables on the writer's own columns. The two reset inputs keep
the writer's hold tables, since the constraints remove their hold check and the session has no slack to measure.
Each functional model grew from 4.0 to 5.7 MB.

After the fix
-------------

Run ``grid-dense``, worst differences over every compared point of either mode:

.. list-table::
   :header-rows: 1
   :widths: 12 8 16 32 32

   * - Level
     - Corner
     - Inputs
     - Lowest
     - Highest
   * - ``mxc``
     - SS
     - -0.3 to +0.3
     - -0.4, ``apb_prdata[11]`` max at 9 fF
     - +0.7, ``fwd_codes[94]`` min at clock 30 ps
   * -
     - FF
     - -0.2 to +0.2
     - -0.3, ``apb_prdata[4]`` max at the edge corner
     - +0.6, ``scan_out[10]`` max at 12 fF
   * - ``mxc_tall``
     - SS
     - -0.3 to +0.2
     - -0.5, ``bwd_rsp_codes[11]`` max at clock 15 ps
     - +0.6, ``fwd_codes[50]`` min at clock 15 ps
   * -
     - FF
     - -0.2 to +0.2
     - -0.2, ``fwd_codes[12]`` max at the edge corner
     - +0.5, ``scan_out[2]`` max at 2 fF

The two modes give the same figures for every group but the reset inputs, whose setup and hold differ between
the modes by at most 0.2 ps. The tables by group, corner and mode are in the integration notes, sections Timing
models (``mxc``) and Derivative mxc_tall.

The range of the block
----------------------

Flat timing itself breaks a transition limit at these grid points, at both corners unless one is named, and in both
modes:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Point
     - ``mxc``
     - ``mxc_tall``
   * - data 160 ps
     - 865 input pins, worst ``input96/A`` (``apb_pwdata[8]``) at 174.2 ps
     - 865 input pins, worst ``load_slew11188/A`` (``dma_fill_data[158]``) at 190.4 ps
   * - clock 70 ps
     - the two clock roots, worst ``clkbuf_0_core_clk/A`` at 83.9 ps
     - the two clock roots, worst ``clkbuf_0_pclk/A`` at 78.6 ps
   * - load 12 fF
     - at SS, 6 outputs, worst ``dma_spill_data[45]`` at 171.9 ps
     - within the limits
   * - both far corners
     - as the points above
     - as the points above

The port's own transition is the limit's value at 160 ps and 70 ps, and every wire to the first cell slows it
further, so these points lie outside the block's range whatever its layout. The edges within the limits are:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Axis
     - ``mxc``
     - ``mxc_tall``
   * - data input transition
     - 145 ps
     - 129 ps
   * - clock port transition
     - 56 ps at SS, 55 ps at FF
     - 61 ps at SS, 60 ps at FF
   * - output load
     - 11.0 fF at SS, 12 fF at FF
     - 12 fF

The models are compared at these edges and at the corner that they make (at ``mxc`` at SS: data 145 ps, clock
56 ps, load 11.0 fF), and hold there within -0.4 and +0.7 ps.

Models of the scan shift mode
-----------------------------

``make views`` writes ``LEVEL_shift_SS.lib`` and ``LEVEL_shift_FF.lib`` from the shift constraints without the
neighbour's driving cell, one corner a session, with the same derating of the clock-to-output arcs and the same
rebuilt tables, and lists them in the manifest. ``make check-views`` reads them back with the functional models'
checks (ports against the netlist, arcs, one cell ``mxc``). ``make port-timing`` holds them to the shift mode's
budgets read from the shift constraints: 2000 ps on the scan ports and the reset inputs, and the functional groups'
400 to 2500 ps, which the shift constraints keep. Their tables equal the functional ones to 0.02 ps except at the
two reset inputs, which act on the registers directly with ``scan_mode`` at 1, and at ``core_clk``, whose clock
tree path and pulse width figures differ by up to 1.0 ps. ``make port-timing-case`` (a shift model with
``scan_out[7]`` 3000 ps late must fail on the core chains' outputs at SS alone) and ``make check-views-case`` (a
missing shift model and a renamed cell must give exactly four failures) fail as they must on both levels.

Not checked
-----------

- No TT model is written.
- The axes are swept one at a time about the centre, with the far corners and the edge corner. Other combinations,
  such as a slow data edge with a light load, are not timed.
- The grid's input transitions lie on the rebuilt tables' columns, where a model holds the measured change by
  construction. Interpolation is tested at the eight points between and at the edges only.
- One transition is applied to every data input and one to both clock ports at a time, and the load is a lumped
  capacitance without the top's wire resistance.
- The output transitions that the models give a top's next stage are not compared with flat timing, only the
  arrival times and checks.
- The same timer writes the models and times the flat netlist, so a fault common to both is not seen.
- The writer leaves out exceptions with ``-to`` or ``-through``. The models therefore keep a hold check on the two
  reset inputs, which the constraints remove, and carry no bound of the reset synchronizers' first wire.
