Adelaide-IBP interface
======================

Adelaide-IBP takes segments of coregistered range samples from the two
receive arrays of a side-scan sonar and returns one sounding of depth and
across-track range for every sample. This page gives everything that is
seen at the ports and registers, fully enough to verify the block from.
Arithmetic is given bit-exact, and the reference model follows it.

Revisions
---------

The block comes in two revisions with the same ports, timing at the ports
and layout below Metal1. ``adelaide_ibp`` is the base. ``adelaide_ibp_eco``
is a respin made in metal alone, from spare cells of the base, and adds two
changes: a hysteresis in the unwrapper's reference (see Unwrapping) and the
sticky ``STATUS.CYCLE_SLIP`` bit (see Status and counters). Everything else
is the same. ``ID`` reads 0x1B90_0100 in both, because the identifier is
spread through the read logic and changing it in metal would take more
spare gates than both changes together. Software tells the revisions apart
by the revision of the chip.

The speed grade ``adelaide_ibp_fast`` is the respin's RTL with ``clk`` at
7.400 ns (135 MHz) in place of 8.51 ns, so every port and register behaves
as in the respin, and ``ID`` reads 0x1B90_0100 in it too. It has its own
layout in the same outline, with the same ports, pins and pin order, so it
takes the base's place on the chip. A sounding leaves 92 ``clk`` cycles
after its sample, as in the other revisions (a sample inside a long
segment, with the input at one sample per cycle and ``snd_ready`` high),
and 12 cycles after the unwrapper. Release 1.4's grade, whose pipeline
ahead of the unwrapper was 9 cycles deeper (101 cycles from sample to
sounding), is superseded by release 1.5's. The stream gaps and header holds
given below apply to the grade unchanged.

The compact derivative ``adelaide_ibp_compact`` (release 1.6) is the
respin's RTL at the respin's clocks, ``clk`` at 8.51 ns, laid out anew in
a smaller outline with the base's pin sides and pin order along each edge.
Every port and register behaves as in the respin, ``ID`` reads
0x1B90_0100, and a sounding leaves 92 ``clk`` cycles after its sample and
12 after the unwrapper. Its pin positions differ from the base's, so it
takes a place of its own on the chip. Everything that this document gives
for the respin applies to it unchanged.

Conventions
-----------

All arithmetic is on two's complement integers. ``a >>> n`` is an arithmetic
shift right (rounding towards minus infinity), ``sat_k(x)`` clamps ``x`` to
the signed ``k``-bit range, and ``floor`` rounds towards minus infinity.
Register fields not listed read as zero and ignore writes.

Times at the clock crossings are given in the ``clk`` period ``t_clk``, and
hold for every ``t_clk`` from 7.4 ns to 9.5 ns with ``apb_pclk`` at 20 ns.
Where a figure is quoted, it is given at 7.4, 8.51 and 9.5 ns, in that
order. ``ceil`` rounds towards plus infinity.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, period ``t_clk`` from 7.4 to 9.5 ns, such as 8.51 ns
       (117.5 MHz) or 7.4 ns (135 MHz)
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``smp_valid``
     - in
     - ``clk``
     - sample stream: beat offered
   * - ``smp_ready``
     - out
     - ``clk``
     - sample stream: beat accepted when high together with ``smp_valid``
   * - ``smp_data[63:0]``
     - in
     - ``clk``
     - header or sample beat
   * - ``smp_header``
     - in
     - ``clk``
     - marks a header beat
   * - ``smp_last``
     - in
     - ``clk``
     - marks the last sample beat of a segment
   * - ``snd_valid``
     - out
     - ``clk``
     - sounding stream: beat offered
   * - ``snd_ready``
     - in
     - ``clk``
     - sounding stream: beat taken when high together with ``snd_valid``
   * - ``snd_data[63:0]``
     - out
     - ``clk``
     - sounding
   * - ``snd_last``
     - out
     - ``clk``
     - marks the sounding of a segment's last sample
   * - ``apb_pclk``
     - in
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``apb_pclk``
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - ``apb_pclk``
     - byte address of a 32-bit register, bits 1:0 zero
   * - ``apb_pwdata[31:0]``
     - in
     - ``apb_pclk``
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - ``apb_pclk``
     - read data, from flops
   * - ``apb_pready``
     - out
     - ``apb_pclk``
     - transfer complete, from a flop
   * - ``apb_pslverr``
     - out
     - ``apb_pclk``
     - transfer refused, from a flop, valid with ``apb_pready``
   * - ``test_mode``
     - in
     - static
     - 0 in normal operation
   * - ``scan_en``
     - in
     - static
     - 0 in normal operation, shift enable in test
   * - ``scan_in[7:0]``
     - in
     - test
     - scan chain inputs (chains 0 to 6 on ``clk``, chain 7 on ``apb_pclk``)
   * - ``scan_out[7:0]``
     - out
     - test
     - scan chain outputs, held low while ``test_mode`` is 0

Both streams follow the usual valid/ready rules. A beat is transferred in a
cycle where valid and ready are both high at the rising edge of ``clk``.
The block never waits for ``smp_valid`` before raising ``smp_ready``, and
``snd_valid`` never falls without a transfer. ``smp_ready`` and ``snd_valid``
come straight from flops, ``smp_*`` inputs go straight into flops, and
``snd_ready`` drives only the load enables of the output flops, with no path
to an output port.

Sample stream
-------------

A segment is one header beat (``smp_header`` high) followed by 1 to 512
sample beats, the last of which has ``smp_last`` high. ``smp_last`` is
ignored on a header beat.

.. list-table:: Sample beat
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - upper array I, signed
   * - 47:32
     - upper array Q, signed
   * - 31:16
     - lower array I, signed
   * - 15:0
     - lower array Q, signed

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - unit and range
   * - 9:0
     - ``count``, number of sample beats that follow
     - 1 to 512
   * - 15:10
     - ignored
     -
   * - 31:16
     - ``delay``, coarse delay of the lower array against the upper, signed
     - 1/256 sample, -8192 to +8192 (plus or minus 32 samples)
   * - 47:32
     - ``slope``, change of delay per sample, signed
     - 2^-16 sample per sample, -2048 to +2048 (plus or minus 1/32)
   * - 63:48
     - ``time``, two-way time of the segment's first sample, unsigned
     - sample periods

A header whose ``delay`` or ``slope`` lies outside its range has that field
clamped to the nearest bound, and sets ``STATUS.HEADER_ERR``. So does a
``count`` of 0 or above 512. The segment is processed as clamped.

Framing
~~~~~~~

``smp_last`` closes a segment, and the number of sample beats actually
accepted is the segment's length. The header's ``count`` is only checked:

* A segment closed by ``smp_last`` after a number of beats other than
  ``count``, as the header gives it, sets ``STATUS.FRAME_ERR``.
* Sample beats beyond the 512th of a segment are accepted and dropped, and
  set ``STATUS.FRAME_ERR``. ``smp_last`` on a dropped beat still closes the
  segment, at 512 samples.
* A sample beat outside a segment is accepted and dropped, and sets
  ``STATUS.FRAME_ERR``.
* A header inside an open segment closes that segment at its last accepted
  sample, sets ``STATUS.FRAME_ERR`` and opens the new segment. A segment
  closed in this way with no sample gives no sounding.

Every accepted sample beat that is not dropped gives exactly one sounding,
in order.

Stream gaps and stalls
~~~~~~~~~~~~~~~~~~~~~~

With ``snd_ready`` held high:

* Inside a segment, ``smp_ready`` stays high (no stall cycle). The one
  exception follows a framing error: a header inside an open segment is
  taken even while a descriptor queue is full, and then waits inside the
  block, so ``smp_ready`` can fall inside the new segment.
* Between two segments of 32 samples or more, in any mix of lengths, at most
  8 cycles pass without an accepted sample beat, the header beat included.
* Segments shorter than 32 samples are processed in full, but the header of
  a later segment can then be held, with ``smp_ready`` low, while the
  segment descriptor queues are full. Each such hold lasts at most 64
  cycles.

When ``snd_ready`` is low the pipeline stops, and once its buffers are full
``smp_ready`` falls. No beat is lost or repeated.

Sounding stream
---------------

.. list-table:: Sounding
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - depth, signed, in the ray table's unit
   * - 47:32
     - across-track range, signed, in the ray table's unit
   * - 31
     - coherence pass
   * - 30
     - table range flag: the table index was clamped on either axis
   * - 29:24
     - cycle jump, signed, saturated to -32 to +31
   * - 23:0
     - unwrapped phase ``u``, bits 23:0, in 2^-16 cycle

``snd_last`` is high on the sounding of a segment's last sample.

Processing
----------

For each segment, the samples are numbered ``n = 0`` to ``L-1``. Sample ``n``
carries upper ``(ui, uq)`` and lower ``(li, lq)``, 16 bits each. Lower-array
samples with an index outside ``0`` to ``L-1`` read as zero, whatever the
buffers hold.

Delay and interpolation
~~~~~~~~~~~~~~~~~~~~~~~

The lower array is delayed by ``acc(n) = delay * 256 + slope * n`` in units of
2^-16 sample. Its integer part is ``k(n) = n + (acc(n) >>> 16)`` and its
phase is ``p(n) = (acc(n) >>> 11) & 31``, one of 32 phases.

