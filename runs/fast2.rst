Speed grade: first layouts at 7.400 ns
======================================

Run ``fast2`` takes the grade through the whole flow twice in the working
checkout, from synthesis at 7.400 ns to GDS with ``make fast_gds`` on 8
threads: first with an empty ``fast/rtl.patch`` (the respin's RTL as it
stands), then with the grade's patch of commit 73b9624 (16 CORDIC stages of
one iteration, the coherence threshold test over two stages). The floorplan
takes the die, the core rows, the ten macros' places and the 238 pins from
the base's floorplan DEF, and the pins came out equal to the base's, line
for line in the DEF. Each flow took about 4 minutes. Figures are the flow's
own extraction; no sign-off run has judged either layout.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - figure
     - respin's RTL
     - grade's RTL
   * - registers after synthesis
     - 5,877
     - 6,914
   * - cell area, routed (um2)
     - 880,958
     - 954,324
   * - utilization in the base's outline
     - 54.45 %
     - 56.58 %
   * - setup WNS at slow, routed
     - +0.198 ns
     - +0.210 ns
   * - hold WNS at fast, routed
     - +0.053 ns
     - +0.057 ns
   * - clk insertion at slow
     - 1.832 ns
     - 2.105 ns
   * - whole skew at slow, SRAM pins included
     - 0.451 ns
     - 0.477 ns
   * - register spread at slow
     - 0.181 ns
     - 0.257 ns (over 0.25)
   * - read macros early against their capture registers, slow
     - 0.406 to 0.415 ns
     - 0.430 to 0.433 ns
   * - stream port registers against the base's, slow
     - up to 0.088 ns later
     - up to 0.265 ns later

Timing closes at the slow corner on both. The read paths from the four 2P
512x32 macros, which miss by 0.114 ns on the respin's layout (:doc:`fast1`),
close because the macros' clock pins hang on leaves of their own, taken off
the net that feeds the reader's clock gate and brought back with two buffers
to about 0.4 ns early. The tree's skew bound is 0.1 ns, so that the register
sinks stay within 0.25 ns of each other on the respin's RTL.

.. figure:: images/fast2.png

   The grade's routed layout with its RTL patch (``fast2``), as the flow's
   GDS step draws it.

What fails
----------

The project's clock check fails on both layouts on the stream port
registers, and on the grade's RTL also on the register spread:

.. code-block:: text

   clk      slow   7012 sinks  insertion  2.105 ns  skew  0.477 ns
   clk      slow   6980 register sinks  spread  0.257 ns
   stream port registers: 198 port and corner pairs, 198 later than in build/adelaide_ibp/reports/clock_ports.rpt, latest difference +0.265 ns
   FAIL clk at slow: register spread 0.257 ns, over 0.250
   FAIL stream port snd_last at slow: register clock 1.868 ns, later than 1.635 in build/adelaide_ibp/reports/clock_ports.rpt

With the tighter skew bound the tree builder lays a deeper tree, and the
registers of the output skid buffer at the east edge sit on its latest
branches. On a tree built at the base's bound of 0.3 ns the port registers
came out no later than the base's, but the register spread was 0.29 to
0.33 ns. Three ways to move the port registers alone were tried at the
tree stage, judged at the tree's estimates against the base's tree at the
same stage, and dropped: moving their leaves one level up (too early by a
whole level, and the spread grew to 0.33 ns), larger leaf and parent cells
(no gain, since the larger inputs slowed the shared nets), and leaves of
their own on the lowest net in time (the new leaves piled onto one net and
slowed it). The port timing itself passes in the flow's report, inside the
setup WNS of +0.210 ns, but the rule in the specification is on the
clock's latency, and it is not met.

The grade's other checks were run on the second layout, rebuilt from an
empty grade folder with the committed settings (setup +0.210 ns and hold
+0.266 ns at slow, the same figures), with ``make fast_checks`` and ``make
fast_equiv``:

.. code-block:: text

   floorplan check: passed                      (utilization 56.58 %)
   spare cells 2038 of 59088 placed cells, 3.45 %
   core points 138180 on a 5 um grid, worst at (249.8, 163.8) um, 143.4 um from spare_g058_clk_flop_1
   spare reach check: passed
   scan shift: 8 passed, 0 failed
   reset check: 8 passed, 0 failed              (RTL and routed netlist)
   Verdict: EQUIVALENT (exit 0)                 (routed netlist against the grade's RTL)

Not run on these layouts: the sign-off command, the path report of the
unwrapper loop on sign-off parasitics, the spare lists and the hand-off
views.
