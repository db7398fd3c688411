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
the modes by at most 0.2 ps. The tables by group, corner and mode are in section `Differences by group`_.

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

Differences by group
--------------------

These are the models' differences from flat timing by group in run ``release-2.3.1``, whose reports equal those of
run ``grid-dense`` but for the run's name. Each cell gives the lowest and the highest difference in ps over the group's ports, rise and
fall, and the points compared. The two modes give the same figures for every group but the reset inputs, which have
a row for each mode. ``apb_paddr[0]`` and ``apb_paddr[1]`` are counted among the APB inputs but not compared, since
the netlist leaves them unconnected.

Level mxc
~~~~~~~~~

========================  ======  ===========  ===========  ===========  ===========
Group                     Inputs  Setup at SS  Setup at FF  Hold at SS   Hold at FF
========================  ======  ===========  ===========  ===========  ===========
vector unit               519     0.0 to 0.2   0.0 to 0.2   -0.3 to 0.0  -0.2 to 0.0
forward codes             1       0.0 to 0.2   0.0 to 0.2   -0.3 to 0.0  -0.2 to 0.0
backward read             11      0.0 to 0.2   0.0 to 0.2   -0.3 to 0.0  -0.2 to 0.0
spill                     7       0.0 to 0.2   0.0 to 0.2   -0.3 to 0.0  -0.2 to 0.0
fill                      264     -0.1 to 0.2  -0.1 to 0.2  -0.3 to 0.1  -0.2 to 0.1
APB                       47      -0.3 to 0.0  -0.2 to 0.0  -0.1 to 0.3  0.0 to 0.2
scan                      16      0.0 to 0.2   0.0 to 0.2   -0.3 to 0.0  -0.2 to 0.0
reset inputs, functional  2       -0.1 to 0.2  0.0 to 0.1   -0.3 to 0.2  -0.2 to 0.1
reset inputs, scan shift  2       0.0 to 0.2   0.0 to 0.2   -0.3 to 0.0  -0.2 to 0.0
========================  ======  ===========  ===========  ===========  ===========

=============  =======  =============  =============  =============  =============
Group          Outputs  Maximum at SS  Maximum at FF  Minimum at SS  Minimum at FF
=============  =======  =============  =============  =============  =============
vector unit    1        0.0 to 0.6     0.0 to 0.4     0.0 to 0.5     0.0 to 0.4
forward codes  138      -0.3 to 0.6    -0.1 to 0.5    0.0 to 0.7     0.0 to 0.4
backward read  138      -0.2 to 0.6    -0.1 to 0.4    0.0 to 0.6     0.0 to 0.4
spill          259      -0.2 to 0.6    -0.1 to 0.4    0.0 to 0.6     0.0 to 0.4
fill           1        0.0 to 0.6     0.1 to 0.4     0.0 to 0.5     0.0 to 0.3
APB            34       -0.4 to 0.2    -0.3 to 0.1    0.0 to 0.5     0.0 to 0.3
scan           16       0.0 to 0.7     -0.1 to 0.6    0.0 to 0.6     0.0 to 0.4
=============  =======  =============  =============  =============  =============

Level mxc_tall
~~~~~~~~~~~~~~

========================  ======  ===========  ===========  ===========  ===========
Group                     Inputs  Setup at SS  Setup at FF  Hold at SS   Hold at FF
========================  ======  ===========  ===========  ===========  ===========
vector unit               519     0.0 to 0.1   0.0 to 0.1   -0.2 to 0.0  -0.1 to 0.0
forward codes             1       0.0 to 0.1   0.0 to 0.1   -0.2 to 0.0  -0.1 to 0.0
backward read             11      0.0 to 0.1   0.0 to 0.1   -0.2 to 0.0  -0.1 to 0.0
spill                     7       0.0 to 0.1   0.0 to 0.1   -0.2 to 0.0  -0.1 to 0.0
fill                      264     -0.2 to 0.1  -0.1 to 0.1  -0.2 to 0.2  -0.1 to 0.1
APB                       47      0.0 to 0.2   0.0 to 0.2   -0.3 to 0.0  -0.2 to 0.1
scan                      16      0.0 to 0.2   0.0 to 0.2   -0.3 to 0.0  -0.2 to 0.0
reset inputs, functional  2       0.0 to 0.2   0.0 to 0.2   -0.3 to 0.2  -0.2 to 0.1
reset inputs, scan shift  2       0.0 to 0.2   0.0 to 0.2   -0.3 to 0.0  -0.2 to 0.0
========================  ======  ===========  ===========  ===========  ===========