The interpolator has ``T`` taps (the parameter ``TAPS``, 2 to 6), at offsets
``j`` from ``jlo = -floor((T-1)/2)`` to ``jhi = floor(T/2)``. The coefficient of
offset ``j`` at phase ``p`` is the Lagrange weight for the point
``mu = p/32``, as an integer::

    num = 16384 * prod over m != j of (p - 32*m)
    den = prod over m != j of (32*j - 32*m)
    c(j, p) = num / den, rounded to nearest, ties away from zero

with ``m`` taking every offset from ``jlo`` to ``jhi``. The interpolated lower
sample and the rounded upper sample are::

    yi = sum over j of c(j, p) * li[k + j]        (and yq from lq)
    lower_i = sat_12((yi + 2^17) >>> 18)
    upper_i = sat_12((ui + 8) >>> 4)             (and upper_q, lower_q alike)

Cross product and powers
~~~~~~~~~~~~~~~~~~~~~~~~

With ``a, b`` the rounded upper I and Q and ``c, d`` the rounded lower I and
Q::

    cross_i = sat_16((a*c + b*d + 128) >>> 8)
    cross_q = sat_16((b*c - a*d + 128) >>> 8)
    power_u = (a*a + b*b + 128) >>> 8              (unsigned, at most 32768)
    power_l = (c*c + d*d + 128) >>> 8

Windowed sums
~~~~~~~~~~~~~

The window length ``W`` (register ``WINDOW``, 4 to 32) gives, for sample
``n``, the sums of each of the four terms over samples ``max(0, n-W+1)`` to
``n`` of the same segment: ``sum_i``, ``sum_q`` (signed, 21 bits) and
``sum_u``, ``sum_l`` (unsigned, 21 bits). The window is full when
``n >= W-1``.

Phase and magnitude
~~~~~~~~~~~~~~~~~~~

A vectoring CORDIC of 16 iterations on ``(sum_i, sum_q)`` gives the wrapped
phase ``phase`` (16-bit binary angle, 2^-16 cycle) and the magnitude ``mag``.
All values are signed integers of 24 bits or more, and ``z`` is taken
modulo 2^16::

    if sum_i < 0:  x, y, z = -sum_i, -sum_q, 32768
    else:          x, y, z =  sum_i,  sum_q, 0
    for i in 0 .. 15:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    phase = z mod 65536
    mag = x

``A`` is round(65536 * atan(2^-i) / (2*pi)):
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.
The magnitude carries the CORDIC gain ``K`` of about 1.6468.

Coherence
~~~~~~~~~

The coherence threshold ``THRESHOLD`` (16 bits, 2^-16) is the least
accepted value of ``|sum| / sqrt(sum_u * sum_l)``. The gain is taken out
of it with ``KSQ = round(K^2 * 16384) = 44430``::

    scale = (((THRESHOLD * THRESHOLD) >> 16) * 44430) >> 16
    lhs   = (mag >> 6) * (mag >> 6)
    rhs   = ((sum_u >> 5) * (sum_l >> 5) * scale) >> 16
    pass  = full and (sum_u >> 5) != 0 and (sum_l >> 5) != 0 and lhs >= rhs

A sample fails while its window is not full, because a short window has
a coherence near one whatever the signal. It also fails while either power
sum is below 32, where the scaled sum is zero and the test would pass any
noise.

Unwrapping
~~~~~~~~~~

``CARRIER`` is the carrier in cycles per sample (16 bits, 2^-12). At each
segment::

    r0    = (CARRIER * delay + 8) >>> 4              (2^-16 cycle)
    rho   = (CARRIER * slope + 2048) >>> 12          (2^-16 cycle per sample)
    start = r0 - ((rho * (W - 1)) >>> 1)

The start value puts the reference at the window's centre when the first
full window arrives. The reference ``r`` is a 32-bit signed value in 2^-16
cycle, taken modulo 2^32, and is ``start`` at sample 0. For each sample::

    d = (phase - r) mod 65536, as a signed 16-bit value
    u = r + d
    r = u + rho     if pass
    r = r + rho     otherwise

In the respin (``adelaide_ibp_eco``) the reference follows a sample only
once the coherence has held for two samples in a row. A passing sample that
comes right after a failing one of the same segment is treated as failing
for the reference alone::

    hold  = 0                at sample 0 of each segment
    hold  = not pass(n-1)    at sample n > 0
    r = u + rho     if pass and not hold
    r = r + rho     otherwise

After a failing sample, the first passing sample leaves the reference on
its course and the second one in a row updates it. The first sample of a
segment updates the reference whenever it passes, since it has no sample
before it. Because a sample fails while its window is not full, the first
passing sample of a segment always follows a failing one, so in the respin
it never updates the reference. A core reset and a stop leave nothing behind, because every
segment starts afresh at its first sample. The coherence pass in the
sounding (bit 31), ``u`` itself and the cycle jump below keep their
definitions, and in the base (``adelaide_ibp``) ``hold`` is always 0.

``u`` is the unwrapped phase. Its whole cycles ``N = u >>> 16`` are those
that the unwrapper added to the wrapped phase. The cycle jump of a passing
sample is ``N`` minus the ``N`` of the previous passing sample of the same
segment. It is 0 for the first passing sample of each segment and for every
failing sample, so that segment boundaries never show a jump.

Ray table lookup
~~~~~~~~~~~~~~~~

The sample's two-way time is that of its window's centre, in half samples::

    t = 2 * time + 2 * n - (W - 1)

The ray table is a grid of 32 by 32 entries, rows along time and columns
along unwrapped phase. Each 32-bit entry holds depth (bits 31:16) and
across-track range (bits 15:0), both signed. The cell position on each
axis, in 2^-16 cell::

    a = (t - TIME_ORIGIN) * TIME_SCALE
    b = (sat_24(u - PHASE_ORIGIN) * PHASE_SCALE) >>> 8

(``u - PHASE_ORIGIN`` is taken modulo 2^32 before it is saturated.) On each
axis the cell index is ``i = a >>> 16`` and the fraction ``f = (a >> 8) & 255``.
An index below 0 becomes 0 with fraction 0, and an index of 31 or more
becomes 30 with fraction 255. Either clamp sets the table range flag.

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

With the row cell ``i``, fraction ``fa``, column cell ``j``, fraction ``fb``,
and for each field ``F`` (depth, then across-track range)::

    x0 = F(i, j)   * 256 + fb * (F(i, j+1)   - F(i, j))
    x1 = F(i+1, j) * 256 + fb * (F(i+1, j+1) - F(i+1, j))
    y  = x0 * 256 + fa * (x1 - x0)
    F  = (y + 32768) >>> 16

The weights are below one, so the result always lies within 16 bits.

Register map
------------

Registers are 32 bits wide at word addresses. Every transfer completes,
with ``PSLVERR`` where the table says so, and a refused write has no
effect. Every transfer but a ``TABLE_DATA`` access that is not refused
completes without wait states (``PREADY`` high in its access phase), apart
from the take-up after an APB reset and the late refusal that Ray table
access gives. Unmapped addresses, and addresses whose bits 1:0 are not zero, complete
with ``PSLVERR`` and read zero.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - R
     - 0x1B90_0100
     - block identifier and revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``
   * - 0x008
     - ``STATUS``
     - R, W1C
     - see below
     - bit 0 ``RUNNING``, bit 1 ``IDLE``, bit 2 ``CORE_RESET`` (read only);
       bit 8 ``FRAME_ERR``, bit 9 ``HEADER_ERR``, bit 10 ``CYCLE_SLIP``
       (write one to clear); ``CYCLE_SLIP`` exists in the respin only, and
       in the base bit 10 reads 0 and ignores writes
   * - 0x00C
     - ``SEGMENTS``
     - R
     - 0
     - bits 15:0, segments whose last sounding has left, modulo 2^16
   * - 0x020
     - ``WINDOW``
     - RW
     - 16
     - bits 5:0, window length ``W``, 4 to 32
   * - 0x024
     - ``THRESHOLD``
     - RW
     - 0x8000
     - bits 15:0, coherence threshold, 2^-16
   * - 0x028
     - ``CARRIER``
     - RW
     - 0
     - bits 15:0, unsigned, carrier cycles per sample, 2^-12
   * - 0x02C
     - ``TIME_ORIGIN``
     - RW
     - 0
     - bits 17:0, signed, half samples
   * - 0x030
     - ``TIME_SCALE``
     - RW
     - 0
     - bits 15:0, 2^-16 cell per half sample
   * - 0x034
     - ``PHASE_ORIGIN``
     - RW
     - 0
     - bits 31:0, signed, 2^-16 cycle
   * - 0x038
     - ``PHASE_SCALE``
     - RW
     - 0
     - bits 15:0, 2^-8 cell per cycle
   * - 0x040
     - ``TABLE_ADDR``
     - RW
     - 0
     - bits 9:5 row, bits 4:0 column
   * - 0x044
     - ``TABLE_DATA``
     - RW
     - none
     - indirect access to the ray table entry at ``TABLE_ADDR``

Run control
~~~~~~~~~~~

``CTRL.RUN`` asks the core to process segments, and ``STATUS.RUNNING``
answers. When RUN rises, the core copies every configuration register into
its own shadow registers, then sets RUNNING and accepts headers. When RUN
falls, by a write or by the APB reset, the core still accepts a header up to
the fourth ``clk`` edge after the fall and beats through the ``smp_last`` of
every segment opened by then, then holds ``smp_ready`` low before the next
header. A header taken inside an open segment after that edge closes it as
Framing gives and opens a segment that also runs through its ``smp_last``.
It clears RUNNING once every sounding has left.

