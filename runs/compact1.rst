Compact derivative: outline, floorplan and layout
================================================

Runs ``compact1`` to ``compact8`` lay the compact derivative
``adelaide_ibp_compact`` out from the respin's RTL at 8.510 ns and sign it
off. Each layout went from synthesis to GDS in about three minutes on 8
threads in ``build/adelaide_ibp_compact``; the variants named below ran to
global route in scratch folders on 4 threads (``build/scratch_*``, not
kept). Figures of the layouts are the flow's own reports unless a sign-off
run is named. Overflow is the total of the router's final congestion
report after repair; the pictures draw, in red, the gcells over capacity
in the router's congestion report, which it writes when it begins the
extra iterations that remove what is left (``checks/layout_map.py``, ``make
compact_map``). Cells are coloured by the unit their name starts with;
synthesized logic keeps no unit name and is drawn in lilac.

The outline
-----------

The floorplan step (``flow/floorplan.tcl``) computed the outline from the
respin's synthesized netlist with the base's allowances and the base's
measured ratio of placed to estimated area (H1):

.. code-block:: text

   standard cells          661142 um2
   scan flop increase       85306 um2
   repair allowance           4.0 %
   spare allowance            6.5 %
   macros                  993088 um2
   core                    2056.3 x 1285.2 um
   core area              2642782 um2
   placed area ratio        1.033
   placed estimate         852044 um2
   expected utilization      69.8 %

The die is 2065.9 by 1292.8 um, 2,670,739 um2, inside the goal of
2,620,000 to 2,727,000 um2. Every layout below has this outline.

The first settings were the plan's: 80 um channels and 25 um from the
core's edge to the edge macros. Set on the row grid, the macros then stood
77.8 to 78.9 um apart and 24.5 um from the east edge, and the floorplan
check failed; the channels were set to 82 um and the strips to 7 um of
rows plus the halo. The script's own rule of 60 um of rows beside the
middle zone failed by 1.3 um (98.7 um between the zones, 40 of them
halos); it asks 50 um for this level.

compact1: the first layout
--------------------------

.. figure:: images/compact1.png

   Run ``compact1``: placement and the router's congestion; the overflow
   stands upright in the strip west of the north-west pair.

At the base's layer derating (Metal2 0.65, Metal3 0.5) the router left 420
tracks of overflow on 200 gcell edges, 371 of them in the 25 um strip
between the west edge and the north-west pair (x 0 to 100, y 700 to
1000 um), on nets of the ingest's input data, the interpolator's window
and the reader's read data: the pair's channel meets the edge 200 um above
the input band, and its buses turn down that strip. Setup was +0.394 ns at
global route. Variants of the same placement, one idea each, to global
route:

.. list-table::
   :header-rows: 1

   * - variant
     - overflow (tracks)
     - setup at global route (ns)
   * - Metal2 0.5, Metal3 0.4
     - 90, all in the west strip
     - +0.534
   * - Metal2 0.4, Metal3 0.3
     - 48, all in the west strip
     - +0.660
   * - both west pairs 35 um from the edge, Metal2 0.5, Metal3 0.4
     - 102, moved to the delay lines' corners
     - +0.746
   * - north-west pair 45 um from the edge, Metal2 0.5, Metal3 0.4
     - 18, 17 of them at the delay lines' north-west corner
     - +0.401
   * - north-west pair 65 um from the edge, Metal2 0.5, Metal3 0.4
     - 55
     - -0.355
   * - north-west pair 45 um from the edge, density 0.76
     - 63
     - +0.751
   * - north-west pair 45 um from the edge, Metal2 0.4, Metal3 0.3
     - 1
     - +0.349

Moving both west pairs east would narrow the gaps beside the delay lines
below the script's rule (88.7 um), so only the north-west pair moves; the
middle zone beside it holds no macro. The base derates Metal2 and Metal3
to shorten detailed routing, which here takes seconds.

compact2: north-west pair at 45 um, Metal2 0.4 and Metal3 0.3
-------------------------------------------------------------

.. figure:: images/compact2.png

   Run ``compact2`` (the same settings in a scratch folder, whose final
   DEF was byte for byte the same): one track of overflow left at the
   delay lines' north-west corner.

Detailed routing ended with 0 violations; the flow's final report read
setup +0.388 ns and hold -0.001 ns at fast. ``make compact_checks`` failed
three ways:

.. code-block:: text

   FAIL clk at slow: skew 1.050 ns from u_seg_upper_even.u_sram/B_CLK to u_window.delayed_power[26]$_DFF_P_/CLK, over 0.600
   FAIL: 6842 core points lie farther than 150 um from a spare cell, the worst 282.2 um
   FAIL: chain 2 does not end at the gate of scan_out[2]
   FAIL: 757 of 6203 scan flops are in no chain

