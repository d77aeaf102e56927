Release 1.7: clean-checkout sign-off
====================================

Run
---

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` in a fresh
clone of commit f392bf9, with ``build`` a link to a new empty folder under
``/var/cache`` and ``HOME`` a new empty folder. It ran from 04:17:05 to
06:23:55 (2 h 6 min 50 s) and ended with exit status 0: ``make
bench_periods``, the four layouts from the sources to GDS (the respin in
metal from the new base), every own check of the make, the whole sign-off
of each level one after the other, and the grade's and the derivative's
loop reports. Runs ``signoff16``, ``eco12``, ``fast20`` and ``compact11``
are its four sign-off runs. ``signoff/pending`` has no row.

CI's script (``.ci/run``) ran beside it on another fresh clone of f392bf9
with an empty home folder, at the lowest priority, and passed in 1,871 s.

Results
-------

The four sign-off runs of the make::

    SIGNOFF PASS adelaide_ibp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS adelaide_ibp_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS adelaide_ibp_fast: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS adelaide_ibp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``adelaide_ibp`` (``signoff16``; notes left out)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  placement    3 of 3 items passed, 254 s
    PASS  electrical   28 of 28 items passed, 437 s
    PASS  slack        57 of 57 items passed, 442 s
    PASS  crossings    11 of 11 items passed, 460 s
    PASS  routing      6 of 6 items passed, 462 s
    PASS  bench        16 of 16 items passed, 616 s
    PASS  lvs          12 of 12 items passed, 626 s
    PASS  power        4 of 4 items passed, 748 s
    PASS  gatesim      24 of 24 items passed, 802 s
    PASS  mutants      2 of 2 items passed, 853 s
    PASS  ir           2 of 2 items passed, 950 s
    PASS  drc          3 of 3 items passed, 1797 s
    PASS  goals        4 of 4 items passed, 0 s

The grade's goals (``fast20``)::

    die_area_um2/min pass 3.4737e+06 (at least 3.473e+06)
    die_area_um2/max pass 3.4737e+06 (at most 3.4744e+06)
    power_mw pass 56.84 (at most 62)
    cell_area_um2 pass 8.7469e+05 (at most 9e+05)

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff16``
     - ``eco12``
     - ``fast20``
     - ``compact11``
   * - setup at slow / hold at fast
     - +0.715 / +0.074 ns
     - +0.715 / +0.074 ns
     - +0.137 / +0.070 ns at 7.400 ns
     - +0.822 / +0.072 ns
   * - power: clock / registers / logic / macros, total
     - 14.30 / 30.20 / 2.35 / 4.43, 51.28 mW
     - 14.31 / 30.20 / 2.35 / 4.43, 51.28 mW
     - 15.09 / 34.50 / 2.56 / 4.69, 56.84 mW
     - 11.94 / 29.95 / 2.35 / 4.43, 48.67 mW
   * - static drop, worst rail
     - 1.17 mV, 0.098% (VSS)
     - 1.17 mV, 0.098% (VSS)
     - 1.67 mV, 0.139%
     - 1.30 mV, 0.108% (VDD)
   * - die; routed utilization
     - 3,473,687 um2; 53.87%
     - the base's
     - 3,473,687 um2; 54.27%
     - 2,670,739 um2; 69.69%
   * - standard-cell area; placed cells
     - 861,063 um2; 55,397
     - 861,063 um2; 55,397
     - 874,690 um2; 57,749
     - 848,753 um2; 54,748
   * - coverage, lines / branches; mutants
     - 99.81 / 98.45%; 30/30, 18/20
     - 99.81 / 98.47%; 30/30, 18/20
     - 99.81 / 98.47%; 30/30, 18/20
     - 99.81 / 98.47%; 30/30, 18/20

Mutants 96 and 98 survive at every level (control mutants 18 of 20). The
respin's frozen check finds 0 cells added, moved, removed or resized.

Own checks of the make
----------------------

* ``make bench_periods``: base 36 of 36 and respin 36 of 36 runs at 7.400,
  8.510 and 9.500 ns and grade 12 of 12 at 7.400 ns in Verilator; 24, 24
  and 12 of those in the team's simulator, every one printing alike.
* Equivalence of the base's, the respin's (against the patched RTL), the
  grade's and the derivative's final netlists: ``Verdict: EQUIVALENT``,
  four times.
* ``make gds_compare``: ``layers 33, wiring layers changed 8, layers below
  Metal1 changed 0: gds comparison passed``.
* Floorplan check, clock check, spare check, scan shift (8 passed, 0
  failed) and four-state reset (8 passed, 0 failed, RTL and netlist) at
  each level; the derivative's landing points are 199 VDD and 169 VSS.
* Loop reports on the sign-off parasitics: the grade's four unwrapper loop
  paths at least 0.7 ns (worst 1.628 ns, reference to reference), the
  derivative's at least 1.5 ns (worst 2.381 ns, from ``ch_pass``).

Against the working-build runs
------------------------------

The four final DEFs have the MD5 sums of runs ``signoff15``, ``eco11``,
``fast19`` and ``compact10`` (``runs/signoff14.rst``): base
3ba95d8272b8..., respin b651f3963aa9..., grade 0c80d1c3caa8..., derivative
249c1c9b4059.... The GDS files differ in their bytes; ``checks/gds_compare.py``,
run after the make on each level's two GDS files, prints ``layers 33,
wiring layers changed 0, layers below Metal1 changed 0`` for every level. The
base's layout picture is byte for byte ``images/signoff15_layout.png``. The
``runs/signoff.csv`` that ``--record`` wrote in the clone is the committed
file, byte for byte, and every figure above is the working-build runs'. So
the figures taken on those layouts in the working build, the hand-off
views' included, hold for the layouts signed off here.

Not run here: ``signoff run --release`` of any level, and the hand-off
targets (``make handoff`` and its kin), which ``make signoff`` does not
run.