``STATUS.IDLE`` is 1 once no segment has been open, no sample has been held
inside the block and no sounding has waited at the output for four ``clk``
cycles. A sample beat outside a segment, which is dropped, does not count as
held. It is 0 while the core is in reset.

* A write of 1 to ``RUN`` while RUN is 0 and RUNNING reads 1 (a stop not
  yet finished) is refused with ``PSLVERR``. Just after an APB reset RUNNING
  reads 0 even where a stop has not finished, and such a write sets RUN. The
  core then starts the new run, with a new copy of the configuration, once
  the stop has finished.
* Writes to ``WINDOW`` to ``PHASE_SCALE`` are refused with ``PSLVERR`` unless
  RUN and RUNNING are both 0 and ``CORE_RESET`` is 0. A ``WINDOW`` value
  outside 4 to 32 is refused too.
* Writes to ``ID`` and ``SEGMENTS`` complete without ``PSLVERR`` and have no
  effect.
* Reads of registers are never refused. Reads of ``TABLE_DATA`` follow the
  table access rules below.

Status and counters
~~~~~~~~~~~~~~~~~~~

A transfer's setup edge is the ``apb_pclk`` edge at which ``PSEL`` is high
and ``PENABLE`` low. A read of STATUS returns the register as it stood just
before its setup edge, and a write to STATUS acts at its setup edge. The one
exception follows an APB reset. With ``Q1`` the first ``apb_pclk`` edge
after ``apb_presetn`` rises, the APB side leaves reset after ``Q2`` and takes
no transfer before ``Q4``, so a transfer whose setup edge is ``Q3`` or
earlier is taken up in its access phase at ``Q4``, with wait states, and
reads or acts as at that edge.

``RUNNING``, ``IDLE`` and ``CORE_RESET`` reach the APB clock through
two-stage synchronizers. A change in the core is returned by every read set
up at the third ``apb_pclk`` edge after it or later, 40 to 60 ns after it,
and by no read set up earlier. After an APB reset the synchronizers start
again from 0, so these bits read 0 in a transfer taken at ``Q4``, whatever
the core does, and follow the core from ``Q5`` (see Status level crossings).

An error sets its sticky bit 2 ``t_clk`` + 40 ns to 2 ``t_clk`` + 60 ns after
the ``clk`` edge at which the beat that caused it is taken (54.8 to 74.8 ns,
57.0 to 77.0 ns and 59.0 to 79.0 ns), unless it follows another error of its
kind (see Error crossing). A write of one clears a sticky bit, except where
the bit is set at the write's own setup edge, in which case the bit stays
set.
An error that arrives before the crossing of the one before of the same
kind has ended is held by the core and sets its bit again six to eight
``apb_pclk`` cycles after the earlier set, so a write of one that cleared
the earlier set sees the bit set again and no error is lost to a clear.
Further errors in that time add nothing.

``CYCLE_SLIP`` (respin only) is set by every sounding whose cycle jump lies
outside -1 to +1. Such a sounding is a passing sample that is not the first
passing sample of its segment, so a new segment never sets the bit. The
bit crosses to ``apb_pclk`` like the error bits and is set within four
``apb_pclk`` cycles after the sample leaves the unwrapper, which is before
its sounding is offered at ``snd_valid``. A read whose ``PSEL`` rises four
``apb_pclk`` periods or more after the ``clk`` edge at which that sounding
is transferred returns 1. A slip during the crossing of the one before sets
the bit again once that crossing ends, as an error does. A write of one to
bit 10 clears it, and a slip whose set arrives in the cycle of the write
leaves it set.

``SEGMENTS`` crosses in Gray code, so a read while it counts returns either
the old or the new count, never a mix. The core reset clears the count,
which changes several bits at once, and a read near that clear can return a
mix (see Status level crossings). It is 0 after a core reset.

Run handshake crossing
~~~~~~~~~~~~~~~~~~~~~~

``RUN`` crosses to the core through a two-stage synchronizer, and the
core's running flag comes back to ``STATUS.RUNNING`` through another. The
crossing is named by its edges. ``W`` is the setup edge of the ``CTRL``
write, and ``RUN`` takes its new value at ``W``. The synchronizer takes
``RUN`` at ``S1``, the first ``clk`` edge after ``W``, and passes it on at
``S2``. At ``S3``, the third ``clk`` edge after ``W``, the core acts on it.

When ``RUN`` rises, the core copies every configuration register into its
shadow registers and sets its running flag at ``S3``. ``smp_ready`` rises at
``S4``, so a header that is offered before then is accepted at ``S5``. The
flag reaches the APB side at ``R``, the second ``apb_pclk`` edge after
``S3`` (20 to 40 ns after it), so a read whose setup edge comes after ``R``
returns ``RUNNING`` at 1. In general a read of ``STATUS`` whose setup edge
is ``P`` returns ``RUNNING``, ``IDLE`` and ``CORE_RESET`` as the core's flags
stood at ``P - 2``, the second ``apb_pclk`` edge before ``P``.

When ``RUN`` falls, the core lowers its run request at ``S3``. ``smp_ready``
was raised at ``S3`` from the request as it stood before, so a header can
still be accepted up to ``S4``, and the segment it opens runs through its
``smp_last``. Beats of an open segment are accepted through its
``smp_last`` whatever the run request, and ``smp_ready`` falls at the
``clk`` edge that accepts that ``smp_last`` (at ``S4`` when no segment is
open). With ``snd_ready`` high, the running flag clears at ``X``, the later
of ``S3 + 8`` and ``D + 6``, where ``D`` is the ``clk`` edge at which the
last sounding is transferred (``X = S3 + 8`` when no segment was accepted
during the run). A read whose setup edge comes after the second
``apb_pclk`` edge after ``X`` returns ``RUNNING`` at 0.

A run only starts while the running flag is clear. Where ``RUN`` rises
while the core still stops from an earlier fall, which an APB reset allows
(below), the core copies the configuration and sets the flag at
``max(S2, X) + 1``, and ``smp_ready`` rises one edge later.

Resets against the handshake
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The core reset acts at ``C``, the third ``clk`` edge after ``rst_n``
falls. It clears the running flag, the run request, the shadow
configuration and ``smp_ready`` there, and every beat and sounding that is
still inside the block is lost. Beats accepted and soundings transferred at
or before ``C`` have been taken at the ports. ``CORE_RESET`` is set at ``C``
and cleared at ``U + 3``, where ``U`` is the first ``clk`` edge after
``rst_n`` rises, and the core's first active edge is ``U + 3``. With ``RUN``
at 1 the synchronizer takes it at ``U + 3``, the core copies the
configuration at ``U + 5`` and raises ``smp_ready`` at ``U + 6``, so a
header offered from the release on is accepted at ``U + 7``. The copy at
``U + 5`` meets an APB reset as the copy at ``S3`` does, with ``U + 3`` in
place of ``S1``.

The APB reset clears ``RUN``, every configuration register and the APB
side of the status synchronizers at once, when ``apb_presetn`` falls. With
``Q1`` the first ``apb_pclk`` edge after ``apb_presetn`` rises, the APB side
leaves reset after ``Q2`` and its first active edge is ``Q3``. A transfer
whose setup edge comes at or before ``Q3`` is taken at ``Q4`` and completes
normally with wait states. A read taken at ``Q4`` returns ``RUNNING``,
``IDLE`` and ``CORE_RESET`` at 0, because the synchronizers take the core's
flags for the first time at ``Q3``. A read taken at ``Q5`` returns the flags
as they stood at ``Q3``, and later reads follow the rule above. The core
handles a ``RUN`` fall by the APB reset as a fall by a write, with ``W``
replaced by the moment ``apb_presetn`` falls.

A reset that is said to start in a cycle falls between the ``clk`` edges
that bound that cycle. The cycles of the transfer run from the one that ends
at ``S1`` to the one in which ``RUNNING`` first reads its new value. Each
reset below lasts at least its minimum length, and the outcome holds
wherever the reset starts between ``S1 - 2`` and the end of the transfer.

.. list-table:: ``RUN`` rising
   :header-rows: 1
   :widths: 22 78

   * - reset
     - outcome
   * - ``rst_n`` alone
     - ``RUN`` stays 1. Where ``S3`` comes before ``C``, the run starts at
       ``S3``, and reads whose setup edge comes after ``R`` and up to the
       second ``apb_pclk`` edge after ``C`` return ``RUNNING`` at 1. A header accepted at ``S5``, when
       ``S5`` comes at or before ``C``, is lost with its segment and no
       sounding of it leaves. After the reset the core starts again as
       above and accepts the next header at ``U + 7``. Its soundings carry
       the written configuration.
   * - ``apb_presetn`` alone
     - ``RUN`` reads 0 after the reset. A reset that falls before ``W``
       abandons the write, and one that falls after ``W`` and before
       ``S1`` leaves the core without a run: ``RUNNING`` stays 0 and
       ``smp_ready`` low. A reset that falls after ``S1`` and before
       ``S3`` lets the run start at ``S3`` with the reset values
       (``WINDOW`` 16, ``THRESHOLD`` 0x8000, all others 0), because every
       register is cleared before the copy. A reset that falls after
       ``S3`` leaves the written configuration in the copy. In either case
       the run request falls at the third ``clk`` edge after
       ``apb_presetn`` falls, which is ``S4`` or later, so exactly one
       header, accepted at ``S5`` when it is offered by then, opens a
       segment. That segment runs to its ``smp_last`` and its soundings
       carry the copy. The running flag then clears at ``X`` as for a
       fall.
   * - both, started in the same cycle
     - The core reset acts at ``C``, at most three ``clk`` edges after the
       APB reset has cleared ``RUN``, so any run that started is cut at
       ``C`` with its segment and no sounding of it leaves. ``RUN`` and
       ``RUNNING`` read 0 after both have ended, ``CORE_RESET`` as given
       above. The core stays stopped until ``RUN`` is written again, and
       that run carries the reset values. When ``rst_n`` ends 80 ns or
       more after ``apb_presetn``, a transfer set up in the first
       ``apb_pclk`` cycle after it is taken at its setup edge and reads
       ``CORE_RESET`` at 1. At their minimum lengths ``rst_n`` ends
       24 ``t_clk`` - 100 ns after ``apb_presetn``, which is 80 ns or more
       for ``t_clk`` of 7.5 ns and above. When ``apb_presetn`` ends last,
       the transfer is taken at ``Q4`` and reads every status flag at 0, and
       so can one after an ``rst_n`` that ends less than 80 ns after
       ``apb_presetn`` (see Status level crossings).

