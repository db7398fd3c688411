Release 1.0.1
=============

Release 1.0.1 changes the hand-off views and their checks only. The RTL, the testbench and every layout script are
those of release 1.0, so the layout is the same.

Run ``release-1.0.1`` built it from commit 8cf435d in a fresh clone with an empty build folder, at eight threads:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make views check-views port-timing THREADS=8 RUN_NAME=release-1.0.1

It took 834 s to the end of ``make signoff`` and 891 s in all. Every step exited 0.

Sign-off
--------

The sign-off command gave SIGNOFF PASS under the release bars, 29 checks passed, with frozen, antenna, rebuilt,
levels and faults not applicable, and the record check 17 of 17. Every figure of its report equals release 1.0's
(run ``release-1.0``) except the simulation's wall time, and the final DEF is byte for byte the same. The GDS differs
only in the date in its header. Every own check passed with the figures of release 1.0 (tracker loop +233.3 ps,
insertion 290.8 ps, clock-tree pin slew 55.7 ps at SS, scan shift and reset check).

Views
-----

What changed since release 1.0:

- ``mxc.spef`` is extracted from the final DEF by the extractor that the sign-off runs, with the kit's via
  resistances. The router's own extraction, which release 1.0 shipped, timed setup 5 ps worse than the sign-off's
  (+87.2 against +92.4 ps at SS).
- The constraints are written per mode and corner (``mxc_func_SS.sdc`` and so on), as plain SDC that sources no
  file. The reference of each clock's port budgets is the register clock pin that the mean-arrival helper chose on
  the final layout at that corner, named in the file with the mean and the pin's arrival beside it.
- The models' clock-to-output arcs carry the constraints' derates, which the model writer had left out, and their
  setup tables are rebuilt along the data transition, since the writer's own rose too little with it, even at
  their own columns.

``make check-views`` passed. Each SDC file was read with ``mxc.v``, ``mxc.spef`` and the kit's Liberty in a timer
session without the helper, with no warning, and timed:

.. code-block:: text

   handoff mxc_func_SS.sdc: reads without the helper, no warning; setup +91.95 ps (sign-off +92.35), hold +27.07 ps (sign-off +27.13)
   handoff mxc_func_FF.sdc: reads without the helper, no warning; setup +221.93 ps (sign-off +221.48), hold +8.54 ps (sign-off +8.56)
   handoff mxc_shift_SS.sdc: reads without the helper, no warning; setup +361.66 ps (sign-off +361.70), hold +27.07 ps (sign-off +27.13)
   handoff mxc_shift_FF.sdc: reads without the helper, no warning; setup +599.49 ps (sign-off +599.46), hold +8.54 ps (sign-off +8.56)
   views in build/flow/views: PASS

The differences, at most 0.45 ps, come from the reference pins. The helper picks the register nearest the mean, and
in this session it picked a different register from the sign-off's own session at both corners (at FF
``u_col_quant.cq_scales[195]`` where the sign-off took ``u_transpose.g_slice[6].codes[30]``), whose arrivals lie a
fraction of a picosecond apart. The worst setup path at FF starts at an input port, so it moves with the reference.
The open timer gave the same differences at FF and matched the sign-off exactly at SS, with the sign-off's own
parasitics.

``make port-timing`` passed at both corners. The least margin is the hold of the APB inputs at FF, 13.1 ps, then
the vector unit inputs' hold at FF, 18.3 ps. The output hold margins fell against release 1.0 (``fwd_`` at FF from
42.0 to 28.8 ps), because the models' minimum clock-to-output now carries the early derate.

The models against flat timing of ``mxc.v`` and ``mxc.spef`` (``make model-flat``, within ``make port-timing``),
model less flat, positive where the model is pessimistic:

.. list-table::
   :header-rows: 1

   * - Corner
     - Most optimistic
     - Most pessimistic
   * - SS
     - -0.3 ps, ``bwd_rsp_codes[2]`` maximum clock-to-output, fall
     - +0.5 ps, ``bwd_rsp_codes[105]`` minimum clock-to-output, fall
   * - FF
     - -0.2 ps, ``apb_prdata[24]`` maximum clock-to-output, rise
     - +0.5 ps, ``fwd_scale[1]`` maximum clock-to-output, rise

