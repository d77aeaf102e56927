Clean-checkout sign-off of both revisions: the base
===================================================

Runs ``signoff5`` (level ``adelaide_ibp``) and ``eco1`` (level
``adelaide_ibp_eco``, :doc:`eco1`) are one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit eabe2a7, with ``build``
a new empty link to a folder under ``/var/cache`` and ``HOME`` an empty
folder, at the pinned thread counts (8 for the layout stages, ``-j 8`` for
the sign-off). Nothing was carried over from earlier builds. The command
rebuilt the base from the RTL to GDS, ran the project's own checks on it,
built the respin by the ECO stage, ran the respin's own checks and the GDS
comparison, and then the whole sign-off of each level. It ended with
SIGNOFF PASS at both levels and exit status 0. The ``--record`` runs renewed
``runs/signoff.csv``, which is committed with this record.

Wall time
---------

The make started at 06:50:52 and ended at 08:40:23, 6,571 s in all. Stage
times are from ``build/adelaide_ibp/logs/times.txt`` and
``build/adelaide_ibp_eco/logs/times.txt`` of the run, and the other spans
from the files' times.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 13 s
   * - floorplan, scan replacement, power grid
     - 2 s, 0 s, 1 s
   * - global placement, spares, scan stitch
     - 13 s, 1 s, 1 s
   * - repair, detailed placement
     - 10 s, 3 s
   * - clock tree
     - 59 s
   * - global route, detailed route, final
     - 17 s, 9 s, 8 s
   * - GDS
     - 19 s
   * - base's own checks (floorplan, clock, spares, scan shift, reset,
       equivalence of the final netlist, spare list)
     - about 45 s (06:53:20 to 06:54:06)
   * - respin: patches, resynthesis, ECO, final, GDS, equivalence, its own
       checks, spare list, GDS comparison
     - 12 min 25 s (06:54:06 to 07:06:31); ECO 7 s, final 9 s, GDS 18 s,
       GDS comparison about 8 min
   * - sign-off of ``adelaide_ibp`` (``signoff5``)
     - 51 min 48 s (07:06:32 to 07:58:20), DRC 3,107 s of it
   * - sign-off of ``adelaide_ibp_eco`` (``eco1``)
     - 41 min 49 s (07:58:20 to 08:40:09), DRC 2,497 s of it

CI (``.ci/run``) ran on another clone of the same commit from 07:51, with an
empty home folder, and passed in 539 s; it shared the machine with the
last 7 minutes of this sign-off's DRC.

Verdict
-------

From ``build/signoff/adelaide_ibp`` of the run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 255 s
    PASS  crossings    11 of 11 items passed, 260 s
    PASS  coverage     3 of 3 items passed, 296 s
    PASS  slack        57 of 57 items passed, 350 s
    PASS  exceptions   3 of 3 items passed, 515 s
    PASS  gatesim      24 of 24 items passed, 886 s
    PASS  ir           2 of 2 items passed, 1078 s
    PASS  mutants      2 of 2 items passed, 1146 s
    PASS  lvs          12 of 12 items passed, 1170 s
    PASS  drc          3 of 3 items passed, 3107 s
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS adelaide_ibp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals check passes the outline goal: ``die_area_um2`` 3.4737e+06 against
at least 3.455e+06 and at most 3.597e+06.

Against ``route3`` and ``signoff3``
-----------------------------------

