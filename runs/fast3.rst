Speed grade: stream port branches in the clock tree
===================================================

Run ``fast3`` is ``make fast_gds FAST_PORT_BASE=build/adelaide_ibp/reports/clock_ports_cts.rpt``
on the grade's RTL, rebuilt from an empty grade folder in 73 s on 8
threads, then ``make fast_checks``. With ``CTS_PORT_BASE`` set, the tree
stage moves the 66 registers behind the sounding outputs to nine leaves of
their own under two branch buffers, and takes the branches from the lowest
net of their clock path that brings every register no later than in the
base's tree at the same stage. Of the sample stream only ``smp_ready``
comes from a register, through logic, so no sample register is moved.

.. code-block:: text

   stream snd: 66 registers on 9 leaves under 2 branches from clknet_7_4_0_clk, latest 1.603 ns at slow, was 1.926, aim 1.640
   clk      slow   7012 sinks  insertion  2.100 ns  skew  0.602 ns
   clk      slow   6980 register sinks  spread  0.602 ns
   stream port registers: 192 port and corner pairs, 0 later than in build/adelaide_ibp/reports/clock_ports.rpt, latest difference -0.020 ns
   FAIL clk at slow: skew 0.602 ns from u_emit.snd_data[15]$_DFFE_PP_/CLK to u_reader.rd_upper_odd_data[26]$_DFF_P_/CLK, over 0.600
   FAIL clk at slow: register spread 0.602 ns, over 0.250
   FAIL stream port snd_valid has no register here, but has one in build/adelaide_ibp/reports/clock_ports.rpt

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - ``fast2``
     - ``fast3``
   * - setup WNS at slow, flow's extraction
     - +0.210 ns
     - +0.244 ns
   * - stream port registers against the base's, slow
     - up to 0.265 ns later
     - 0.020 ns earlier or more
   * - register spread at slow
     - 0.257 ns
     - 0.602 ns
   * - whole skew at slow
     - 0.477 ns
     - 0.602 ns

The sounding registers now meet the base's latency, and the rest of the
tree does not move: its insertion is 2.10 ns against the base's 1.75 ns,
so the registers that the branches pull forward sit 0.5 ns ahead of the
reader's capture registers at the late end. The two rules hold together
only on a tree whose insertion is close to the base's, with a skew bound
that keeps the spread under 0.25 ns. The tree builder at a bound of 0.1 ns
builds the deeper tree, and at 0.3 ns the spread was 0.29 to 0.33 ns on the
respin's RTL. The branches are therefore left off in ``fast/fast.mk``, and
the grade's committed flow gives the layout of ``fast2``.

The clock check found no register behind ``snd_valid`` and ``snd_last``
on this layout. Their output paths were not traced by hand, so whether the
check misses a cell kind on those paths or the paths changed is not known.

A fault in the project's make rules showed up on the way. A base target
called for the grade's folder without the grade's sources (``make
spare_check BUILD_DIR=build/adelaide_ibp_fast``) rebuilds that folder from
the base's RTL, since the stages are redone when their inputs' content
differs. One such call did so here, and the grade's first equivalence run,
made at the same time, ended NOT-EQUIVALENT on the mixed folder; it was not
run again. ``make fast_checks`` now passes the grade's sources and settings
to every call, and the folder was rebuilt from empty before this run.

The port branches of this run were replaced by the balancing of run ``fast5``;
``FAST_PORT_BASE`` now names the base's table that the balancing aims at.
