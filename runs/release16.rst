Release runs of release 1.6
===========================

After the clean-checkout ``make signoff`` of commit e3992cb
(``runs/signoff13.rst``), in the same clone and build folder, with the same
empty home folder, each level was signed off with ``signoff run
signoff/LEVEL.toml --release -j 14`` in a folder of its own
(``build/signoff/release_LEVEL``), the derivative first, from 12:07:28 to
13:08:50; then ``make handoff``, ``make eco_handoff``, ``make fast_handoff``
and ``make compact_handoff`` wrote the hand-off views, ending at
13:09:38. Nothing was rebuilt: the four final DEFs kept their MD5
(3a9f55e49088..., 44472e9ea46d..., f42051044b34..., 25859243331a...). The
release runs also compare the figures with ``runs/signoff.csv`` as renewed
by ``signoff13`` (``record``). Notes are left out below.

``adelaide_ibp_compact``::

    signoff 1.6d: adelaide_ibp_compact (block, ihp-sg13g2); logs in /var/cache/adelaide-ibp/clean13/signoff/release_adelaide_ibp_compact
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 14 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  electrical   28 of 28 items passed, 442 s
    PASS  parasitics   3 of 3 items passed, 442 s
    PASS  corners      15 of 15 items passed, 443 s
    PASS  slack        57 of 57 items passed, 443 s
    PASS  crossings    11 of 11 items passed, 503 s
    PASS  lvs          12 of 12 items passed, 559 s
    PASS  routing      6 of 6 items passed, 616 s
    PASS  coverage     3 of 3 items passed, 617 s
    PASS  drc          3 of 3 items passed, 651 s
    PASS  bench        16 of 16 items passed, 652 s
    PASS  macros       15 of 15 items passed, 653 s
    PASS  exceptions   3 of 3 items passed, 705 s
    PASS  constrained  26 of 26 items passed, 706 s
    PASS  clocks       24 of 24 items passed, 706 s
    PASS  sdc          30 of 30 items passed, 706 s
    PASS  rtl          7 of 7 items passed, 810 s
    PASS  gatesim      24 of 24 items passed, 815 s
    PASS  mutants      2 of 2 items passed, 849 s
    PASS  power        4 of 4 items passed, 973 s
    PASS  ir           2 of 2 items passed, 1102 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS adelaide_ibp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The released levels::

    SIGNOFF PASS adelaide_ibp_fast: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS adelaide_ibp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS adelaide_ibp_eco: 31 passed; not applicable: rebuilt, levels, faults

Each ended in 10 to 18 minutes: the derivative at 12:25:55, the grade at
12:42:09, the base at 12:52:35 and the respin at 13:08:50.
