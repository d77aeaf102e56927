Integration notes
=================

Adelaide-IBP is delivered as one hardened block for the sonar SoC's top
level in IHP SG13G2, in two revisions with the same outline, pins, cells and
clock tree. ``adelaide_ibp`` is the base. ``adelaide_ibp_eco`` is its
metal-only respin, built from the base's final database by rewiring 39
spare cells, and it can replace the base in the chip with a change of the
metal and via masks alone. ``adelaide_ibp_fast`` is the respin's function
at 135 MHz (``clk`` 7.400 ns), laid out anew in the base's outline with the
base's pins and pin order, so that it can take the base's place in the
chip with new masks throughout (What differs in the speed grade, below).
``adelaide_ibp_compact`` is the respin's function at the base's clock in
an outline 23% smaller, with its own die, pin positions and macro places
(What differs in the compact derivative, below). All four carry the module
name ``adelaide_ibp``.
Figures name the run that made them and rest on the kit's standard-cell
and SRAM Liberty, which the flow, the sign-off and the hand-off views all
read.

Outline and pins
----------------

The die is 2356.3 by 1474.2 um (3,473,687 um2) with the core 4.8 um inside
it on the sides and one row (3.78 um) at the top and bottom, as in every
release. Samples enter
on the west edge, soundings leave on the east edge, APB is on the north edge
and the test ports are on the south edge. ``clk`` and ``rst_n`` enter on the
west edge within 250 um of the south-west corner, next to the SoC's clock
generator. Signal pins are on Metal3 (west and east) and Metal4 (north and
south). Signals inside the block use Metal2 to Metal5. The respin keeps
every pin shape and the pin order, which its sign-off checks against the
base.

The abstract's pins carry antenna figures for the chip's router: every
signal input has ``ANTENNAGATEAREA`` (129 pins) and every output
``ANTENNADIFFAREA`` (109 pins), each with the partial metal areas of the
block's own wire to the pin. The chip's router can therefore check the
antenna ratio of its wires to the block's pins without further data.

Supply
------

The block's supply pins are its vertical TopMetal1 straps, 2.2 um wide,
VDD and VSS alternating, each net every 75.6 um. TopMetal2 is left to the
chip. The chip's TopMetal2 straps are taken to run horizontally across the
block, each supply every 200 um, VDD at 50 um and VSS at 150 um above the
die's bottom edge, and to land on every TopMetal1 strap of their own net
that they cross: 217 landing points for each net. Those points are the
power sources of the block's IR-drop check (``signoff/power_sources.toml``,
written by ``flow/power_sources.py`` at an earlier release). On the routed
DEF of run ``signoff15`` the script now finds 250 VDD and 221 VSS points,
of which the committed 217 per net are a subset; the check keeps the 217,
which can only raise the drop. On them the sign-off of run
``signoff15`` measured a static drop of 1.17 mV on VSS and 1.13 mV on VDD
(0.098% and 0.094% of 1.2 V) at 51.3 mW of workload power, so the block
takes 0.1 points of the chip's 3% budget on each rail and leaves the rest
to the chip's grid. A wider TopMetal2 pitch must be checked again with the
same script. The respin adds 40 cells' worth of switching to the same
grid, which does not move the figure at the precision given.

Clocks and resets
-----------------

``clk`` is 117.5 MHz and ``apb_pclk`` 50 MHz, asynchronous to each other,
each driven by the equivalent of an sg13g2_buf_8. The crossing outcomes of
``doc/interface.rst`` and the reset minimum lengths below hold for a ``clk``
period from 7.400 ns to 9.500 ns, but the two revisions are timed and
signed off at 8.51 ns only; the speed grade is timed and signed off at
7.400 ns. The block's clock trees
start at the pins. ``make clock_check`` measured on run ``signoff15``'s
layout, at the slow corner, an insertion delay of 1.744 ns on ``clk``
(5,970 sinks, skew 0.273 ns) and 0.520 ns on ``apb_pclk`` (310 sinks), and
0.851 ns and 0.241 ns at the fast corner. The respin leaves the tree as it is. Both clocks must run while
either reset is low. ``rst_n`` must stay low for at least 24 ``clk`` cycles
and ``apb_presetn`` for at least 5 ``apb_pclk`` cycles. The core reset is
synchronized on ``clk`` for its assertion and release (three stages), and
the APB reset is asserted at once and released through two ``apb_pclk``
flops.

