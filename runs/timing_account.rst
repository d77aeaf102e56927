Timing account of signoff4 and signoff5
=======================================

Run ``signoff4`` is the whole sign-off of a clean rebuild of commit 289d4bf
(the ``route3`` sources), with the verdict SIGNOFF PASS. Its ``exceptions``
check counts 12 exceptions covering 5,808 of 41,002 timed endpoints. This
record accounts for those exceptions and for the worst paths of the layout,
and found the fault described below under "Reset exceptions on functional
paths". Commit ba533c9 fixed it in ``constraints/crossings.sdc``, and run
``signoff5`` (:doc:`signoff5`, commit eabe2a7), whose layout is identical to
that of ``signoff4`` (same DEF), counts 14 exceptions covering 5,480
endpoints. Sign-off files are named below relative to the run's output
folder ``build/signoff/adelaide_ibp/``. The layout is the rebuild's
``build/adelaide_ibp/12_final.v``.

Exceptions of signoff5
----------------------

``constraints/crossings.sdc`` is sourced in every mode. Lines 4, 7, 10 and 13
bound and cut the paths between ``clk`` and ``apb_pclk`` in every mode. Lines
19 and 20 apply in ``func`` alone; in ``capture`` and ``shift`` lines 27 and
28 take their place and end at ``$reset_ends``: the asynchronous pins of all
registers and the D pins of ``u_core_reset.core.stage*``. The counts are the
``covers`` rows of ``timing/MODE/slow_1p08V_125C/audit.tsv`` of ``signoff5``:

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 10 34

   * - SDC line (``crossings.sdc``)
     - ``func``
     - ``capture``
     - ``shift``
     - endpoints and why safe
   * - 4: ``set_max_delay`` from ``clk`` to ``apb_pclk``
     - 54
     - 54
     - 54
     - synchronizer first stages and the held read data, as in ``signoff4``
       below
   * - 7: ``set_max_delay`` from ``apb_pclk`` to ``clk``
     - 196
     - 196
     - 196
     - synchronizer first stages, held configuration and held table access,
       as below
   * - 10 and 13: ``set_false_path -hold`` between the clocks
     - 54, 196
     - 54, 196
     - 54, 196
     - the clocks are asynchronous
   * - 19 and 20: ``set_max_delay`` and ``set_false_path -hold`` from
       ``$async_ports``
     - 6 each
     - not applied
     - not applied
     - as lines 17 and 20 of ``signoff4`` below
   * - 27 and 28: the same, ``-to $reset_ends``
     - not applied
     - 992 each
     - 992 each
     - 991 reset pins by recovery and removal (790 on ``clk`` from
       ``rst_n``, 201 on ``apb_pclk`` from ``apb_presetn``) and
       ``u_core_reset.core.stage[0]`` D; the tester drives the resets, which
       the mode's SDC budgets at 10 ns
   * - sum
     - 512
     - 2,484
     - 2,484
     - 5,480

