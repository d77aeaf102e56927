Speed grade: the tree at a skew bound of 0.2 ns, balanced on estimates that follow the router
===========================================================================================

Run ``fast7`` is the grade's layout of commit f8551cc: the grade's stages
from the tree on (tree, global route, detailed route, final, GDS) on the
grade's placement of run ``fast2``, in a scratch build folder of the working
checkout, on 4 threads and again on 8 (the two final DEFs are identical).
The grade's own checks, its equivalence and a sign-off run of the grade
limited to ``--only slack,electrical`` were run on that folder. Its RTL,
constraints, floorplan and placement are those of ``fast2`` and ``fast5``;
the tree and what follows it changed. The clean-checkout ``make signoff`` of
the same commit is run ``signoff11`` (``runs/signoff11.rst``).

What was wrong with the balancing of run fast5
----------------------------------------------

Three things were read on the layouts of ``fast5`` and of the first tries of
this run.

1. At global route the balancing edits the tree inside an incremental global
   route, and a net that an edit touched kept its old route in the estimates
   until the router took it up again, at the end of the balancing. A probe
   that ran the global route stage's steps one by one on the grade's tree
   read the register clock arrivals (slow corner, midway between early and
   late) after each step:

   .. code-block:: text

      after the balancing                 1.4283 to 1.6841 ns  (0.2558)
      after the incremental route ended   1.4118 to 1.7503 ns  (0.3385)
      after repair_design                 1.4118 to 1.7509 ns  (0.3391)
      after repair_timing                 1.4118 to 1.7410 ns  (0.3293)
      after detailed_placement, antennas  1.4118 to 1.7410 ns  (0.3293)

   The balancing aimed at a tree that was not the one routed. On the saved
   global route database, the estimates lie within -0.036 to +0.014 ns of
   the routed extraction at every register (5th to 95th percentile -0.028 to
   -0.010 ns). Each estimate of the balancing at global route now ends the
   incremental route and starts it again (``balance_estimate`` in
   ``flow/clock_balance.tcl``); the same probe then reads no change between
   the end of the balancing and the end of the incremental route.

2. The stream port registers were held to the base's arrival at the slow
   corner alone. On ``fast5``'s routed layout they were 0.038 ns or more
   inside the base's at slow and 0.0176 ns at typ, but only 0.0001 ns at
   fast (``snd_data[39]``): the fast corner binds. Why was not traced; port
   branches with more wire than the base's would give it, since wire delay
   falls less from slow to fast than cell delay. The guard that keeps padding off the port
   registers, and the speed-up that brings them in time, now hold every
   corner against the base's table.

3. The delay buffers above the latest branches were taken out only while
   the latest registers had some above them. Once the latest branch had
   none, the step ended, and the next-latest branches kept theirs: on
   ``fast5``'s layout two single-load buffers, each about 0.10 ns, still
   sat above the 162 registers of ``u_ingest`` that were then the latest.
   The steps now take out delay buffers and speed up the latest branches in
   turn (``balance_late``, ``CTS_LATE_PASSES`` passes), and no register that
   a change moves may come earlier than the spread below the latest. A
   guarded cell takes the largest delay, of a smaller size, a buffer ahead,
   or a buffer ahead with the cell a size larger, that keeps its port
   registers in time, its registers' clock edges within 0.13 ns and its
   registers no later than the latest.

The tree builder's skew bound
-----------------------------

With these fixes, the tree that the builder starts from decides the result.
The grade's placement was taken through the tree and global route stages at
three skew bounds (same commit, scratch folders):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - bound
     - registers as built (placement estimates, late, slow)
     - port registers after the tree stage (slow / fast, aims 1.640 / 0.801)
     - registers at the end of global route (late, slow)
   * - 0.1 ns
     - 1.870 to 1.945 ns
     - 1.547 / 0.784 ns
     - 1.521 to 1.839 ns (0.318)
   * - 0.2 ns
     - 1.537 to 1.651 ns
     - 1.599 / 0.793 ns
     - 1.480 to 1.700 ns (0.220)
   * - 0.3 ns
     - 1.831 to 1.923 ns
     - 1.648 / 0.789 ns
     - 1.567 to 2.010 ns (0.443)

At 0.1 and 0.3 ns the builder's tree is about 0.3 ns later than the base's,
the port registers must be pulled 0.2 to 0.25 ns ahead of the rest, and the
gap stays. At 0.2 ns the port registers are in time at every corner as
built, and the balancing takes out two delay buffers at the tree stage and
puts two in at global route. ``FAST_MAX_SKEW`` is 0.2 ns. The builder's
latency does not follow the bound in order, so this is a reading of three
trees on this placement, not a rule: a new placement is to be judged the
same way.

Results
-------

The project's clock check on the routed grade (the flow's extraction):

