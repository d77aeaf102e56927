Speed grade on the respin's RTL
===============================

Runs ``fast9`` to ``fast12`` lay the grade out from the respin's RTL as it
stands, with no patch of its own, at 7.400 ns in the base's outline, pins
and macro zones. Each went from synthesis to GDS in about two minutes on 8
threads (4 in the scratch folders of ``fast11``), and ``make fast_checks``
judged each. The figures of ``fast9``, ``fast10`` and ``fast12`` marked
sign-off come from ``signoff run --only slack,electrical,power,clocks``
(with ``placement`` for ``fast10`` and ``fast12``) on the routed layout;
the rest are the flow's own extraction. No run here ran the whole sign-off;
that is ``runs/signoff12.rst``.

.. figure:: images/fast12.png

   The grade's routed layout in run ``fast12``, as the flow's GDS step draws
   it.

The respin's RTL in release 1.4's flow
--------------------------------------

Run ``fast9`` is release 1.4's flow unchanged on the respin's RTL, the
clock tree built at a skew bound of 0.2 ns and balanced at the tree stage
and at global route. Every rule of the grade holds, so no RTL change is
needed, and none is made.

.. code-block:: text

   clk      slow   5975 sinks  insertion  1.629 ns  skew  0.522 ns
   clk      slow   5943 register sinks  spread  0.193 ns
   u_seg_lower_even.u_sram      slow  read path slack  0.246 ns to u_reader.rd_lower_even_data[25]$_DFF_P_/D
   stream port registers: 198 port and corner pairs, 0 later than in build/adelaide_ibp/reports/clock_ports.rpt, latest difference -0.040 ns
   clock check: passed

The grade then draws 57.18 mW at sign-off against 66.07 mW in release 1.4,
with setup +0.206 ns and hold +0.062 ns (sign-off), 876,999 um2 of
standard cells, utilization 54.33 % and the unwrapper loop at +1.639 ns.

What the balancing did
----------------------

On ``fast9``'s tree the balancing changed little. At the tree stage it took
five delay buffers out of the latest branches and made two clock buffers
larger, which moved the latest register from 1.607 to 1.593 ns but the
earliest from 1.521 to 1.385 ns, then put one delay buffer in (placement
estimates, spread 0.086 ns as built and 0.171 ns after). At global route
the port guard found the sounding registers in time (latest 1.548 ns at
slow against an aim of 1.620 ns, 0.734 against 0.758 ns at fast) and
changed nothing, and the padding put 12 delay buffers in to bring the
estimated spread from 0.239 to 0.220 ns.

Run ``fast10`` leaves the tree as built and keeps only the port guard at
both stages, which again changed nothing. The routed registers then lie
within 0.137 ns of each other, against 0.193 ns with the balancing, so the
balancing is no longer needed on this placement, and its passes and the
padding are taken out of ``flow/clock_balance.tcl``. The read macros'
early leaves stay as built (G1).

.. list-table::
   :header-rows: 1

   * - figure
     - ``fast9``, balanced
     - ``fast10``, as built
   * - clk insertion at slow
     - 1.629 ns
     - 1.641 ns
   * - whole skew at slow, SRAM pins included (at most 0.6)
     - 0.522 ns
     - 0.527 ns
   * - register spread at slow (at most 0.25)
     - 0.193 ns
     - 0.137 ns
   * - read macros early at slow (at least 0.30)
     - 0.445 to 0.504 ns
     - 0.438 to 0.503 ns
   * - worst 2P 512x32 read path slack at slow
     - +0.246 ns
     - +0.248 ns
   * - sounding registers against the base's, worst corner
     - 0.040 ns ahead
     - 0.039 ns ahead
   * - setup, hold (sign-off)
     - +0.206 ns, +0.062 ns
     - +0.157 ns, +0.068 ns
   * - power (sign-off)
     - 57.18 mW
     - 57.14 mW
   * - standard-cell area
     - 876,999 um2
     - 875,575 um2

A scratch run with the early leaves' first delay buffer a small one beside
the macro, as the tree stage had placed it without the balancing, gave a
spread of 0.144 ns and a whole skew of 0.559 ns. The flow keeps the larger
buffer beside the tapped net's driver at every level that has early leaves.

Skew bound
----------

Run ``fast11`` builds the tree of ``fast10`` at bounds of 0.1 and 0.3 ns on
the same placement. Both trees fail the register spread, so the bound stays
at 0.2 ns.

.. list-table::
   :header-rows: 1

   * - bound
     - insertion
     - register spread
     - whole skew
     - clock cells
     - setup (flow)
   * - 0.1 ns
     - 1.795 ns
     - 0.434 ns (fails)
     - 0.543 ns
     - 1,103
     - +0.217 ns
   * - 0.2 ns (``fast10``)
     - 1.641 ns
     - 0.137 ns
     - 0.527 ns
     - 1,144
     - +0.178 ns
   * - 0.3 ns
     - 1.747 ns
     - 0.389 ns (fails)
     - 0.527 ns
     - 1,340
     - +0.152 ns

At 0.1 and 0.3 ns the port guard also had to act at the tree stage (three
and one delay buffers taken out, three and four buffers made larger), since
those trees came 0.18 and 0.13 ns later at the sounding registers than
the tree at 0.2 ns.

Power recovery
--------------

The power report of ``fast10`` puts 34.65 mW in the registers, 15.23 mW in
the clock network, 4.69 mW in the macros and 2.57 mW in the logic, whose
cells are nearly all of drive strength 1, because the router's repair
already sizes every cell for slack and area. Run ``fast12`` adds power recovery at global route after timing
repair: cells are made smaller until the setup slack falls to 0.15 ns, the
stream port paths (from the sample inputs to their first registers and from
the last registers to the outputs) are held out with dont_touch, and the
unwrapper loop keeps its reserve through the repair's loop margin. A hold
repair follows. Recovery resized 767 cells (655 smaller, 112 larger), and
the hold repair added 31 buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fast10``
     - ``fast12``
   * - power (sign-off)
     - 57.141 mW
     - 57.125 mW
   * - combinational power (sign-off)
     - 2.567 mW
     - 2.553 mW
   * - standard-cell area (sign-off)
     - 875,575 um2
     - 874,463 um2
   * - setup, hold (sign-off)
     - +0.157 ns, +0.068 ns
     - +0.153 ns, +0.067 ns
   * - ``smp_ready`` output slack at slow (sign-off)
     - +0.758 ns
     - +0.783 ns
   * - unwrapper loop slack (flow)
     - +1.618 ns
     - +1.581 ns
   * - register spread, whole skew
     - 0.137 ns, 0.527 ns
     - 0.126 ns, 0.517 ns

The recovery wins 16 uW and 1,112 um2, and leaves 47,064 of the 47,959
logic cells (spares included) at drive strength 1. What is left is the registers'
clock pins and the tree that drives them. The tree has no buffer that the
balancing put in. Its own delay buffers (25 buffers that drive one clock
cell alone, besides the four of the early leaves) balance its branches,
and on ``fast9`` taking the five on the latest branches out moved the
latest register by 14 ps while widening the spread. They stay.

``fast12`` is the grade of release 1.5. Its checks: utilization 54.26 %
(at most 57), spares 2,038 of 57,907 placed cells (3.52 %), scan shift 8 of
8, reset 8 of 8, sounding registers 0.041 ns ahead of the base's at the
worst corner.
