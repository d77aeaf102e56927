Clean-checkout sign-off of release 1.3: the base
================================================

Runs ``signoff9`` (level ``adelaide_ibp``) and ``eco5`` (level
``adelaide_ibp_eco``, :doc:`eco5`) are one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit bca033b, with ``build`` a
new empty link to a folder under ``/var/cache`` and ``HOME`` an empty folder,
at the pinned thread counts (8 for the layout stages, ``-j 8`` for the
sign-off). The make started at 06:00:23 with ``make bench_periods``; the
base's sign-off ran from 06:22 to 06:55 and the respin's from 06:55. The
``--record`` runs renewed ``runs/signoff.csv``, which is committed with this
record.

.. image:: images/route3.png
   :width: 480

The base's layout, as in ``route3``.

What changed from signoff8
--------------------------

The RTL, constraints and flow are those of release 1.2, and so is the
layout: the final DEF is byte-identical to that of ``signoff8``,
``signoff6`` and ``route3`` (MD5 3a9f55e49088...). The bench changed, as
``runs/periods1.rst`` gives: no process of the bench changes what the block
or the bench's own processes sample at a clock edge, ``clk`` runs on the
picosecond grid, the bench checks its period at its start, ``apb_pclk``
starts at an offset in whole picoseconds drawn from the seed, and the
crossing runs follow the period. ``make signoff`` now starts with ``make
bench_periods``, which passed in this run:

.. code-block:: text

   base: 36 of 36 runs passed
   eco: 36 of 36 runs passed
   base-simulator: 24 of 24 runs passed
   eco-simulator: 24 of 24 runs passed
   24 of 24 runs print alike
   24 of 24 runs print alike

Results
-------

From ``build/signoff/adelaide_ibp`` of the run (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 208 s
    PASS  placement    3 of 3 items passed, 227 s
    PASS  crossings    11 of 11 items passed, 256 s
    PASS  lvs          12 of 12 items passed, 441 s
    PASS  routing      6 of 6 items passed, 472 s
    PASS  bench        16 of 16 items passed, 620 s
    PASS  grid         7 of 7 items passed, 638 s
    PASS  antenna      1 of 1 items passed, 678 s
    PASS  parasitics   3 of 3 items passed, 690 s
    PASS  electrical   28 of 28 items passed, 691 s
    PASS  corners      15 of 15 items passed, 692 s
    PASS  slack        57 of 57 items passed, 692 s
    PASS  power        4 of 4 items passed, 702 s
    PASS  coverage     3 of 3 items passed, 818 s
    PASS  constrained  26 of 26 items passed, 865 s
    PASS  clocks       24 of 24 items passed, 865 s
    PASS  exceptions   3 of 3 items passed, 865 s
    PASS  sdc          30 of 30 items passed, 865 s
    PASS  ir           2 of 2 items passed, 948 s
    PASS  macros       15 of 15 items passed, 960 s
    PASS  gatesim      24 of 24 items passed, 993 s
    PASS  rtl          7 of 7 items passed, 1047 s
    PASS  mutants      2 of 2 items passed, 1107 s
    PASS  drc          3 of 3 items passed, 1928 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... bench_cycles=29959 ... power_mw=50.946 period_ns=8.51 setup_slack_ns=0.77216
             hold_slack_ns=0.078126 timed_endpoints=41002 exceptions=14 excepted_endpoints=5480
    SIGNOFF PASS adelaide_ibp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup (+0.772 ns), hold (+0.078 ns) and every timing figure are those of
``signoff8``. Against ``signoff8`` the record moved only in bench figures
and power, whose activity comes from the workload run:

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff8``
     - ``signoff9``
   * - ``bench_cycles``
     - 29,957
     - 29,959
   * - ``bench_workload_start_ns``
     - 188,935
     - 189,011
   * - ``bench_workload_end_ns``
     - 254,938
     - 254,955
   * - ``power_mw``
     - 50.947
     - 50.946

The throughput figures (1 idle cycle between segments, 0 stall cycles,
header held 3 cycles at most, table access wait 6 cycles) are unchanged.
Coverage is 99.81% of lines and 98.44% of branches, and the mutation check
catches 30 of 30 and 18 of 20 control mutants, with 96 and 98 surviving as
before (W1, W2 in ``doc/design_review.rst``).

The gate-level check ran the twelve bench simulations on the synthesized
and the routed netlists, each from three random seeds and from all ones
(24 of 24 items). The two crossing simulations took 26.6 to 27.0 s and
22.2 to 23.4 s on the routed netlist and 5.4 to 9.1 s on the synthesized
one, and passed in every start state.

What was not run or not checked
-------------------------------

* The sign-off judges the bench at 8.51 ns only, in Verilator; the other
  periods and the second simulator are the project's own ``make
  bench_periods``, on RTL only.
* DRC density rules are not run (no fill), as in earlier runs.
* The weaknesses of ``runs/periods1.rst`` (Open) and ``doc/design_review.rst``
  stand.
