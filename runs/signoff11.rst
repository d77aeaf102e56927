Clean-checkout sign-off of release 1.4
======================================

Runs ``signoff11`` (level ``adelaide_ibp``), ``eco7`` (level
``adelaide_ibp_eco``) and ``fast8`` (level ``adelaide_ibp_fast``) are one
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit f8551cc,
with ``build`` a new empty link to a folder under ``/var/cache`` and
``HOME`` an empty folder, at the pinned thread counts (8 for the layout
stages, ``-j 8`` for the sign-off). The make started at 23:05:24 and ended
at 01:04:48. The ``--record`` runs renewed ``runs/signoff.csv``, which is
committed with this record. It replaces ``signoff10``, ``eco6`` and
``fast6`` (``runs/signoff10.rst``) as release 1.4's sign-off: the base and
the respin are the same layouts, and the grade's tree is that of run
``fast7``.

Layouts
-------

The base's final DEF is byte-identical to release 1.3's (MD5
3a9f55e49088...), and so is the respin's (44472e9ea46d...). The grade's
final DEF is byte-identical to that of run ``fast7`` in the scratch folder
(MD5 43324bf91a25...). All three routed netlists were proved equivalent to
their RTL (``Verdict: EQUIVALENT (exit 0)``).

``make bench_periods`` passed:

.. code-block:: text

   base: 36 of 36 runs passed
   eco: 36 of 36 runs passed
   fast: 12 of 12 runs passed
   base-simulator: 24 of 24 runs passed
   eco-simulator: 24 of 24 runs passed
   fast-simulator: 12 of 12 runs passed
   24 of 24 runs print alike
   24 of 24 runs print alike
   12 of 12 runs print alike

The grade's own checks (``make fast_checks``) passed, the clock check
among them, which now stops ``make signoff`` like every other check:

.. code-block:: text

   utilization 56.24 %
   clk      slow   6980 register sinks  spread  0.196 ns
   clk      typ    6980 register sinks  spread  0.149 ns
   clk      fast   6980 register sinks  spread  0.125 ns
   stream port registers: 198 port and corner pairs, 0 later than in build/adelaide_ibp/reports/clock_ports.rpt, latest difference -0.034 ns
   clock check: passed
   spare cells 2038 of 58514 placed cells, 3.48 %
   core points 138180 on a 5 um grid, worst at (249.8, 163.8) um, 143.4 um from spare_g058_clk_flop_1
   spare reach check: passed
   scan shift: 8 passed, 0 failed
   reset check: 8 passed, 0 failed      (RTL, then the routed netlist)
   reset check: 8 passed, 0 failed

Results
-------