Test
----

In test mode (``test_mode`` 1) both clocks come from the tester at 25 MHz
and both resets bypass their synchronizers. With ``scan_en`` 1 the flops
shift through eight chains: chains 0 to 6 hold 848 or 849 ``clk`` flops each
and chain 7 the 308 ``apb_pclk`` flops, spare flops included. None ends on a
synchronizer's first stage, and no chain mixes clocks, so there is no lockup
latch. ``scan_out`` is held low while ``test_mode`` is 0. The respin keeps
the chains as they are, and its rewired spare flops stay in their chains.

Timing
------

The block is timed with the constraints in ``constraints/``, one file for
each mode (``func.sdc``, ``capture.sdc``, ``shift.sdc``). Port budgets count
from the mean arrival of the block's own clock at its registers: 3.8 ns
outside for the sample stream, 3.4 ns for the sounding stream and 10 ns on
each side for APB, with 20 fF loads and sg13g2_buf_2 drivers. ``smp_ready``
and ``snd_valid`` come from flops, APB outputs come from flops.

The Liberty views hold the arcs at the pins and leave out what a timing
view cannot carry. Between ``clk`` and ``apb_pclk`` every path passes a
synchronizer or is held stable by a handshake, and the constraints bound
those paths to one core period and drop their hold check. The views are
valid only with propagated clocks, since their clock-to-output arcs include
the block's insertion delay. The chip must time the two clocks as
asynchronous and must not time the resets as synchronous inputs. The
respin adds one such crossing both ways (the cycle-slip request and its
acknowledge, each through two flops).

Fill
----

The block's rows are filled with the kit's filler cells, without decap.
It carries no metal or active density fill, and the density rules were not
run at block level. The chip's fill covers the block, and the chip's density
check includes it.

Hand-off views
--------------

``make handoff`` writes the views of the base under
``build/adelaide_ibp/handoff/`` and ``make eco_handoff`` those of the respin
under ``build/adelaide_ibp_eco/handoff/``: the GDS (``final/adelaide_ibp.gds``
beside them), the abstract LEF, the netlist, SPEF and Liberty at the slow,
typical and fast corners, and the SDC of each mode. Each Liberty view is
written in a session that has its own corner alone, from a copy of the
constraints without ``set_driving_cell``, so that the fast view keeps fast
delays and no driver is counted into its arcs. A read-back of all three
views in one session checks that the pins agree with the abstract and that
the clock-to-output of ``snd_valid`` falls from slow to fast.

What differs between the revisions
----------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - ``adelaide_ibp``
     - ``adelaide_ibp_eco``
   * - unwrapper reference
     - follows every passing sample
     - after a failing sample, follows only from the second pass in a row
   * - ``STATUS`` bit 10
     - reads 0, ignores writes
     - ``CYCLE_SLIP``, sticky, write one to clear
   * - ``ID``
     - 0x1B90_0100
     - 0x1B90_0100
   * - cells, places, clock tree, scan chains, pins
     - as built
     - the same
   * - spare cells in use
     - none
     - 40 of 1,656 gates and 378 flops
   * - masks that change
     -
     - Metal2 to Metal5 and Via1 to Via4

What differs in the speed grade
-------------------------------

``adelaide_ibp_fast`` has the respin's function at the ports and
registers, ``ID`` included, and the base's die, core, pin shapes, pin order
and macro zones, which its sign-off checks against the base's final DEF
(``[frozen]`` in ``signoff/adelaide_ibp_fast.toml``). Its cells, places,
clock tree and scan chains are its own. Its views are written by ``make
fast_handoff`` under ``build/adelaide_ibp_fast/handoff/``, with the
constraints of ``constraints/fast/`` beside those of the other levels.