=============  =======  =============  =============  =============  =============
Group          Outputs  Maximum at SS  Maximum at FF  Minimum at SS  Minimum at FF
=============  =======  =============  =============  =============  =============
vector unit    1        0.0 to 0.5     0.1 to 0.4     0.0 to 0.4     0.0 to 0.3
forward codes  138      -0.4 to 0.5    -0.2 to 0.4    0.0 to 0.6     0.0 to 0.4
backward read  138      -0.5 to 0.5    -0.2 to 0.4    0.0 to 0.6     0.0 to 0.4
spill          259      -0.3 to 0.4    -0.2 to 0.3    0.0 to 0.5     0.0 to 0.4
fill           1        0.1 to 0.4     0.1 to 0.4     0.0 to 0.2     0.0 to 0.3
APB            34       -0.3 to 0.2    -0.2 to 0.1    0.0 to 0.4     0.0 to 0.2
scan           16       -0.2 to 0.5    -0.1 to 0.5    0.0 to 0.4     0.0 to 0.4
=============  =======  =============  =============  =============  =============

Port timing by group
--------------------

These tables give ``make port-timing`` of run ``release-2.3.1`` by group, in ps at SS / FF. Setup and hold are the
models' requirements at the pins, and clock-to-output counts from the clock edge at the pin. Each margin is the worst
over the group against its budget, counted from the mean arrival of its clock at the block's registers as read from
the final layout with its SPEF and without derates. That mean is 260.9 ps at SS and 176.0 ps at FF for ``core_clk``
and 52.1 and 34.1 ps for ``pclk`` at ``mxc``, and 215.9, 143.9, 60.8 and 38.8 ps at ``mxc_tall``. In the functional
mode the reset inputs have no budget and are not timed.

Port timing of mxc
~~~~~~~~~~~~~~~~~~

Functional mode:

=================  ======  ============  =============  =============  ===============  ===========
Inputs             Budget  Clock         Setup          Hold           Setup margin     Hold margin
=================  ======  ============  =============  =============  ===============  ===========
``vu_*``           400     ``core_clk``  0.8 / -53.2    162.6 / 133.9  113.6 / 248.4    62.8 / 18.1
``fwd_ready``      445     ``core_clk``  -41.8 / -45.7  174.6 / 137.9  105.0 / 193.3    54.4 / 16.2
``bwd_*``          445     ``core_clk``  -33.4 / -65.3  150.2 / 126.0  101.1 / 215.1    76.9 / 26.8
``dma_spill_*``    480     ``core_clk``  -62.3 / -61.6  178.5 / 135.9  93.0 / 176.7     46.0 / 15.8
``dma_fill_*``     480     ``core_clk``  -60.9 / -79.3  179.5 / 140.3  94.2 / 192.8     46.7 / 12.3
``apb_*``          2500    ``pclk``      79.5 / 28.3    9.1 / 11.6     2338.8 / 2406.1  38.5 / 15.8
``scan_in[15]``    400     ``pclk``      64.2 / 22.2    -9.1 / 6.4     4457.2 / 4516.8  46.3 / 15.6
``scan_in[14:0]``  400     ``core_clk``  -11.6 / -55.0  160.9 / 128.6  126.1 / 250.8    62.8 / 22.6
=================  ======  ============  =============  =============  ===============  ===========

==================  ======  ============  ===================  ===================  ===============  ============
Outputs             Budget  Clock         Clock-to-output max  Clock-to-output min  Setup margin     Hold margin
==================  ======  ============  ===================  ===================  ===============  ============
``vu_ready``        400     ``core_clk``  473.7 / 289.9        401.9 / 250.4        130.2 / 241.9    136.0 / 65.6
``fwd_*``           445     ``core_clk``  447.1 / 280.8        325.0 / 212.1        111.8 / 206.0    59.2 / 27.3
``bwd_*``           445     ``core_clk``  445.7 / 266.8        339.9 / 210.1        113.2 / 220.0    74.0 / 25.3
``dma_spill_*``     480     ``core_clk``  427.6 / 258.3        337.3 / 210.6        96.4 / 193.5     71.4 / 25.8
``dma_fill_ready``  480     ``core_clk``  420.4 / 264.3        359.7 / 227.8        103.5 / 187.5    93.9 / 42.9
``apb_*``           2500    ``pclk``      252.0 / 133.9        171.4 / 95.3         2265.3 / 2368.6  113.0 / 54.0
``scan_out[15]``    400     ``pclk``      208.2 / 108.9        177.6 / 94.2         4409.0 / 4493.6  119.1 / 52.8
``scan_out[14:0]``  400     ``core_clk``  489.1 / 305.8        364.0 / 227.8        114.8 / 226.0    98.1 / 43.0
==================  ======  ============  ===================  ===================  ===============  ============

Scan shift mode:

