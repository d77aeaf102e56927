Adelaide-IBP specification
==========================

Adelaide-IBP is the interferometric bathymetry processor of a dual-array
side-scan sonar SoC. It coregisters the lower receive array to the upper one,
forms their windowed cross product, unwraps its phase along range and looks
the unwrapped phase and the two-way time up in a ray table that firmware
builds from the baseline and the sound-speed profile. Each sample pair gives
one sounding of depth and across-track range. The block is one flat
hardened level, ``adelaide_ibp``, in IHP SG13G2, clocked at 117.5 MHz at the
slow corner (1.08 V, 125 C), with ten SRAMs. What is seen at its ports and
registers is in the interface page, which also gives the arithmetic.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - value
   * - core clock
     - ``clk``
     - 8.51 ns in mode ``func``
   * - core clock range
     - ``clk``
     - 7.400 ns to 9.500 ns, with ``apb_pclk`` at 20 ns
   * - APB clock
     - ``apb_pclk``
     - 20 ns in mode ``func``, asynchronous to ``clk``
   * - test modes
     - ``capture``, ``shift``
     - both clocks at 40 ns from the tester
   * - core reset
     - ``rst_n``
     - synchronized on ``clk`` for assertion and release
   * - APB reset
     - ``apb_presetn``
     - asserted asynchronously, released through a synchronizer

The outcomes of every clock crossing in the interface page and the two
reset minimum lengths below hold for every ``clk`` period in the range, so
one RTL serves the sign-off period of 8.51 ns and the 135 MHz speed grade at
7.400 ns, whose timing is closed apart. The testbench takes a period of
the range under two rules, which it checks at its start, stopping with a
message that names the rule it breaks:

* The period is a whole number of picoseconds, so that every edge falls on
  the time grid and the two clocks share a common period of at most
  190 us, at a multiple of which the cycle-slip crossing repeats its
  frames.
* The two clocks meet at phases 0.5 ns apart or closer (the greatest
  common divisor of the two periods), since the crossing runs place an
  edge of one clock within 1 ns of the other's. This rules out, for
  example, 8.000 ns (phases 4 ns apart) and 9.000 ns (1 ns apart).

Its ``apb_pclk`` starts
``1 + (7.919 x seed mod 17)`` ns after ``clk`` (in whole picoseconds), so runs
with other seeds meet the two clocks at other phases, also between the 37
phases 200 ps apart that a fixed start reaches at 7.400 ns.

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``capture``, ``test_mode``
is 1 and ``scan_en`` is 0, and in ``shift`` both are 1. Scan chains never mix
domains, so no lockup latch or clock mux is needed.

The core reset is taken through three flops on ``clk``, for its assertion
too. The second stage stops every ray-table bank at a clock edge (memory
enable low), and the third clears the core. Because the banks are stopped
before any address, enable or data flop ahead of them changes, an
asynchronous reset cannot disturb the table, which nothing reloads after a
reset. The cost is a reset that needs ``clk`` running, which the SoC's
clock generator provides, and a minimum low time of 24 ``clk`` cycles.

The APB reset is asserted asynchronously and released after two
``apb_pclk`` flops, and its minimum low time is five ``apb_pclk`` cycles.
With ``test_mode`` at 1 both resets bypass their synchronizers.

Both minimum low times hold for a ``clk`` period ``t_clk`` from 7.4 to
9.5 ns with ``apb_pclk`` at 20 ns. Each protects a table access that a reset
meets, and is checked here at both ends of that range.

A table request that waits when ``rst_n`` falls must be withdrawn before the
core leaves reset, or the core would carry out after the reset an access
that the APB side has already ended with ``PSLVERR``. The withdrawal takes
the three assertion stages (3 ``t_clk``), the three ``apb_pclk`` cycles in
which the APB side sees ``CORE_RESET`` and drops the request (60 ns), and
two ``clk`` cycles for the drop to pass the core's request synchronizer,
5 ``t_clk`` + 60 ns in all. That is 97.0 ns at 7.4 ns and 107.5 ns at
9.5 ns, against 177.6 ns and 228.0 ns for 24 cycles, which leaves 80.6 ns
and 120.5 ns. The request synchronizer is cleared with the core and first
samples the request at the fourth ``clk`` edge after ``rst_n`` rises, so the
RTL only needs the low time to exceed the 60 ns, which 24 cycles do for any
``t_clk`` above 2.5 ns.

An APB reset clears a waiting table request at once, while the core can
still be working on it. The core's synchronizer passes the drop on at the
second ``clk`` edge after ``apb_presetn`` falls. A sequencer that took the
request at that edge raises its done flag three edges later and lowers it
at the sixth edge, at most 6 ``t_clk`` after the fall (44.4 ns at 7.4 ns and
57.0 ns at 9.5 ns). The APB side's done synchronizer restarts from 0 and
first samples the flag at the third ``apb_pclk`` edge after ``apb_presetn``
rises, and a new access that found the old flag still high would complete
with the old access's data. The low time of 100 ns alone covers the six
``clk`` cycles, with 55.6 ns to spare at 7.4 ns and 43.0 ns at 9.5 ns, and
the release adds more than 40 ns. The low time alone would cover them up to
a ``t_clk`` of 16.7 ns, and with the release up to 23.3 ns.

Started together at their minimum lengths, the two resets end
24 ``t_clk`` - 100 ns apart with ``rst_n`` last, 77.6 ns at 7.4 ns and
128.0 ns at 9.5 ns. A transfer in the first ``apb_pclk`` cycle after
``rst_n`` rises sees ``CORE_RESET`` where that gap is 80 ns or more, from
``t_clk`` = 7.5 ns up, and the interface gives the outcome of a shorter gap.