.. list-table:: ``RUN`` falling with a segment open
   :header-rows: 1
   :widths: 22 78

   * - reset
     - outcome
   * - ``rst_n`` alone
     - ``RUN`` reads 0 after ``W``. The open segment keeps the beats
       accepted and the soundings transferred at or before ``C``, and loses
       the rest. ``smp_ready`` is low from ``C`` and stays low after the
       reset. A read whose setup edge comes after the second ``apb_pclk``
       edge after ``C``, or after ``X`` where ``X`` comes first, returns
       ``RUNNING`` at 0. A later write of ``RUN`` at 1 is taken, and the
       core takes ``RUN`` at the later of the first ``clk`` edge after
       that write's setup edge and ``U + 3``. It copies the written
       configuration two edges later and accepts a header two edges after
       that.
   * - ``apb_presetn`` alone
     - ``RUN`` falls at ``W`` or when ``apb_presetn`` falls, whichever
       comes first, and reads 0 after the reset. The open segment runs
       through its ``smp_last``, every sounding of it leaves with the
       configuration of the run, and the running flag clears at ``X``.
       A read taken at ``Q4`` returns ``RUNNING`` at 0 even where the core
       still stops, and a write of ``RUN`` at 1 taken at ``Q4`` is not
       refused. It sets ``RUN``, and the core starts again at
       ``max(S2, X) + 1``, counted from that write, with the reset values.
       A write of ``RUN`` at 1 taken later, while ``RUNNING`` reads 1, is
       refused as usual.
   * - both, started in the same cycle
     - The open segment is cut at ``C`` as for ``rst_n`` alone, ``RUN``
       and every configuration register read their reset values, and the
       core stays stopped until ``RUN`` is written again. That run carries
       the reset values.

The order of two edges of the two clocks that come closer than a flop's
setup and clock-to-output time is free, and so is the outcome that rests
on it; elsewhere the outcomes above are exact. Where ``W`` comes that close
to a ``clk`` edge, ``S1`` is either that edge or the next one, and every
edge counted from ``S1`` moves with it. Where ``apb_presetn`` falls that
close to ``S1``, the run starts with the reset values or does not start.
Where it falls that close to ``S3``, each bit of the copy can hold its
written or its reset value, so the configuration of that short run can be
mixed. Firmware sets ``RUN`` only after its configuration writes have
completed, and does not reset the APB side while it starts a run.

Status level crossings
~~~~~~~~~~~~~~~~~~~~~~

``RUNNING``, ``IDLE`` and ``CORE_RESET`` are levels held in the core. Each
reaches the APB clock through a two-stage synchronizer that runs on
``apb_pclk`` and is cleared by the APB reset. The segment count is kept in
the core as a 16-bit Gray code in a register of its own, which changes one
bit per count. Each bit passes a two-stage synchronizer of the same kind,
and the count is turned back into binary on the APB side, where ``SEGMENTS``
reads it. ``STATUS`` and ``SEGMENTS`` show the second stages, and a read
returns them as they stood just before its setup edge.

A change is named by its edges. ``T`` is the ``clk`` edge at which the core's
level or count changes. The first stage takes the new value at ``P1``, the
first ``apb_pclk`` edge after ``T``, and the second stage at ``P2``, the
edge after that. A read whose setup edge is ``P3`` or later returns the new
value, and a read set up at ``P2`` or earlier returns the old one. Put
another way, a read returns the core's value as it stood at the
``apb_pclk`` edge two edges before its setup edge. ``P3`` comes 40 to 60 ns
after ``T``. Where ``T`` and an ``apb_pclk`` edge come closer than a flop's
setup and clock-to-output time, the order between them is free, so that edge
may act as ``P1`` or not, and the read set up two edges after it returns
the old or the new value. A count changes one Gray bit, so such a read of
``SEGMENTS`` returns the old or the new count, never a mix. Everywhere else
the outcomes below are exact.

The edges ``T`` follow from events at the ports. ``H`` is the ``clk`` edge
at which a header is accepted, ``S`` the edge at which a sounding is
transferred, and a reset that starts in a cycle falls between the ``clk``
edges that bound it. ``E`` is the edge that ends the cycle in which
``rst_n`` falls and ``R`` the edge that ends the cycle in which it rises.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - change in the core
     - ``clk`` edge ``T``
   * - ``IDLE`` falls
     - ``H + 1``, for a header accepted while the core is idle
   * - ``IDLE`` rises
     - ``S + 5``, where ``S`` is the transfer of the last sounding owed for
       the samples accepted so far and no segment is open. A header
       accepted at ``S + 4`` or earlier keeps ``IDLE`` at 0.
   * - ``SEGMENTS`` counts
     - ``S + 2``, where ``S`` is the transfer of a sounding with
       ``snd_last`` high
   * - ``CORE_RESET`` rises, ``RUNNING``, ``IDLE`` and ``SEGMENTS`` clear
     - ``C = E + 2``, the third ``clk`` edge after ``rst_n`` falls
   * - ``CORE_RESET`` falls
     - ``U = R + 3``, the fourth ``clk`` edge after ``rst_n`` rises
   * - ``RUNNING`` rises after a core reset
     - ``R + 5``, where ``RUN`` is 1
   * - ``IDLE`` rises after a core reset
     - ``R + 6``. A header accepted at ``R + 5`` or earlier keeps it at 0.
   * - ``RUNNING`` falls after ``RUN`` falls
     - the first edge from ``K + 10`` on at which the core has been idle
       since the edge before, with ``K`` the first ``clk`` edge after
       ``RUN`` falls (at a write's setup edge or when ``apb_presetn``
       falls)

``IDLE`` is the core's idle level, which is 1 once no segment has been
open, no sample has been held and no sounding has waited at the output for
four ``clk`` cycles. It is 0 while the core is in reset. When a core reset
ends with ``RUN`` at 1, ``smp_ready`` rises at ``R + 6``, so a header that
waits at the port is accepted at ``R + 7`` and ``IDLE`` falls again at
``R + 8``. ``IDLE`` is then high in the core for two ``clk`` cycles
(14.8, 17.0 and 19.0 ns), and only a read whose ``P - 2`` edge falls
between ``R + 6`` and ``R + 8`` returns it. That is shorter than an
``apb_pclk`` cycle, so there may be no such read. After ``RUN`` falls, a
header is still accepted up to ``K + 3``. A header offered later waits until
``RUN`` is set again.

Resets against a change
^^^^^^^^^^^^^^^^^^^^^^^

``rst_n`` acts on the core alone, and the synchronizers keep running. At
``C`` the core clears ``RUNNING``, ``IDLE`` and ``SEGMENTS`` and sets
``CORE_RESET``, all on the same edge. A read set up at the third
``apb_pclk`` edge after ``C`` or later returns ``RUNNING`` 0, ``IDLE`` 0,
``CORE_RESET`` 1 and ``SEGMENTS`` 0, and a read set up at the second edge or
earlier returns the values from before ``C``. A read of ``STATUS`` that
returns ``CORE_RESET`` at 1 took its sample at or after ``C``, so every
``SEGMENTS`` read set up after it returns 0 until the core counts again.
The clear is the one place where the Gray code changes more than one bit
at once. Where an ``apb_pclk`` edge comes within a flop's window of ``C``,
each Gray bit that is set in the count before ``C`` can read as 1 or 0, so
the read set up two edges after that edge can return any count whose Gray
code holds a subset of those bits (a count of 2, Gray 11, can then read 3,
Gray 10). At every other edge ``SEGMENTS`` returns the count or 0.

A reset that starts in the cycle that ends at ``T + k`` clears the core at
``C = T + k + 2``. For ``k`` of -2 or less ``C`` comes at or before ``T``,
and reads go from the old value straight to the reset values (a header or
sounding at ``C`` or later is lost to the core). For larger ``k`` the core
holds the new value from ``T`` until ``C``, and a read returns it if its
``P - 2`` edge lies between them. At ``k`` of -1 and 0 that span is
``t_clk`` or 2 ``t_clk``, at most 19.0 ns and so shorter than an
``apb_pclk`` cycle, and it can fall between two edges so that no read
returns it. From ``k = 1`` on it is 3 ``t_clk`` or more, at least 22.2 ns,
and always holds an ``apb_pclk`` edge, so reads at every edge find it.

