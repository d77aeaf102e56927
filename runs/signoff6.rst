Clean-checkout sign-off on the kit's cell library: the base
===========================================================

Runs ``signoff6`` (level ``adelaide_ibp``) and ``eco2`` (level
``adelaide_ibp_eco``, :doc:`eco2`) are one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 83cc4a3, with ``build`` a
new empty link to a folder under ``/var/cache`` and ``HOME`` an empty folder,
at the pinned thread counts (8 for the layout stages, ``-j 8`` for the
sign-off). The make started at 14:38:11. The ``--record`` runs renewed
``runs/signoff.csv``, which is committed with this record.

.. image:: images/route3.png
   :width: 480

The base's layout, as in ``route3``: the final DEF of this run is the same
file.

What changed from signoff5
--------------------------

Until release 1.0 the sign-off timed with the flow scripts' platform copy of
the standard-cell Liberty (revision 0.1.3), while the flow closed timing and
wrote the hand-off views with the kit's revision 0.1.4. Both sign-off
configurations now include ``signoff/corners.toml``, whose ``[[corner]]``
entries for slow, typical and fast name the kit's standard-cell Liberty and
the three SRAM kinds' views, the same files as ``FLOW_LIBS_SLOW``,
``FLOW_LIBS_TYP`` and ``FLOW_LIBS_FAST``. The timer's scripts of the run show
them, for example ``timing/func/slow_1p08V_125C/sta.tcl``::

    set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
        "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" ...

The SRAM views are read twice, once from the corner's list and once as the
kit's macro views, and the timer warns that each library already exists
(``STA-1140``); both reads are of the same file.

The design, constraints and flow are those of release 1.0, and the base's
final DEF is byte-identical to that of ``signoff5`` and ``route3`` (MD5
3a9f55e4...). Only the timing figures moved, all toward the flow's own.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff5`` (revision 0.1.3)
     - ``signoff6`` (kit, revision 0.1.4)
   * - worst ``func`` setup, slow
     - +1.0251 ns
     - +0.7722 ns, ``u_cordic.y_pipe[45]`` to ``u_cordic.x_pipe[68]``
   * - worst hold, fast
     - +0.0984 ns
     - +0.0781 ns, ``u_window.term_power_l[11]`` to ``u_xmul.xm_power_l[14]/SCD``
   * - ``smp_ready`` output setup
     - 1.4960 ns
     - 1.4283 ns
   * - ``capture`` and ``shift`` setup
     - 21.439 ns
     - 21.451 ns (``rst_n`` reset-tree path)
   * - workload power, static drop
     - 50.5 mW, 2.25 mV
     - 50.9 mW, 2.264 mV (0.19% of 1.2 V)

No figure missed, so nothing was changed in the flow or by ECO.

Verdict
-------

From ``build/signoff/adelaide_ibp`` of the run::

    PASS  equiv        6 of 6 items passed, 199 s
    PASS  bench        16 of 16 items passed, 201 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  electrical   28 of 28 items passed, 298 s
    PASS  slack        57 of 57 items passed, 303 s
    PASS  corners      15 of 15 items passed, 312 s
    PASS  routing      6 of 6 items passed, 522 s
    PASS  gatesim      24 of 24 items passed, 812 s
    PASS  lvs          12 of 12 items passed, 840 s
    PASS  mutants      2 of 2 items passed, 950 s
    PASS  ir           2 of 2 items passed, 1013 s
    PASS  drc          3 of 3 items passed, 2804 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=50.936 period_ns=8.51 setup_slack_ns=0.77216 hold_slack_ns=0.078126
             timed_endpoints=41002 exceptions=14 excepted_endpoints=5480 max_delays_ns=48.51
    SIGNOFF PASS adelaide_ibp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage is 99.81% of lines and 98.44% of branches, and the mutation check
caught 30 of 30 mutants and 18 of 20 control mutants (96 and 98 survive,
W1 and W2 in ``doc/design_review.rst``). The layout stages took 119 s
(``build/adelaide_ibp/logs/times.txt``: synthesis 11 s, clock tree 43 s,
global and detailed route 13 s and 8 s).

Not judged here: DRC density rules (no fill), the inside of the SRAMs, and
glitch power.
