Release runs of release 1.5
===========================

After the clean-checkout ``make signoff`` of commit 030ff25
(``runs/signoff12.rst``), in the same clone and build folder, with the same
empty home folder, each level was signed off with ``signoff run
signoff/LEVEL.toml --release -j 12`` in a folder of its own
(``build/signoff/release_LEVEL``), the grade first, from 05:33:23 to
06:18:35; then ``make handoff``, ``make eco_handoff`` and ``make
fast_handoff`` wrote the hand-off views, ending at 06:19:08. Nothing was
rebuilt: the three final DEFs kept their MD5 (3a9f55e49088...,
44472e9ea46d..., f42051044b34...). The release runs also compare the
figures with ``runs/signoff.csv`` as renewed by ``signoff12``
(``record``). Notes are left out below.

``adelaide_ibp_fast``::

    signoff 1.6d: adelaide_ibp_fast (block, ihp-sg13g2); logs in /var/cache/adelaide-ibp/clean12/signoff/release_adelaide_ibp_fast
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  frozen       3 of 3 items passed, 155 s
    PASS  antenna      1 of 1 items passed, 336 s
    PASS  equiv        6 of 6 items passed, 358 s
    PASS  grid         7 of 7 items passed, 380 s
    PASS  routing      6 of 6 items passed, 473 s
    PASS  placement    3 of 3 items passed, 475 s
    PASS  crossings    11 of 11 items passed, 500 s
    PASS  parasitics   3 of 3 items passed, 544 s
    PASS  electrical   28 of 28 items passed, 544 s
    PASS  slack        57 of 57 items passed, 548 s
    PASS  corners      15 of 15 items passed, 548 s
    PASS  lvs          12 of 12 items passed, 558 s
    PASS  bench        16 of 16 items passed, 573 s
    PASS  drc          3 of 3 items passed, 719 s
    PASS  constrained  26 of 26 items passed, 770 s
    PASS  clocks       24 of 24 items passed, 770 s
    PASS  exceptions   3 of 3 items passed, 770 s
    PASS  sdc          30 of 30 items passed, 770 s
    PASS  macros       15 of 15 items passed, 817 s
    PASS  coverage     3 of 3 items passed, 818 s
    PASS  rtl          7 of 7 items passed, 850 s
    PASS  gatesim      24 of 24 items passed, 927 s
    PASS  power        4 of 4 items passed, 933 s
    PASS  mutants      2 of 2 items passed, 961 s
    PASS  ir           2 of 2 items passed, 1086 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS adelaide_ibp_fast: 31 passed; not applicable: rebuilt, levels, faults

``adelaide_ibp``::

    signoff 1.6d: adelaide_ibp (block, ihp-sg13g2); logs in /var/cache/adelaide-ibp/clean12/signoff/release_adelaide_ibp
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  placement    3 of 3 items passed, 192 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  grid         7 of 7 items passed, 224 s
    PASS  crossings    11 of 11 items passed, 260 s
    PASS  antenna      1 of 1 items passed, 262 s
    PASS  parasitics   3 of 3 items passed, 278 s
    PASS  electrical   28 of 28 items passed, 279 s
    PASS  corners      15 of 15 items passed, 279 s
    PASS  slack        57 of 57 items passed, 280 s
    PASS  routing      6 of 6 items passed, 313 s
    PASS  bench        16 of 16 items passed, 313 s
    PASS  macros       15 of 15 items passed, 448 s
    PASS  coverage     3 of 3 items passed, 449 s
    PASS  lvs          12 of 12 items passed, 466 s
    PASS  power        4 of 4 items passed, 499 s
    PASS  constrained  26 of 26 items passed, 527 s
    PASS  clocks       24 of 24 items passed, 527 s
    PASS  exceptions   3 of 3 items passed, 527 s
    PASS  sdc          30 of 30 items passed, 527 s
    PASS  drc          3 of 3 items passed, 587 s
    PASS  mutants      2 of 2 items passed, 595 s
    PASS  ir           2 of 2 items passed, 641 s
    PASS  gatesim      24 of 24 items passed, 643 s
    PASS  rtl          7 of 7 items passed, 671 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS adelaide_ibp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``adelaide_ibp_eco``::

    signoff 1.6d: adelaide_ibp_eco (block, ihp-sg13g2); logs in /var/cache/adelaide-ibp/clean12/signoff/release_adelaide_ibp_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  frozen       6 of 6 items passed, 148 s
    PASS  placement    3 of 3 items passed, 325 s
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  grid         7 of 7 items passed, 341 s
    PASS  antenna      1 of 1 items passed, 386 s
    PASS  routing      6 of 6 items passed, 418 s
    PASS  lvs          12 of 12 items passed, 529 s
    PASS  bench        16 of 16 items passed, 666 s
    PASS  crossings    11 of 11 items passed, 690 s
    PASS  parasitics   3 of 3 items passed, 716 s
    PASS  electrical   28 of 28 items passed, 717 s
    PASS  corners      15 of 15 items passed, 717 s
    PASS  slack        57 of 57 items passed, 717 s
    PASS  coverage     3 of 3 items passed, 718 s
    PASS  power        4 of 4 items passed, 724 s
    PASS  constrained  26 of 26 items passed, 790 s
    PASS  clocks       24 of 24 items passed, 790 s
    PASS  exceptions   3 of 3 items passed, 790 s
    PASS  sdc          30 of 30 items passed, 791 s
    PASS  macros       15 of 15 items passed, 809 s
    PASS  gatesim      24 of 24 items passed, 829 s
    PASS  drc          3 of 3 items passed, 882 s
    PASS  mutants      2 of 2 items passed, 883 s
    PASS  ir           2 of 2 items passed, 912 s
    PASS  rtl          7 of 7 items passed, 933 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS adelaide_ibp_eco: 31 passed; not applicable: rebuilt, levels, faults

Hand-off views
--------------

Each level's Liberty and SPEF were written in a session of their own for
each corner, and read back; the clock-to-output of ``snd_valid`` falls from
slow to fast in each. The base's and the respin's views are those of
release 1.4.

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
   slow         759882     76333917          2.185          2.107
   typ          769673     76333913          1.425          1.366
   fast         766510     76333912          0.986          0.944
   abstract: 238 signal pins, 916262 bytes

The grade's spare list (``make fast_spare_list``, written in the
``make signoff`` of ``signoff12``) lists its 2,038 spare cells, none in
use.