* Clock: by clock gate, the registers' arrivals at slow lay between 1.31
  and 1.58 ns, except the 304 behind the window's gate at 2.09 to
  2.26 ns. The tree builder sets each gate among its registers; 249 of the
  window's lie in the delay lines' channel, 31 above the north delay line
  and 24 below the south one, so the gate went into the channel, where its
  42 um of rows were full, and its tree's buffers crossed the north delay
  line twice (gate at y 219 um, then buffers at 408, 211, 223 and 408 um).
  With the gate moved above the delay line before the tree, a trial tree
  had 0.227 ns of skew. The fix taken is room: the delay lines' channel
  is widened to 102 um (the middle zone above it holds no macro).
* Spares: the 26.5 um between the south edge and the south-west pair left
  one row outside the halo, too little for the groups along the pair's
  long side, which detailed placement then moved away; the point at
  (199.8, 3.8) um was 282.2 um from a spare. The south and north edges get
  a strip of 16 um of rows.
* Scan: ``checks/scan_chains.py`` traced all 6,203 flops in 8 chains and
  the shift simulation passed, but the floorplan check's trace, which
  follows buffers and inverter pairs at most 8 deep, lost chain 2 after
  its 841st flop. The cause was not found before the next layout, on
  which both traces pass; it stays listed.

compact3: delay lines' channel 102 um, strips of 16 um south and north
----------------------------------------------------------------------

.. figure:: images/compact3.png

   Run ``compact3`` (scratch folder): 16 tracks of overflow at the delay
   lines' north-west corner before the router's extra iterations, 0 in its
   final report.

The clock skew fell to 0.306 ns at slow. The spare reach still failed,
now in the middle of the west edge beside the south-west pair: 156.7 um
with groups every 120 um along the long sides, and 151.8 um with groups
every 100 um (3.48% spares). Groups beside the short sides of wide macros
that face the core's edge (``SPARE_EDGE_SITES``, within 60 um of it) gave
142.0 um at 3.14% spares, and are kept.

With them the routed layout (8 threads, the same settings) failed setup:
-0.030 ns at slow in the flow's final report (-0.626 ns at global route),
and hold -0.007 ns at fast. The worst path ended in the cross product,
through ``_56090_`` (an ``o21ai_1``) driving 946 um of wire: the gate stood
in the delay lines' channel at (1143, 240) um and one of its two loads
above the north delay line at (1167, 440) um, so the wire went round the
macro. The placer fills every free row at this density, the channels
included, and logic in a channel reaches the rest of its unit only round
the macros.

compact4 and compact5: soft blockages over the channels
--------------------------------------------------------

During global placement soft blockages now cover the face-to-face
channels, so that only the flops held beside the pins stand there; the
blockages are removed after global placement, and repair and legalizing
may still use the rows. Without the channels the rows outside the halos
hold about 1.20 mm2 for 0.86 mm2 of cells, so the target density rose
from 0.72 to 0.76. No picture of ``compact4`` and ``compact5`` was kept; ``compact7``'s
below has the same placement settings. Run ``compact4``: 0 overflow, setup +0.796 ns and hold
+0.068 ns in the final report, clock skew 0.270 ns, spares passing; the
floorplan check failed on the two west channels, 78.8 and 78.9 um against
80, since the strips of 16 um moved the pairs on the row grid. Run
``compact5`` sets the channels to 84 um: every own check passes (setup
+0.756 ns, hold +0.079 ns, utilization 69.79%, skew 0.328 ns at slow,
spares 3.17% within 140.7 um), and ``make compact_equiv`` reads
EQUIVALENT.

compact6: the sign-off of compact5
----------------------------------

``signoff run signoff/adelaide_ibp_compact.toml`` on ``compact5``, without
``--record``: 29 checks passed, and ``record`` failed because
``runs/signoff.csv`` had no row for the level yet (a first run with
``--record`` writes it). Setup +0.735 ns, hold +0.071 ns, 50.26 mW at the
workload, DRC and LVS passing. The static drop passed, but far above the
estimate of 0.25%:

.. code-block:: text

   drop/VDD  1.4773 % (at most 3), 17.7 mV at clkbuf_leaf_201_clk (1542.68, 347.307)
   drop/VSS  0.088667 % (at most 3), 1.06 mV at clkbuf_leaf_86__00525_ (1557.96, 57.077)

The worst VDD points lay in the 59 um of rows east of the delay lines
(x 1539 to 1598 um, y 200 to 400 um, 17.7 mV) and at the east end of their
channel (2.8 mV). The TopMetal1 straps stand every 75.6 um per net from an
offset of 13.6 um; no regular strap of either net lay over those rows, and
their VDD rails reached TopMetal1 only through a piece of strap that
``pdngen`` had added from y 14 to 175 um. Metal1 rails reach TopMetal1
only where a strap crosses their row.

