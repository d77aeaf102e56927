Whole sign-off of the second layout
===================================

Run ``signoff2``: ``signoff run signoff/adelaide_ibp.toml --record`` on the
``route2`` layout and its GDS at commit a71673b, in all three modes at the
slow, typical and fast corners, 25 minutes on 8 cores.

Verdict::

    SIGNOFF PASS adelaide_ibp: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Every check that failed in ``signoff1`` passed: crossings (11 items, after
the listing), electrical (28 items, with the scan outputs buffered), bench
(16 items), gatesim (24 items, outputs judged once the reset has acted),
coverage and mutants (26 of 30 caught over all modules).

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff1``
     - ``signoff2``
   * - setup slack, ``func`` slow
     - +1.022 ns
     - +1.035 ns
   * - hold slack, fast
     - +0.108 ns
     - +0.076 ns
   * - ``clk`` latency, skew (slow)
     - 1.402, 0.140 ns
     - 1.776, 0.175 ns
   * - placed cells, cell area
     - 52,239; 807,288 um2
     - 55,271; 855,609 um2
   * - utilization
     - 53.97 %
     - 54.00 %
   * - power, IR drop
     - 45.1 mW, 1.03 mV
     - 49.4 mW, 1.28 mV (0.11 %)
   * - router violations, wire length
     - 0; 2,317,164 um
     - 0; 2,470,188 um

After this run the bench's author found, in Icarus, two faults at an APB
reset that Verilator's event order had not reached: a header taken in the
cycle in which RUN fell was held until the next run, and a table write met
by the reset could land in entry 0. Both were mended in the RTL (commits
8d5dad9 and 06e9579), so this PASS stands for a design that has since
changed; ``signoff3`` judges the frozen RTL.

Not judged here: the density rules of DRC (no fill of metal or active was
made), the inside of the kit's SRAMs (black boxes for DRC and LVS), and
glitch power.
