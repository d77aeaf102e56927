Both benches across the clk period range and in two simulators
================================================================

Run ``periods1`` is ``make bench_periods`` on commit 4947e8e, whose
sources are those of release 1.3 (bca033b adds only the design review's
rows), in the working checkout with ``BENCH_JOBS=7``: every run of ``design.json`` and
``design_eco.json`` built in Verilator (``--binary --timing``, as the
sign-off builds the bench) and run at ``+period_ns`` 7.400, 8.510 and 9.500,
the same runs in the team's simulator at 7.400 and 8.510, and the printed
lines of each run compared between the two simulators. It took 9 min 33 s,
most of it in the two Verilator builds, with gate-level runs beside it. The
same target runs first in the clean-checkout ``make signoff`` of release
1.3 (:doc:`signoff9`).

.. code-block:: text

   base: 36 of 36 runs passed
   eco: 36 of 36 runs passed
   base-simulator: 24 of 24 runs passed
   eco-simulator: 24 of 24 runs passed
   24 of 24 runs print alike
   24 of 24 runs print alike

The RTL is release 1.2's at both levels, and ``eco/rtl.patch`` is
unchanged. Every fix below lies in the bench or in the documents.

The failures of release 1.2
---------------------------

Each command was run on the bench of release 1.2 (commit 3127c80, in the
sign-off's Verilator build and in the team's simulator) and again on commit
bca033b. The respin's runs add ``+cases=tests/cases/eco``.

.. list-table::
   :header-rows: 1
   :widths: 22 34 30 14

   * - run
     - release 1.2
     - cause
     - bca033b
   * - respin, ``test=hysteresis,cycle_slip,slip_resets,slip_crossing``,
       7.400 ns
     - ``frame 1 could not start at 241605.700 ns, the one before ran too
       long``, then Verilator's ``Missed a time slot?``
     - the clear-against-set frames of ``cycle_slip`` lay one common period
       of the clocks apart, 370 ns at 7.400 ns against 17.02 us at 8.51 ns
     - BENCH PASS
   * - respin, ``test=run_crossing,table_crossing +seed=2``, 7.400 ns
     - ``frame 131: table write at 84, both resets, rst_n released last
       ...: timing outside the outcome model``, 512 times
     - the model, and the interface, covered only a release of ``rst_n``
       four ``apb_pclk`` cycles or more after ``apb_presetn``; both
       minimum lengths give 104.2 ns at 8.51 ns and 77.6 ns at 7.400 ns
     - BENCH PASS
   * - base, ``test=run_crossing,table_crossing +seed=1``, 7.400 ns
     - ``frame 131: table write at 106, ...: timing outside the outcome
       model``
     - the same
     - BENCH PASS
   * - respin, the slip runs, 7.406 ns
     - ``clk and apb_pclk share no period under 40 us (74060.00 ns), so no
       frame can repeat``, 241 us into the run
     - a bound that held at 8.51 ns
     - BENCH PASS
   * - respin, ``test=level_crossing,error_crossing +seed=2``, 7.407 ns
     - ``clk edges drift from their period`` after 180 us
     - ``clk`` toggled every half period rounded to 1 ps (3.7035 ns)
     - BENCH PASS
   * - respin, ``test=run_crossing,table_crossing +seed=2``, 8.51 ns, in
       the team's simulator
     - ``frame 49: RUN falls with a segment open, rst_n from S1-2 ...: A
       header accepted at edge 9801, expected 9800``, frames 50 and 51
       alike, and the same at 7.400 ns
     - a race in the bench (below)
     - BENCH PASS at 8.51 and 7.400 ns

Beyond these, the runs at 9.500 ns failed on release 1.2 in
``table_crossing`` (``frame 115: table read at 288, apb_presetn falling in
the cycle ending at Q+14 ...: TABLE_ADDR 0x00000001, expected 0x00000122``)
and, at the respin, in ``slip_crossing`` (``APB reset from T+5 ...:
apb_presetn would rise within 1.0 ns of an apb_pclk edge``).

Causes and fixes
----------------

