Closure at the frozen outline
=============================

These runs took the block from the layout of ``slvt-tree`` to the frozen outline with transition limits, the clock
routing rule and the repair margins that followed. Every layout was built to the final stage at eight threads in
``build/flow`` or ``build/flow-m75`` from RTL aefb550 (the assertions added in ee8a9ff change no gate), and timed by
the sign-off command on extracted parasitics, one corner and mode a session.

Frozen outline and transition limits
------------------------------------

The flow sets the frozen outline directly (221a71b), so the die is 415.152 x 85.320 um whatever the netlist. The
constraints then limited transitions to 70 ps on clock paths and 160 ps on data paths. Repair at placement added
about 1,400 cells for the data limit, and the timing checks of run ``slew-limits-timing`` failed on the shift mode alone:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 251 s
         fail slew/shift/SS: 5 pins over; worst load_slew18540/A 0.1841 ns (at most 0.16), _35953_/A 0.1755 ns (at most 0.16)

The five pins are on the nets behind the reset synchronizers' bypass, ``NAND2(core_rst_n, scan_mode)`` and its
loads. The functional constraints hold ``scan_mode`` at 0, which makes those nets constant, and design repair skips
constant nets. Design repair after global routing now runs with ``scan_mode`` free (b3f3bbc), and the electrical
check of run ``scan-mode-free-electrical`` passed 13 of 13 items.

First whole run
---------------

Run ``clock-rule-full`` (flow 82f8dd5 with the clock routing rule, and a bench that bound a probe into the macros) gave
SIGNOFF FAIL with 27 checks passed:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 56 s
         fail bench/inside: 3 places where the bench reaches inside the design: tb/mxc_tb.sv:2858 bind fakeram7_64x256, ...
   FAIL  record       16 of 17 items passed, 0 s
         fail cell_area_um2: 7477.1, recorded as 7314 (within 146)

The bench's probe, which counted macro accesses, was removed (64de91c), and the macro enable rule is asserted in
the RTL instead (ee8a9ff). The record fails because the transition limits added 2.2% of cell area; the closing run
records the figures again. Setup at SS was +62.3 ps and hold at FF +7.9 ps.

Setup margin
------------

With the per-net layer range on the trunk (235cd22) the timing checks of run ``trunk-layers-timing`` passed, at +58.9 ps
of setup at SS and +6.7 ps of hold at FF, against +68.8 and +6.9 ps on ``slvt-tree``. The worst paths were spread
over the row quantizer's scale to the forward codes, an APB counter and the tile buffer's capture to the column
quantizer, within 7 ps of each other:

.. code-block:: text

   0.0589 u_row_quant.stage3_scale[4][0]$_DFF_P_ u_row_quant.fwd_codes[75]$_DFFE_PP_
   0.0654 u_apb_regs.fill_count[0]$_DFF_P_ u_apb_regs.fill_count[31]$_DFF_P_
   0.0656 u_tile_buf.capture_half$_DFF_P_ u_col_quant.cq_codes[71]$_DFF_P_

On the worst of them the launch register's clock, behind a clock gate, came 44 ps after the capture register's, so
the clock tree took 24 ps of the path after pessimism removal. Timing repair
stopped at its margin of 10 ps and left every such path as it was. With a setup margin of 75 ps and a hold margin of
12 ps (``flow-m75``), the flow's own report read +94.0 ps, but the electrical check failed on 60 scan enable pins:

.. code-block:: text

   fail slew/func/SS: 60 pins over; worst column[0].u_tracker.amax[8]$_DFFE_PP_/SE 0.4816 ns (at most 0.32)