The 82 functional ``clk`` endpoints in ``u_ray_table`` that lines 17 and 20
covered in ``signoff4`` are no longer excepted: their paths from ``rst_n``
through ``table_stop`` are timed as ``clk`` inputs in the test modes. The
worst setup path of ``capture`` and ``shift`` is now ``rst_n`` through the
test-mode bypass mux ``_63469_`` and 28 buffers of the reset tree to
``spare_g056_clk_flop_0/RESET_B``: arrival 18.20 ns (10 ns of it the
tester's budget), against the 40 ns bound less 0.36 ns of recovery, slack
21.4388 ns (``timing/capture/slow_1p08V_125C/setup.rpt``). The worst hold
in every mode stays the scan path of ``func`` below (0.0984 ns).

Exceptions of signoff4 (before ba533c9)
---------------------------------------

All exceptions are the six lines of ``constraints/crossings.sdc``, sourced in
every mode. The sign-off's count of 12 matches the six lines taken once for
``func`` and once for the test modes, whose ``$crossing_bound`` differs
(8.51 and 40 ns, and its ``max_delays_ns`` figure is 48.51). The 5,808
endpoints are the sum of the ``covers`` rows of
``timing/MODE/slow_1p08V_125C/audit.tsv`` over the three modes (512 in
``func``, 2,648 in ``capture`` and 2,648 in ``shift``). The counts below are
taken from those rows. The kinds of endpoint were found by
``find_timing_paths`` on the same layout, SPEF and constraints, which gives
the same counts, with the launch and capture clock of every covered path.

Mode ``func``:

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - SDC line (``crossings.sdc``)
     - endpoints
     - kind
     - why safe
   * - 4: ``set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks apb_pclk]``
     - 54
     - 22 synchronizer first stages (``u_cdc.u_sync_idle``, ``u_sync_core_reset``,
       ``u_sync_running``, ``u_sync_table_done``, ``u_sync_frame_request``,
       ``u_sync_header_request``, 16 ``segments_sync`` bits), 32 ``u_cdc.access_rdata`` D pins
     - Each bit passes ``ibp_sync``, and the read data is held by the core
       from acknowledge to withdrawal. The bound keeps the spread of the Gray
       bits and of the held word within one core period.
   * - 7: ``set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_pclk] -to [get_clocks clk]``
     - 196
     - 4 synchronizer first stages (``u_sync_run``, ``u_sync_table_req``,
       ``u_sync_frame_ack``, ``u_sync_header_ack``), 120 ``u_cdc.cfg_*`` D pins,
       72 D pins of ``u_ray_table`` (``pin_addr0`` to ``pin_addr3``, ``pin_din``,
       ``pin_men``, ``pin_wen``, ``pin_ren``, ``access_bank``)
     - The configuration changes only while RUN and RUNNING are 0 and is
       copied after the synchronized RUN. The table access is held from
       request to acknowledge. The ``clk`` paths into 192 of these endpoints
       stay timed, for setup and hold.
   * - 10: ``set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]``
     - 54
     - as line 4
     - The clocks are asynchronous.
   * - 13: ``set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]``
     - 196
     - as line 7
     - The clocks are asynchronous.
   * - 17: ``set_max_delay -ignore_clock_latency $crossing_bound -from $async_ports``
     - 6
     - ``u_core_reset.core.stage[0]`` D (first stage of the core reset
       synchronizer), ``u_apb_reset.apb.stage[0]`` and ``stage[1]`` RESET_B by
       recovery, and three inputs of the ``test_mode`` bypass muxes
       (``_60278_/B2``, ``_63469_/A1``, ``_60398_/A0``)
     - ``rst_n`` passes three flops on ``clk``, ``apb_presetn`` is asserted
       asynchronously and released through two flops. The mux inputs are
       held off by ``test_mode`` 0 and are endpoints only because the bound
       has no ``-to``.
   * - 20: ``set_false_path -hold -from $async_ports``
     - 6
     - as line 17, by hold and removal
     - as line 17

Mode ``capture``:

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - SDC line
     - endpoints
     - kind
     - why safe
   * - 4 and 10
     - 54 each
     - as in ``func``
     - as in ``func``, with a bound of 40 ns
   * - 7 and 13
     - 196 each
     - as in ``func``
     - as in ``func``, with a bound of 40 ns
   * - 17: ``set_max_delay -ignore_clock_latency $crossing_bound -from $async_ports``
     - 1,074
     - 991 RESET_B pins by recovery (790 on ``clk`` from ``rst_n``, 201 on
       ``apb_pclk`` from ``apb_presetn``, 382 of them on spare flops),
       ``u_core_reset.core.stage[0]`` D, and 82 functional ``clk`` endpoints
       in ``u_ray_table``
     - The reset pins are driven straight from the tester, which is not
       verified by sign-off (its ``crossings`` check lists ``other/rst_n``
       as not verified). The 82 endpoints are not safe (see below).
   * - 20: ``set_false_path -hold -from $async_ports``
     - 1,074
     - as line 17, by hold and removal
     - as line 17

Mode ``shift`` has the same endpoints, line by line, as ``capture``
(``timing/shift/slow_1p08V_125C/audit.tsv``):