The rebuilt ``12_final.def`` has the MD5 sum 3a9f55e49088519f0fe0ac3afbabe9e4,
the same as that of ``route3``, and so had ``signoff4``, the first clean
rebuild (commit 289d4bf). The flow's inputs that reach the layout (RTL, flow
scripts, floorplan settings, tool versions, thread counts) are unchanged
since ``route3``, and the stages repeat exactly at a fixed thread count, so
every cell, wire and via is the same and the layout figures cannot differ.
The figures that did change come from the constraints alone: commit ba533c9
ended the test-mode reset exceptions at reset pins and at the core reset
synchronizer's sampling stages (``runs/timing_account.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff3`` (``route3``, b782978)
     - ``signoff5`` (eabe2a7)
   * - setup slack, ``func`` slow
     - +1.0251 ns
     - +1.0251 ns
   * - hold slack, fast
     - +0.0984 ns
     - +0.0984 ns
   * - setup slack, ``capture`` and ``shift`` slow
     - +25.5252 ns (APB port budget)
     - +21.4388 ns (``rst_n`` through the test-mode bypass to a reset
       pin, now timed from the tester's 10 ns budget)
   * - synthesized, placed cells
     - 45,100; 55,324
     - 45,100; 55,324
   * - cell area, utilization
     - 858,794 um2, 53.81 %
     - 858,794 um2, 53.81 %
   * - die area
     - 3,473,687 um2
     - 3,473,687 um2 (goal 3,455,000 to 3,597,000)
   * - wire length, vias, router violations
     - 2,448,613 um, not recorded, 0
     - 2,448,613 um, 387,920, 0
   * - power, IR drop
     - 50.53 mW, 2.245 mV
     - 50.53 mW, 2.245 mV (0.19 %)
   * - ``clk`` latency, skew (sign-off, slow)
     - 1.600, 0.146 ns
     - 1.600, 0.146 ns
   * - exceptions, endpoints covered
     - 12, 5,808 of 41,002
     - 14, 5,480 of 41,002
   * - coverage of lines, branches
     - passed (figures not recorded)
     - 99.81 %, 98.44 %
   * - mutants, control mutants
     - 26 of 30 caught; control bar met
     - 30 of 30; 18 of 20 (survivors 96 and 98)
   * - bench gap, stall cycles
     - 1, 0
     - 1, 0

The stage times are longer than those of ``signoff4`` (clock tree 59 s
against 25 s, GDS 19 s against 10 s) with the same results; the sign-off's
DRC took 3,107 s against about 1,430 s in ``signoff3``. The machine was
replaced between those runs, and nothing in the flow's output shows why it
is slower.

The project's own checks
------------------------

From the run's log::

    floorplan check: passed          (utilization 52.94 % after placement)
    clock check: passed              (clk 1.752 ns, skew 0.291 ns at slow)
    spare reach check: passed        (2,034 spares, 3.68 %, worst 143.4 um)
    scan shift: 8 passed, 0 failed
    reset check: 8 passed, 0 failed  (RTL and routed netlist)
    Verdict: EQUIVALENT (exit 0)     (final netlist against the RTL)
    spare cells used: 0              (spare list of the base)

Mutants
-------

The sign-off's mutation check caught all 30 mutants of its draw, proved one
more equivalent, and caught 18 of the 20 control mutants
(``build/signoff/adelaide_ibp/mutants/mutants.csv``). The run
``capture,reader_queue,error_pair`` added since ``signoff3`` catches mutant 12
(a scan input stuck in ``scan_out``'s test-mode gating), 17 (the ray-table
stop of test mode stuck), 23 (a header accepted while the reader's queue is
full) and the control mutant 90. The synchronizer stage without reset is
mutant 5 of this draw, which the check proves equivalent and does not count.
Mutants 96 and 98 (control) survive; no test at the ports can tell them from
the design, for the reasons listed as W1 and W2 in ``doc/design_review.rst``.

Not judged here: DRC density rules (the block carries no fill), the inside of
the kit's SRAMs, glitch power; the sign-off times with the platform's
standard-cell Liberty of revision 0.1.3 (``runs/timing_account.rst``).

Release runs
------------

After the recorded runs, the hand-off views and the GDS comparison's fault
check, ``signoff run signoff/adelaide_ibp.toml --release`` and ``signoff run
signoff/adelaide_ibp_eco.toml --release`` ran one after the other on the same
build, each with its own ``--out`` (run ``release1``)::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS adelaide_ibp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 462 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS adelaide_ibp_eco: 31 passed; not applicable: rebuilt, levels, faults

Both noted that the kit's extra DRC rules were not run, since a release of
over 10,000 cells leaves them out; the recorded runs above ran them, and
they passed. The base's release run took 1,041 s to its last check, the respin's 1,020 s.
