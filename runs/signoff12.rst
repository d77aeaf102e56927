Clean-checkout sign-off of release 1.5
======================================

Runs ``signoff12`` (level ``adelaide_ibp``), ``eco8`` (level
``adelaide_ibp_eco``) and ``fast13`` (level ``adelaide_ibp_fast``) are one
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 030ff25,
with ``build`` a new empty link to a folder under ``/var/cache`` and
``HOME`` an empty folder, at the pinned thread counts (8 for the layout
stages, ``-j 8`` for the sign-off). The make started at 03:32:57 and ended
at 05:27:38. The ``--record`` runs renewed ``runs/signoff.csv``, which is
committed with this record. ``signoff/pending`` is empty at that commit.

Layouts
-------

The base's final DEF is byte-identical to release 1.3's and 1.4's (MD5
3a9f55e49088...), and so is the respin's (44472e9ea46d...). The grade's
final DEF is byte-identical to that of run ``fast12`` (MD5
f42051044b34...). All three routed netlists were proved equivalent to
their RTL (``Verdict: EQUIVALENT (exit 0)``), the grade's to the respin's
RTL.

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

The grade's own checks (``make fast_checks``) passed:

.. code-block:: text

   utilization 54.26 %
   clk      slow   5975 sinks  insertion  1.633 ns  skew  0.517 ns  (u_seg_upper_odd.u_sram/A_CLK to spare_g051_clk_flop_0/CLK)
   clk      slow   5943 register sinks  spread  0.126 ns
   clk      typ    5943 register sinks  spread  0.107 ns
   clk      fast   5943 register sinks  spread  0.108 ns
   u_seg_lower_odd.u_sram       slow  early by  0.434 ns against its 32 capture registers
   u_seg_lower_even.u_sram      slow  read path slack  0.242 ns to u_reader.rd_lower_even_data[19]$_DFF_P_/D
   stream port registers: 198 port and corner pairs, 0 later than in build/adelaide_ibp/reports/clock_ports.rpt, latest difference -0.041 ns
   clock check: passed
   spare cells 2038 of 57907 placed cells, 3.52 %
   core points 138180 on a 5 um grid, worst at (249.8, 163.8) um, 143.4 um from spare_g058_clk_flop_1
   spare reach check: passed
   scan shift: 8 passed, 0 failed
   reset check: 8 passed, 0 failed      (RTL, then the routed netlist)
   reset check: 8 passed, 0 failed

The scan chains are 7 of 849 ``clk`` flops and 1 of 316 ``apb_pclk``
flops. ``make fast_path_report`` on ``fast13``'s parasitics:

.. code-block:: text

   unwrapper loop ch_pass to reference  func  slow_1p08V_125C  u_coherence.ch_pass$_DFF_P_/Q  u_unwrap.reference[30]$_DFF_P_/D  1.6247  met
   path report: 4 unwrapper loop paths at least 0.7 ns

Results
-------

``adelaide_ibp`` and ``adelaide_ibp_eco`` repeat ``signoff11`` and
``eco7`` on the same layouts::

    SIGNOFF PASS adelaide_ibp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS adelaide_ibp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``adelaide_ibp_fast`` (notes left out)::

    signoff 1.6d: adelaide_ibp_fast (block, ihp-sg13g2); logs in /var/cache/adelaide-ibp/clean12/signoff/adelaide_ibp_fast
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  frozen       3 of 3 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 320 s
    PASS  antenna      1 of 1 items passed, 345 s
    PASS  placement    3 of 3 items passed, 407 s
    PASS  rtl          7 of 7 items passed, 778 s
    PASS  routing      6 of 6 items passed, 792 s
    PASS  lvs          12 of 12 items passed, 822 s
    PASS  power        4 of 4 items passed, 902 s
    PASS  crossings    11 of 11 items passed, 1082 s
    PASS  parasitics   3 of 3 items passed, 1117 s
    PASS  electrical   28 of 28 items passed, 1118 s
    PASS  slack        57 of 57 items passed, 1120 s
    PASS  corners      15 of 15 items passed, 1120 s
    PASS  coverage     3 of 3 items passed, 1361 s
    PASS  bench        16 of 16 items passed, 1365 s
    PASS  grid         7 of 7 items passed, 1383 s
    PASS  clocks       24 of 24 items passed, 1402 s
    PASS  constrained  26 of 26 items passed, 1402 s
    PASS  exceptions   3 of 3 items passed, 1402 s
    PASS  sdc          30 of 30 items passed, 1402 s
    PASS  ir           2 of 2 items passed, 1492 s
    PASS  macros       15 of 15 items passed, 1624 s
    PASS  gatesim      24 of 24 items passed, 1693 s
    PASS  mutants      2 of 2 items passed, 1776 s
    PASS  drc          3 of 3 items passed, 2182 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS adelaide_ibp_fast: 30 passed; not applicable: rebuilt, levels, faults, record

The grade's goals and main figures, from its ``report.json``:

.. code-block:: text

   goals power_mw 57.125 (at most 62)
   goals cell_area_um2 8.7446e+05 (at most 9e+05)
   setup/func/slow_1p08V_125C 0.15253 ns (at least 0), u_bilinear.frac_row3[2]$_DFF_P_/Q to u_bilinear.bl_depth[15]$_DFF_P_/D
   output_setup/func/slow_1p08V_125C 0.78322 ns (at least 0), u_ingest.smp_ready$_DFF_PP0_/Q to smp_ready
   hold/func/fast_1p32V_m40C 0.066667 ns (at least 0), u_xmul.xm_cross_q[15]$_DFF_P_/Q to u_window.term_cross_q[15]$_DFF_P_/D
   ir drop/VDD 0.26867 % (at most 3), 3.22 mV at _063813_ (2344.22, 1119.05)
   coverage lines 99.814 %, branches 98.468 %; mutants 30 of 30, control 18 of 20

Mutants 96 and 98 survive at the grade as at the other levels; the bench is
locked, so no better test was added.
