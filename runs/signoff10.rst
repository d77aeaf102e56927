Clean-checkout sign-off of release 1.4
======================================

Runs ``signoff10`` (level ``adelaide_ibp``), ``eco6`` (level
``adelaide_ibp_eco``) and ``fast6`` (level ``adelaide_ibp_fast``) are one
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit e0eefd0,
with ``build`` a new empty link to a folder under ``/var/cache`` and
``HOME`` an empty folder, at the pinned thread counts (8 for the layout
stages, ``-j 8`` for the sign-off). The make started at 19:24:24 and ended
at 21:30:27. The ``--record`` runs renewed ``runs/signoff.csv``, which is
committed with this record.

Layouts
-------

The base's final DEF is byte-identical to release 1.3's (MD5
3a9f55e49088...), and so is the respin's (44472e9ea46d...). The grade's
final DEF equals that of run ``fast5`` in the working checkout (MD5
298d5d058531...). All three routed netlists were proved equivalent to their
RTL (``Verdict: EQUIVALENT (exit 0)``).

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

The grade's own checks ran with its clock check as a listed miss:

.. code-block:: text

   clk      slow   6980 register sinks  spread  0.290 ns
   grade clock check: failed, a listed miss (README, Speed grade)

Results
-------

``adelaide_ibp`` (notes left out)::

    signoff 1.6d: adelaide_ibp (block, ihp-sg13g2); logs in /var/cache/adelaide-ibp/clean10/signoff/adelaide_ibp
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  placement    3 of 3 items passed, 188 s
    PASS  crossings    11 of 11 items passed, 242 s
    PASS  grid         7 of 7 items passed, 262 s
    PASS  parasitics   3 of 3 items passed, 360 s
    PASS  electrical   28 of 28 items passed, 361 s
    PASS  slack        57 of 57 items passed, 362 s
    PASS  corners      15 of 15 items passed, 362 s
    PASS  antenna      1 of 1 items passed, 385 s
    PASS  routing      6 of 6 items passed, 488 s
    PASS  lvs          12 of 12 items passed, 545 s
    PASS  coverage     3 of 3 items passed, 703 s
    PASS  constrained  26 of 26 items passed, 784 s
    PASS  clocks       24 of 24 items passed, 784 s
    PASS  exceptions   3 of 3 items passed, 784 s
    PASS  sdc          30 of 30 items passed, 785 s
    PASS  rtl          7 of 7 items passed, 867 s
    PASS  bench        16 of 16 items passed, 900 s
    PASS  power        4 of 4 items passed, 929 s
    PASS  macros       15 of 15 items passed, 1186 s
    PASS  ir           2 of 2 items passed, 1261 s
    PASS  gatesim      24 of 24 items passed, 1312 s
    PASS  mutants      2 of 2 items passed, 1416 s
    PASS  drc          3 of 3 items passed, 1768 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS adelaide_ibp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``adelaide_ibp_eco``::

    signoff 1.6d: adelaide_ibp_eco (block, ihp-sg13g2); logs in /var/cache/adelaide-ibp/clean10/signoff/adelaide_ibp_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  frozen       6 of 6 items passed, 188 s
    PASS  antenna      1 of 1 items passed, 418 s
    PASS  equiv        6 of 6 items passed, 760 s
    PASS  grid         7 of 7 items passed, 1060 s
    PASS  placement    3 of 3 items passed, 1066 s
    PASS  lvs          12 of 12 items passed, 1113 s
    PASS  bench        16 of 16 items passed, 1207 s
    PASS  coverage     3 of 3 items passed, 1210 s
    PASS  crossings    11 of 11 items passed, 1226 s
    PASS  routing      6 of 6 items passed, 1289 s
    PASS  rtl          7 of 7 items passed, 1530 s
    PASS  macros       15 of 15 items passed, 1611 s
    PASS  power        4 of 4 items passed, 1661 s
    PASS  parasitics   3 of 3 items passed, 1666 s
    PASS  electrical   28 of 28 items passed, 1667 s
    PASS  slack        57 of 57 items passed, 1669 s
    PASS  corners      15 of 15 items passed, 1669 s
    PASS  constrained  26 of 26 items passed, 1812 s
    PASS  clocks       24 of 24 items passed, 1812 s
    PASS  exceptions   3 of 3 items passed, 1812 s
    PASS  sdc          30 of 30 items passed, 1813 s
    PASS  gatesim      24 of 24 items passed, 1855 s
    PASS  ir           2 of 2 items passed, 1881 s
    PASS  mutants      2 of 2 items passed, 1939 s
    PASS  drc          3 of 3 items passed, 2257 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS adelaide_ibp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``adelaide_ibp_fast``::

    signoff 1.6d: adelaide_ibp_fast (block, ihp-sg13g2); logs in /var/cache/adelaide-ibp/clean10/signoff/adelaide_ibp_fast
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  frozen       3 of 3 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 366 s
    PASS  crossings    11 of 11 items passed, 400 s
    PASS  lvs          12 of 12 items passed, 712 s
    PASS  grid         7 of 7 items passed, 785 s
    PASS  placement    3 of 3 items passed, 790 s
    PASS  routing      6 of 6 items passed, 883 s
    PASS  antenna      1 of 1 items passed, 972 s
    PASS  parasitics   3 of 3 items passed, 1330 s
    PASS  electrical   28 of 28 items passed, 1330 s
    PASS  corners      15 of 15 items passed, 1333 s
    PASS  slack        57 of 57 items passed, 1333 s
    PASS  rtl          7 of 7 items passed, 1572 s
    PASS  constrained  26 of 26 items passed, 1585 s
    PASS  exceptions   3 of 3 items passed, 1586 s
    PASS  clocks       24 of 24 items passed, 1586 s
    PASS  sdc          30 of 30 items passed, 1586 s
    PASS  bench        16 of 16 items passed, 1712 s
    PASS  power        4 of 4 items passed, 1771 s
    PASS  macros       15 of 15 items passed, 1816 s
    PASS  coverage     3 of 3 items passed, 1824 s
    PASS  ir           2 of 2 items passed, 1975 s
    PASS  gatesim      24 of 24 items passed, 2032 s
    PASS  mutants      2 of 2 items passed, 2093 s
    PASS  drc          3 of 3 items passed, 2395 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS adelaide_ibp_fast: 30 passed; not applicable: rebuilt, levels, faults, record

After the sign-off, ``make fast_path_report`` on ``fast6``'s parasitics:
the unwrapper loop from ``ch_pass`` into ``reference`` keeps 1.557 ns at
the slow corner, against the 0.7 ns that the grade keeps.

Not run on this build: ``signoff run --release`` of each level, and the
hand-off views (``make handoff``, ``make eco_handoff``, ``make
fast_handoff``); the grade's views of run ``fast5`` come from the same
layout in the working checkout.
