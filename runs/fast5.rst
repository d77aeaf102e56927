Speed grade: the balanced clock tree
====================================

Run ``fast5`` is the grade's layout of commit 1b2751d (release 1.4's
layout; commit e0eefd0 changes only make rules): ``make fast_gds`` on 8
threads (207 s from the grade's placement), then ``make fast_checks``,
``make fast_equiv``, ``make fast_spare_list``, ``make fast_handoff`` and a
sign-off run of the grade (``signoff run signoff/adelaide_ibp_fast.toml``,
folder ``build/signoff/fast_try3``). Its RTL, constraints, floorplan and placement
are those of ``fast2``; only the clock tree and what follows it changed.

Why the tree is balanced twice
------------------------------

Run ``fast4`` found the grade's tree late because the tree builder pads
branches against its own estimate of the latest one, and a balancing on
placement estimates alone came to 0.31 ns of register spread once routed.
On the routed database of that try, the clock arrivals at the 6,980
register sinks (slow corner, midway between early and late) read:

.. code-block:: text

   placement estimates, the flow's wire values   0.31 to 0.51 ns above extraction (a range of 0.20 ns)
   placement estimates, clock wires on Metal4    -0.13 to +0.03 ns against extraction (0.16 ns)
   global routing estimates (10_groute)          -0.06 to +0.02 ns against extraction (0.08 ns)

Placement estimates rank the registers too loosely for a 0.25 ns spread, so
the flow balances the tree a second time at global route, where the
estimates follow extraction within 0.08 ns.

What the flow does
------------------

``flow/clock_balance.tcl`` holds the steps; ``flow/cts.tcl`` runs them on
placement estimates after the tree is built, and ``flow/route.tcl`` again on
global routing estimates before the repairs of the global route stage. They
run only where ``CTS_REGISTER_SPREAD`` is set, which only the grade does
(``fast/fast.mk``).

1. Delay buffers out of the latest branches: a buffer that drives one
   buffer or clock gate within 60 um is taken out where it lies above a
   register within 20 ps of the latest, round after round.
2. The latest branches speed up: from the latest register upwards, the
   first buffer that can grow a size does, else the first clock cell that
   can hang one level higher, past a buffer and onto that buffer's input
   net, within the fanout of eight, does; a change stays only where the
   latest arrival falls.
3. The 66 registers behind the sounding ports are brought no later than
   the base's: at the tree stage against the base's tree at the same stage
   (``clock_ports_cts.rpt``), at global route against the routed base
   (``clock_ports.rpt``), and no earlier than the spread below the latest
   register.
4. Delay buffers ahead of the earliest branches, until the registers lie
   within 0.20 ns (tree stage) or 0.22 ns (global route); above a port
   register a smaller cell or a delay buffer is tried and kept only where
   that register stays in time, and a smaller cell only where the clock
   edge at its registers stays within 0.13 ns.
5. No change comes between the read macros' early leaves and their capture
   registers, and at the tree stage the leaves are hung after steps 1 to 4,
   their first delay buffer, an ``sg13g2_buf_8``, beside the driver of the
   tapped net.

.. code-block:: text

   tree stage:    register spread: 21 delay buffers taken out of the latest branches
                  register spread: 3 clock buffers made larger or hung higher on the latest branches
                  stream snd: 66 port registers, 1 delay buffers taken out above them, 9 made larger, latest 1.630 ns at slow, was 1.782, aim 1.640
                  register spread: 31 delay buffers put in, registers 1.561 to 1.818 ns at slow, spread 0.257 (aim 0.200)
   global route:  global route: 0 delay buffers taken out of the latest branches
                  global route: 1 clock buffers made larger or hung higher on the latest branches
                  stream snd: 66 port registers, 0 delay buffers taken out above them, 0 made larger, latest 1.613 ns at slow, was 1.613, aim 1.620
                  global route: 7 delay buffers put in, registers 1.546 to 1.846 ns at slow, spread 0.300 (aim 0.220)

Both stages stop short of their aims. At the early end, the earliest
registers share leaves with sounding registers whose room is less than the
smallest delay buffer adds (about 0.08 ns). At the late end, the latest
registers lie in one part of ``u_window``'s gated tree (1.84 to 1.86 ns,
against 1.64 ns for other registers behind the same gate at global route),
where no larger buffer or higher place brought them earlier.

Two earlier forms were dropped on the way, and neither layout was signed
off:

