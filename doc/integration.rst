Integration notes
=================

Adelaide-IBP is delivered as one hardened block, ``adelaide_ibp``, for the
sonar SoC's top level in IHP SG13G2. This page gives what the chip needs to
place, supply, clock and time it. Figures name the run that made them, and
rest on the kit's SRAM Liberty models.

Outline and pins
----------------

The die of run ``route3`` is 2356.3 by 1474.2 um with the core 4.8 um inside
it on the sides and one row (3.78 um) at the top and bottom. Samples enter
on the west edge, soundings leave on the east edge, APB is on the north edge
and the test ports are on the south edge. ``clk`` and ``rst_n`` enter on the
west edge within 250 um of the south-west corner, next to the SoC's clock
generator. Signal pins are on Metal3 (west and east) and Metal4 (north and
south). Signals inside the block use Metal2 to Metal5.

Supply
------

The block's supply pins are its vertical TopMetal1 straps, 2.2 um wide,
VDD and VSS alternating, each net every 75.6 um. TopMetal2 is left to the
chip. The chip's TopMetal2 straps are taken to run horizontally across the
block, each supply every 200 um, VDD at 50 um and VSS at 150 um above the
die's bottom edge, and to land on every TopMetal1 strap of their own net that
they cross: 217 landing points for each net. Those points are the power
sources of the block's IR-drop check (``signoff/power_sources.toml``,
written from the routed DEF by ``flow/power_sources.py``). On them, sign-off
run ``signoff3`` measured a static drop of 2.25 mV (0.19%) at 50.5 mW of
workload power, so nearly all of the 3% budget of each rail is left to the
chip's own grid. A wider TopMetal2 pitch must be checked again with the same
script.

Clocks and resets
-----------------

``clk`` is 117.5 MHz and ``apb_pclk`` 50 MHz, asynchronous to each other,
each driven by the equivalent of an sg13g2_buf_8. The block's clock trees
start at the pins: insertion delay at the slow corner is about 1.75 ns on
``clk`` and 0.5 ns on ``apb_pclk`` (``make clock_check``). Both clocks must run
while either reset is low. ``rst_n`` must stay low for at least 24 ``clk``
cycles and ``apb_presetn`` for at least 5 ``apb_pclk`` cycles. In test mode
both clocks come from the tester at 25 MHz and both resets bypass their
synchronizers.

Timing
------

The block is timed with the constraints in ``constraints/``, one file for
each mode (``func.sdc``, ``capture.sdc``, ``shift.sdc``). Port budgets count
from the mean arrival of the block's own clock at its registers: 3.8 ns
outside for the sample stream, 3.4 ns for the sounding stream and 10 ns on
each side for APB, with 20 fF loads and sg13g2_buf_2 drivers. ``smp_ready``
and ``snd_valid`` come from flops, APB outputs come from flops, and scan
outputs are held low while ``test_mode`` is 0.

Hand-off
--------

``make gds`` gives the GDS (``build/adelaide_ibp/final/adelaide_ibp.gds``),
the routed DEF and the final netlist (``12_final.v``); sign-off writes the
extracted parasitics of each corner. Abstract LEF and Liberty views of the
block are not written yet.