``apb_presetn`` clears the synchronizers and every APB register at once,
and no transfer is taken while it is low. The core keeps its levels and
its count. ``RUN`` falls with the reset, so the core finishes the segment
that is open and stops, and ``RUNNING`` falls in the core as the table
gives. Let ``Q1``, ``Q2`` and so on be the ``apb_pclk`` edges after
``apb_presetn`` rises. The internal APB reset ends at ``Q2``, so the APB
flops first act at ``Q3``. The first stages sample the core again at
``Q3``, and the second stages show it from ``Q4``. The block takes up no
transfer before ``Q4``: a read whose setup phase falls in the first cycle
after the release (setup edge ``Q1``) is taken up at ``Q4``, in its access
phase, and returns 0 in every field. ``RUNNING``, ``IDLE``, ``CORE_RESET``
and ``SEGMENTS`` therefore read 0 for the first four ``apb_pclk`` cycles
after ``apb_presetn`` rises, whatever the core holds, and a read set up at
``Q5`` or later returns the core's value at its ``P - 2`` edge. All bits of
the count are loaded at ``Q4`` together, so ``SEGMENTS`` goes from 0 to the
core's count in one step and never shows another count, apart from the old
or new count of a change near ``Q3``. A change at ``T`` before or during
the reset shows from ``Q5`` as any other value does, so the cycle of the
change in which the reset starts makes no difference after it.

When both resets fall together the APB side clears at once and the core at
``C``. ``RUN`` is 0 afterwards, so the core does not start again when
``rst_n`` rises: ``RUNNING`` stays 0, ``smp_ready`` stays low and ``IDLE``
rises at ``R + 6``. No read is taken between the fall and ``Q4``, so a change
in the cycles around the fall never shows. With each reset at its minimum
length, ``apb_presetn`` is released first. Reads from ``Q5`` on then return
the core in reset (``CORE_RESET`` 1) although the read taken up at ``Q4``
returned ``CORE_RESET`` 0. With ``apb_presetn`` released last, the read
taken up at ``Q4`` returns 0 in every field and later reads follow the core.

.. list-table:: Read set up in the first ``apb_pclk`` cycle after the reset ends
   :header-rows: 1
   :widths: 28 12 12 14 12 22

   * - reset
     - ``RUNNING``
     - ``IDLE``
     - ``CORE_RESET``
     - ``SEGMENTS``
     - the core's value shows
   * - ``rst_n`` alone
     - 0
     - 0
     - 1
     - 0
     - as for any change, from ``U``, ``R + 5`` and ``R + 6``
   * - ``apb_presetn`` alone
     - 0
     - 0
     - 0
     - 0
     - in reads set up at ``Q5`` or later
   * - both, ``apb_presetn`` released first
     - 0
     - 0
     - 1
     - 0
     - as for ``rst_n`` alone, with ``RUNNING`` at 0
   * - both, ``rst_n`` released first
     - 0
     - 0
     - 0
     - 0
     - in reads set up at ``Q5`` or later

The first row holds because ``P - 2`` of that read comes before ``rst_n``
rises, while the core is still in reset. The third holds where
``apb_presetn`` rises 80 ns or more before ``rst_n``, so that the read is
set up at ``Q5`` or later. With both at their minimum length and falling
together, ``rst_n`` rises 24 ``t_clk`` - 100 ns after ``apb_presetn``
(77.6, 104.2 and 128.0 ns), which is 80 ns or more for ``t_clk`` of 7.5 ns
and above. Where ``apb_presetn`` rises less than 80 ns before ``rst_n``, the
read can be taken up at ``Q4`` and returns 0 in every field, as in the last
row. At the minimum lengths this happens only below 7.5 ns, and only where
``apb_presetn`` rises less than 180 ns - 24 ``t_clk`` (2.4 ns at 7.4 ns)
before an ``apb_pclk`` edge. A sample beat offered when ``smp_ready`` rises
after any of these resets is accepted at the edge that ends the first cycle
of ``smp_ready`` high.

Error crossing
~~~~~~~~~~~~~~

``FRAME_ERR`` and ``HEADER_ERR`` are set in the ``apb_pclk`` domain by events
of the core. Each kind crosses through a four-phase handshake of its own: the
core raises a request, which passes a two-stage synchronizer to the APB side,
and the APB side returns an acknowledge (``error_seen``) through a two-stage
synchronizer to the core. The two kinds never interact, and everything below
holds for each of them alone.

The crossing of an error is named by its edges:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - definition
   * - ``T``
     - The ``clk`` edge at which the core raises the request. It is the second
       ``clk`` edge after the edge at which the beat that causes the error is
       taken (``smp_valid`` and ``smp_ready`` high), so ``T`` is known at the
       ports. This holds for a stray sample, a sample beyond the 512th, a
       ``smp_last`` that closes a segment of the wrong length, a header that
       comes into an open segment, and a clamped header. A beat that waits
       inside the block before it is processed moves ``T`` later by the
       cycles it waits: a sample while the sample ring is full, every beat
       behind such a sample, and, for ``HEADER_ERR``, a clamped header that
       came into an open segment while a descriptor queue is full. The
       ``FRAME_ERR`` of a header that comes into an open segment never waits
       for a descriptor queue.
       The core keeps errors
       of one kind at least eight ``clk`` cycles apart, so an error whose beat
       is taken less than eight cycles after the beat of the error before it
       has its ``T`` eight cycles after the earlier ``T``. Any further errors of
       that kind within those eight cycles add nothing.
   * - ``F``
     - The ``apb_pclk`` edge at which the sticky bit is set, the third
       ``apb_pclk`` edge after ``T`` and 40 to 60 ns after it, so
       2 ``t_clk`` + 40 ns to 2 ``t_clk`` + 60 ns after the beat is taken.
   * - ``A``
     - The first ``clk`` edge after ``F``, at which the acknowledge
       synchronizer takes ``error_seen``. The core sees the acknowledge and
       lowers the request two ``clk`` edges later, at ``A + 2``, which is
       ``ceil((F - T) / t_clk) + 2`` ``clk`` cycles after ``T``: 8 to 11,
       7 to 10 and 7 to 9 cycles, and 7 to 11 over the range. This is the
       request's fall.
   * - ``G``
     - The first ``clk`` edge at which the core can raise the request again.
       ``error_seen`` falls at the third ``apb_pclk`` edge after the request's
       fall, the acknowledge falls at the second ``clk`` edge after that, and
       ``G`` is the edge after the acknowledge's fall. With ``D`` the 40 to
       60 ns from the request's fall to that of ``error_seen``, ``G`` comes
       ``ceil(D / t_clk) + 2`` ``clk`` cycles after the request's fall:
       8 to 11, 7 to 10 and 7 to 9 cycles.

A read returns ``STATUS`` as it stood just before its setup edge, and a write
acts at its setup edge. With the bit clear before the error, a read whose
setup edge comes after ``F`` returns 1, and a read whose setup edge is ``F`` or
earlier returns 0. A write of one whose setup edge is ``W`` acts as follows,
for each ``apb_pclk`` cycle around ``F``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``W``
     - sticky bit
   * - ``F - 3`` to ``F - 1``
     - Cleared at ``W`` and set at ``F``. A read set up at ``W + 1`` to ``F``
       returns 0, and later reads return 1.
   * - ``F``
     - Set, because a set in the cycle of the write wins. Reads set up after
       ``F`` return 1.
   * - ``F + 1`` to ``F + 3``
     - Set at ``F`` and cleared at ``W``. A read set up at ``F + 1`` to ``W``
       returns 1, and a read set up after ``W`` returns 0 unless a later error
       sets the bit again.

An error whose ``T`` would come after the first error's ``T`` and before
``G`` is held by the core, and further errors of that kind in that time add
nothing to it. Its request rises at ``G`` and sets the bit at the third
``apb_pclk`` edge after ``G``, 6 to 8 ``apb_pclk`` cycles after ``F``. A write
of one between the two sets therefore finds the bit set again, and two errors
give exactly two sets. An error whose ``T`` comes at ``G`` or later crosses
on its own, except one whose ``T`` would be ``G`` while an error is held,
which joins the held one in the request that rises at ``G``.

A beat that causes both kinds, such as a clamped header that comes into an
open segment, has one ``T`` for both, and both bits are set at the same ``F``.
A write of one to one bit leaves the other as it is.

Resets during a crossing
^^^^^^^^^^^^^^^^^^^^^^^^

