Release runs of release 1.4
===========================

After the clean-checkout ``make signoff`` of commit f8551cc
(``runs/signoff11.rst``), in the same clone and build folder, with the same
empty home folder, each level was signed off with ``signoff run
signoff/LEVEL.toml --release -j 12`` in a folder of its own
(``build/signoff/release_LEVEL``), the grade first, from 01:10:13 to
01:59:46; then ``make handoff``, ``make eco_handoff`` and ``make
fast_handoff`` wrote the hand-off views, ending at 02:00:26. Nothing was
rebuilt: the three final DEFs kept their MD5 (3a9f55e49088...,
44472e9ea46d..., 43324bf91a25...). The release runs also compare the
figures with ``runs/signoff.csv`` as committed with ``signoff11``
(``record``). Notes are left out below.

``adelaide_ibp_fast``::

    signoff 1.6d: adelaide_ibp_fast (block, ihp-sg13g2); logs in /var/cache/adelaide-ibp/clean11/signoff/release_adelaide_ibp_fast
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  frozen       3 of 3 items passed, 172 s
    PASS  grid         7 of 7 items passed, 329 s
    PASS  placement    3 of 3 items passed, 359 s
    PASS  crossings    11 of 11 items passed, 359 s
    PASS  equiv        6 of 6 items passed, 360 s
    PASS  antenna      1 of 1 items passed, 387 s
    PASS  lvs          12 of 12 items passed, 581 s
    PASS  parasitics   3 of 3 items passed, 656 s
    PASS  electrical   28 of 28 items passed, 657 s
    PASS  corners      15 of 15 items passed, 658 s
    PASS  slack        57 of 57 items passed, 658 s
    PASS  routing      6 of 6 items passed, 717 s
    PASS  drc          3 of 3 items passed, 741 s
    PASS  bench        16 of 16 items passed, 772 s
    PASS  coverage     3 of 3 items passed, 777 s
    PASS  rtl          7 of 7 items passed, 792 s
    PASS  exceptions   3 of 3 items passed, 820 s
    PASS  clocks       24 of 24 items passed, 820 s
    PASS  constrained  26 of 26 items passed, 820 s
    PASS  sdc          30 of 30 items passed, 820 s
    PASS  macros       15 of 15 items passed, 871 s
    PASS  gatesim      24 of 24 items passed, 875 s
    PASS  mutants      2 of 2 items passed, 953 s
    PASS  power        4 of 4 items passed, 1049 s
    PASS  ir           2 of 2 items passed, 1181 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS adelaide_ibp_fast: 31 passed; not applicable: rebuilt, levels, faults

``adelaide_ibp``::

    signoff 1.6d: adelaide_ibp (block, ihp-sg13g2); logs in /var/cache/adelaide-ibp/clean11/signoff/release_adelaide_ibp
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  placement    3 of 3 items passed, 193 s
    PASS  grid         7 of 7 items passed, 212 s
    PASS  antenna      1 of 1 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  crossings    11 of 11 items passed, 270 s
    PASS  coverage     3 of 3 items passed, 273 s
    PASS  parasitics   3 of 3 items passed, 283 s
    PASS  electrical   28 of 28 items passed, 283 s
    PASS  corners      15 of 15 items passed, 284 s
    PASS  slack        57 of 57 items passed, 284 s
    PASS  bench        16 of 16 items passed, 310 s
    PASS  routing      6 of 6 items passed, 465 s
    PASS  macros       15 of 15 items passed, 534 s
    PASS  constrained  26 of 26 items passed, 547 s
    PASS  clocks       24 of 24 items passed, 547 s
    PASS  exceptions   3 of 3 items passed, 547 s
    PASS  sdc          30 of 30 items passed, 547 s
    PASS  rtl          7 of 7 items passed, 563 s
    PASS  power        4 of 4 items passed, 563 s
    PASS  gatesim      24 of 24 items passed, 608 s
    PASS  lvs          12 of 12 items passed, 644 s
    PASS  mutants      2 of 2 items passed, 668 s
    PASS  ir           2 of 2 items passed, 706 s
    PASS  drc          3 of 3 items passed, 740 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS adelaide_ibp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``adelaide_ibp_eco``::

    signoff 1.6d: adelaide_ibp_eco (block, ihp-sg13g2); logs in /var/cache/adelaide-ibp/clean11/signoff/release_adelaide_ibp_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  frozen       6 of 6 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 368 s
    PASS  placement    3 of 3 items passed, 369 s
    PASS  grid         7 of 7 items passed, 392 s
    PASS  electrical   28 of 28 items passed, 481 s
    PASS  parasitics   3 of 3 items passed, 482 s
    PASS  corners      15 of 15 items passed, 483 s
    PASS  slack        57 of 57 items passed, 484 s
    PASS  lvs          12 of 12 items passed, 629 s
    PASS  crossings    11 of 11 items passed, 756 s
    PASS  bench        16 of 16 items passed, 798 s
    PASS  routing      6 of 6 items passed, 807 s
    PASS  coverage     3 of 3 items passed, 818 s
    PASS  antenna      1 of 1 items passed, 841 s
    PASS  power        4 of 4 items passed, 859 s
    PASS  constrained  26 of 26 items passed, 887 s
    PASS  clocks       24 of 24 items passed, 887 s
    PASS  exceptions   3 of 3 items passed, 887 s
    PASS  sdc          30 of 30 items passed, 888 s
    PASS  macros       15 of 15 items passed, 928 s
    PASS  gatesim      24 of 24 items passed, 971 s
    PASS  rtl          7 of 7 items passed, 978 s
    PASS  drc          3 of 3 items passed, 998 s
    PASS  ir           2 of 2 items passed, 1019 s
    PASS  mutants      2 of 2 items passed, 1036 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS adelaide_ibp_eco: 31 passed; not applicable: rebuilt, levels, faults

Hand-off views
--------------

Each level's Liberty and SPEF were written in a session of their own for
each corner, and read back; the clock-to-output of ``snd_valid`` falls from
slow to fast in each:

.. code-block:: text

   adelaide_ibp
   corner    lib bytes   spef bytes  snd_valid max  snd_valid min
   slow         748319     73718820          2.785          2.638
   typ          751892     73718813          1.798          1.680
   fast         764017     73718808          1.222          1.147
   abstract: 238 signal pins, 875536 bytes

   adelaide_ibp_eco
   slow         748062     73799011          2.757          2.613
   typ          751047     73799005          1.780          1.667
   fast         764158     73798998          1.211          1.138
   abstract: 238 signal pins, 873756 bytes

   adelaide_ibp_fast
   slow         741415     77722140          2.171          2.084
   typ          758439     77722134          1.420          1.355
   fast         771889     77722137          0.986          0.941
   abstract: 238 signal pins, 937253 bytes