.. code-block:: text

   clk      slow   7012 sinks  insertion  1.689 ns  skew  0.498 ns  (u_seg_upper_odd.u_sram/B_CLK to u_reader.rd_upper_even_data[13]$_DFF_P_/CLK)
   clk      typ    7012 sinks  insertion  1.147 ns  skew  0.354 ns
   clk      fast   7012 sinks  insertion  0.832 ns  skew  0.265 ns
   clk      slow   6980 register sinks  spread  0.196 ns
   clk      typ    6980 register sinks  spread  0.149 ns
   clk      fast   6980 register sinks  spread  0.125 ns
   u_seg_lower_even.u_sram      slow  early by  0.425 ns against its 32 capture registers
   u_seg_lower_even.u_sram      slow  read path slack  0.219 ns to u_reader.rd_lower_even_data[30]$_DFF_P_/D
   u_seg_lower_odd.u_sram       slow  early by  0.432 ns against its 32 capture registers
   u_seg_upper_even.u_sram      slow  early by  0.410 ns against its 26 capture registers
   u_seg_upper_even.u_sram      slow  read path slack  0.188 ns to u_reader.rd_upper_even_data[15]$_DFF_P_/D
   u_seg_upper_odd.u_sram       slow  early by  0.413 ns against its 26 capture registers
   stream port registers: 198 port and corner pairs, 0 later than in build/adelaide_ibp/reports/clock_ports.rpt, latest difference -0.034 ns
   clock check: passed

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - ``fast5``
     - ``fast7``
   * - clk insertion at slow
     - 1.824 ns
     - 1.689 ns
   * - whole skew at slow, SRAM pins included (rule 0.6)
     - 0.570 ns
     - 0.498 ns
   * - register spread at slow (rule 0.25)
     - 0.290 ns (over)
     - 0.196 ns
   * - stream port registers against the base's, every corner
     - -0.000 ns (fast)
     - -0.034 ns
   * - read macros early, slow (rule 0.30)
     - 0.359 to 0.468 ns
     - 0.410 to 0.432 ns
   * - setup WNS at slow, flow's extraction
     - +0.180 ns
     - +0.188 ns
   * - hold WNS at fast, flow's extraction
     - +0.032 ns
     - +0.072 ns
   * - utilization in the base's outline (rule 57 %)
     - 56.50 %
     - 56.24 %

Global route ended with an overflow of 3 tracks on 3 gcell edges, and
detailed routing with no violation (router markers 0, antenna violations 0).
The other checks passed: floorplan (utilization 56.24 %), spare reach (2,038
spares of 58,514 placed cells, 3.48 %, every core point within 143.4 um),
scan shift 8 of 8, reset 8 of 8 on the RTL and on the routed netlist, and
the equivalence of the routed netlist with the grade's RTL (``Verdict:
EQUIVALENT (exit 0)``, ``scan_en`` and ``test_mode`` at 0). The sign-off run
of the grade limited to ``--only slack,electrical`` on this folder passed
both groups (setup +0.160 ns, hold +0.072 ns at 7.400 ns); the other groups
were not run on it, and are run in ``signoff11``.

The balancing at the two stages:

.. code-block:: text

   tree stage:    register spread: 2 delay buffers taken out of the latest branches
                  register spread: 0 clock buffers made larger or hung higher on the latest branches
                  stream snd: 66 port registers, 0 delay buffers taken out above them, 0 made larger, latest 1.599 ns at slow, was 1.599, aim 1.640; typ 1.086 (aim 1.108), fast 0.793 (aim 0.801)
                  register spread: 0 delay buffers put in, registers 1.499 to 1.652 ns at slow, spread 0.153 (aim 0.200)
   global route:  global route: 0 delay buffers taken out of the latest branches
                  global route: 0 clock buffers made larger or hung higher on the latest branches
                  stream snd: 66 port registers, 0 delay buffers taken out above them, 2 made larger, latest 1.515 ns at slow, was 1.607, aim 1.620; typ 1.017 (aim 1.074), fast 0.732 (aim 0.758)
                  global route: 2 delay buffers put in, registers 1.480 to 1.700 ns at slow, spread 0.220 (aim 0.220)

Weaknesses
----------

* The skew bound was chosen from three trees on one placement; the
  builder's latency does not follow the bound in order.
* The balancing is greedy: a guarded cell takes the largest delay that
  keeps its port registers in time, one cell at a time, and the result
  depends on the order of the cells.
* The port registers' fast-corner margin (0.034 ns here) comes from the
  tree as built, not from an aim: ``FAST_PORT_MARGIN`` is 0.

.. figure:: images/fast7.png

   The grade's routed layout (``fast7``), as the flow's GDS step draws it,
   scaled to 600 pixels wide in 256 colours.