=================  ======  ============  =============  =============  ===============  ===========
Inputs             Budget  Clock         Setup          Hold           Setup margin     Hold margin
=================  ======  ============  =============  =============  ===============  ===========
``vu_*``           400     ``core_clk``  0.8 / -53.2    162.6 / 133.9  4313.6 / 4448.4  62.8 / 18.1
``fwd_ready``      445     ``core_clk``  -41.8 / -45.7  174.6 / 137.9  4305.0 / 4393.3  54.4 / 16.2
``bwd_*``          445     ``core_clk``  -33.4 / -65.3  150.2 / 126.0  4301.1 / 4415.1  76.9 / 26.8
``dma_spill_*``    480     ``core_clk``  -62.3 / -61.6  178.6 / 135.9  4293.0 / 4376.7  46.0 / 15.8
``dma_fill_*``     480     ``core_clk``  -60.9 / -79.3  179.5 / 140.3  4294.2 / 4392.8  46.7 / 12.3
``apb_*``          2500    ``pclk``      79.5 / 28.3    9.1 / 11.6     2338.8 / 2406.1  38.5 / 15.8
``scan_in[15]``    2000    ``pclk``      64.2 / 22.2    -9.1 / 6.4     2857.2 / 2916.8  46.3 / 15.6
``scan_in[14:0]``  2000    ``core_clk``  -11.6 / -55.0  160.9 / 128.6  2726.1 / 2850.8  62.8 / 22.6
``core_rst_n``     2000    ``core_clk``  392.0 / 198.2  164.2 / 126.1  2315.5 / 2594.0  66.0 / 28.6
``presetn``        2000    ``pclk``      139.7 / 66.9   -3.6 / 8.9     2781.2 / 2871.8  41.3 / 13.4
=================  ======  ============  =============  =============  ===============  ===========

==================  ======  ============  ===================  ===================  ===============  ============
Outputs             Budget  Clock         Clock-to-output max  Clock-to-output min  Setup margin     Hold margin
==================  ======  ============  ===================  ===================  ===============  ============
``vu_ready``        400     ``core_clk``  473.7 / 289.9        401.9 / 250.4        4330.2 / 4441.9  136.0 / 65.6
``fwd_*``           445     ``core_clk``  447.1 / 280.8        325.0 / 212.1        4311.8 / 4406.0  59.2 / 27.3
``bwd_*``           445     ``core_clk``  445.7 / 266.8        339.9 / 210.1        4313.2 / 4420.0  74.0 / 25.3
``dma_spill_*``     480     ``core_clk``  427.6 / 258.3        337.3 / 210.6        4296.4 / 4393.5  71.4 / 25.8
``dma_fill_ready``  480     ``core_clk``  420.4 / 264.3        359.7 / 227.8        4303.5 / 4387.5  93.9 / 42.9
``apb_*``           2500    ``pclk``      252.0 / 133.9        171.4 / 95.3         2265.3 / 2368.6  113.0 / 54.0
``scan_out[15]``    2000    ``pclk``      208.2 / 108.9        177.6 / 94.2         2809.0 / 2893.6  119.1 / 52.8
``scan_out[14:0]``  2000    ``core_clk``  489.1 / 305.8        364.0 / 227.8        2714.8 / 2826.0  98.1 / 43.0
==================  ======  ============  ===================  ===================  ===============  ============

Port timing of mxc_tall
~~~~~~~~~~~~~~~~~~~~~~~

Functional mode:

=================  ======  ============  =============  =============  ===============  ===========
Inputs             Budget  Clock         Setup          Hold           Setup margin     Hold margin
=================  ======  ============  =============  =============  ===============  ===========
``vu_*``           400     ``core_clk``  7.7 / -39.0    138.0 / 106.8  147.1 / 265.1    50.1 / 17.5
``fwd_ready``      445     ``core_clk``  -3.5 / -21.5   140.1 / 102.0  111.8 / 201.8    48.9 / 22.8
``bwd_*``          445     ``core_clk``  -24.8 / -52.1  134.0 / 109.8  129.4 / 230.8    57.2 / 15.9
``dma_spill_*``    480     ``core_clk``  -28.6 / -30.5  124.4 / 103.6  101.7 / 175.8    64.2 / 20.7
``dma_fill_*``     480     ``core_clk``  -40.4 / -56.3  172.8 / 119.6  112.3 / 195.9    25.9 / 8.8
``apb_*``          2500    ``pclk``      79.0 / 27.8    -4.0 / 9.6     2339.3 / 2409.1  43.2 / 14.1
``scan_in[15]``    400     ``pclk``      54.7 / 18.0    -0.7 / 10.4    4463.8 / 4519.1  39.9 / 13.1
``scan_in[14:0]``  400     ``core_clk``  23.3 / -27.7   145.3 / 108.3  131.5 / 254.0    42.6 / 15.7
=================  ======  ============  =============  =============  ===============  ===========

