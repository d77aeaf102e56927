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

Conventions
-----------

All arithmetic is on two's complement integers. ``a >>> n`` is an arithmetic
shift right (rounding towards minus infinity), ``sat_k(x)`` clamps ``x`` to
the signed ``k``-bit range, and ``floor`` rounds towards minus infinity.
Register fields not listed read as zero and ignore writes.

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
     - core clock, 117.5 MHz (8.51 ns)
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
effect. Unmapped addresses, and addresses whose bits 1:0 are not zero, complete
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
     - bits 15:0, carrier cycles per sample, 2^-12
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
falls, by a write or by the APB reset, the core accepts beats up to and
including the ``smp_last`` of a segment already open, then holds
``smp_ready`` low before the next header. It clears RUNNING once every
sounding has left.

``STATUS.IDLE`` is 1 when no segment is open, no sample is held inside the
block and no sounding waits at the output.

* A write of 1 to ``RUN`` while RUN is 0 and RUNNING is still 1 (a stop not
  yet finished) is refused with ``PSLVERR``.
* Writes to ``WINDOW`` to ``PHASE_SCALE`` are refused with ``PSLVERR`` unless
  RUN and RUNNING are both 0 and ``CORE_RESET`` is 0. A ``WINDOW`` value
  outside 4 to 32 is refused too.
* Writes to ``ID`` and ``SEGMENTS`` complete without ``PSLVERR`` and have no
  effect.
* Reads of registers are never refused. Reads of ``TABLE_DATA`` follow the
  table access rules below.

Status and counters
~~~~~~~~~~~~~~~~~~~

``RUNNING``, ``IDLE`` and ``CORE_RESET`` reach the APB clock through
synchronizers and lag the core by up to three ``apb_pclk`` cycles. Errors set
their sticky bit in the APB domain within four ``apb_pclk`` cycles. A write
of one clears a sticky bit; where an error arrives in the cycle of that
write, the bit stays set. A transfer's setup edge is the ``apb_pclk`` edge
at which ``PSEL`` is high and ``PENABLE`` low. A read of STATUS returns the
register as it stood just before its setup edge, and a write to STATUS acts
at its setup edge. An error that arrives while
the crossing still carries the one before of the same kind sets its bit
again once that crossing ends, six to eight ``apb_pclk`` cycles after the
earlier set, so a write of one that cleared the earlier set sees the bit set
again and no error is lost to a clear.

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

``SEGMENTS`` crosses in Gray code, so a read while
it changes returns either the old or the new count, never a mix. It is 0
after a core reset.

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
and lowers the request two edges later, 7 to 10 ``clk`` cycles after ``T``;
that fall ends the transfer. The acknowledge falls again 50 to 80 ns
after the request's fall, and only then can a further request rise. Where
two edges of the two clocks come closer than a flop's setup and
clock-to-output time, the order between them is free, and so is the outcome
that rests on it; elsewhere the outcomes below are exact.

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
       slip is lost otherwise. ``C`` comes at least 3 ``clk`` cycles
       (25.5 ns) after ``T`` when the reset starts after ``T``, and an
       ``apb_pclk`` edge comes within every 20 ns, so such a reset leaves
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
after the acknowledge falls and sets the bit at the third ``apb_pclk`` edge
after that, six to eight ``apb_pclk`` cycles after ``F``. A write of one
between the two sets therefore finds the bit set again, and the two slips
give exactly two sets.

A write of one to bit 10 whose setup edge is ``W`` leaves the bit set if
``W`` comes at or before ``F``, since a set in the cycle of the write wins,
and clears it if ``W`` comes after ``F``, unless a later slip sets it again.

Ray table access
~~~~~~~~~~~~~~~~

A write to ``TABLE_DATA`` stores the entry at ``TABLE_ADDR``, and a read
returns it. ``PREADY`` stays low until the core has done the access, at most
12 ``apb_pclk`` cycles. ``TABLE_ADDR`` then increments by one (modulo 1024).
The access is refused with ``PSLVERR``, with no effect and no increment,
while RUN or RUNNING is 1 or while the core is in reset. A core reset that
starts while an access waits ends that access with ``PSLVERR``. Only one
access is ever outstanding, since APB holds the bus until ``PREADY``.

The table keeps its contents through a core reset and through an APB reset.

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
       A table access waiting or started while the core is in reset ends
       with ``PSLVERR``. ``CORE_RESET`` reads 1. When the reset ends and RUN
       is 1, the core copies the configuration again before it raises
       ``smp_ready``. The ray table keeps its contents.
   * - ``apb_presetn`` alone
     - 5 ``apb_pclk`` cycles
     - Every APB register returns to its reset value, so RUN falls and the
       core finishes the open segment and stops as above. The sticky bits
       clear. A transfer in progress is abandoned.
   * - both
     - both of the above
     - both of the above

Where a reset meets other activity the outcome is as follows.

* A core reset that starts during a table write can end the write with
  ``PSLVERR`` although the entry was stored. Firmware writes the entry again.
* ``SEGMENTS`` read while the core enters reset can return any value. It
  reads 0 once ``CORE_RESET`` reads 1.
* An error crosses as a slip does, through a four-phase handshake of its
  own, so what the Cycle-slip crossing section says of an APB reset holds
  for the error bits too: an error whose crossing has not reached the
  core's acknowledge when an APB reset starts, or that occurs during the
  reset, sets its sticky bit after the reset, and a read in the first
  ``apb_pclk`` cycle after the reset ends returns 0.
* ``CYCLE_SLIP`` (respin) under each reset, started in each cycle of a
  slip's crossing, is given under Cycle-slip crossing above.
* An APB reset that arrives within two ``apb_pclk`` cycles after RUN was set
  can leave the core with a configuration mixed of old and reset values for
  a run that stops again at once. Firmware sets RUN only after its
  configuration writes have completed, which is the normal order.

The first transfer after a reset ends may come in the first cycle after
release: a sample beat is accepted once ``smp_ready`` is high, and an APB
transfer starting in the first ``apb_pclk`` cycle completes normally.

Test mode
---------

With ``test_mode`` at 1 both resets bypass their synchronizers and the scan
chains reach ``scan_out``. With ``test_mode`` at 1 and ``scan_en`` at 0 the
block works as in normal operation, except that ``rst_n`` and
``apb_presetn`` act on the flops at once. The chains are stitched at
layout, so in the RTL every chain is empty and ``scan_out[i]`` follows
``scan_in[i]`` while ``test_mode`` is 1. With ``scan_en`` at 1 the flops shift. Chains 0 to 6
hold the ``clk`` flops and chain 7 the ``apb_pclk`` flops. In normal
operation ``test_mode`` and ``scan_en`` are 0 and ``scan_out`` is 0.