.. list-table::
   :header-rows: 1

   * - SDC line
     - endpoints
     - kind
   * - 4 and 10
     - 54 each
     - as in ``func``
   * - 7 and 13
     - 196 each
     - as in ``func``
   * - 17 and 20
     - 1,074 each
     - as in ``capture``, the 82 ``u_ray_table`` endpoints included

Reset exceptions on functional paths (fault)
--------------------------------------------

With ``test_mode`` at 1, ``ibp_reset_sync`` makes ``table_stop`` equal to
``~rst_n``, and ``table_stop`` drives ``table_load`` and ``stage_enable`` in
``ibp_ray_table``. ``rst_n`` is timed as an input on ``clk`` (``ports.sdc``),
so these are paths with both ends on ``clk``. Lines 17 and 20 replace their
setup check with a 40 ns bound that ignores clock latency and remove their
hold check. The 82 endpoints, in ``capture`` and in ``shift``:

.. list-table::
   :header-rows: 1

   * - endpoints in ``u_ray_table``
     - count
   * - ``pin_addr0`` to ``pin_addr3`` D
     - 32
   * - ``pin_din`` D
     - 32
   * - ``pin_men`` D, ``pin_wen`` D, ``pin_ren`` D
     - 6
   * - ``access_bank`` D, ``state[0]`` D
     - 3
   * - ``u_bank0`` to ``u_bank3`` ``u_sram/A_MEN`` and ``A_REN``
     - 8
   * - ``u_clock_gate.u_cell/GATE``
     - 1

The sign-off's own ``timing/capture/slow_1p08V_125C/setup.rpt`` shows the
first of them, ``rst_n`` to ``u_ray_table.pin_addr0[3]`` (30.3992 ns), in its
``path delay`` group. In ``shift`` the flops load their scan inputs, so there
only the eight bank enables are live. With ``crossings.sdc`` left out of the
mode's SDC, ``report_checks`` from ``rst_n`` to the 82 endpoints gives at
least 31.556 ns of setup slack at slow (``pin_addr0[3]``) and 0.857 ns of hold
slack at fast (``pin_men[1]``), so this layout passes the checks that the
exceptions remove. Commit ba533c9 restricted the lines in the test modes to
the reset pins and the core synchronizer's sampling stages (``-to``), as
described under "Exceptions of signoff5" above.

The test-mode reset pins themselves are a weakness rather than a fault. Their
recovery is replaced by the 40 ns bound and their removal is not checked.
With the exceptions left out they have at least 32.605 ns of recovery slack
and 0.073 ns of removal slack (``u_apb_reset.apb.stage[1]``, 0.752 ns on the
core flops). The sign-off searched ``capture`` for crossings and not
``shift`` (notes of its ``crossings`` check in ``report.json``).

Worst paths
-----------

These figures were taken on ``signoff4``. The layout of ``signoff5`` is the
same, and the constraints of ``func`` are unchanged, so every ``func`` row
holds for it; ``signoff5``'s ``setup.rpt`` and ``hold.rpt`` of ``func`` give
the same worst paths and slacks (1.0251 ns, 0.0984 ns).

The path report, ``make path_report`` (``checks/path_report.tcl``), times the
final netlist with the sign-off's SPEF, one corner and one mode at a time,
setup at slow and hold at fast, and writes a summary table and the full
paths. It was run on this layout twice, into ``build/timing_account/``:

* ``path_report.rpt`` with the libraries of ``FLOW_LIBS_SLOW`` and
  ``FLOW_LIBS_FAST``, from the kit in ``$PDK_ROOT``,
* ``path_report_signoff_libs.rpt`` with the standard-cell Liberty that the
  sign-off reads (the flow scripts' platform copy, revision 0.1.3, named in
  ``timing/func/slow_1p08V_125C/sta.tcl``) and the same SRAM views.

