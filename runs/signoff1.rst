First whole sign-off
====================

Run ``signoff1``: ``signoff run signoff/adelaide_ibp.toml`` on the first routed,
filled layout and its GDS (``make gds`` at commit 2dda7c7 with the APB
alignment fix of the next commit, TAPS 2, no spares yet), in all three modes
at the slow, typical and fast corners. It took 27 minutes on 6 cores.

.. image:: images/route1.png
   :width: 640

Verdict: SIGNOFF FAIL, 23 checks passed; failed: bench, coverage, mutants,
gatesim, crossings, electrical, record. The layout checks all passed::

    PASS  placement    3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  slack        57 of 57 items passed
    PASS  antenna      1 of 1 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` slow
     - +1.022 ns
   * - hold slack, ``func`` fast
     - +0.108 ns
   * - clock latency, skew (``clk``, slow)
     - 1.402 ns, 0.140 ns
   * - clock slew at the typical corner
     - 84 ps
   * - placed cells, cell area
     - 52,239; 807,288 um2
   * - utilization
     - 53.97 %
   * - wire length, router violations
     - 2,317,164 um; 0
   * - power (workload), IR drop
     - 45.1 mW; 1.03 mV (0.09 %)

Failures and what followed:

* crossings: 254 crossings had no ``[[crossing]]`` entry in ``func`` and 949 in
  ``capture``, among them the configuration copy and the table access
  (held data behind synchronized handshakes) and the resets' bypass in test
  mode. All are now listed with their scheme and reason.
* electrical: ``port_buffers: 8 ports meet logic with no buffer or pad between:
  scan_out[0] ...``. buffer_ports passes over outputs that case analysis holds
  constant. The repair stage now buffers each scan output.
* bench: ``test=stalls,seed=1`` failed on the bench's own expectation that the
  stalls reach the input, and ``test=config`` on a read at an address with
  bits 1:0 set, which the interface had just made a refused access. Both are
  bench updates.
* gatesim: every run failed at 12.8 ns with ``unexpected sounding after 0 of
  case``: from a random start the bench judged ``snd_valid`` before the
  synchronized core reset had acted. A bench update.
* coverage and mutants could not run while a bench run failed. record had no
  ``runs/signoff.csv`` yet.

The IR figure rests on the chip's TopMetal2 straps landing on the block's
TopMetal1 straps at 217 points per supply (``signoff/power_sources.toml``).
DRC ran without the density rules.