A reset that is said to start in a cycle falls between the ``clk`` edges that
bound that cycle. The cycles of a crossing run from the one that ends at
``T - 2`` (the edge at which the beat is taken) to the one that ends at the
request's fall. Each reset lasts at least its minimum length. The first read
after a reset has its setup edge at the first ``apb_pclk`` edge after the
reset ends.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - sticky bit afterwards
   * - ``rst_n`` alone
     - The core reset clears the request and any held error at ``C``, the
       third ``clk`` edge after ``rst_n`` falls. The APB side keeps its bits.
       The bit is set, at ``F``, if an ``apb_pclk`` edge comes after ``T`` and
       before ``C``, and the error is lost otherwise. By the cycle in which
       the reset starts: ``T - 2`` or earlier leaves the bit clear (``C`` is
       ``T`` or earlier), ``T - 1`` sets it if an ``apb_pclk`` edge comes within
       ``t_clk`` after ``T``, ``T`` sets it if one comes within 2 ``t_clk``
       after ``T`` (14.8, 17.0 and 19.0 ns), and ``T + 1`` or later always
       sets it, because 3 ``t_clk`` (22.2 ns or more) is longer than an
       ``apb_pclk`` cycle. A read in the first ``apb_pclk`` cycle after
       ``rst_n`` rises returns that value. An error held by the core is
       lost.
   * - ``apb_presetn`` alone
     - The bit clears at once. A read in the first ``apb_pclk`` cycle after
       ``apb_presetn`` rises is taken up at the fourth ``apb_pclk`` edge after
       the rise and returns 0. A reset that starts before ``A`` clears
       ``error_seen`` before the core has taken it, so the core keeps its
       request and the crossing runs again once the APB side leaves reset: the
       bit is set at the fifth ``apb_pclk`` edge after ``apb_presetn`` rises,
       and a read whose setup edge comes after that edge returns 1. A reset
       that starts after ``A`` leaves the bit at 0. This holds for an error in
       any cycle before or during an APB reset, and for an error held by the
       core, which is reported after the one before it.
   * - both, started in the same cycle
     - The bit reads 0 in the first ``apb_pclk`` cycle after the later of the
       two ends, and from then on. The core reset clears the request at ``C``,
       while the APB side is still in reset, and the APB reset clears RUN, so
       no error follows. The order in which the two end makes no difference.

Edges within about 1 ns
^^^^^^^^^^^^^^^^^^^^^^^

Where an edge of one clock comes within a flop's setup and clock-to-output
time of an edge of the other, or ``rst_n`` falls that close to a ``clk`` edge,
the order between them is free, and so is every outcome that rests on it.
Elsewhere the outcomes above are exact. The allowed outcomes are:

* ``T`` near an ``apb_pclk`` edge: ``F`` is the second or the third
  ``apb_pclk`` edge after that edge. A read set up at the later of the two
  can return 0 or 1, and a write of one set up there can leave the bit set or
  clear. Everything after ``F`` can move by one ``apb_pclk`` cycle with it.
* ``F`` near a ``clk`` edge: ``A`` is that edge or the next, and the request's
  fall and ``G`` can come one ``clk`` cycle later. An APB reset that starts
  between the two candidates for ``A`` can leave the bit 0 or set it at the
  fifth edge after the reset ends.
* ``rst_n`` falling near a ``clk`` edge: ``C`` is one of two adjacent
  ``clk`` edges. ``C``, or ``T``, near an ``apb_pclk`` edge: whether that edge
  comes between ``T`` and ``C`` is free. In both cases the bit can be set or
  clear where the two choices differ.
* The request's fall, ``error_seen``'s fall or ``G`` near an edge of the other
  clock: the second set of a held error can come one ``apb_pclk`` cycle earlier
  or later, always within 6 to 8 cycles after ``F``.

Cycle-slip crossing (respin)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing of a slip is named by its edges. ``T`` is the ``clk`` edge at
which the slip's sample leaves the unwrapper. With ``snd_ready`` high from
then on, the slip's sounding is first offered at ``snd_valid`` in the cycle
that ends at ``T + 12`` (the twelfth ``clk`` edge after ``T``), so ``T`` is
known at the ports. At ``T`` the core raises its slip request. The request
passes two synchronizer stages in the ``apb_pclk`` domain, and the bit is set
at ``F``, the third ``apb_pclk`` edge after ``T``, 40 to 60 ns after it, so a
read whose setup edge comes after ``F`` returns 1. The
core samples the acknowledge at the first ``clk`` edge after ``F`` (``A``)
and lowers the request two edges later, ``ceil((F - T) / t_clk) + 2``
``clk`` cycles after ``T`` (8 to 11, 7 to 10 and 7 to 9 cycles). That fall
ends the transfer. The acknowledge falls at the third ``apb_pclk`` edge
after the request's fall, 40 to 60 ns (``D``) after it. The core takes it
through two ``clk`` stages, so its own copy of the acknowledge falls at a
``clk`` edge ``ceil(D / t_clk) + 1`` cycles after the request's fall, and
only then can a further request rise. That is 7 to 10 cycles (51.8 to
74.0 ns), 6 to 9 cycles (51.1 to 76.6 ns) and 6 to 8 cycles (57.0 to
76.0 ns), and 6 to 10 cycles over the range. Where two edges of the two clocks come closer than a flop's setup
and clock-to-output time, the order between them is free, and so is the
outcome that rests on it; elsewhere the outcomes below are exact.