With the sign-off's Liberty the five worst ``func`` setup paths agree with
``timing/func/slow_1p08V_125C/setup.rpt`` within 1.7 ps, and the worst hold
path with ``timing/func/fast_1p32V_m40C/hold.rpt`` within 0.1 ps. In the
table, sign-off numbers come from those two files, from the test modes'
``setup.rpt`` and ``hold.rpt``, and otherwise from the endpoint slacks of
``sta.tsv`` in the same folders. The loop rows have no sign-off number.

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 9 36

   * - path
     - start, end
     - sign-off (ns)
     - path report (ns)
     - limited by
   * - ``func`` setup, 1 to 5
     - ``u_seg_lower_even.u_sram/B_DOUT[24]``, ``[25]``, ``[23]`` and
       ``u_seg_lower_odd.u_sram/B_DOUT[26]``, ``[25]`` to the same bits of
       ``u_reader.rd_lower_*_data``
     - 1.0251, 1.0352, 1.0358, 1.0414, 1.0447
     - 1.0240, 1.0335, 1.0343, 1.0408, 1.0441
     - 2P 512x32 read access, 6.95 ns with the 5% derate, into the capture
       flop at the pins
   * - ``func`` hold
     - ``u_window.delayed_power[3]`` to ``u_xmul.xm_power_l[3]/SCD``
     - 0.0984
     - 0.0983
     - scan path with no logic, against a clock skew of +0.10 ns
   * - into 2P 512x32
     - ``u_emit.advance`` to ``u_seg_upper_odd.u_sram/B_MEN``
     - 2.4960
     - 2.4963
     - read-enable gating by ``advance``, 4 cells on long nets, 4.46 ns
       after the flop
   * - out of 2P 512x32
     - as ``func`` setup 1
     - 1.0251
     - 1.0240
     - read access 6.95 ns
   * - into 2P 256x32
     - ``u_xmul.xm_first`` to ``u_window.u_delay_cross.u_sram/B_MEN``
     - 3.0643
     - 3.0646
     - enable logic, 11 cells, 3.86 ns
   * - out of 2P 256x32
     - ``u_window.u_delay_power.u_sram/B_DOUT[1]`` to
       ``u_window.delayed_power[1]``
     - 2.4045
     - 2.4001
     - read access 5.60 ns
   * - into 1P 256x32
     - ``u_emit.advance`` to ``u_ray_table.u_bank0.u_sram/A_REN``
     - 2.9463
     - 2.9465
     - ``advance`` and ``stage_enable``, 7 cells, 4.16 ns
   * - out of 1P 256x32
     - ``u_ray_table.u_bank0.u_sram/A_DOUT[27]`` to
       ``u_ray_table.capture0[27]``
     - 2.5581
     - 2.5577
     - read access 5.45 ns
   * - sample inputs, 3.8 ns
     - ``smp_valid`` to ``u_ingest.smp_ready``
     - 1.5894
     - 1.5908
     - port budget, then 5 cells (2.28 ns)
   * - sample output, 3.8 ns
     - ``u_ingest.smp_ready`` to ``smp_ready``
     - 1.4960
     - 1.3777
     - port budget, then 9 buffers and inverters (2.52 ns) of the flop's
       rebuffered net, which also feeds ``u_ingest``
   * - sounding outputs, 3.4 ns
     - ``u_emit.snd_valid`` to ``snd_valid``
     - 3.4944
     - 3.4010
     - port budget, output buffer only
   * - sounding input, 3.4 ns
     - ``snd_ready`` to ``u_emit.spare_data0[35]``
     - 2.0518
     - 2.0522
     - port budget, then the skid buffer's load select (12 cells, 2.27 ns)
   * - APB inputs, 10 ns
     - ``apb_paddr[0]`` to ``u_apb.reg_phase_origin[20]``
     - 5.5252
     - 5.5250
     - port budget, then the address decode (21 cells, 3.79 ns)
   * - APB outputs, 10 ns
     - ``u_apb.apb_prdata[28]`` to ``apb_prdata[28]``
     - 8.6242
     - 8.5937
     - port budget, output buffer only
   * - unwrapper loop
     - ``u_unwrap.reference[0]`` to ``u_unwrap.reference[31]``
     - none
     - 2.9092
     - the recurrence's adder, 33 cells, 4.58 ns
   * - ``ch_pass`` into the loop
     - ``u_coherence.ch_pass`` to ``u_unwrap.reference[31]``
     - none
     - 2.6776
     - pass select and the adder, 37 cells, 4.56 ns
   * - ``capture`` and ``shift`` setup, ``signoff4``
     - ``apb_paddr[0]`` to ``u_apb.reg_phase_origin[20]``
     - 25.5252
     - 25.5250
     - APB port budget of 10 ns in 40 ns; in ``signoff5`` the ``rst_n``
       path above (21.4388 ns) is worse
   * - ``capture`` and ``shift`` hold
     - as ``func`` hold
     - 0.0984
     - 0.0983
     - as ``func`` hold

