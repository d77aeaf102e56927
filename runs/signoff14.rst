Table access after an APB reset: new layouts and sign-off
=========================================================

Cause
-----

After an APB reset alone the core finishes its open segment, while
``u_cdc.u_sync_running`` is cleared with the APB side and RUNNING reads 0
up to the fourth ``apb_pclk`` edge after the release. A ``TABLE_DATA``
access set up in the first cycle after the release is taken up at ``Q4``,
found RUN, RUNNING and ``CORE_RESET`` at 0, and raised its request. The
table sequencer then took the banks' enables and addresses from the lookup
for a cycle and clocked the four lookup stages through the access, so
soundings of the segment in flight were lost, repeated and corrupted, while
``SEGMENTS`` and ``STATUS`` showed nothing.

Fix
---

``ibp_cdc`` carries the core's run state to the APB side a second time,
through ``u_sync_running_kept``, which the APB reset does not clear. An
access that this view finds running ends with ``PSLVERR`` one ``apb_pclk``
edge after its setup or take-up edge, with no request. The refusal was
first put into the register file's decode; synthesis then gave the
register file other gates, and the respin's script no longer found its
taps there, so the refusal moved into the crossing. Synthesis still gives
the register file other gates than release 1.6's, and ``flow/eco.tcl`` now
finds the STATUS select as the term of the STATUS write that ``HEADER_ERR``
is read with, and ORs the slip flag's read term into the next state of
``PRDATA`` bit 10 ahead of its flop. On the new base the coherence pass
also feeds a scan data pin through its inverter tree, so the script puts
scan data pins behind the moved loads back on the raw pass; without that,
the routed respin's chain 4 ran through the hold gate and its chain trace
failed.

The test ``test=apb_reset,table_after_apb_reset`` (four passes on case
``stalls``, ``snd_ready`` high one cycle in five or always, a read or a
write at ``Q4``) fails on the RTL of release 1.6 (commit 57a8e79) and
passes on the mended RTL. At 8.510 ns on the old RTL:

.. code-block:: text

   ERROR 191558.9 ns:  read of TABLE_DATA: PSLVERR 0, expected 1
   ERROR 191558.9 ns: table read after an APB reset in segment 2, snd_ready high one cycle in five: PREADY rose at apb_pclk edge 10 after the release, expected 5, one edge after the take-up at Q4
   ERROR 191785.6 ns: case stalls sounding 252 (segment 2, sample 45): got depth 2726 across 756 ..., expected depth 2693 across 761 ...
   ERROR 230198.9 ns: table write after an APB reset in segment 6, snd_ready high one cycle in five: table entry 0 reads 0xfe6f3cef, expected 0x0190c310

The old RTL ended BENCH FAIL with 30, 29 and 29 errors at 7.400, 8.510 and
9.500 ns; the stalled passes lost and repeated soundings 251 to 257 and 844
to 851.

Speed grade's tree (run ``fast15``)
-----------------------------------

At the skew bound of 0.2 ns, the grade's new routed tree spread its
registers over 0.465 ns at slow, and the grade's clock check (0.25 ns)
failed. From the same placement, in scratch folders, trees at five bounds
gave:

.. list-table::
   :header-rows: 1

   * - bound (ns)
     - register spread, slow (ns)
     - setup, slow (ns)
     - hold, fast (ns)
     - cell area (um2)
   * - 0.10
     - 0.530 (whole skew 0.628, over 0.6)
     - +0.162
     - +0.064
     - 885,805
   * - 0.15
     - 0.168
     - +0.195
     - +0.073
     - 874,038
   * - 0.20
     - 0.465
     - +0.164
     - +0.052
     - not kept
   * - 0.25
     - 0.250
     - +0.172
     - +0.033
     - 870,946
   * - 0.30
     - 0.122
     - +0.146
     - +0.068
     - 869,537

Setup and hold are the flow's own figures. The bound is now 0.3 ns
(``fast/fast.mk``), which leaves the most room under 0.25 ns.