*The race.* Stimulus tasks wrote the source's and sink's controls with
nonblocking assignments at the rising ``clk`` edge that they had waited for,
and polled the source's and sink's counters at that edge. The standard
updates a nonblocking assignment after every process that the edge wakes,
so a clocked process sees the write at the next edge. Verilator shows it at
the same edge. ``tests/cases/simulator_order/order_tb.sv`` is the minimal
case. ``make simulator_order`` runs it in both simulators, and Verilator
prints ``enable written at edge 2, seen by the clocked process at edge 2``
where the team's simulator prints ``... at edge 3``, the standard's answer. On release 1.2's base
bench at 8.51 ns, 10 of the 12 runs printed other lines in the two
simulators, the first difference in the workload run being
``workload_512: 4104 samples in 4107 cycles`` against 4108, and the bench's
plan for the open segment of ``run_crossing`` had been fitted to
Verilator's order. The bench now writes such controls a quarter cycle after
the edge (``clk_step``, ``pclk_step``), polls there too, and moves every
reset or input change at a random or planned moment off the edges of both
clocks (``wait_clear``, also inside ``wait_until`` and the APB agent). The
open segment's header is offered one cycle earlier, so it is taken at the
planned edge in both simulators. The APB agent now counts a transfer as
abandoned when ``apb_presetn`` falls before the rising edge that completes
it, as the block does.

*The period.* ``clk`` is generated in whole picoseconds, high for half the
period rounded down, and the bench checks at its start that the period lies
in the range, is a whole number of picoseconds and meets ``apb_pclk`` at
phases 0.5 ns apart or closer:

.. code-block:: text

   ERROR 0.0 ns: clk period 7.4013 ns is not a whole number of picoseconds
   ERROR 0.0 ns: clk at 8.000 ns meets apb_pclk at phases 4.000 ns apart, and the crossing runs need 0.500 ns or less
   ERROR 0.0 ns: clk at 9.000 ns meets apb_pclk at phases 1.000 ns apart, and the crossing runs need 0.500 ns or less
   ERROR 0.0 ns: clk period 9.5100 ns lies outside 7.400 to 9.500 ns, the range over which the crossing outcomes hold

``apb_pclk`` starts 1 + (7.919 x seed mod 17) ns after ``clk``, in whole
picoseconds, where release 1.2 used 0.1 ns steps that reach only two of the
phases between those 200 ps apart at 7.400 ns. The clear-against-set frames
lie as many common periods apart as a frame needs (one at 8.51 ns, 33 at
7.400 ns). The slip crossing's frames that lean on ``A`` take an offset that
keeps ``A`` 2.3 ns or more after ``P + 2``, which leaves 6.8 and 15.3 ns as
they were at 7.400 and 8.51 ns and moves them to 5.15 and 14.65 ns at
9.500 ns. ``run_crossing`` sweeps its resets over as many ``clk`` cycles as
its reads span (up to ``S1 + 11`` at 7.400 ns when rising, and three
``apb_pclk`` cycles past the running flag's fall when falling).
``level_crossing`` meets a release that falls within 10 ps before an edge at
the next edge, as its reader does.

*The table crossing.* Where ``rst_n`` rises less than four ``apb_pclk``
cycles after ``apb_presetn``, an access set up at ``R + 3`` (``R`` the first
edge after ``apb_presetn`` rises) finds ``CORE_RESET`` still 0 on the APB
side, whose synchronizer the APB reset cleared, and is taken up. The model
and the interface's table "Table access after a reset" now give that case
(PSLVERR at ``R + 5``, a write still stored where the core leaves reset
before ``R + 4``, or completion), and twelve frames release ``rst_n`` from
just after ``apb_presetn`` up to the distance of both minimum lengths. At
9.500 ns the reset of the last sweep cycles fell after the agent had seen
``PREADY`` but before the completing edge, so the block abandoned a
transfer that the bench counted as completed. The frame now takes
completion from the bus, and expects ``TABLE_ADDR`` at 0 after every APB
reset. The sweep's length follows the period (the whole part of 100 ns over
the period, plus 4: 17 cycles at 7.400 ns, 15 at 8.51 ns, 14 at 9.500 ns),
and each near-edge frame runs once as planned and once with the other
access kind. The numbers of the interface's table access crossing that held
only at 8.51 ns are now rules in the period with their values at 7.4, 8.51
and 9.5 ns, and so are those of the other crossings.

Frames and checks
-----------------

At 8.51 ns every crossing run keeps at least release 1.2's frames, checks
and near-edge frames (frames with an edge of one clock within 1 ns of the
other's: for ``run_crossing`` those with W within the margin, for
``level_crossing`` changes within 1 ns of an ``apb_pclk`` edge, for
``error_crossing`` frames with checks open to either outcome). Release 1.2
is the bench of commit 3127c80, this run's is bca033b, each in the shared
simulations of the sign-off's lists.