* Commit c819799 also hung cells past a clock gate, onto the gate's own
  input net, which took the registers below out of the gate. Its clock
  check passed (spread 0.246 ns), but the equivalence of the routed
  netlist, in the clean-checkout run of that commit, ended NOT-EQUIVALENT.
  Commit 093bdc5 hangs cells higher only past a buffer.
* Commit 093bdc5 passed the clock check (spread 0.245 ns, sounding
  registers 1 ps ahead of the base's) and equivalence, but its sign-off
  run (``build/signoff/fast_try3``) failed the clock slew check at the
  typical corner: 161.3 ps against 150 ps at 24 register clock pins below
  a leaf made an ``sg13g2_buf_1`` by step 4, all else passing. Commit
  1b2751d keeps a smaller cell only where the clock edge at its registers
  stays within 0.13 ns (``CTS_PAD_SLEW``), and the spread then came out at
  0.290 ns.

Results
-------

The project's clock check on the routed grade (``make fast_checks``, the
flow's extraction) fails on the register spread alone:

.. code-block:: text

   clk      slow   7012 sinks  insertion  1.824 ns  skew  0.570 ns  (u_seg_upper_odd.u_sram/B_CLK to u_ingest.in_data[11]$_DFFE_PP_/CLK)
   clk      slow   6980 register sinks  spread  0.290 ns
   u_seg_lower_even.u_sram      slow  early by  0.368 ns against its 32 capture registers
   u_seg_lower_even.u_sram      slow  read path slack  0.180 ns to u_reader.rd_lower_even_data[25]$_DFF_P_/D
   u_seg_lower_odd.u_sram       slow  early by  0.359 ns against its 32 capture registers
   u_seg_lower_odd.u_sram       slow  read path slack  0.183 ns to u_reader.rd_lower_odd_data[28]$_DFF_P_/D
   u_seg_upper_even.u_sram      slow  early by  0.453 ns against its 26 capture registers
   u_seg_upper_odd.u_sram       slow  early by  0.468 ns against its 26 capture registers
   stream port registers: 198 port and corner pairs, 0 later than in build/adelaide_ibp/reports/clock_ports.rpt, latest difference -0.000 ns
   FAIL clk at slow: register spread 0.290 ns, over 0.250
   clock check: failed

The spread rule serves the whole skew, SRAM pins included, which stays
within its 0.6 ns (0.570 ns); the miss is listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - ``fast2``
     - ``fast5``
   * - clk insertion at slow
     - 2.105 ns
     - 1.824 ns
   * - whole skew at slow, SRAM pins included
     - 0.477 ns
     - 0.570 ns
   * - register spread at slow
     - 0.257 ns (over 0.25)
     - 0.290 ns (over 0.25)
   * - stream port registers against the base's, slow
     - up to 0.265 ns later
     - none later (``snd_last`` 1.577 ns against 1.635)
   * - read macros early, slow
     - 0.430 to 0.433 ns
     - 0.359 to 0.468 ns
   * - setup WNS at slow, flow's extraction
     - +0.210 ns
     - +0.180 ns
   * - hold WNS at fast, flow's extraction
     - +0.057 ns
     - +0.032 ns
   * - utilization in the base's outline
     - 56.58 %
     - 56.50 %

Global route ended with an overflow of 2 tracks on 2 gcell edges, and
detailed routing with no violation. The other checks passed: floorplan
(utilization 56.50 %), spare reach (2,038 spares of 58,741 placed cells,
3.47 %, every core point within 143.4 um), scan shift 8 of 8, reset 8 of 8
on the RTL and the routed netlist, and ``make fast_equiv`` (``Verdict:
EQUIVALENT (exit 0)``, the routed netlist against the grade's RTL with
``scan_en`` and ``test_mode`` at 0). The spare list has 2,038 spares, none
used. The hand-off views read back with the clock-to-output of
``snd_valid`` falling from slow to fast:

.. code-block:: text

   corner    lib bytes   spef bytes  snd_valid max  snd_valid min
   slow         759917     79460318          2.282          2.190
   typ          764259     79460323          1.485          1.416
   fast         776702     79460312          1.028          0.980
   abstract: 238 signal pins, 923831 bytes

.. figure:: images/fast5.png

   The grade's routed layout (``fast5``), as the flow's GDS step draws it.

Sign-off
--------

This layout is signed off by run ``fast6`` of release 1.4's
clean-checkout ``make signoff`` (``runs/signoff10.rst``), which rebuilt it
byte for byte from an empty build folder.