``adelaide_ibp`` (notes left out)::

    signoff 1.6d: adelaide_ibp (block, ihp-sg13g2); logs in /var/cache/adelaide-ibp/clean11/signoff/adelaide_ibp
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  placement    3 of 3 items passed, 198 s
    PASS  antenna      1 of 1 items passed, 248 s
    PASS  crossings    11 of 11 items passed, 267 s
    PASS  routing      6 of 6 items passed, 456 s
    PASS  equiv        6 of 6 items passed, 504 s
    PASS  lvs          12 of 12 items passed, 513 s
    PASS  bench        16 of 16 items passed, 622 s
    PASS  grid         7 of 7 items passed, 622 s
    PASS  coverage     3 of 3 items passed, 677 s
    PASS  rtl          7 of 7 items passed, 878 s
    PASS  macros       15 of 15 items passed, 1063 s
    PASS  power        4 of 4 items passed, 1072 s
    PASS  parasitics   3 of 3 items passed, 1097 s
    PASS  electrical   28 of 28 items passed, 1098 s
    PASS  corners      15 of 15 items passed, 1099 s
    PASS  slack        57 of 57 items passed, 1099 s
    PASS  ir           2 of 2 items passed, 1253 s
    PASS  constrained  26 of 26 items passed, 1261 s
    PASS  clocks       24 of 24 items passed, 1261 s
    PASS  exceptions   3 of 3 items passed, 1261 s
    PASS  sdc          30 of 30 items passed, 1261 s
    PASS  gatesim      24 of 24 items passed, 1263 s
    PASS  mutants      2 of 2 items passed, 1395 s
    PASS  drc          3 of 3 items passed, 1956 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS adelaide_ibp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``adelaide_ibp_eco``::

    signoff 1.6d: adelaide_ibp_eco (block, ihp-sg13g2); logs in /var/cache/adelaide-ibp/clean11/signoff/adelaide_ibp_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  frozen       6 of 6 items passed, 190 s
    PASS  grid         7 of 7 items passed, 420 s
    PASS  equiv        6 of 6 items passed, 456 s
    PASS  placement    3 of 3 items passed, 464 s
    PASS  antenna      1 of 1 items passed, 870 s
    PASS  routing      6 of 6 items passed, 985 s
    PASS  crossings    11 of 11 items passed, 1002 s
    PASS  coverage     3 of 3 items passed, 1324 s
    PASS  power        4 of 4 items passed, 1355 s
    PASS  rtl          7 of 7 items passed, 1520 s
    PASS  bench        16 of 16 items passed, 1539 s
    PASS  macros       15 of 15 items passed, 1620 s
    PASS  lvs          12 of 12 items passed, 1636 s
    PASS  parasitics   3 of 3 items passed, 1667 s
    PASS  electrical   28 of 28 items passed, 1668 s
    PASS  slack        57 of 57 items passed, 1671 s
    PASS  corners      15 of 15 items passed, 1672 s
    PASS  ir           2 of 2 items passed, 1750 s
    PASS  constrained  26 of 26 items passed, 1777 s
    PASS  clocks       24 of 24 items passed, 1777 s
    PASS  exceptions   3 of 3 items passed, 1777 s
    PASS  sdc          30 of 30 items passed, 1778 s
    PASS  gatesim      24 of 24 items passed, 1804 s
    PASS  mutants      2 of 2 items passed, 1887 s
    PASS  drc          3 of 3 items passed, 2083 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS adelaide_ibp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``adelaide_ibp_fast``::

    signoff 1.6d: adelaide_ibp_fast (block, ihp-sg13g2); logs in /var/cache/adelaide-ibp/clean11/signoff/adelaide_ibp_fast
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  frozen       3 of 3 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  antenna      1 of 1 items passed, 450 s
    PASS  placement    3 of 3 items passed, 567 s
    PASS  lvs          12 of 12 items passed, 746 s
    PASS  crossings    11 of 11 items passed, 820 s
    PASS  parasitics   3 of 3 items passed, 829 s
    PASS  electrical   28 of 28 items passed, 829 s
    PASS  corners      15 of 15 items passed, 831 s
    PASS  slack        57 of 57 items passed, 831 s
    PASS  grid         7 of 7 items passed, 845 s
    PASS  rtl          7 of 7 items passed, 927 s
    PASS  bench        16 of 16 items passed, 1126 s
    PASS  routing      6 of 6 items passed, 1280 s
    PASS  coverage     3 of 3 items passed, 1447 s
    PASS  power        4 of 4 items passed, 1493 s
    PASS  constrained  26 of 26 items passed, 1545 s
    PASS  exceptions   3 of 3 items passed, 1545 s
    PASS  clocks       24 of 24 items passed, 1545 s
    PASS  sdc          30 of 30 items passed, 1545 s
    PASS  ir           2 of 2 items passed, 1728 s
    PASS  macros       15 of 15 items passed, 1770 s
    PASS  gatesim      24 of 24 items passed, 1799 s
    PASS  mutants      2 of 2 items passed, 1867 s
    PASS  drc          3 of 3 items passed, 2138 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS adelaide_ibp_fast: 30 passed; not applicable: rebuilt, levels, faults, record

Figures of ``fast8``: setup slack +0.160 ns in ``func`` at slow (a
``u_bilinear`` path), hold +0.072 ns at fast, workload power 66.1 mW, static
IR drop 3.234 mV (0.27%), coverage lines 99.82% and branches 98.45%, 30 of
30 mutants and 18 of 20 control mutants (96 and 98 survive, as at the other
levels).

After the sign-off, ``make fast_path_report`` on ``fast8``'s parasitics:
the unwrapper loop from ``ch_pass`` into ``reference`` keeps 1.943 ns at
the slow corner, against the 0.7 ns that the grade keeps; the 2P 512x32
reads keep 0.191 ns or more.

The release runs and the hand-off views on this build are in
``runs/release14.rst``.
