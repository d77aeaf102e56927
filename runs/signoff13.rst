Clean-checkout sign-off of release 1.6
======================================

Runs ``signoff13`` (level ``adelaide_ibp``), ``eco9``
(``adelaide_ibp_eco``), ``fast14`` (``adelaide_ibp_fast``) and ``compact9``
(``adelaide_ibp_compact``) are one ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=14`` in a fresh clone of commit e3992cb, with ``build`` a new
empty link to a folder under ``/var/cache`` and ``HOME`` an empty folder,
at the pinned thread counts (8 for the layout stages, ``-j 14`` for the
sign-off). The make started at 10:06:20 and ended at 12:07:23. The
``--record`` runs renewed ``runs/signoff.csv``, which is committed with
this record; it now holds a row for each of the four levels.
``signoff/pending`` is empty at that commit. For the last part of the
make, from 11:09, the CI run of ``runs/release16.rst`` ran beside it at the
lowest priority.

Layouts
-------

The base's, the respin's and the grade's final DEF are byte for byte
release 1.5's (MD5 3a9f55e49088..., 44472e9ea46d..., f42051044b34...). The
derivative's final DEF is byte for byte that of run ``compact7`` (MD5
25859243331a...). All four routed netlists were proved equivalent to their
RTL (``Verdict: EQUIVALENT (exit 0)``), the grade's and the derivative's to
the respin's RTL. ``make compact_power_sources_check`` found the committed
landing points equal to those of the layout (199 VDD and 169 VSS points).

``make bench_periods`` passed:

.. code-block:: text

   base: 36 of 36 runs passed
   eco: 36 of 36 runs passed
   fast: 12 of 12 runs passed
   base-simulator: 24 of 24 runs passed
   eco-simulator: 24 of 24 runs passed
   fast-simulator: 12 of 12 runs passed

The derivative's own checks (``make compact_checks``) passed:

.. code-block:: text

   core aspect 1.6000
   utilization 69.78 %
   channel u_seg_upper_even.u_sram / u_seg_upper_odd.u_sram      82.6 um
   channel u_window.u_delay_cross.u_sram / u_window.u_delay_power.u_sram   101.2 um
   channel u_ray_table.u_bank0.u_sram / u_ray_table.u_bank1.u_sram    81.6 um
   pin order on the west edge as in build/adelaide_ibp/2_floorplan.def (70 pins)
   pin order on the east edge as in build/adelaide_ibp/2_floorplan.def (67 pins)
   pin order on the south edge as in build/adelaide_ibp/2_floorplan.def (18 pins)
   pin order on the north edge as in build/adelaide_ibp/2_floorplan.def (83 pins)
   floorplan check: passed
   clk      slow   5921 sinks  insertion  1.793 ns  skew  0.362 ns  (u_ray_table.u_bank2.u_sram/A_CLK to spare_g053_clk_flop_1/CLK)
   apb_pclk slow    314 sinks  insertion  0.433 ns  skew  0.014 ns
   clock check: passed
   spare cells 1739 of 54941 placed cells, 3.17 %
   core points 106296 on a 5 um grid, worst at (159.8, 158.8) um, 141.3 um from spare_g057_clk_flop_0
   spare reach check: passed
   traced 6203 flops in 8 chains, longest 842
   scan shift: 8 passed, 0 failed
   reset check: 8 passed, 0 failed      (the respin's RTL, then the routed netlist)
   reset check: 8 passed, 0 failed

The grade's own checks (``make fast_checks``) passed with the figures of
``runs/signoff12.rst``.

Results
-------

The four runs::

    SIGNOFF PASS adelaide_ibp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS adelaide_ibp_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS adelaide_ibp_fast: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS adelaide_ibp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The base, the respin and the grade repeat ``signoff12``, ``eco8`` and
``fast13`` on the same layouts (setup +0.772, +0.772 and +0.153 ns; hold
+0.078, +0.078 and +0.067 ns; 50.95, 50.95 and 57.12 mW).

``adelaide_ibp_compact`` (notes left out)::

    signoff 1.6d: adelaide_ibp_compact (block, ihp-sg13g2); logs in /var/cache/adelaide-ibp/clean13/signoff/adelaide_ibp_compact
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 16 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  crossings    11 of 11 items passed, 409 s
    PASS  electrical   28 of 28 items passed, 431 s
    PASS  parasitics   3 of 3 items passed, 433 s
    PASS  corners      15 of 15 items passed, 433 s
    PASS  slack        57 of 57 items passed, 433 s
    PASS  lvs          12 of 12 items passed, 479 s
    PASS  grid         7 of 7 items passed, 483 s
    PASS  rtl          7 of 7 items passed, 521 s
    PASS  routing      6 of 6 items passed, 537 s
    PASS  coverage     3 of 3 items passed, 541 s
    PASS  bench        16 of 16 items passed, 624 s
    PASS  power        4 of 4 items passed, 679 s
    PASS  macros       15 of 15 items passed, 694 s
    PASS  exceptions   3 of 3 items passed, 712 s
    PASS  constrained  26 of 26 items passed, 713 s
    PASS  clocks       24 of 24 items passed, 713 s
    PASS  sdc          30 of 30 items passed, 713 s
    PASS  mutants      2 of 2 items passed, 808 s
    PASS  ir           2 of 2 items passed, 808 s
    PASS  gatesim      24 of 24 items passed, 992 s
    PASS  drc          3 of 3 items passed, 1414 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS adelaide_ibp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures, as written to ``runs/signoff.csv``:

.. code-block:: text

   die_area_um2=2.6707e+06 core_area_um2=2.6428e+06 cell_area_um2=851091 power_mw=49.832
   setup_slack_ns=0.715135 hold_slack_ns=0.061991 synth_cells=44941
   timed_endpoints=40771 exceptions=14 excepted_endpoints=5320
   bench_segment_gap_cycles=1 bench_sample_stall_cycles=0

The static drop is 2.21 mV on VSS and 1.58 mV on VDD (0.18% and 0.13%),
the power by group 13.09 mW clock, 29.90 mW registers, 2.41 mW logic and
4.43 mW macros. The gate-level runs (``gatesim``, 24 items) ran the twelve
bench runs on both of its netlists, the synthesized and the routed one.
Coverage and mutants are the respin's: lines 99.81%, branches 98.47%,
30 of 30 and 18 of 20 mutants, 96 and 98 surviving.

``make compact_path_report`` on ``compact9``'s parasitics:

.. code-block:: text

   worst setup                                func  slow_1p08V_125C  u_coherence.scale[2]$_DFF_P_/Q  u_coherence.scaled_low_3[39]$_DFF_P_/D  0.7145  met
   out of RM_IHPSG13_2P_512x32_c2_bm_bist     func  slow_1p08V_125C  u_seg_lower_even.u_sram/B_DOUT[25]  u_reader.rd_lower_even_data[25]$_DFF_P_/D  0.9984  met
   unwrapper loop ch_pass to reference        func  slow_1p08V_125C  u_coherence.ch_pass$_DFF_P_/Q  u_unwrap.reference[27]$_DFF_P_/D  2.3530  met
   path report: 4 unwrapper loop paths at least 1.5 ns

``make fast_path_report`` on ``fast14``'s parasitics: 4 unwrapper loop
paths at least 0.7 ns, as in ``fast13``.