==================  ======  ============  ===================  ===================  ===============  ============
Outputs             Budget  Clock         Clock-to-output max  Clock-to-output min  Setup margin     Hold margin
==================  ======  ============  ===================  ===================  ===============  ============
``vu_ready``        400     ``core_clk``  437.0 / 262.1        370.1 / 223.9        131.1 / 242.5    144.6 / 69.5
``fwd_*``           445     ``core_clk``  420.4 / 249.9        288.1 / 184.1        102.6 / 209.7    62.6 / 29.7
``bwd_*``           445     ``core_clk``  418.4 / 249.4        302.5 / 182.9        104.6 / 210.1    77.0 / 28.5
``dma_spill_*``     480     ``core_clk``  394.2 / 231.5        295.4 / 180.9        93.9 / 193.0     69.9 / 26.5
``dma_fill_ready``  480     ``core_clk``  378.3 / 241.8        322.2 / 208.0        109.7 / 182.8    96.7 / 53.6
``apb_*``           2500    ``pclk``      224.6 / 116.8        161.5 / 88.2         2294.8 / 2387.2  100.2 / 44.9
``scan_out[15]``    400     ``pclk``      248.5 / 131.3        208.5 / 112.8        4370.8 / 4472.7  147.2 / 69.5
``scan_out[14:0]``  400     ``core_clk``  467.5 / 272.5        290.9 / 177.9        100.5 / 232.1    65.4 / 23.5
==================  ======  ============  ===================  ===================  ===============  ============

Scan shift mode:

=================  ======  ============  =============  =============  ===============  ============
Inputs             Budget  Clock         Setup          Hold           Setup margin     Hold margin
=================  ======  ============  =============  =============  ===============  ============
``vu_*``           400     ``core_clk``  7.7 / -39.0    138.0 / 106.8  4347.1 / 4465.1  50.1 / 17.5
``fwd_ready``      445     ``core_clk``  -3.5 / -21.5   140.1 / 102.0  4311.8 / 4401.8  48.9 / 22.8
``bwd_*``          445     ``core_clk``  -24.8 / -52.1  134.0 / 109.8  4329.4 / 4430.8  57.2 / 15.9
``dma_spill_*``    480     ``core_clk``  -28.6 / -30.5  124.4 / 103.6  4301.7 / 4375.8  64.2 / 20.7
``dma_fill_*``     480     ``core_clk``  -40.4 / -56.3  172.8 / 119.6  4312.3 / 4395.9  25.9 / 8.8
``apb_*``          2500    ``pclk``      79.0 / 27.8    -4.0 / 9.6     2339.3 / 2409.1  43.2 / 14.1
``scan_in[15]``    2000    ``pclk``      54.7 / 18.0    -0.7 / 10.4    2863.8 / 2919.1  39.9 / 13.1
``scan_in[14:0]``  2000    ``core_clk``  23.3 / -27.7   145.3 / 108.3  2731.5 / 2854.0  42.6 / 15.7
``core_rst_n``     2000    ``core_clk``  484.1 / 252.8  9.8 / 37.5     2262.9 / 2569.4  185.4 / 90.3
``presetn``        2000    ``pclk``      167.3 / 82.0   -12.2 / 2.9    2751.1 / 2855.0  51.6 / 20.7
=================  ======  ============  =============  =============  ===============  ============

==================  ======  ============  ===================  ===================  ===============  ============
Outputs             Budget  Clock         Clock-to-output max  Clock-to-output min  Setup margin     Hold margin
==================  ======  ============  ===================  ===================  ===============  ============
``vu_ready``        400     ``core_clk``  437.0 / 262.1        370.1 / 223.9        4331.1 / 4442.5  144.6 / 69.5
``fwd_*``           445     ``core_clk``  420.4 / 249.9        288.1 / 184.1        4302.6 / 4409.7  62.6 / 29.7
``bwd_*``           445     ``core_clk``  418.4 / 249.4        302.5 / 182.9        4304.6 / 4410.1  77.0 / 28.5
``dma_spill_*``     480     ``core_clk``  394.2 / 231.5        295.4 / 180.9        4293.9 / 4393.0  69.9 / 26.5
``dma_fill_ready``  480     ``core_clk``  378.3 / 241.8        322.2 / 208.0        4309.7 / 4382.8  96.7 / 53.6
``apb_*``           2500    ``pclk``      224.6 / 116.8        161.5 / 88.2         2294.8 / 2387.2  100.2 / 44.9
``scan_out[15]``    2000    ``pclk``      248.5 / 131.3        208.5 / 112.8        2770.8 / 2872.7  147.2 / 69.5
``scan_out[14:0]``  2000    ``core_clk``  467.5 / 272.5        290.9 / 177.9        2700.5 / 2832.1  65.4 / 23.5
==================  ======  ============  ===================  ===================  ===============  ============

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