.. list-table:: Crossing runs at 8.51 ns (frames / checks / near-edge frames)
   :header-rows: 1

   * - run
     - base ``+seed=1``, release 1.2
     - base ``+seed=1``, ``periods1``
     - respin ``+seed=2``, release 1.2
     - respin ``+seed=2``, ``periods1``
   * - ``run_crossing``
     - 336 / 4,205 / 16
     - 348 / 4,354 / 16
     - 336 / 4,203 / 16
     - 348 / 4,353 / 16
   * - ``table_crossing``
     - 134 / 1,357 / 45
     - 160 / 1,622 / 46
     - 134 / 1,357 / 33
     - 160 / 1,622 / 50
   * - ``level_crossing``
     - 134 / 876 / 18
     - 134 / 876 / 18
     - 134 / 875 / 18
     - 134 / 875 / 19
   * - ``error_crossing``
     - 149 / 527 / 14
     - 149 / 527 / 14
     - 149 / 527 / 14
     - 149 / 527 / 14
   * - ``slip_crossing``
     -
     -
     - 110 / 262 / 24
     - 110 / 262 / 24

.. list-table:: The same runs at the ends of the range, ``periods1``
   :header-rows: 1

   * - run
     - base, 7.400 ns
     - base, 9.500 ns
     - respin, 7.400 ns
     - respin, 9.500 ns
   * - ``run_crossing``
     - 356 / 4,444 / 11
     - 340 / 4,269 / 8
     - 356 / 4,443 / 15
     - 340 / 4,266 / 8
   * - ``table_crossing``
     - 174 / 1,763 / 53
     - 152 / 1,541 / 58
     - 174 / 1,763 / 54
     - 152 / 1,541 / 61
   * - ``level_crossing``
     - 134 / 823 / 18
     - 134 / 895 / 17
     - 134 / 823 / 17
     - 134 / 894 / 17
   * - ``error_crossing``
     - 155 / 545 / 22
     - 146 / 517 / 12
     - 156 / 548 / 20
     - 146 / 517 / 12
   * - ``slip_crossing``
     -
     -
     - 110 / 262 / 39
     - 110 / 262 / 23

The workload run's figures at 8.51 ns: ``bench_cycles`` 29,959 (29,957 in
release 1.2), 1 idle cycle between segments, 0 stall cycles, table access
wait 6 cycles.

Beyond the make target, the crossing runs were swept in the team's
simulator, each alone, at 7.400, 7.407, 8.51, 9.25 and 9.500 ns with
``+seed`` 1 to 8: ``run_crossing``, ``level_crossing``, ``table_crossing``
and ``error_crossing`` at the base, ``slip_crossing`` and ``cycle_slip`` at
the respin, 240 runs on the bench of bca033b but for the table crossing's
call-site change, which leaves its output unchanged. All passed. A second
sweep at 8.8 ns stopped at the start of each run, as the rule says
(phases 0.8 ns apart). The periods 7.407 and 9.25 ns were run only there,
and no other period was run.

Checks seen to fail
-------------------

* The comparison of ``make bench_periods``, given release 1.2's base logs at
  8.51 ns from both simulators: ``2 of 12 runs print alike``, exit 1.
* The period checks, on the periods shown above.
* ``table_crossing``, on scratch copies of the RTL: with the APB reset left
  off the APB side's ``CORE_RESET`` synchronizer it fails at 7.400, 8.51 and
  9.500 ns (``PREADY at T+0, expected T+2``), where release 1.2's bench
  passes it at 8.51 ns; with ``TABLE_ADDR`` not cleared by the APB reset it
  fails on the ``TABLE_ADDR`` check; and with the model's stored write
  under ``PSLVERR`` left out it fails with ``write after the reset: entry 0
  stored, expected not stored``.

Open
----

* The sign-off's gate-level runs use Verilator alone; the team's simulator
  ran only RTL here.
* Some plans lose their intent at some periods of the range and still pass:
  the error crossing's sharp pairs have no solution at 7.400 ns, the 18.5 ns
  frames of the error and slip crossings give either outcome from 9.25 ns,
  the slip crossing's offsets of 2.05, 3.05, 5.1 and 13.6 ns place F and
  ``A + 9`` near an edge only at 8.51 ns, and its 50 ns bound on the
  acknowledge's fall is short from 8.0 to 8.33 ns, a band in which no run
  lies.
* At 7.400 ns more checks are open to either outcome (45 at the base's
  ``table_crossing`` against 41 at 8.51 ns), since edges of the two clocks
  meet within 1 ns more often.
* No frame makes the read after both resets that ``doc/interface.rst``
  gives for a release gap under 80 ns (below 7.5 ns of period) return
  ``CORE_RESET`` at 0 by an order of edges other than the ones the table
  crossing plans.
* Timing at 7.400 ns is not closed: the block is signed off at 8.51 ns.

CI
--

``make test`` now includes ``make bench_periods``. ``.ci/run`` on a fresh
clone of commit 41abeb9 with an empty home folder, alone on the machine,
passed in 19 min 12 s (against 12 min 4 s for release 1.2), with the same
reports of ``make bench_periods`` as above.
