Whole sign-off of the frozen RTL
================================

Run ``route3`` is ``make gds check clock_check spare_check scan_check
reset_check equiv handoff`` at commit b782978 (RTL frozen at 06e9579, TAPS
2), and ``signoff3`` is ``signoff run signoff/adelaide_ibp.toml --record`` on
it, in all three modes at the slow, typical and fast corners: 24 minutes on
10 cores, most of it in DRC.

.. image:: images/route3.png
   :width: 640

Verdict::

    PASS  slack        57 of 57 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 1430 s
    SIGNOFF PASS adelaide_ibp: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Against ``signoff2`` the RTL gained the two APB-reset fixes: an accepted
header opens its segment even as RUN falls (8d5dad9), and no APB transfer
starts while the APB reset is held (06e9579). Gate-level simulation of the
``apb_reset`` run, which failed on the unmended RTL with writes landing in
entry 0, passes.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff2``
     - ``signoff3``
   * - setup slack, ``func`` slow
     - +1.035 ns
     - +1.025 ns
   * - hold slack, fast
     - +0.076 ns
     - +0.098 ns
   * - ``clk`` latency, skew (sign-off, slow)
     - 1.776, 0.175 ns
     - 1.600, 0.146 ns
   * - clock slew at typical
     - not recorded
     - 73 ps
   * - synthesized, placed cells
     - 44,878; 55,271
     - 45,100; 55,324
   * - cell area, utilization
     - 855,609 um2, 54.00 %
     - 858,794 um2, 53.81 %
   * - power, IR drop
     - 49.4 mW, 1.28 mV
     - 50.5 mW, 2.25 mV (0.19 %)
   * - wire length, router violations
     - 2,470,188 um, 0
     - 2,448,613 um, 0
   * - bench gap, stall cycles
     - 1, 0
     - 1, 0

The project's own checks on ``route3``::

    floorplan check: passed          (utilization 52.94 % after placement)
    clock check: passed              (clk 1.752 ns, skew 0.291 ns at slow)
    spare reach check: passed        (2,034 spares, 3.68 %, worst 143.4 um)
    scan shift: 8 passed, 0 failed
    reset check: 8 passed, 0 failed  (RTL and routed netlist)
    Verdict: EQUIVALENT (exit 0)     (placed netlist against the RTL)

The clock check's insertion (1.75 ns) is the latest sink, SRAM clock pins
included, where sign-off's latency figure is the mean over registers.
Not judged: DRC density rules (no fill of metal or active), the inside of
the kit's SRAMs, glitch power.