Timing repair had rebuffered a scan enable branch with an INVx2 that drove 60 pins, and design repair, which ran
before it and skips nets that the constraints hold constant, never saw the net. Design repair now runs again after
timing repair, with both scan inputs free (6a9e747), and run ``margin75-timing`` passed every timing check.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slvt-tree``
     - ``trunk-layers-timing``
     - ``margin75-timing``
   * - Setup, functional, SS (ps)
     - +68.8
     - +58.9
     - +92.4
   * - Hold, FF (ps)
     - +6.9
     - +6.7
     - +8.6
   * - Placed cells
     - 46,379
     - 48,278 (flow)
     - 49,926 (flow)
   * - Cell area (um2)
     - 7,314.0
     - 7,426.1 (flow)
     - 7,532.0 (flow)
   * - SLVT share
     - 1.9%
     - 2.5% (flow)
     - 3.1% (flow)

Closing run
-----------

Run ``candidate`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a layout built from synthesis on
in ``build/flow`` at 6a9e747 (the commits after it up to the release change records and documents alone). The
sign-off command gave SIGNOFF PASS with 28 checks passed and frozen, antenna, rebuilt, levels, faults and record
not applicable (the record was written to ``runs/signoff.csv``), and every own check passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 213 s
   PASS  electrical   13 of 13 items passed, 211 s
   PASS  clocks       16 of 16 items passed, 939 s
   PASS  mutants      2 of 2 items passed, 990 s
   SIGNOFF PASS mxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   tracker loop: worst setup slack 233.3 ps at the slow corner with derates, 480 endpoints, from column[4].u_tracker.amax[1]$_DFFE_PP_/QN to column[4].u_tracker.amax[3]$_DFFE_PP_/D
   pass  core_clk clock-path slew 55.7 ps at clkbuf_leaf_0__12573_/A, limit 70 ps (clock_path_slew_limit 70, timer rise/fall 70), 0 pin edges over
   pass  every one of 161 trunk nets, 18 of them into clock gates, has wire, a rule of at least twice the spacing on M5-M6-M7, ...
   scan shift: PASS, 16 chains of 122 to 721 stages
   reset check: PASS, 8 handshake outputs known from edge 2 of the reset and 11 control outputs known from release to 200 pclk cycles after it

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slvt-tree``
     - ``candidate``
   * - Setup, functional, SS / TT / FF (ps)
     - +68.8 / +187.3 / +229.3
     - +92.4 / +181.1 / +221.5
   * - Hold, functional, SS / TT / FF (ps)
     - +24.3 / +13.9 / +6.9
     - +27.1 / +15.1 / +8.6
   * - Setup, shift, SS (ps)
     - +399.7
     - +361.7
   * - Mean clock arrival, SS (ps), sign-off
     - 262
     - 263
   * - Insertion, register skew, SRAM skew at SS (ps), clock report
     - 292.9, 16.5, 20.1
     - 290.8, 17.6, 18.1
   * - Worst clock-tree pin at SS / TT (ps), clock report
     - 62.7 / 56.4
     - 55.7 / 49.4
   * - Tracker loop (ps), extracted parasitics
     - +144.4
     - +233.3
   * - Placed cells, cell area (um2)
     - 46,379, 7,314.0
     - 49,931, 7,532.2
   * - SLVT share
     - 1.9%
     - 3.1%
   * - Power at TT, static drop
     - 82.8 mW, 1.35%
     - 82.5 mW, 1.36% (9.5 mV)
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20

The shift-mode figure at SS is the bound of one ``core_clk`` period on the crossing from the APB side's held
register index to the core's slot valid bits (``u_apb_regs.hold_index[2]`` to ``u_apb_regs.slot_valid[11]``), 38 ps
lower than before and 362 ps inside its bound. The tracker loop of ``slvt-tree`` is the loop report's figure on its extracted
parasitics, read again after the report was corrected; it had read +109.5 ps on placement estimates.

Not checked
-----------

- ``slew-limits-timing``, ``trunk-layers-timing`` and ``margin75-timing`` ran the timing checks alone, and ``scan-mode-free-electrical`` the electrical
  check alone.
- The margins were tried at one setting, 75 and 12 ps, which was kept.