Setup and hold requirements of every input agree within 0.05 ps at both corners. The bars are -1 and +10 ps. The
models of release 1.0 fail the same comparison at every output, up to 25.2 ps optimistic (``scan_out[14]``, minimum
clock-to-output at SS).

The manifest reads:

.. code-block:: text

   run release-1.0.1
   commit 8cf435dc1c09733d25a2a4eee4e7127c248a17ff
   layout 801dcdf709138b624cf7ac2b650c973dba6ba26281f35bfb8fa10197e9aa128a
   dirty no
   sha256 955081bd973d705ee0f490cb57b2293640405ab5a88836452bb93564cdd70d44 mxc.gds
   sha256 eaae6f34e34399082229e9cf85b88b0e449d58337991c4b6788ef8902b36e2a4 mxc.lef
   sha256 e6f790d8156b3a848ebf5025cb9a0617b6f4eaf9f5983e4bfe720c50257807aa mxc_SS.lib
   sha256 f311013ec56d743eeacf24580307ac340ca7fc7d1678b63dddd694d1b4c0e006 mxc_FF.lib
   sha256 cba16397164df5847e4541615b34576f3499cf38a884625f2d91ad3cddeeeed2 mxc.v
   sha256 7f2b61f0dea13a2caba9bed62118fcd5e9f77a7fe3fe7273c9b9b461bc508415 mxc.spef
   sha256 4578d209b01636ddb153008f40899490a11e4d625c72add8562879b711c7ff86 mxc_func_SS.sdc
   sha256 8bf28604d3a77a9e700145a4479db743e4565e4b4ab6f851ccf03bfe16e733fa mxc_func_FF.sdc
   sha256 8f80f181cd71ce11bfd1cbd9adfe3cacd3274fe92fd3cfa065841f2f6b10d19d mxc_shift_SS.sdc
   sha256 e413375d80e6224f4e5bfab3a424c0470ff0e4dd065b9ee5455efdf770fb29ff mxc_shift_FF.sdc

Checks seen to fail
-------------------

- ``make check-views`` on a copy of the views whose ``mxc_func_SS.sdc`` has ``source /opt/signoff/sdc.tcl`` as its
  second line (manifest sum renewed): ``FAIL sdc: mxc_func_SS.sdc line 2 sources /opt/signoff/sdc.tcl`` and ``FAIL
  handoff mxc_func_SS.sdc: reading it loads the mean-arrival helper``, exit 1.
- The same with the reference pin of ``mxc_func_FF.sdc`` renamed to a register that does not exist: ``FAIL handoff
  mxc_func_FF.sdc: the timer stopped (exit 1)``.
- ``make model-flat-case``, which shifts the early ``cell_rise`` of ``dma_fill_ready`` in the SS model by 19 ps:
  ``FAIL model against flat: dma_fill_ready min rise at SS: model 418.2 ps, flat 399.4 ps, optimistic by 18.9 ps``.

These were run on the views of the same layout before the release run.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ed8ddc0, which adds this record to the release commit, with an empty home folder,
passed in 230 s.

Scan flip-flops, read again
---------------------------

The specification counts the scan inputs of release 1.0, whose layout this run rebuilt. The run's ``make signoff``
log, kept beside its build folder, gives the scan swap at the floorplan (nothing ran again):

.. code-block:: text

   scan swap: 10928 flops replaced by SDFH, 6 reset synchronizer flops kept out of the chains

Not checked
-----------

- The models were compared at one input transition (20 ps) and one output load (3 fF). Other transitions and loads
  were tried as probes only, within 0.53 ps. The model and the flat side come from the same timer.
- The hand-off SDC files were read by the router's timer only, not by another tool.
- There is still no TT model, no model of the scan shift mode, and the models carry no exception on the reset
  inputs.