Data flow
---------

Data flows west to east through the units below. Every unit is one Verilog
module in its own file, and every macro sits in a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``ibp_ingest``
     - input skid buffer, header and framing checks, write side of the
       rings, segment descriptors
   * - ``ibp_seg_buffer``
     - wrapper of one RM_IHPSG13_2P_512x32_c2_bm_bist; four copies hold
       upper even, upper odd, lower even and lower odd samples
   * - ``ibp_reader``
     - delay accumulator, look-ahead, read addresses, release pointer, the
       reader's descriptor queue
   * - ``ibp_interp``
     - TAPS-tap fractional-delay interpolator on the lower array, polyphase
       coefficients, rounding to 12-bit I and Q
   * - ``ibp_xmul``
     - cross product and both powers, rounded to 16 bits
   * - ``ibp_window``
     - sliding sums over W terms, with two delay-line wrappers
       (``ibp_delay_line``) of RM_IHPSG13_2P_256x32_c2_bm_bist
   * - ``ibp_cordic``
     - vectoring CORDIC, two iterations per stage
   * - ``ibp_coherence``
     - threshold test with the CORDIC gain taken out
   * - ``ibp_unwrap``
     - unwrapping recurrence, cycle jump, start value and rate from the
       segment descriptor, the unwrapper's descriptor queue
   * - ``ibp_ray_index``
     - two-way time and unwrapped phase to table cell and fractions
   * - ``ibp_ray_table``
     - four bank wrappers (``ibp_table_bank``) of
       RM_IHPSG13_1P_256x32_c2_bm_bist, bank addressing, table access
   * - ``ibp_bilinear``
     - bilinear interpolation of depth and across-track range
   * - ``ibp_emit``
     - sounding format, output skid buffer, pipeline enable
   * - ``ibp_apb``
     - APB slave and register file, APB domain
   * - ``ibp_cdc``
     - configuration shadow, run handshake, status, counter and table
       access crossings
   * - ``ibp_sync``, ``ibp_reset_sync``, ``ibp_clock_gate``
     - two-flop synchronizer, reset synchronizers, clock gate
       (sg13g2_slgcp_1 with its test enable on ``scan_en``)

Rings
~~~~~

Each array's two 512-word buffers form a ring of 1,024 samples: sample
``s`` of the ring (an 11-bit pointer, bit 10 the lap) lies in the even macro
for even ``s`` and the odd one for odd ``s``, at word ``s[9:1]``. Segments lie
end to end. Port A writes one sample pair per cycle, and port B of both
lower macros reads two consecutive lower words in one cycle, so priming
the interpolator or following a positive slope costs no extra cycle in
steady state. The upper ring gives one word a cycle.

The reader works on sample ``n`` of its segment only once all the lower
words that its taps can reach are written: either the segment is closed
(``smp_last`` seen) or at least ``n + 51`` of its samples are written. The
look-ahead of 51 is the largest delay (``|acc| < 48`` samples, from the
header bounds) plus three taps. Words outside the segment are replaced by
zero in the reader.

The writer stalls when the ring is full, counted from the reader's release
pointer, which trails the reader's current sample by 64 (the largest
negative delay plus three taps, rounded up). Lower-array words still
needed with a negative delay are never overwritten, and the writer never
waits for a whole segment.

Descriptors
~~~~~~~~~~~

Ingest pushes a segment's descriptor (ring base, clamped delay and slope,
time) when the segment's first sample is accepted, so an empty segment
pushes nothing, and closes it with the length when the segment ends. The
reader and the unwrapper each keep a queue of four descriptors. The reader
pops at the end of a segment, the unwrapper when the segment-start tag
reaches it. The unwrapper forms ``r0``, ``rho`` and ``start`` with one small
multiplier in the cycles after the push, long before the segment's first
sample arrives, and also keeps the segment's time. Ingest holds a header
(``smp_ready`` low) while either queue is full.

With segments of 32 samples or more, a segment's first sample reaches the
unwrapper about 60 cycles after ingest accepted it (the look-ahead wait
plus 25 pipeline stages), so at most three descriptors are queued and the
input never waits on a queue. Shorter segments can fill the queues, and a
header then waits for the oldest segment to reach the unwrapper, which
bounds the hold by the reader-to-unwrapper latency.

Pipeline control
~~~~~~~~~~~~~~~~