Both unwrapper loop paths keep the 1.5 ns of the specification. The 2P
512x32 read access is 6.62 ns before the derate at this clock slew and load,
above the 6.56 ns that the specification budgets, and the 1P 256x32 access
is 5.19 ns against 5.13 ns. The paths still have 1.02 ns and 2.56 ns of
slack.

The output ports read 30 to 118 ps lower in the path report. Their delays
are referenced to a register clock pin (``/opt/signoff/sdc.tcl``), and the
layout tool takes that pin's early arrival with reconvergence credit, where
OpenROAD, the sign-off's timer, takes its late arrival. OpenROAD run on the
same netlist, SPEF and constraints gives the sign-off's 1.4960 ns at
``smp_ready``. The input ports agree within 1.4 ps.

Cell library revision
---------------------

The sign-off times with the standard-cell Liberty of revision 0.1.3, and the
flow (``FLOW_LIBS_SLOW``, ``FLOW_LIBS_FAST``) with the kit's revision 0.1.4.
Both columns below are from the path report. With revision 0.1.4 it agrees
with the flow's own ``reports/final_timing.rpt`` (0.792 ns setup, 0.080 ns
hold).

.. list-table::
   :header-rows: 1

   * - figure
     - revision 0.1.3 (``path_report_signoff_libs.rpt``)
     - revision 0.1.4 (``path_report.rpt``)
   * - worst ``func`` setup
     - 1.0240 ns, 2P 512x32 read into ``u_reader``
     - 0.7711 ns, ``u_cordic.y_pipe[45]`` to ``u_cordic.x_pipe[68]``
       (38 cells, two CORDIC iterations)
   * - fifth worst ``func`` setup
     - 1.0441 ns
     - 0.8791 ns, ``u_coherence.scaled_high_3[0]`` to ``u_coherence.ch_pass``
       (threshold test, 45 cells)
   * - worst hold, fast
     - 0.0983 ns
     - 0.0781 ns, ``u_window.term_power_l[11]`` to
       ``u_xmul.xm_power_l[14]/SCD``
   * - 2P 512x32 read into ``u_reader``
     - 1.0240 ns
     - 0.9957 ns
   * - unwrapper loop, ``ch_pass`` into the loop
     - 2.9092, 2.6776 ns
     - 2.7176, 2.4403 ns
   * - ``smp_ready`` output
     - 1.3777 ns
     - 1.2792 ns

The CORDIC path has 1.0877 ns in the sign-off's ``sta.tsv``, 0.32 ns more
than with the kit's Liberty, while the SRAM reads differ by 0.03 ns. The
sign-off's slack figures are therefore optimistic by up to about 0.3 ns for
logic paths against the flow's. Every figure is met with either revision.

From run ``signoff6`` on, the sign-off reads the kit's revision as well
(``signoff/corners.toml``), on the same layout. Its worst ``func`` setup path
is the CORDIC path above at 0.7722 ns and its worst hold path the
``u_window`` to ``u_xmul`` scan path at 0.0781 ns, within 1.1 ps and 0.1 ps of
the path report's column for revision 0.1.4; the exceptions and their
endpoints are unchanged (:doc:`signoff6`).

The script was also run once on a bad input, a SPEF folder with the slow
corner only (``build/timing_account/spef_slow_only``). It stopped with
``path_report: FAIL: missing file
build/timing_account/spef_slow_only/fast_1p32V_m40C.spef`` and exit status 1.

Not checked here: the typical corner, setup at fast and hold at slow, the
test ports (``scan_*``) and the hold of the data ports. The test-mode
crossings between ``clk`` and ``apb_pclk`` are bounded as in ``func`` and not
timed as synchronous, which assumes that the tester pulses one clock at a
time in a capture cycle.