compact7: straps that cross the rows beside the delay lines
-----------------------------------------------------------

.. figure:: images/compact7.png

   Run ``compact7``: placement and the router's congestion report (14
   gcells, 16 tracks, before the extra iterations; 0 in its final report).

.. figure:: images/compact7_layout.png

   The routed layout of run ``compact7``, as the flow's GDS step draws it.

The power step (``PDN_STRAP_OFFSET=rows``) takes the straps' offset at
which straps of both nets cross the most row length, counting the rows of
each segment that both cross. A count of segments instead (first try)
chose 13.68 um, since it counted the 140 one-row segments of the strip
beside the north-west pair as much as the gaps' rows; by length it takes
23.76 um:

.. code-block:: text

   TopMetal1 strap offset 23.76 um: 340452 of 345961 um of rows in segments crossed by a strap of each net

The layout: 0 overflow, 0 detailed-route violations, setup +0.778 ns and
hold +0.056 ns in the final report, 54,941 placed cells, 851,091 um2 of
standard cells. ``make compact_checks``:

.. code-block:: text

   core aspect 1.6000
   utilization 69.78 %
   pin order on the west edge as in build/adelaide_ibp/2_floorplan.def (70 pins)
   pin order on the east edge as in build/adelaide_ibp/2_floorplan.def (67 pins)
   pin order on the south edge as in build/adelaide_ibp/2_floorplan.def (18 pins)
   pin order on the north edge as in build/adelaide_ibp/2_floorplan.def (83 pins)
   floorplan check: passed
   clk      slow   5921 sinks  insertion  1.793 ns  skew  0.362 ns
   apb_pclk slow    314 sinks  insertion  0.433 ns  skew  0.014 ns
   clock check: passed
   spare cells 1739 of 54941 placed cells, 3.17 %
   core points 106296 on a 5 um grid, worst at (159.8, 158.8) um, 141.3 um from spare_g057_clk_flop_0
   spare reach check: passed
   scan shift: 8 passed, 0 failed
   reset check: 8 passed, 0 failed

The base's, the respin's and the grade's final DEF stayed byte for byte
release 1.5's after each change to the shared scripts (MD5 3a9f55e4,
44472e9e, f4205104). The chip's TopMetal2 straps land on 199 VDD and 169
VSS points.

compact8: the sign-off of compact7
----------------------------------

``signoff run signoff/adelaide_ibp_compact.toml`` on ``compact7``, without
``--record``: 29 checks passed and ``record`` failed as in ``compact6``,
since ``runs/signoff.csv`` had no row for the level yet.

.. code-block:: text

   ir     drop/VDD 0.1315 % (at most 3), 1.58 mV at _63586_ (769.296, 854.636)
   ir     drop/VSS 0.18383 % (at most 3), 2.21 mV at _63909_ (758.743, 850.776)
   slack  setup/func/slow_1p08V_125C 0.71513 ns (at least 0), u_coherence.scale[2]$_DFF_P_/Q to u_coherence.scaled_low_3[39]$_DFF_P_/D
   power  total 49.83 mW on the run test=workload,cases=eco, mode func, corner typ_1p20V_25C
   drc    deck ran 862 KLayout rules
   figures: setup_slack_ns=0.715135 hold_slack_ns=0.061991 cell_area_um2=851091 die_area_um2=2670739 power_mw=49.832

The worst drop moved from the rows beside the delay lines to the middle of
the core, and is now under the estimate of 0.25% (H2). ``make
compact_path_report`` on its parasitics: the unwrapper loop from
``ch_pass`` into ``reference`` +2.353 ns (at least 1.5), the 2P 512x32
read path +0.998 ns (read access 6.95 ns into
``u_reader.rd_lower_even_data[25]``), the worst setup +0.715 ns in the
coherence unit. ``make compact_handoff`` wrote the views; ``snd_valid``
leaves 2.338 ns after ``clk`` in the slow Liberty view.

Checks of the new checks
------------------------

Each new part of the floorplan check was seen to fail on a bad input:

* edge gap and channel width: the plan's first settings (24.5 um, 77.8 um,
  above) and ``compact4`` (78.8 um);
* utilization range and pin order: the floorplan of the derivative placed
  without the base's pin order, checked before placement (utilization
  62.59%, outside 69 to 71; the order differs on all four edges, such as
  ``smp_data[62]`` for ``smp_data[37]`` at place 2 of the west edge);
* aspect tolerance: the base's placed layout at a tolerance of 0.001%
  (``core aspect ratio 1.6001, more than 0.0 % from 1.6``);
* ``checks/layout_map.py`` stops on a log with no final congestion report.