Everything from the reader's read port to the output skid buffer advances
on one registered enable, ``advance``, made in ``ibp_emit`` from the fill of
the output skid buffer. Each unit gates its own pipeline clock with
``ibp_clock_gate`` on ``advance``, so a stall stops the clocks rather than
muxing every flop. ``advance`` also qualifies the memory and read enables of
every SRAM read port, so a stalled cycle reads nothing and the macro's
output holds. Every SRAM read result is captured in a flop next to the
macro's pins, with no logic between. Stages carry a valid bit, so the
pipeline can also move bubbles when the reader waits. State that spans
samples (window sums, the unwrapper's reference, counters) changes only for
valid beats.

Each stage carries the segment-start tag ``first`` and the ``last`` flag with
its sample. A unit loads its per-segment values when ``first`` arrives.

Unit interfaces
~~~~~~~~~~~~~~~

Internal beats use the prefixes below. Every bus is registered at the
producing unit's output, and all names are of the core clock domain.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - from
     - to
     - signals
   * - ingest
     - seg buffers
     - ``ring_wr_en``, ``ring_wr_ptr[9:0]``, ``ring_wr_upper[31:0]``,
       ``ring_wr_lower[31:0]``
   * - ingest
     - reader, unwrap
     - ``desc_push``, ``desc_base[10:0]``, ``desc_delay[15:0]``,
       ``desc_slope[15:0]``, ``desc_time[15:0]``; ``desc_close``,
       ``desc_length[9:0]``; ``ring_written[10:0]`` (samples written,
       pointer after the last written word)
   * - reader, unwrap
     - ingest
     - ``reader_full``, ``unwrap_full``, ``ring_release[10:0]``
   * - interp
     - xmul
     - ``fe_valid``, ``fe_first``, ``fe_last``, ``fe_upper_i[11:0]``,
       ``fe_upper_q[11:0]``, ``fe_lower_i[11:0]``, ``fe_lower_q[11:0]``
   * - xmul
     - window
     - ``xm_valid``, ``xm_first``, ``xm_last``, ``xm_cross_i[15:0]``,
       ``xm_cross_q[15:0]``, ``xm_power_u[15:0]``, ``xm_power_l[15:0]``
   * - window
     - cordic
     - ``wn_valid``, ``wn_first``, ``wn_last``, ``wn_full``,
       ``wn_sum_i[20:0]``, ``wn_sum_q[20:0]``, ``wn_sum_u[20:0]``,
       ``wn_sum_l[20:0]``
   * - cordic
     - coherence
     - ``cd_valid``, ``cd_first``, ``cd_last``, ``cd_phase[15:0]``,
       ``cd_mag[22:0]``, ``cd_full``, ``cd_nonzero`` (both scaled sums not zero),
       ``cd_sum_u[15:0]``,
       ``cd_sum_l[15:0]`` (``sum >> 5``, carried alongside)
   * - coherence
     - unwrap
     - ``ch_valid``, ``ch_first``, ``ch_last``, ``ch_phase[15:0]``,
       ``ch_pass``
   * - unwrap
     - ray index
     - ``uw_valid``, ``uw_first``, ``uw_last``, ``uw_pass``,
       ``uw_jump[5:0]``, ``uw_phase[31:0]``, ``uw_time[18:0]``
   * - ray index
     - ray table
     - ``ri_valid``, ``ri_first``, ``ri_last``, ``ri_pass``,
       ``ri_jump[5:0]``, ``ri_phase[23:0]``, ``ri_range``, ``ri_row[4:0]``,
       ``ri_col[4:0]``, ``ri_frac_row[7:0]``, ``ri_frac_col[7:0]``
   * - ray table
     - bilinear
     - ``rt_*`` as ``ri_*`` without row and column, and ``rt_t00``,
       ``rt_t01``, ``rt_t10``, ``rt_t11[31:0]`` (entries at ``(i, j)``,
       ``(i, j+1)``, ``(i+1, j)``, ``(i+1, j+1)``)
   * - bilinear
     - emit
     - ``bl_valid``, ``bl_first``, ``bl_last``, ``bl_pass``,
       ``bl_jump[5:0]``, ``bl_phase[23:0]``, ``bl_range``,
       ``bl_depth[15:0]``, ``bl_across[15:0]``
   * - emit
     - all pipeline units
     - ``advance``
   * - cdc
     - core units
     - ``core_run`` (headers accepted), ``cfg_window[5:0]``,
       ``cfg_threshold[15:0]``, ``cfg_carrier[15:0]``,
       ``cfg_time_origin[17:0]``, ``cfg_time_scale[15:0]``,
       ``cfg_phase_origin[31:0]``, ``cfg_phase_scale[15:0]``
   * - ingest
     - cdc
     - ``seg_open`` (a segment is open), ``sample_accepted`` (a sample was
       written to the rings), ``frame_error``, ``header_error`` (one-cycle
       events)
   * - emit
     - cdc
     - ``sounding_sent``, ``segment_sent`` (one-cycle events at a transfer
       on the sounding stream, the second with ``snd_last``), ``emit_empty``
   * - reset synchronizer
     - core units
     - ``rst_core_n`` (clears every core flop), ``table_stop`` (high from
       the second stage: ray-table banks take no access)
   * - cdc
     - ray table
     - ``table_req``, ``table_write``, ``table_addr[9:0]``,
       ``table_wdata[31:0]``; back ``table_done``, ``table_rdata[31:0]``

The ray table places entry ``(row, col)`` in bank ``2*row[0] + col[0]`` at
word ``{row[4:1], col[4:1]}``, so the four neighbours of any cell lie in four
different banks and are read in one cycle.

Crossings
~~~~~~~~~

``ibp_cdc`` holds every path between the domains:

* ``RUN`` and the core's ``RUNNING`` form a four-phase handshake through
  ``ibp_sync``. The configuration registers only change while both are 0,
  so the core copies them, as held data, once its synchronized ``RUN`` is
  seen high.
* ``IDLE`` and the core reset state cross as levels.
* Each error kind crosses by its own four-phase handshake: the core raises
  a request for an event and holds it until the APB side acknowledges, and
  the APB side sets the sticky bit on the request's rising edge. Events that
  arrive while a request is out are merged into the next one. A toggle was
  not used because a core reset that clears a toggle flop would show as a
  false error.
* In the respin, the cycle slip crosses by a four-phase handshake of its
  own in the same way, from ``clk`` to ``apb_pclk`` and back, where the
  sticky ``CYCLE_SLIP`` is set (see Respin).
* ``SEGMENTS`` crosses as a 16-bit Gray count, a synchronizer on each bit.
* Table access is a four-phase handshake. The address, data and direction
  are held by the APB side from request to acknowledge, and the read data
  by the core side from acknowledge to the request's withdrawal.
* The table sequencer takes the banks' enables and addresses from the
  lookup and clocks the four lookup stages for the whole access, so a
  request may only be raised while the lookup pipeline holds no beat. The
  APB side raises one only while RUN, RUNNING and ``CORE_RESET`` read 0 and
  a second synchronizer of the core's run state, which the APB reset does
  not clear, shows the core stopped. The core leaves its run state only
  once every accepted sample has left as a sounding. After an APB reset
  alone RUNNING reads 0 while the core finishes its open segment, and an
  access that the second view finds running ends with ``PSLVERR`` one
  ``apb_pclk`` cycle later, without a request.

Floorplan
---------

The core is a rectangle 1.6 times as wide as tall, at 53% utilization
(standard cells, spares, buffers and ties included, fill and decap left out,
plus macros, over the core area). On the areas of the frozen RTL's layout
(run ``route3``), 858,794 um2 of standard cells and 993,088 um2 of SRAMs
give a core of 3,494,117 um2 at 53%, 2364.4 by 1477.8 um in 1.6:1. With the
core 4.8 um inside the die on the sides and one row (3.78 um) at the top and
bottom, the die is about 3.526 mm2, and the outline is held within 2% of
it (3,455,000 to 3,597,000 um2). The floorplan script computes the outline
before placement, from the synthesized cell area with allowances of 4% for
scan and 6.5% for spares, plus the macros. That gave a core of 2346.7 by
1466.6 um and a die of 3,473,687 um2, 1.5% under the derived figure and
inside the band. The base keeps that core (``FLOOR_CORE``), so that a new
layout takes the same place on the chip: on the RTL of release 1.7 the
cell area alone would give 2340.5 by 1462.9 um and a die of 3,455,605 um2,
605 um2 inside the band's lower edge.

.. list-table::
   :header-rows: 1

   * - zone
     - macros
     - logic
   * - west
     - upper pair (even MX, odd R0) in the south half, lower pair in the
       north half
     - ingest and reader between the pairs on the input band, the
       interpolator between them and spilling east
   * - middle
     - the two delay lines as a face-to-face pair in the south half
     - cross product, window sums, CORDIC, coherence, unwrapper; APB
       register file and CDC along the north edge under the APB pins
   * - east
     - ray-table banks as two face-to-face pairs, south and north
     - ray index, bilinear interpolation and emit between the pairs, on the
       output band

Each SRAM keeps its pin edge (the long bottom edge in R0) towards the logic
that uses it. In each face-to-face pair the southern macro is mirrored (MX),
so its pins face north, and the northern one stands in R0 with its pins
facing south. Their capture flops and write registers are placed in the
channel between them. Halos are at
least 20 um and channels between facing macros at least 80 um. No macro
touches the core edge: a strip of rows at least 25 um wide runs between
each edge macro and the edge, for spare cells and pin entry.

Samples enter on the west edge, soundings leave on the east edge and APB
is on the north edge. ``clk`` and ``rst_n`` enter on the west edge within
250 um of the south-west corner, and the test ports are on the south edge.

Power and routing
-----------------

Signals use Metal1 to Metal5. The grid has Metal1 followpins, Metal5
straps over every SRAM crossing its Metal4 supply pins, and TopMetal1
vertical straps over the whole core, which are the block's supply pins.
TopMetal2 belongs to the chip. The static IR drop limit is 3% of 1.2 V on
VDD and on VSS each.

Clock and test
--------------

The ``clk`` trunk runs from the south-west corner to the centroid of the
sinks with a double-width, double-spacing rule, and the tree drives leaf
clusters of at most 8 sinks, the Liberty fanout limit. SRAM clock pins are
balanced with the registers. Insertion delay is at most 3.0 ns and skew
within 0.6 ns at every sink of ``clk`` and of ``apb_pclk``. ``apb_pclk``
enters from the north and serves only the APB domain.

Every flop is a scan flop. Seven chains serve ``clk`` and one serves
``apb_pclk``, stitched by location after a first global placement. No chain
ends on a synchronizer's first stage. The SRAMs have no BIST in this block:
their BIST enables are tied low and ``A_DLY`` and ``B_DLY`` tied high.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget at the slow corner
   * - 2P 512x32 read access
     - 6.56 ns of 8.51 ns (6.62 ns in the Liberty that sign-off reads), so
       read data goes into a flop at the pins
   * - 1P 256x32 read access
     - 5.13 ns (5.19 ns in the Liberty that sign-off reads), capture flop at
       the pins
   * - unwrapper loop
     - at least 1.5 ns of setup slack, kept for the hysteresis change
   * - multipliers
     - 12 by 12 bits in one stage, wider ones in two
   * - CORDIC
     - two iterations per stage
   * - sample inputs
     - 3.8 ns outside, so 4.2 ns less uncertainty and setup to the first flop
   * - sounding outputs
     - 3.4 ns outside, from a flop
   * - APB
     - 10 ns outside on each side of 20 ns, decoded in the setup phase

Setup is judged at the slow corner with 5% OCV and 250 ps uncertainty, hold
at the fast corner with 50 ps, with scan flops and clock gates in the
netlist from the first placed run.

Size
----

The plan's first estimate was about 36,000 cells for the units and about
2,700 more for spares, clock buffers, hold buffers and ties, against a
target of 32,000 placed cells (every standard cell but fill and decap). The
interpolator's TAPS (2 to 6) was to be set from the first synthesis to bring
the placed count nearest that target, with no unit padded or cut.

The first synthesis counted far more (trial ``taps``, flat synthesis at the
slow corner with registers kept by name, scan flops swapped in at the
floorplan):

.. list-table::
   :header-rows: 1

   * - TAPS
     - synthesized cells
     - of them buffers and inverters
     - registers
     - cell area (um2)
     - placed cells
   * - 2
     - 44,829
     - 5,576
     - 5,869
     - 658,821
     - 50,252
   * - 3
     - 48,136
     - 6,135
     - 6,085
     - 700,005
     - not placed
   * - 4
     - 50,876
     - 6,686
     - 6,231
     - 732,189
     - 56,528
   * - 5
     - 54,204
     - 7,244
     - 6,441
     - 771,711
     - not placed
   * - 6
     - 56,952
     - 7,498
     - 6,587
     - 804,274
     - not placed

TAPS is therefore 2, its lower limit, and the planned size is corrected to
about 50,000 placed cells before the clock tree, and about 55,000 with the
tree, hold buffers and spares. The units that outgrew the plan are the
datapath multipliers: coherence (about 5,700 cells), bilinear interpolation
(6,700), the ray index (4,800), CORDIC (5,400) and the cross product (3,700).
The cell area of about 0.66 mm2 is below the 0.73 mm2 of the plan, so the
outline stays near the planned size. The limits keep 64,000 cells as the
ceiling.

RTL freeze
----------

The RTL is frozen at commit 06e9579, after the first whole sign-offs of the
routed block showed no architectural fault: timing, structure and crossings
passed, and the last two changes mended run control at an APB reset that the
bench had caught. The RTL bench reaches the sign-off's coverage bar of 90% of
lines and branches, and CI runs the coverage check from this commit on. Later
RTL changes need a reason from a report, a review or a failing test, given in
the commit.

The final outline follows these measured areas of the layout of the frozen
RTL (run ``route3``), with spares, clock tree, hold buffers and ties:

.. list-table::
   :header-rows: 1

   * - area
     - um2
   * - standard cells (fill and decap left out)
     - 858,794
   * - macros (ten SRAMs)
     - 993,088
   * - core (2346.7 by 1466.6 um)
     - 3,441,793

Respin
------

The respin ``adelaide_ibp_eco`` makes the two late changes of the interface
page in metal alone, on the base's final database. Its RTL is the frozen
RTL with the patch ``eco/rtl.patch``:

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``ibp_unwrap``
     - a ``hold`` flop on the unwrapper's gated clock, cleared by the core
       reset, takes the inverted pass of every valid sample; the loop's pass
       becomes ``pass & (first | ~hold)``, while the output stage and the
       cycle jump keep the raw pass. ``uw_slip`` marks a sample whose jump
       lies outside -1 to +1 as it moves on (``advance & uw_valid``).
   * - ``ibp_cdc``
     - the slip crosses by a four-phase handshake of its own, as the errors
       do: ``slip_pending`` and ``slip_request`` on ``clk``, two
       synchronizer flops and ``slip_seen`` on ``apb_pclk``, and two
       synchronizer flops back on ``clk`` for the acknowledge.
   * - ``ibp_apb``
     - the sticky ``slip_flag`` at ``STATUS`` bit 10, set on the rising
       edge of the synchronized request and cleared by a write of one.

``flow/eco.tcl`` maps that change onto 40 spare cells of the base: five
``clk`` flops (one of them on the unwrapper's gated clock), four ``apb_pclk``
flops and 31 gates, each the nearest free spare of its kind to the logic it
joins. It finds every net that it taps by query (the coherence pass, first
and valid flops, the jump and valid flops at the unwrapper's output, the
enable of the unwrapper's clock gate, the STATUS write and select terms
around the sticky bits, the transfer start, write data bit 10 and the next
state of ``PRDATA`` bit 10, into which the flag's read term is ORed), and it stops when a structure is not as
expected or a spare is missing or in use. Only wires change: 75 nets are
routed again, and no cell is added, moved, removed or resized. The scan
chains and the clock tree stay as they are, and the rewired spare flops
stay in their chains. ``make eco_spare_list`` lists each spare with the
function it now serves.

The two new crossings run from ``spare_g153_clk_flop_0`` (the request) to
``spare_g146_apb_flop_1`` and ``_0``, and from
``spare_regfile_apb_flop_2`` (``slip_seen``) to ``spare_g152_clk_flop_1``
and ``_0``, each a two-flop synchronizer with nothing in front of its first
stage. The constraints need no new line, because every path between the two
clocks is already bounded to one core period.

The hysteresis lengthens the path from the coherence pass into the
unwrapper's reference, which the timing budget keeps at 1.5 ns of slack or
more in the base. With the kit's Liberty and the sign-off's extracted
parasitics at the slow corner (``make path_report`` and ``make
eco_path_report`` on runs ``signoff15`` and ``eco11``), the path from
``u_coherence.ch_pass`` into ``u_unwrap.reference`` has 2.280 ns in the base
and 0.978 ns in the respin, the new path from the ``hold`` flop 1.032 ns,
and the loop from ``reference`` to itself 2.601 and 2.600 ns. The respin
takes 1.30 ns of the reserve, where release 1.6's took 0.69 ns, because the
pass now reaches its loads through one inverter tree, whose root the held
pass drives from a spare AOI gate.

Speed grade
-----------

The speed grade ``adelaide_ibp_fast`` is the respin's RTL, unchanged, with
``clk`` at 7.400 ns, laid out anew in the base's outline with the base's
pins and pin order, so that it takes the base's place on the chip. Every
result at the ports and registers, ``ID`` and latency included, is the
respin's. The grade has no sources of its own: ``design_fast.json`` names
the respin's patched copies in ``build/adelaide_ibp_eco/rtl``.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - base and respin
     - speed grade
   * - ``clk`` in ``func``
     - 8.51 ns (117.5 MHz)
     - 7.400 ns (135.1 MHz at the slow corner)
   * - ``apb_pclk`` in ``func``
     - 20 ns
     - 20 ns
   * - both clocks in ``capture`` and ``shift``
     - 40 ns
     - 40 ns

At 7.400 ns, 100 ``clk`` cycles last exactly as long as 37 ``apb_pclk``
cycles (740 ns), so with a fixed start the edges of the two clocks meet at
only 37 relative phases, 200 ps apart. The testbench therefore starts
``apb_pclk`` at a phase that follows the seed (see Clocks, modes and
resets). Uncertainty, derate, port budgets and the reset minimum lengths in
cycles are those of the base.

Latency
~~~~~~~

The latencies below are counted from the RTL as registers on the path of
the valid bit, for a sample inside a segment of 51 samples or more, with
the input at one sample per cycle and ``snd_ready`` high. A sample accepted
at the port at edge ``E`` is written to the ring and counted in
``ring_written`` at ``E + 2``. The reader issues it once 50 more samples of
its segment are counted, which loads its issue register at ``E + 53``.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - acceptance at the port to the reader's issue register
     - 53
   * - issue register to the unwrapper (``ch_valid`` taken)
     - 25
   * - through the unwrapper, to the edge ``T`` at which the sample leaves it
     - 2
   * - ``T`` to the edge that ends the first cycle in which the sounding is
       offered
     - 12
   * - sample to sounding
     - 92

Samples that the reader issues after their segment has closed wait less
for the look-ahead, so their latency is up to two cycles shorter. The
testbench's reference frames give the same figures as for the respin: in
the grade's bench run at 7.400 ns the sounding of case ``slip_two`` comes
at cycle 210 of its frame and that of ``slip_pair`` at cycle 124 (``make
fast_function``).

Release 1.4's grade ran the CORDIC at one iteration a stage and the
coherence test over two stages, 9 cycles more from sample to sounding
(101). Those stages had been sized from the respin's layout timed at
7.400 ns (up to -0.339 ns in the CORDIC and -0.231 ns in the coherence
test, ``make fast_baseline``), which was synthesized and placed for
8.51 ns. Synthesized and laid out for 7.400 ns, the respin's RTL meets
every rule of the grade (``runs/fast9.rst``), so release 1.5 takes them
out. A stage may be added again only ahead of the unwrapper, and only where
a routed layout at 7.400 ns with the clock rules met shows a path that the
flow cannot close. The unwrapper-to-port latency stays 12 cycles.

Power and area
~~~~~~~~~~~~~~

The grade's power at the sign-off's workload is at most 62.0 mW, and its
standard cells, counted without the macros as the sign-off counts
``cell_area_um2``, take at most 900,000 um2. The base draws 50.95 mW at
8.51 ns, which is 58.6 mW scaled to 7.400 ns by the clock. Registers and
their clock draw 86 % of it, about 5.6 uW a register at 7.400 ns and about
2.5 uW more in the tree, so power follows the register count. Release 1.4's
grade had 1,037 registers more than the respin's RTL and drew 66.07 mW on
942,679 um2 (``runs/power14.rst``). The grade of release 1.5 draws
57.13 mW on 874,463 um2 (run ``fast12``), and that of release 1.7
56.84 mW on 874,690 um2 (run ``fast19``).

Design budgets
~~~~~~~~~~~~~~

These rules hold for the speed grade's layout in place of the base's
budgets where they differ. They are design rules, and the layout runs of
the speed grade measure them.

The 2P 512x32 read access is 6.56 ns at the smallest output load and
6.70 ns at the largest in the kit's slow Liberty, and 6.89 ns at the
smallest load with the 5% derate. In the base, setup, wire and the
difference between the two clock paths took
8.510 - 0.250 - 6.888 - 0.996 = 0.376 ns, so at 7.400 ns the same path
misses by 0.114 ns. The clock pins of the four macros are therefore placed
on leaves of their own, which split from the branch of the reader's capture
flops only at the last buffer level above those flops, and are scheduled at
least 0.30 ns early. A leaf joins no clock net that already drives a full
cluster of 8, so that no clock buffer drives more than 8 loads. Under the derate the early schedule counts at 0.95 of
its value (0.285 ns), which leaves about +0.17 ns. The register sinks of
``clk`` keep a spread of at most 0.25 ns, so that the whole tree, the early
macro leaves included, stays within the 0.6 ns skew limit, with insertion
delay at most 3.0 ns. The early schedule is a timing budget, not padding,
so power recovery leaves those leaves as they are.

The stream port registers are placed on clock leaves no later than the
base's. An output register loses 1.05 ns of port slack for each nanosecond
of clock latency. The sample inputs have 7.400 - 3.8 = 3.60 ns to the first
flop.

The grade's flow builds the tree at a skew bound of 0.25 ns. The spread of
the register sinks does not follow the bound in order, so the bound is
judged again on each new placement. On the placement of run ``fast17``,
trees built at 0.1, 0.15, 0.2, 0.25 and 0.3 ns spread the registers over
0.343, 0.403, 0.324, 0.191 and 0.267 ns at the slow corner, before the
early leaves kept to the fanout rule. Only the tree at 0.25 ns kept the
spread within 0.25 ns. With the rule, that tree spreads them over 0.178 ns
and keeps the sounding registers ahead of the base's at every corner (run
``fast19``); the other bounds were not tried again with the rule. The sounding registers are held to the base's at the tree
stage, on placement estimates, and again at global route, on global routing
estimates, by taking delay buffers out above them and by larger buffers on
their branches. Nothing between the read macros' early leaves and their
capture registers is changed.

``smp_ready`` leaves its register through logic, so the port rule covers
the 66 sounding registers, and ``smp_ready`` is held by its port budget in
the sign-off's timing. The base of release 1.7 drives ``smp_ready`` from a
register through buffers alone, and the clock check leaves that port to
its budget (``CLOCK_PORT_LOGIC``).

Power recovery at global route makes cells smaller until the setup slack
falls to 0.15 ns, about what the slack loses from global route to
sign-off. The paths from the sample inputs to their first registers and
from the last registers to the stream outputs are held out of it, since
the chip's budgets are read from their slack.

Utilization, counted as in Floorplan, is at most 57% in the base's
outline, where the base routes at 53.87% (run ``signoff15``). Of the core
of 3,441,793 um2, 57% less the 993,088 um2 of SRAMs leaves 968,734 um2 for
standard cells, about 12% more than the 861,063 um2 of the base.

The unwrapper loop keeps at least 0.7 ns of setup slack on the routed
speed grade, the time that the respin's hysteresis took when wired from
spare cells (2.440 - 1.752 = 0.69 ns), so that a like change can again be
made in metal. The flow's repair aims the loop at 1.5 ns of slack, and
power recovery keeps that aim. The speed grade synthesizes the hysteresis
with the rest of the unwrapper. On the respin's layout timed at 7.400 ns
the path from ``ch_pass`` into ``reference`` has +0.642 ns (``make
fast_baseline``).

Compact derivative
------------------

The compact derivative ``adelaide_ibp_compact`` is the respin's RTL,
unchanged, at the base's clocks, budgets and rules, laid out anew in an
outline about 23% smaller for a SoC that gives the block less area. Every
result at the ports and registers, ``ID`` and the latency of 92 ``clk``
cycles included, is the respin's: the level signs off with the respin's
design file ``design_eco.json`` (the same sources, clocks and bench runs).
Its limits are the base's with a cell ceiling of 110,000 and a die of
2,620,000 to 2,727,000 um2. The released levels keep their layouts byte for
byte. ``compact/compact.mk`` holds every setting below with its reason, and
the run records ``runs/compact1.rst`` give the runs that fixed them.

Outline
~~~~~~~

The core is 1.6 times as wide as tall at 70% utilization of the placed
layout, counted as in Floorplan. The floorplan script computes the outline
before placement from the synthesized area with allowances of 4% for
repair and 6.5% for spares. In the base those allowances came out 3.3%
under the placed area (831,062 against 858,794 um2), so at 70% they alone
would give 71.1% placed utilization. The derivative's estimate is
therefore multiplied by the base's measured ratio, 1.033.

.. list-table::
   :header-rows: 1

   * - figure
     - value (run ``compact7``)
   * - synthesized standard cells, with scan flops
     - 661,142 + 85,306 um2
   * - estimate with allowances, times 1.033
     - 852,044 um2
   * - SRAMs
     - 993,088 um2
   * - core at 70%
     - 2056.3 by 1285.2 um, 2,642,782 um2, aspect 1.6000
   * - die (4.8 um beside the core, one 3.78 um row above and below)
     - 2065.9 by 1292.8 um, 2,670,739 um2, 23.1% under the base's
   * - placed standard cells on the routed layout
     - 851,091 um2, 0.1% under the estimate
   * - routed utilization
     - 69.78% (own check: 69 to 71%)

Macros, channels and halos
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ten SRAMs keep the base's zones, pairings and orientations: in each
face-to-face pair the southern macro is mirrored (MX) with its pins facing
north and the northern one stands in R0 with its pins facing south, and
the flops wired to the pins stand in the channel between them. The halo is
20 um round every macro, which along the long sides of a 2P 512x32 is
under the 40 um that the spares' reach allows (see Spares).

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derived from
   * - face-to-face channels
     - 84 um set, at least 80 um once the macros stand on the row grid
       (81.6 to 85.3 um as built)
     - a 2P 512x32 has 376 signal pins, a 2P 256x32 372 and a 1P 256x32
       186, all on the pin edge, of which 80 to 86, 84 and 75 are wired to
       logic and the rest tied; an 84 um channel holds 200 Metal3 and 200
       Metal5 tracks along it, 140 and 170 after the router's derating,
       against the 166 to 172 wired signals of a 2P pair, which leave the
       channel through its two mouths
   * - delay lines' channel
     - 102 um
     - at 82 um its 42 um of rows were full, and the tree builder set the
       window's clock gate among its registers there; its tree crossed the
       north delay line twice and came 0.6 ns after the rest (skew
       1.05 ns, run ``compact2``); the middle zone above the pair holds no
       macro
   * - strip along the south and north edges
     - 16 um of rows, 37.8 um from edge to macro with the halo
     - at 7 um no row was left outside the halo under the macros' long
       sides, and points there lay 282 um from a spare (``compact2``)
   * - strip along the west and east edges
     - 7 um, 27.0 um from edge to macro with the halo
     - the macros' short sides face these edges
   * - north-west pair
     - 45 um from the west edge
     - at 25 um the router's first layout overflowed by 420 tracks, nearly
       all upright in the strip beside that pair, where its channel's read
       and write buses turn down to the input band (``compact1``); the
       middle zone beside it holds no macro, so the delay lines keep their
       side gaps
   * - gaps beside the delay lines
     - 98.7 um each (58.7 um of rows), at least 50 um of rows by the
       script
     - the core's width less the west column, the delay-line pair and the
       banks with their strips
   * - input band between the west pairs
     - 166.1 um (126 um of rows)
     - the core's height less the two pairs, their channels and the strips

The narrowest crossing of the middle zone is each 98.7 um gap beside the
delay lines: 205 Metal2 and 205 Metal4 tracks upright, 123 and 174 after
the router's derating, against the delay lines' 168 wired signals
between their channel and the logic above, and the west column's traffic
east. Metal2 and Metal3 are derated by 0.4 and 0.3 here, against the
base's 0.65 and 0.5, which the base chose to shorten detailed routing. On
the first placement the base's figures left 420 tracks of overflow, 0.5
and 0.4 left 90 and 0.4 and 0.3 left 48 (run ``compact1``), and detailed
routing here takes seconds.

Pins
~~~~

Pins keep the base's sides and, along each edge, the base's order: the
floorplan script places them in the base's regions of the new edges, then
gives the positions along each edge to the pins in the order that the
base's floorplan has them there. ``clk`` and ``rst_n`` stand on the west
edge within 250 um of the south-west corner. The floorplan check compares
the order along each edge with the base's floorplan.

Placement
~~~~~~~~~

The standard cells fill 65.1% of the rows outside the halos (run
``compact7``), against 40.8% in the base. During global placement soft blockages keep all
but the flops held beside the pins out of the face-to-face channels: logic
that the placer had put there reached the rest of its unit only round the
macros (a net of 946 um from the delay lines' channel to the multiplier
above them, setup -0.030 ns at slow, run ``compact3``). Without the
channels the rows outside the halos hold about 1.20 mm2 for 0.86 mm2 of
cells, a mean of 0.71, so the placer's target density is 0.76, above that
mean and above the 0.67 that the cells fill of the rows once they are cut
at the halo edges.

Clock tree
~~~~~~~~~~

As in the base: the ``clk`` trunk from a buffer beside the pin at the
south-west corner to the tree's root with a double-width, double-spacing
rule, leaf clusters of at most 8 sinks, a skew bound of 0.3 ns for the tree
builder, SRAM clock pins balanced with the registers, ``apb_pclk`` from the
north. Insertion delay is at most 3.0 ns and skew within 0.6 ns at every
sink of each clock, SRAM clock pins included.

Grid and IR drop
~~~~~~~~~~~~~~~~

The base's grid scheme: Metal1 followpins, Metal5 straps over the SRAMs
across their Metal4 supply pins, TopMetal1 verticals 2.2 um wide as the
supply pins, VDD and VSS 6.2 um apart and each net every 75.6 um,
TopMetal2 left to the chip. Metal1 rails reach TopMetal1 only where a strap
crosses their row, so a row cut short between two macros needs a strap of
each net over it. At the base's offset of 13.6 um no regular strap of
either net crossed the 59 um of rows east of the delay lines; their VDD
rails were fed through a short piece of strap, and the sign-off of that
layout measured 1.48% of static drop on VDD there against 0.09% on VSS
(run ``compact6``). The floorplan's power step therefore takes the offset
at which straps of both nets cross the most row length: 23.76 um, where
both gaps beside the delay lines are crossed by both nets and 340,452 of
the 345,961 um of rows lie in segments that both nets cross (the rest are
the narrow strips along the west and east edges). With the chip's
TopMetal2 straps every 200 um per supply, they land on the derivative's
TopMetal1 straps at 199 VDD and 169 VSS points
(``signoff/power_sources_compact.toml``, written by ``make
compact_power_sources`` from the routed layout and compared with it by
``make compact_power_sources_check``), against 217 per supply in the base.
The same current on fewer points was estimated at about 0.25% of 1.2 V of
static drop, against the base's 0.19%; the sign-off measures it
(run ``compact8``: 1.58 mV on VDD and 2.21 mV on VSS, 0.13% and 0.18%, at
49.8 mW).

Spares
~~~~~~

Spares are at least 3% of the derivative's own instances, in both clock
domains, on existing clock leaves, reset leaves and scan chains, and every
core point lies within 150 um of one. The centre of a 2P 512x32 lies
109.9 um from its long sides, so with the 20 um halo and groups along those
sides at most 120 um apart (the base's side pitch), the centre is reached.
Groups also stand beside the short sides of wide macros that face the
core's edge, in the strip of rows there: without them the middle of the
west edge beside the south-west pair lay 156.7 um from a spare, and
151.8 um with groups every 100 um along the long sides (run
``compact3``).

Loop reserve
~~~~~~~~~~~~

The unwrapper loop keeps at least 1.5 ns of setup slack on the routed
derivative, the base's reserve for a change inside the loop, and the
flow's repair aims the loop at that slack as in the base.