Clean-checkout run (``signoff14``, ``eco10``, ``fast16``)
---------------------------------------------------------

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` in a fresh
clone of commit 0d80f72, with ``build`` a new empty link to a folder under
``/var/cache`` and ``HOME`` an empty folder, ran from 22:42:39 to 00:41:49.
``make bench_periods`` and every own check passed; the base
(``signoff14``) and the respin (``eco10``) ended SIGNOFF PASS with 29 and
30 checks passed. The grade (``fast16``) failed one goal, and the make
stopped before the derivative's sign-off:

.. code-block:: text

   goals die_area_um2/min fail 3.4556e+06 (at least 3.473e+06)
   SIGNOFF FAIL adelaide_ibp_fast (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

The floorplan derives the base's core from the synthesized cell area. The
mended RTL synthesizes a little smaller, so the base's die came out at
2350.1 by 1470.4 um (3,455,605 um2, 605 um2 above its own goal's lower
edge) in place of 2356.3 by 1474.2 um, and the grade, which takes the
base's outline, fell under its locked die goal of 3,473,000 to 3,474,400
um2. The base now keeps its released core, 2346.72 by 1466.64 um
(``FLOOR_CORE``), and its die is release 1.6's again. CI's script passed
on a fresh clone of 0d80f72 beside this run, at the lowest priority, in
1,921 s.

Sign-off runs (``signoff15``, ``eco11``, ``fast18``, ``fast19``, ``compact10``)
--------------------------------------------------------------------------------

With the core kept, the four levels were built again by make in the
working build at commit a32bbd0 and signed off one after the other with
``signoff run signoff/LEVEL.toml -j 14 --record``, from 00:46:56. The
working build's stages are redone when their inputs' content changes, so
it holds what a clean checkout builds; a fresh clone of the final commits
was not signed off. The derivative's layout changed too, since it takes its
pin order from the base's floorplan. CI's script passed on fresh clones of
a32bbd0 and 0bd857f beside these runs, at the lowest priority, in 2,039 s
and 1,992 s.

The grade's placement on the kept core was new again. At 0.3 ns its tree
spread the registers over 0.267 ns, and the base now drives ``smp_ready``
from a register, which the grade's clock check did not accept; the bound
went to 0.25 ns (run ``fast17``) and the check leaves ``smp_ready``, which
the grade drives through logic, to its port budget. Its sign-off
(``fast18``) then failed ``electrical``:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst _064785_/A2 2.512 ns (at most 2.507), _048817_/C 2.512 ns (at most 2.507)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_1_clk/X 9 (at most 8)
   SIGNOFF FAIL adelaide_ibp_fast (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

The four read macros' early leaves had all joined the net of
``clkbuf_leaf_1_clk``, which already drove five loads. The tree stage now
skips a net that already drives a full cluster (commit 9d5dd65); the upper
odd macro's leaf taps the root net. ``signoff run --only slack,electrical``
on the new tree passed, the slew included, and ``fast19`` is the grade's
whole sign-off at 9d5dd65, which ran beside the derivative's from 02:36 to
save time. Final DEF MD5: base 3ba95d8272b8..., respin b651f3963aa9...,
grade 0c80d1c3caa8..., derivative 249c1c9b4059....

.. figure:: images/signoff15_layout.png
   :width: 600

   The routed base of ``signoff15`` (``flow/gds.py``).

.. figure:: images/eco11_wires.png
   :width: 400

   The respin's new wires (red) over the base's, around the unwrapper and
   the register file (``make eco_picture``).

Own checks
----------

``make bench_periods`` (clean-checkout run, same RTL and bench): base 36
of 36, respin 36 of 36, grade 12 of 12 in Verilator; 24, 24 and 12 of those
in the team's simulator, every one printing alike. Every final netlist is
equivalent to its RTL (``Verdict: EQUIVALENT``), the respin's to the
patched RTL, and ``make gds_compare`` finds no layer below Metal1 changed
(``layers 33, wiring layers changed 8``). The derivative's landing points
are unchanged (199 VDD, 169 VSS).

.. list-table::
   :header-rows: 1

   * - check
     - base
     - respin
     - grade
     - derivative
   * - ``clk`` insertion / skew at slow
     - 1.744 / 0.273 ns
     - 1.744 / 0.273 ns
     - 1.639 / 0.503 ns, registers 0.178 ns
     - 1.806 / 0.327 ns
   * - routed utilization (floorplan check)
     - 53.87 %
     - the base's
     - 54.27 %
     - 69.69 %
   * - spares, reach
     - 2,034 (3.67 %), 143.4 um
     - 40 used
     - 2,034 (3.52 %), 143.4 um
     - 1,741 (3.18 %), 140.6 um
   * - scan chains
     - 7 x 848/849 + 310
     - the base's
     - 7 x 849 + 314
     - 7 x 841/842 + 318
   * - scan shift, four-state reset
     - 8/8, 8/8
     - 8/8, 8/8
     - 8/8, 8/8
     - 8/8, 8/8
   * - loop on sign-off parasitics (``*path_report``)
     - 2.280 ns (ch_pass), at least 1.5
     - 0.978 ns (ch_pass), 1.032 ns (hold)
     - 1.628 ns, at least 0.7
     - 2.381 ns, at least 1.5

The grade's read macros are 0.389 to 0.470 ns early, their read paths keep
+0.192 ns or more, and the sounding registers are 0.027 ns ahead of the
base's. The respin's path from the pass takes 1.30 ns of the base's
reserve (W15 in ``doc/design_review.rst``).

Results
-------

The runs that sign release 1.7 off::

    SIGNOFF PASS adelaide_ibp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS adelaide_ibp_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS adelaide_ibp_fast: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS adelaide_ibp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``adelaide_ibp_compact`` (notes left out)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  routing      6 of 6 items passed, 500 s
    PASS  lvs          12 of 12 items passed, 517 s
    PASS  electrical   28 of 28 items passed, 562 s
    PASS  slack        57 of 57 items passed, 564 s
    PASS  bench        16 of 16 items passed, 950 s
    PASS  gatesim      24 of 24 items passed, 1218 s
    PASS  power        4 of 4 items passed, 1280 s
    PASS  mutants      2 of 2 items passed, 1339 s
    PASS  ir           2 of 2 items passed, 1434 s
    PASS  drc          3 of 3 items passed, 1905 s
    PASS  goals        4 of 4 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff15``
     - ``eco11``
     - ``fast19``
     - ``compact10``
   * - setup at slow / hold at fast
     - +0.715 / +0.074 ns
     - +0.715 / +0.074 ns
     - +0.137 / +0.070 ns
     - +0.822 / +0.072 ns
   * - power: clock / registers / logic / macros, total
     - 14.30 / 30.20 / 2.35 / 4.43, 51.28 mW
     - 14.31 / 30.20 / 2.35 / 4.43, 51.28 mW
     - 15.09 / 34.50 / 2.56 / 4.69, 56.84 mW
     - 11.94 / 29.95 / 2.35 / 4.43, 48.67 mW
   * - static drop, worst rail
     - 1.17 mV, 0.098% (VSS)
     - 1.17 mV, 0.098% (VSS)
     - 1.67 mV, 0.14%
     - 1.30 mV, 0.108% (VDD)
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
   * - ``snd_valid`` clock-to-output, slow Liberty (``make *handoff``)
     - 2.824 ns
     - 2.826 ns
     - 2.635 ns
     - 2.279 ns

Mutants 96 and 98 survive at every level, as before. Against release 1.6
(``signoff13``, ``compact9``) the base's setup slack is lower by 0.057 ns
and its power higher by 0.33 mW; the derivative's setup is higher by
0.107 ns and its power lower by 1.16 mW. The grade's and the derivative's
loop reports pass their bounds (``make fast_path_report``, ``make
compact_path_report``), and the derivative's 2P 512x32 read path keeps
+1.011 ns.

Not run or not judged here: ``signoff run --release`` of any level, a
whole sign-off from a fresh clone of the final commits, and the grade's
other skew bounds with the early-leaf fanout rule.