.. list-table::
   :header-rows: 1

   * - item
     - ``adelaide_ibp`` and ``adelaide_ibp_eco``
     - ``adelaide_ibp_fast``
   * - ``clk`` period at sign-off
     - 8.51 ns (117.5 MHz)
     - 7.400 ns (135.1 MHz); ``apb_pclk`` 20 ns, test modes 40 ns, as in
       the others
   * - latency from sample to sounding
     - 92 ``clk`` cycles (respin)
     - 92 ``clk`` cycles, 12 from the unwrapper to the sounding port, as in
       the respin; release 1.4's grade, at 101 cycles, is superseded
       (``doc/specification.rst``, Speed grade)
   * - ``clk`` insertion at slow, ``make clock_check``
     - 1.744 ns (run ``signoff15``)
     - 1.639 ns, whole skew 0.503 ns, register spread 0.178 ns (run
       ``fast19``'s layout)
   * - clock-to-output of ``snd_valid`` in the slow Liberty view
     - 2.824 ns (``make handoff`` on run ``signoff15``'s layout)
     - 2.635 ns (``make fast_handoff`` on run ``fast19``'s layout); the
       sounding registers are clocked no later than the base's
   * - workload power and static IR drop at sign-off
     - 51.3 mW, 1.17 mV (0.098%) (run ``signoff15``)
     - 56.8 mW, 1.67 mV (0.14%) (run ``fast19``)
   * - placed cells, spares
     - 55,397 placed cells; 2,034 spares
     - 57,749 placed cells; 2,034 spares, none used (run ``fast19``)
   * - masks
     -
     - all new: the grade is a new layout, not a metal respin

The chip's timing must load the grade's Liberty views with its own clock
of 7.400 ns; the base's views do not hold for it. The grade is timed at
7.400 ns only: at a longer period its setup paths have more time, but no
timing or bench run of the grade's layout at another period was made.

What differs in the compact derivative
--------------------------------------

``adelaide_ibp_compact`` has the respin's function at the ports and
registers, ``ID`` included, at the base's clocks and port budgets, laid out
anew in a smaller outline (``doc/specification.rst``, Compact
derivative). Its views are written by ``make compact_handoff`` under
``build/adelaide_ibp_compact/handoff/``: abstract LEF, netlist, Liberty and
SPEF at the three corners (each corner in a session of its own), the
constraints of ``constraints/``, the GDS and the spare list.

.. list-table::
   :header-rows: 1

   * - item
     - ``adelaide_ibp`` and ``adelaide_ibp_eco``
     - ``adelaide_ibp_compact``
   * - die
     - 2356.3 by 1474.2 um, 3,473,687 um2
     - 2065.9 by 1292.8 um, 2,670,739 um2, with the core 4.8 um inside it
       on the sides and one row (3.78 um) at the top and bottom
   * - pins
     - west: samples, ``clk`` and ``rst_n``; east: soundings; north: APB;
       south: test ports; Metal3 west and east, Metal4 north and south
     - the same sides, layers and order along each edge, at positions of
       its own on the shorter edges; ``clk`` and ``rst_n`` within 250 um of
       the south-west corner
   * - supply pins
     - TopMetal1 straps 2.2 um wide, VDD and VSS 6.2 um apart, each net
       every 75.6 um from 13.6 um east of the core's edge
     - the same straps from 23.76 um east of the core's edge, so that
       both nets cross the rows beside the delay lines
   * - the chip's TopMetal2 landing (straps every 200 um per supply, VDD at
       50 um and VSS at 150 um above the die's bottom edge)
     - 217 points per net
     - 199 VDD and 169 VSS points (``signoff/power_sources_compact.toml``)
   * - static IR drop at sign-off, the block's share of the chip's 3%
     - 1.17 mV, 0.098% at 51.3 mW (run ``signoff15``)
     - 1.30 mV on VDD and 1.26 mV on VSS, 0.11% and 0.10% at 48.7 mW (run
       ``compact10``): the block takes 0.11 points of the chip's 3% budget
       on each rail, against the base's 0.10, since the straps now cross
       every row beside the macros; a wider TopMetal2 pitch must be
       checked again with ``flow/power_sources.py``
   * - latency from sample to sounding
     - 92 ``clk`` cycles (respin)
     - 92 ``clk`` cycles, as in the respin
   * - clock-to-output of ``snd_valid`` in the slow Liberty view
     - 2.824 ns (``make handoff`` on run ``signoff15``'s layout)
     - 2.279 ns late, 2.210 ns early (``make compact_handoff`` on run
       ``compact10``'s layout)
   * - masks
     -
     - all new: a new layout in a new outline

At the chip, the derivative needs a place of its own: its die, pin
positions and supply straps differ from the base's, so the chip's floorplan,
its TopMetal2 straps over the block and the routes to the block's pins are
laid out for it, and the chip's timing loads its own Liberty views. Its
function, registers, constraints, crossings and reset rules are the
respin's, so the chip's software and verification of the respin apply.