A reset that is said to start in a cycle falls between the ``clk`` edges
that bound that cycle; the cycles of the transfer run from the one that
ends at ``T`` (the slip's sample) to the one that ends at the request's
fall. Each reset below lasts at least its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - ``CYCLE_SLIP`` afterwards
   * - ``rst_n`` alone
     - The core reset clears the request at the third ``clk`` edge after
       ``rst_n`` falls (``C``); the APB side keeps its bits. The bit is set
       if an ``apb_pclk`` edge comes after ``T`` and before ``C``, and the
       slip is lost otherwise. ``C`` comes at least 3 ``t_clk`` after ``T``
       (22.2, 25.5 and 28.5 ns) when the reset starts after ``T``, longer
       than the 20 ns between ``apb_pclk`` edges, so such a reset leaves
       the bit set. A reset that starts in the cycle that ends at ``T``
       leaves it set if an ``apb_pclk`` edge lies between ``T`` and
       ``T + 2``, and clear otherwise. The value is there during the reset,
       and a read in the first ``apb_pclk`` cycle after ``rst_n`` rises
       returns it. A second slip held by the core (below) is lost.
   * - ``apb_presetn`` alone
     - The bit clears at once, and a read in the first ``apb_pclk`` cycle
       after ``apb_presetn`` rises returns 0. A reset that starts before
       ``A`` clears the bit and the synchronizers before the core has taken
       the acknowledge, so the core keeps its request: the crossing runs
       again after the reset, and the bit is set at the fifth
       ``apb_pclk`` edge after ``apb_presetn`` rises, so a read whose
       setup edge comes after that edge returns 1. A reset that starts
       after ``A`` leaves the bit at 0. This holds for a slip in any cycle
       before or during an APB reset: one whose crossing has not reached
       ``A`` when the reset starts is reported after it.
   * - both, started in the same cycle
     - The bit reads 0 after both have ended, in the first ``apb_pclk``
       cycle after the later one ends and from then on. The core reset
       clears the request at ``C``, long before the APB reset, at least
       five ``apb_pclk`` cycles long, releases the APB side, and the APB
       reset clears RUN, so no slip follows. The order in which the two
       end makes no difference.

A second slip whose sample leaves the unwrapper after ``T`` and before the
transfer's acknowledge has fallen is held by the core, and any more slips in
that time add nothing to it. Its crossing starts at the first ``clk`` edge
after the core's copy of the acknowledge falls, ``ceil(D / t_clk) + 2``
cycles after the first request's fall (8 to 11, 7 to 10 and 7 to 9 cycles),
and sets the bit at the third ``apb_pclk`` edge after that, six to eight
``apb_pclk`` cycles after ``F``. A write of one between the two sets
therefore finds the bit set again, and the two slips give exactly two sets.

A write of one to bit 10 whose setup edge is ``W`` leaves the bit set if
``W`` comes at or before ``F``, since a set in the cycle of the write wins,
and clears it if ``W`` comes after ``F``, unless a later slip sets it again.

Ray table access
~~~~~~~~~~~~~~~~

A write to ``TABLE_DATA`` stores the entry at ``TABLE_ADDR``, and a read
returns it. ``PREADY`` stays low until the core has done the access, at most
12 ``apb_pclk`` cycles. ``TABLE_ADDR`` then increments by one (modulo 1024).
The access is refused with ``PSLVERR``, with no effect and no increment,
while RUN, RUNNING or ``CORE_RESET`` reads 1. ``CORE_RESET`` reads 1 for a
few cycles after the core has left reset. The APB side also sees the core's
run state through a second synchronizer, which the APB reset does not clear,
and refuses the access one ``apb_pclk`` edge late, after one wait state,
where that view shows the core running while RUNNING reads 0. This happens
at the take-up after an APB reset that the core meets in a run (see Table
access after a reset), and can happen where RUNNING falls within a flop's
setup and clock-to-output time of an ``apb_pclk`` edge. An access therefore
never reaches the ray table while the core holds a sample. A core reset that starts while an
access waits ends it with ``PSLVERR`` when the core clears (at the third
``clk`` edge after ``rst_n`` falls) before the first ``apb_pclk`` edge after
the core raises its done flag. That edge is the third after the transfer's
setup edge. The done flag rises 5 ``t_clk`` to 6 ``t_clk`` after the setup
edge, so for ``t_clk`` below 8.0 ns it can rise before the second, which
then takes the place of the third (see Table access crossing). An access
whose done flag has reached the APB side by then completes normally, with
its data. Only one access is ever outstanding, since APB holds the bus until
``PREADY``.

The table keeps its contents through a core reset and through an APB reset.

Table access crossing
~~~~~~~~~~~~~~~~~~~~~

A read or write of ``TABLE_DATA`` crosses to the core as a four-phase
handshake, and its edges are named from the transfer's setup edge ``S``. At
``S`` the APB side holds ``TABLE_ADDR``, the write data and the direction,
and raises its request. The request passes two synchronizer stages in the
``clk`` domain, so the table sequencer takes it at ``Q + 2``, where ``Q`` is
the first ``clk`` edge after ``S``. The sequencer loads the macro pins at
that edge, and at ``Q + 3`` the macro stores a written entry or reads the
entry. At ``Q + 5`` it raises its done flag with the read data. The done flag
passes two synchronizer stages in the ``apb_pclk`` domain, and the first
takes it at ``D``, the first ``apb_pclk`` edge after ``Q + 5``. With t short for
``t_clk``, ``Q + 5`` comes 5t to 6t after ``S`` (37.0 to 44.4 ns at 7.4 ns,
42.6 to 51.1 ns at 8.51 ns, 47.5 to 57.0 ns at 9.5 ns), so ``D`` is
``S + 3``, or ``S + 2`` where ``Q + 5`` comes before ``S + 2``, which can
happen only below 8 ns. The synchronizer passes the flag on at ``D + 1``,
and the APB side lowers its request at ``D + 2``, taking the read data. The
request's fall reaches the sequencer at the second ``clk`` edge after
``D + 2``, and the sequencer lowers its done flag at the third (``E``), 2t
to 3t after ``D + 2``.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - edge
     - clock
     - event
   * - ``S``
     - ``apb_pclk``
     - setup edge, the request rises
   * - ``Q + 2``
     - ``clk``
     - the sequencer takes the request and loads the macro pins
   * - ``Q + 3``
     - ``clk``
     - macro cycle, a write stores the entry
   * - ``Q + 5``
     - ``clk``
     - the done flag rises with the read data
   * - ``D``
     - ``apb_pclk``
     - the first synchronizer stage takes the done flag, ``S + 3`` or
       ``S + 2``
   * - ``D + 2``
     - ``apb_pclk``
     - the request falls, the read data is taken
   * - ``D + 3``
     - ``apb_pclk``
     - ``PREADY`` rises with ``PRDATA``, ``TABLE_ADDR`` increments
   * - ``D + 4``
     - ``apb_pclk``
     - the transfer completes, after six wait states, or five where ``D``
       is ``S + 2``
   * - ``E``
     - ``clk``
     - the done flag falls
   * - second after ``E``
     - ``apb_pclk``
     - the synchronizer passes the flag's fall on, at ``D + 4`` or ``D + 5``

Counted from ``Q``, ``E`` is ``Q + 13`` or ``Q + 14`` at 8.51 ns
(``Q + 14`` where ``Q`` lies less than 100 ns - 11t, 6.39 ns, after
``S``) and ``Q + 12`` or ``Q + 13`` at 9.5 ns (``Q + 13`` where ``Q`` lies
less than 100 ns - 10t, 5.0 ns, after ``S``). At 7.4 ns it is ``Q + 13``
where ``D`` is ``S + 2``, ``Q + 16`` where ``Q`` lies 3.0 to 3.8 ns after
``S`` and ``Q + 15`` otherwise. It never comes later than ``Q + 3`` plus the
whole part of 100 ns / t, nor later than 100 ns + 3t after ``S``, so it
always comes before the transfer completes.

The order of a ``clk`` edge that comes close to ``S`` moves ``Q`` by one
cycle. ``Q + 5`` then still lies 5t - 1 ns to 6t + 1 ns after ``S``, which
from 8.2 ns on keeps it after ``S + 2`` and before ``S + 3`` (by 1.55 ns and
7.94 ns at 8.51 ns, by 6.5 ns and 2.0 ns at 9.5 ns), so ``D`` is ``S + 3``
and ``PREADY`` rises at ``S + 6`` either way. Below 8.2 ns that order can
also decide whether ``D`` is ``S + 2`` or ``S + 3``. A table
access whose setup edge comes at or before the edge that passes the done
flag's fall on raises its request one ``apb_pclk`` edge after that edge, and
then runs as a transfer whose setup edge is the edge of its request.

Where two edges of the two clocks come closer than a flop's setup and
clock-to-output time, the order between them is free, and so is the
outcome that rests on it. The conditions below that compare a ``clk`` edge
with an ``apb_pclk`` edge are of this kind. Elsewhere the outcomes are
exact. A reset that starts in the cycle ending at ``Q + k`` falls between
the ``clk`` edges ``Q + k - 1`` and ``Q + k``, and for ``k = 0`` between
``S`` and ``Q``. The cycles of the access run
from the one ending at ``Q`` to the one ending at ``E``, and each reset below
lasts at least its minimum length.

``rst_n`` alone
    The banks stop at the second ``clk`` edge after ``rst_n`` falls and the
    core clears at the third (``C``), which drops the request at the core
    and the done flag. The APB side keeps its request. If the done flag has
    been seen by then, which is the case when ``C`` comes after ``D``, the
    access completes normally. Otherwise it ends with ``PSLVERR`` once
    ``CORE_RESET`` reads 1, and ``PREADY`` rises at the fourth ``apb_pclk``
    edge after ``C``. The entry is stored when ``rst_n`` falls after ``Q``,
    because the banks then stop after the sequencer has loaded the pins.

``apb_presetn`` alone
    The transfer is abandoned at once: ``PREADY`` stays low, or falls if it
    has risen at ``D + 3``, and ``TABLE_ADDR`` clears to 0. When
    ``apb_presetn`` falls after ``Q``, the request has entered the
    synchronizer and the sequencer carries out the access in full, with
    the held address and data, which have no reset. A write is then
    stored at ``Q + 3``. When it falls before ``Q`` the core sees no
    request.

Both, started in the same cycle
    The outcome is that of ``apb_presetn`` alone. When the resets fall
    after ``Q``, the sequencer has loaded the pins at ``Q + 2`` before the
    banks stop, so a write is stored at ``Q + 3`` even though the core
    clears right after.

.. list-table:: Access met by a reset
   :header-rows: 1
   :widths: 18 20 20 14 12 16

   * - reset starts in the cycle ending at
     - ``PREADY``
     - ``PSLVERR``
     - ``PRDATA`` (read)
     - entry (write)
     - ``TABLE_ADDR`` afterwards
   * - ``rst_n``, ``Q``
     - ``S + 4``, or ``S + 5`` when ``Q + 2`` comes after ``S + 1``
     - 1
     - 0
     - not stored
     - unchanged
   * - ``rst_n``, ``Q + 1``
     - ``S + 5``
     - 1
     - 0
     - stored
     - unchanged
   * - ``rst_n``, ``Q + 2``
     - ``S + 5``, or ``S + 6`` when ``Q + 4`` comes after ``S + 2``
     - 1
     - 0
     - stored
     - unchanged
   * - ``rst_n``, ``Q + 3``
     - ``D + 3``
     - 1
     - 0
     - stored
     - unchanged
   * - ``rst_n``, ``Q + 4``
     - ``D + 3``
     - 1, or 0 when ``D`` comes before ``Q + 6``
     - 0, or the entry without ``PSLVERR``
     - stored
     - unchanged, or plus one without ``PSLVERR``
   * - ``rst_n``, ``Q + 5``
     - ``D + 3``
     - 0, or 1 when ``D`` comes after ``Q + 7``
     - the entry, or 0 with ``PSLVERR``
     - stored
     - plus one, or unchanged with ``PSLVERR``
   * - ``rst_n``, ``Q + 6`` to ``E``
     - ``D + 3``
     - 0
     - the entry
     - stored
     - plus one
   * - ``apb_presetn`` or both, ``Q``
     - none, abandoned
     -
     -
     - not stored
     - 0
   * - ``apb_presetn`` or both, ``Q + 1`` to ``E``
     - none, abandoned
     -
     -
     - stored
     - 0

Each condition in the table holds for ``Q`` in a band of the ``clk`` cycle
that the period sets. With ``q`` the time from ``S`` to ``Q``, the bands
are as follows.

.. list-table:: Edge orders in time
   :header-rows: 1
   :widths: 28 28 14 15 15

   * - order
     - holds where
     - 7.4 ns
     - 8.51 ns
     - 9.5 ns
   * - ``Q + 2`` after ``S + 1``
     - q > 20 ns - 2t
     - q > 5.2 ns
     - q > 2.98 ns
     - q > 1.0 ns
   * - ``Q + 4`` after ``S + 2``
     - q > 40 ns - 4t
     - never
     - q > 5.96 ns
     - q > 2.0 ns
   * - ``D`` is ``S + 2``
     - q < 40 ns - 5t
     - q < 3.0 ns
     - never
     - never
   * - ``D`` before ``Q + 6``
     - ``D`` is ``S + 2``, or q > 60 ns - 6t
     - q < 3.0 ns
     - never
     - q > 3.0 ns
   * - ``D`` after ``Q + 7``
     - ``D`` is ``S + 3`` and q < 60 ns - 7t
     - q > 3.0 ns
     - q < 0.43 ns
     - never

A core reset therefore ends a table write with ``PSLVERR`` and the entry
not stored when ``rst_n`` falls between ``S`` and ``Q``, and with ``PSLVERR``
and the entry stored when it falls in the cycles ending at ``Q + 1`` to
``Q + 3``. In the cycles ending at ``Q + 4`` and ``Q + 5`` the entry is
stored, and whether ``PSLVERR`` ends the write depends on ``D`` as the
tables give. From the cycle ending at ``Q + 6`` on the entry is stored and
the write completes without ``PSLVERR``. A table access whose setup edge
comes after ``rst_n`` falls and before ``CORE_RESET`` reads 0 again ends
with ``PSLVERR`` and no effect, except after both resets as given below.
Firmware that sees ``PSLVERR`` on a table write writes the entry again.

After an APB reset the core can still be working on the abandoned access.
Its done flag falls at the latest 6 ``clk`` cycles after ``apb_presetn``
falls (44.4 ns at 7.4 ns, 51.1 ns at 8.51 ns, 57.0 ns at 9.5 ns), while the
APB side looks at the flag again only from the third ``apb_pclk`` edge after
``apb_presetn`` rises, at least 140 ns after the fall. A new access right
after the reset therefore always finds the flag low, and is carried out in
full at the entry that ``TABLE_ADDR`` then gives. This rests on the reset's
minimum length. The APB side clears its view of the flag in reset, so a new
access that met a flag still high would complete on it with the earlier
access's data.

The access after a reset is a ``TABLE_DATA`` transfer whose setup edge
``T`` is the first ``apb_pclk`` edge after the reset ends. ``R`` is the
first ``apb_pclk`` edge after ``apb_presetn`` rises. The APB side leaves
reset at ``R + 1`` and takes a transfer up from ``R + 3`` on. Its
synchronizers sample again from ``R + 2``, so at ``R + 3`` it still reads
``CORE_RESET`` as 0, and from ``R + 4`` on it reads the core's state of two
edges before. ``K`` is the fourth ``clk`` edge after ``rst_n`` rises, at which
the core's flag behind ``CORE_RESET`` clears and its synchronizers sample
again.

.. list-table:: Table access after a reset
   :header-rows: 1
   :widths: 24 76

   * - reset
     - outcome
   * - ``rst_n`` alone
     - Refused at ``T``: ``PREADY`` rises at ``T`` with ``PSLVERR``,
       ``PRDATA`` reads 0, the entry is not stored and ``TABLE_ADDR`` is
       unchanged. ``CORE_RESET`` still reads 1, since it reads 0 only from
       the second ``apb_pclk`` edge after ``K``.
   * - ``apb_presetn`` alone
     - ``T`` is ``R``. The APB side takes the transfer up in its access
       phase at ``T + 3``, and the access runs as one set up there, so
       ``PREADY`` rises at ``T + 9``, or at ``T + 8`` where its done flag
       reaches the APB side at ``T + 5``, without ``PSLVERR``. The access
       is made at entry 0, so ``TABLE_ADDR`` reads 1 afterwards. Where the
       core still runs at ``T + 1``, because the reset met a run whose
       open segment has not yet left in full, the access is refused at
       ``T + 3`` instead: ``PREADY`` rises at ``T + 4`` with ``PSLVERR``,
       ``PRDATA`` reads 0, the entry is not stored and ``TABLE_ADDR`` stays
       0.
   * - both, ``rst_n`` released last
     - Where ``T`` comes at ``R + 4`` or later, refused at ``T`` as after
       ``rst_n`` alone, with ``TABLE_ADDR`` left at 0. Where it comes at
       ``R + 3`` or earlier, that is where ``rst_n`` rises before
       ``R + 3``, the APB side takes the transfer up at ``R + 3`` and
       raises its request. If ``K`` comes after ``R + 2``, the access then
       ends with ``PSLVERR``: ``PREADY`` rises at ``R + 5``, ``PRDATA``
       reads 0 and ``TABLE_ADDR`` stays 0. A write is nonetheless stored at
       entry 0 where ``K`` comes before ``R + 4``, because the sequencer
       then takes the request before it falls. If ``K`` comes before
       ``R + 2``, the access is made as after ``apb_presetn`` alone. With
       both resets started together and held for their minimum lengths,
       ``rst_n`` rises 24t - 100 ns after ``apb_presetn`` (77.6 ns at
       7.4 ns, 104.2 ns at 8.51 ns, 128 ns at 9.5 ns), so ``T`` is
       ``R + 3`` or ``R + 4`` at 7.4 ns, ``R + 5`` or ``R + 6`` at 8.51 ns
       and ``R + 6`` or ``R + 7`` at 9.5 ns. ``T`` can be ``R + 3`` only
       below 7.5 ns, and ``K`` then always comes after ``R + 2``.
   * - both, ``apb_presetn`` released last
     - As after ``apb_presetn`` alone. ``K`` comes at most 4t (38 ns at
       9.5 ns) after ``rst_n`` rises, and ``R + 2`` more than 40 ns after
       ``apb_presetn`` rises, so the core has left reset before the APB side
       looks at ``CORE_RESET``.

Resets
------

Both resets are active low and may be asserted at any time. Each is
released inside the block through a synchronizer on its own clock. Both
clocks must run while either reset is low.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - reset
     - minimum low time
     - effect
   * - ``rst_n`` alone
     - 24 ``clk`` cycles
     - Within three ``clk`` cycles the core stops the ray-table banks, and one
       cycle later every core flop is cleared: ``smp_ready`` and ``snd_valid``
       fall, open segments, held samples and queued soundings are lost, the
       shadow configuration and ``SEGMENTS`` clear. APB keeps its registers.
       A table access started while ``CORE_RESET`` reads 1 is refused with
       ``PSLVERR``, and one that waits when the core reset starts ends as
       Table access crossing gives. ``CORE_RESET`` reads 1. When the reset ends and RUN
       is 1, the core copies the configuration again before it raises
       ``smp_ready``. The ray table keeps its contents.
   * - ``apb_presetn`` alone
     - 5 ``apb_pclk`` cycles
     - Every APB register returns to its reset value, so RUN falls and the
       core finishes the open segment and stops as above. A ``TABLE_DATA``
       access is refused until the core has stopped, although RUNNING reads
       0 at first (see Table access after a reset). The sticky bits
       clear. A transfer in progress is abandoned. ``RUNNING``, ``IDLE``,
       ``CORE_RESET`` and ``SEGMENTS`` read 0 up to the fourth ``apb_pclk``
       edge after ``apb_presetn`` rises and follow the core from the fifth.
       The core keeps its segment count.
   * - both
     - both of the above
     - both of the above

Where a reset meets other activity the outcome is as follows.

* A core reset that starts during a table write ends it with ``PSLVERR``
  and the entry not stored when ``rst_n`` falls before the first ``clk``
  edge after the setup edge, and with ``PSLVERR`` and the entry stored when
  it falls in the three cycles after that edge. In the two cycles after
  those the entry is stored, with or without ``PSLVERR`` as the done flag's
  arrival at the APB side and the ``clk`` period decide, and when it falls
  later the entry is stored without ``PSLVERR`` (see Table access crossing).
  Firmware that sees ``PSLVERR`` writes the entry again.
* ``SEGMENTS`` read while the core enters reset returns the count or 0, and
  only a read whose sample falls within a flop's window of the clear returns
  a mix of the two, a count whose Gray code holds a subset of the count's
  Gray bits. Every ``SEGMENTS`` read set up after a ``STATUS`` read that
  returns ``CORE_RESET`` at 1 returns 0 until the core counts again.
* ``FRAME_ERR`` and ``HEADER_ERR`` under each reset, started in each cycle
  of an error's crossing, are given under Error crossing. In short, an error
  whose crossing has not reached ``A`` when an APB reset starts, or that
  occurs during the reset, sets its sticky bit at the fifth ``apb_pclk``
  edge after the reset ends, and a read in the first ``apb_pclk`` cycle
  after the reset ends returns 0. A core reset keeps the bits, and loses an
  error whose request has not yet reached an ``apb_pclk`` edge.
* ``CYCLE_SLIP`` (respin) under each reset, started in each cycle of a
  slip's crossing, is given under Cycle-slip crossing above.
* An APB reset that falls after ``S1`` and before ``S3`` of a ``RUN`` write
  (see Run handshake crossing) starts a run with the reset values of every
  configuration register, and one that falls after ``S3`` a run with the
  written values. Either run accepts exactly one header, at ``S5``, and its
  segment runs to its ``smp_last`` with that configuration. A mixed
  configuration can arise only where the reset falls within a flop's setup
  and clock-to-output time of ``S3``, and the soundings of that segment
  then carry it. Firmware sets RUN only after its configuration writes have
  completed, which is the normal order.

The first transfer after a reset ends may come in the first cycle after
release: a sample beat is accepted once ``smp_ready`` is high, and an APB
transfer whose setup edge falls in the first ``apb_pclk`` cycle completes.
After ``apb_presetn`` it is taken up at ``Q4``, the fourth ``apb_pclk`` edge
after the rise, with ``PREADY`` low until then. After ``rst_n``,
``CORE_RESET`` still reads 1 for a few cycles, so a ``TABLE_DATA`` access
then is refused with ``PSLVERR``. After both resets with ``rst_n`` released
last but before the fourth ``apb_pclk`` edge after ``apb_presetn`` rises,
the APB side takes such an access up while it still reads ``CORE_RESET`` as
0, and the access ends with ``PSLVERR`` two edges later or completes (see
Table access after a reset).

Test mode
---------

With ``test_mode`` at 1 both resets bypass their synchronizers and the scan
chains reach ``scan_out``. With ``test_mode`` at 1 and ``scan_en`` at 0 the
block works as in normal operation, except that ``rst_n`` and
``apb_presetn`` act on the flops at once. With ``test_mode`` at 1, a
transfer set up at the first ``apb_pclk`` edge after ``apb_presetn`` rises
completes after one wait state. The chains are stitched at
layout, so in the RTL every chain is empty and ``scan_out[i]`` follows
``scan_in[i]`` while ``test_mode`` is 1. With ``scan_en`` at 1 the flops shift. Chains 0 to 6
hold the ``clk`` flops and chain 7 the ``apb_pclk`` flops. In normal
operation ``test_mode`` and ``scan_en`` are 0 and ``scan_out`` is 0.
