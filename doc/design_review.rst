Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases through it. Findings R1 to R15 come from that
review and S1 to S5 from a second reading of the plan against the
requirements. Each row gives the failing case, its severity, the fix now in
the specification (or the reason for none) and what covers it. Bench runs
are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A stall loses an SRAM word: address 100 in cycle 10, 101 in cycle 11
       with the enable low, so word 100 is never captured and 101 twice. In
       the delay lines a term is then never subtracted.
     - serious
     - Memory and read enables of every read port are qualified by the
       registered pipeline enable, so the macro output holds in a stall.
     - ``test=stalls``
   * - R2
     - Interpolator taps run off the segment: delay +3, slope +0.004, four
       taps, sample 511 reads words 515 to 518 of another segment, and a
       one-term window then passes any threshold.
     - serious
     - Taps outside their segment read zero, coherence fails until the
       window is full and while a power sum is zero, delay and slope are
       bounded.
     - ``test=short``
   * - R3
     - Settings applied at the input header reach the datapath two segments
       early: W changed from 8 to 16 subtracts eight terms twice.
     - serious
     - Per-segment values travel in descriptor queues; configuration is
       writable only while stopped and idle and is copied when RUN rises.
     - ``test=config``
   * - R4
     - Segments of 512, 1, 1 with ping-pong per segment make the third wait
       about 515 cycles.
     - serious
     - Each array's two buffers form a ring of 1,024 samples and the reader
       trails the writer by the look-ahead alone. Shorter segments have a
       stated hold.
     - ``test=workload``, ``test=hold``
   * - R5
     - A slip flag read from the unwrapped phase cannot tell a slip from the
       predicted advance (rho 0.2, nine failing samples move 2 cycles).
     - serious
     - The cycle jump counts the whole cycles that the unwrapper added,
       between consecutive passing samples.
     - ``test=slip``
   * - R6
     - A core reset alone hangs APB: a table access waits forever for an
       acknowledge, and the core's configuration returns to defaults while
       APB reads the old values.
     - serious
     - The core reset state crosses to APB, waiting accesses end with
       PSLVERR, both handshake ends return to idle and the core copies the
       configuration again.
     - ``test=core_reset``, ``test=apb_reset``, ``test=resets``
   * - R7
     - Spare flops on free-running leaves keep loading while the unwrapper
       is stalled, so the hysteresis change would let a single pass update
       the reference.
     - serious
     - The unwrapper's spare flops are clocked from its stage clock gate and
       have a reset, and both changes are mapped onto spares as a trial.
     - trial mapping in ``runs/respin_trial.rst``; respin bench not yet written
   * - R8
     - The cell estimate cannot reach 32,000: units 36,100 plus 2,700 of
       overheads, and two taps save only 3,500.
     - serious
     - The first synthesis counts the cells, TAPS is set from the count and
       the planned size is corrected if TAPS cannot reach it.
     - cell counts in ``runs/``
   * - R9
     - A point on the core edge under the middle of an edge macro lies
       about 260 um from any row, beyond the 150 um spare reach.
     - minor
     - No macro touches the core edge: rows of at least 25 um run under
       each edge macro.
     - floorplan check; spare reach check (``make spare_check``)
   * - R10
     - The stated outline gives 51.4%, not 53%.
     - minor
     - The outline is computed from measured areas.
     - floorplan check (utilization)
   * - R11
     - APB input to APB output has no time left with 10 ns outside on each
       side of 20 ns.
     - minor
     - Decode in the setup phase, PRDATA, PREADY and PSLVERR from flops.
     - timing of ``apb_*`` in ``func``
   * - R12
     - The CORDIC gain of about 1.65 makes a threshold of 0.8 act as 0.49.
     - minor
     - The gain is taken out of the threshold (``KSQ``).
     - ``test=coherence``
   * - R13
     - A count that disagrees with ``smp_last`` reads stale words or drops
       data, and a 513th beat overwrites the first.
     - minor
     - ``smp_last`` closes a segment, extra beats are dropped, a sticky
       error bit is set.
     - ``test=framing``
   * - R14
     - At the table's last row the neighbour row wraps to row 0.
     - minor
     - The index is clamped with the fraction at its largest and the range
       flag set.
     - ``test=table_edges``
   * - R15
     - Clearing the slip flag needs a crossing back and a write decode that a
       read-only status register lacks.
     - minor
     - STATUS already has write-one-to-clear bits, and bit 10 is reserved.
     - respin bench (not yet written)
   * - S1
     - The table is being read when ``rst_n`` falls just before a ``clk``
       edge. Address, enable and data flops ahead of the banks clear
       asynchronously inside the macro's setup and hold window and can
       disturb stored words. Nothing reloads the table, so later soundings
       are wrong with no error shown, while RTL simulation and the
       recovery checks stay clean.
     - serious
     - The core reset is synchronized for assertion too. Its second stage
       stops every bank at a clock edge and its third clears the core, so
       nothing ahead of a bank changes between edges. The minimum reset
       length includes these cycles.
     - ``test=core_reset`` (table kept without reload); the fault itself
       cannot show in RTL simulation
   * - S2
     - W = 32, rho = 1/64: the first full window's phase belongs to its
       centre, 0.242 cycle behind a reference that advanced for 31 samples.
       A coarse delay 0.3 cycle high then wraps to a whole cycle error for
       the whole segment.
     - serious
     - The reference starts at ``r0 - rho * (W-1) / 2``, so it meets the
       window centre when the first full window arrives.
     - model tests; ``test=slip``
   * - S3
     - Delay -40, slope 0: with ``snd_ready`` low the writer fills the ring to
       1,024 samples ahead of the reader and overwrites lower-array words 63
       to 99 that the reader still needs.
     - serious
     - The ring is full when the writer reaches 1,024 samples beyond a
       release pointer that trails the reader's sample by 64, the largest
       negative reach.
     - ``test=stalls``: three 512-sample segments at the largest negative
       delay behind a long stall; with the release pointer at the reader's
       own sample the run fails
   * - S4
     - RUN cleared after 200 of 512 samples: if ``smp_ready`` falls at once,
       ``smp_last`` never arrives, the datapath never becomes idle, and every
       later write is refused until a core reset.
     - serious
     - After RUN falls, by a write or the APB reset, ingest accepts beats
       through ``smp_last`` and then holds ``smp_ready`` low before the next
       header. RUNNING clears once all soundings have left.
     - ``test=apb_reset``, ``test=config``
   * - S5
     - Segment A ends with 40 whole cycles added and segment B starts near
       12, so the first sounding of B reports a jump of -28 and a slip flag
       would be set at every segment whose delay differs.
     - serious
     - The cycle jump is 0 for the first passing sample of each segment.
     - model tests; ``test=slip``

Speed grade
-----------

Findings F1 to F8 come from the review of the speed grade's plan, made
before the grade's design work. Run ``fast7`` is the grade's layout, and
run ``fast8`` its sign-off in release 1.4's clean-checkout ``make
signoff`` (run ``fast5``, an earlier layout, missed the register spread).
The same checks cover release 1.5's grade in run ``fast13``
(``runs/signoff12.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The 2P 512x32 read closes with at most 76 ps. Setup, wire and clock
       difference took 0.376 ns in the base, so at 7.400 ns the path misses
       by 0.114 ns, and an early schedule of 0.2 ns counts as 0.19 ns under
       the derate.
     - serious
     - The four macros' clock pins hang on leaves of their own, taken off
       the reader's clock path at the net that feeds its clock gate and
       scheduled at least 0.30 ns early. Register sinks keep a spread of at
       most 0.25 ns.
     - ``fast1`` (-0.114 ns on the respin's layout); ``fast7`` (0.410 to
       0.432 ns early, read path slack +0.188 ns or more in the flow,
       register spread 0.196 ns, whole skew 0.498 ns); ``fast8`` (setup
       met in every mode and corner)
   * - F2
     - A new tree can make the stream outputs fail: ``smp_ready`` keeps
       0.17 ns at 7.400 ns on the base's tree and loses 1.05 ns per ns of
       latency at its register.
     - serious
     - Stream port registers stay on leaves no later than the base's,
       measured by the clock check against the base's routed tree.
     - ``fast1`` (+0.165 ns); ``fast2`` failed (up to 0.265 ns later);
       ``fast7``: none of the 66 sounding registers later than the base's
       at any corner, 0.034 ns inside at the closest; ``smp_ready``, which
       comes from logic, by its port budget in ``fast8``
   * - F3
     - The plan's 7 ns of slack on the macro input paths cannot hold at
       7.400 ns, and the stall enable that qualifies MEN and REN crosses the
       core from the east skid buffer.
     - minor
     - The paths are measured, the stall enable named.
     - ``fast1``: inputs of every SRAM kind at 1.1 ns or more, the stall
       enable at 1.125 ns on the respin's layout
   * - F4
     - 7.400 ns is 135.1 MHz, and its 100 to 37 ratio with ``apb_pclk``
       gives only 37 relative edge phases, 200 ps apart.
     - minor
     - The label says 7 ps inside 135 MHz, and the bench draws the phase of
       ``apb_pclk`` from the seed in whole picoseconds.
     - every crossing run of ``design_fast.json`` at 7.400 ns in ``make
       bench_periods`` and ``make fast_function``
   * - F5
     - The cell ceiling limits nothing in the frozen outline, and the plan
       had dropped a utilization target.
     - minor
     - Utilization at most 57 % in the base's outline, measured by the
       project's floorplan check.
     - ``fast7``: 56.24 % on the grade's routed layout
   * - F6
     - The CORDIC fix was not shown to close, since each vectoring pair
       feeds one full-width sum into the next in every stage.
     - minor
     - Stages sized from the slack of every CORDIC stage at 7.400 ns: one
       iteration a stage.
     - ``fast1`` (every stage listed); ``fast7`` (setup +0.188 ns in the
       flow's extraction); ``fast8`` (setup met at sign-off)
   * - F7
     - Keeping the unwrapper-to-port latency in cycles does not keep the
       slip check's timing in ns, and the bench had not been run at
       7.400 ns.
     - minor
     - The benches were run at 7.400 ns, corrected and released as 1.3
       before the lock.
     - ``periods1``; ``make fast_function`` (16 of 16 runs on the grade's
       RTL)
   * - F8
     - No reserve was kept in the unwrapper loop (+0.64 ns), though spares
       are kept so that the grade can be respun in metal.
     - minor
     - The loop keeps at least 0.7 ns, and the grade synthesizes the
       hysteresis whole. ``make fast_path_report`` fails under 0.7 ns.
     - ``fast1`` (0.642 ns, the check fails); ``make fast_path_report`` on
       ``fast8``'s parasitics: 1.943 ns, at least 0.7

Recovery of the grade
---------------------

Findings G1 to G4 come from the review of the plan that takes the grade
back to the respin's RTL and recovers its power and area, made before that
work. Run ``fast12`` is the recovered grade's layout, and run ``fast13`` its
sign-off in release 1.5's clean-checkout ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Taking out every clock buffer that only pads would take the delay
       off the capture registers' branch that makes the read macros early,
       so the offset would fall to about 0.19 ns and the read slack to
       about +0.05 ns. A looser skew bound cannot help, since the offset
       and the register spread together must stay within 0.6 ns.
     - minor
     - The early schedule is no padding and stays at 0.30 ns or more, and
       the register spread at 0.25 ns or less.
     - ``fast12``: read macros 0.434 to 0.498 ns early, read path slack
       +0.242 ns or more in the flow, register spread 0.126 ns, whole skew
       0.517 ns; ``fast13`` (setup met in every mode and corner)
   * - G2
     - Downsizing every cell until its path just meets timing would use up
       the margins kept on purpose: the loop would end near the design's
       +0.2 ns, too little for a metal change like the respin's (0.69 ns),
       and ``smp_ready`` would keep about 0.17 ns.
     - minor
     - Power recovery keeps 0.15 ns of setup slack, holds the stream port
       paths out with dont_touch, and keeps the loop's repair aim of
       1.5 ns.
     - ``fast12``: loop +1.581 ns in the flow, ``smp_ready`` +0.783 ns at
       sign-off (+0.758 ns without recovery), sounding registers ahead of
       the base's at every corner; ``make fast_path_report`` on
       ``fast13``'s parasitics: loop 1.625 ns, at least 0.7
   * - G3
     - A stage after the unwrapper, in the ray index or the bilinear unit,
       would lengthen the unwrapper-to-port latency that the locked respin
       bench measures in its slip crossing.
     - minor
     - Stages may be added only ahead of the unwrapper. None was needed.
     - ``fast9``: every rule met on the respin's RTL; ``make
       fast_function``: the respin's 16 bench items at 7.400 ns, the slip
       crossing among them, pass on the grade's RTL
   * - G4
     - The area goal did not say what it counts; counted with the macros,
       as utilization is, every layout fails 900,000 um2.
     - minor
     - The goal is on the sign-off's ``cell_area_um2``, standard cells
       without the macros.
     - ``power14`` (942,679 um2 in release 1.4); ``fast13``'s goals

Compact derivative
------------------

Findings H1 to H5 come from the review of the plan for the compact
derivative ``adelaide_ibp_compact``, made before its layout. Runs
``compact1`` to ``compact8`` are its layouts and the sign-offs of two of
them (``runs/compact1.rst``), and run ``compact9`` its sign-off in release
1.6's clean-checkout ``make signoff`` (``runs/signoff13.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The outline was derived from placed areas, but the floorplan script
       works from the synthesized area with allowances that came out 3.2%
       under the placed area in the base (831,062 against 858,794 um2). At
       70% the script would give a die of about 2,633,700 um2, 0.5% above
       the goal's floor, and 71.1% placed utilization.
     - serious
     - The estimate is multiplied by the base's measured ratio of placed to
       estimated area (1.033, ``FLOOR_PLACED_RATIO``), and the floorplan
       check holds the routed utilization at 69 to 71%.
     - ``compact5``: estimate 852,044 um2, placed 851,193 um2, core
       2,642,782 um2, die 2,670,739 um2, routed utilization 69.79%;
       ``compact7``: 851,091 um2, 69.78%; ``compact9`` (die-area goal)
   * - H2
     - The IR drop was said to stay near 0.19%; the same current lands on
       fewer TopMetal2 points, so about 0.25% is expected.
     - minor
     - Given as an estimate, measured by the derivative's sign-off, and the
       chip's share stated in the integration notes.
     - ``compact6`` (``ir``): 1.48% on VDD, where no strap of either net
       crossed the rows beside the delay lines; ``compact8`` after the
       straps' offset was set to cross them: 0.13% on VDD (1.58 mV) and
       0.18% on VSS (2.21 mV) at 49.8 mW, under the estimate; the same in
       ``compact9``
   * - H3
     - "The base's limits" did not match the plan's own cell ceiling and
       die band.
     - minor
     - The locked limits list the two changes (cells 110,000, die
       2,620,000 to 2,727,000 um2).
     - ``signoff validate`` and ``signoff lock`` of the locked file;
       ``compact9`` (size and goals)
   * - H4
     - A root at the south-west corner cannot hold for ``apb_pclk``, whose
       pin is on the north edge.
     - minor
     - Said of ``clk`` only; ``apb_pclk`` enters from the north as in the
       base.
     - ``make compact_checks`` on ``compact7`` in ``signoff13``: ``clk``
       1.793 ns insertion, 0.362 ns skew at slow with the SRAM pins;
       ``apb_pclk`` 0.433 and 0.014 ns; floorplan check: ``clk`` and
       ``rst_n`` within 250 um of the south-west corner
   * - H5
     - Spare reach over a 2P 512x32 needs groups along its long sides, whose
       halo must stay at most 40.1 um (centre 109.9 um from each long side).
     - minor
     - The halo is 20 um round every macro, with groups along the long sides
       at most 120 um apart, beside the short sides that face the core's
       edge, and in strips of rows along the south and north edges.
     - ``compact2`` (no rows under the edge macros: 282.2 um, the check
       fails), ``compact3`` (156.7 and 151.8 um, the check fails);
       ``compact7`` in ``signoff13``: 1,739 spares, 3.17%, every point of a
       5 um grid within 141.3 um

Listed weaknesses
-----------------

These points of verification stay open. Each names why no test at the
ports covers it, or what is left untested.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - no.
     - point
     - reason
   * - W1
     - Mutant 96 of the mutation check (``access_done`` held true as the
       condition that loads ``PRDATA`` from a table read) survives.
     - ``PRDATA`` is loaded at a register read's setup edge or at a table
       read's completion edge and is sampled at the next edge. The mutant
       changes it only at edges between which APB samples nothing, so only
       a master that broke the protocol would see it.
   * - W2
     - Mutant 98 (bit 2 of the unwrapper's ``calc_ptr`` inverted on each
       step) survives.
     - It changes ``pending`` only when four descriptors wait uncomputed.
       Headers come at least five cycles apart and each start value takes
       six, and a descriptor reaches the unwrapper 26 cycles or more after
       its push, so the queue was never more than two behind in any run.
   * - W3
     - Mutant 23 (a header accepted while the reader's queue is full) is
       killed only through a framing error.
     - In a well-framed stream a header waits outside the block while a
       queue is full, so ``test=capture,reader_queue,error_pair`` reaches it
       with a header inside an open segment.
   * - W4
     - The ``capture`` run checks the chains only as shift paths.
     - It flushes every chain with a known sequence and finds it again at
       ``scan_out`` after a lag: 0 in the RTL, whose chains are empty, and
       the chain length in the final netlist, which the sign-off's
       gate-level simulation runs. No run shifts captured state out and
       compares it with an expected value; test patterns for the stitched
       netlist are left to the chip's test flow.
   * - W5
     - Respin: the slip crossing under resets, two slips in one crossing
       and a clear in each cycle of a crossing. Closed.
     - The run ``slip_crossing`` (bench and gate-level simulation of both
       netlists in run ``eco2``) starts a core reset, an APB reset and both
       in each ``clk`` cycle from two before the slip's sample to twelve
       after it, each at its minimum length with a read in the first
       ``apb_pclk`` cycle after it, writes a clear with its setup edge from
       three edges before the set to three after, and runs the case
       ``slip_pair``; 194 checks in 84 frames, judged by the rules of
       ``doc/interface.rst`` (Cycle-slip crossing). The first version of the
       run failed the clear at the set's own edge, which traced to the
       interface naming a read's data edge ambiguously; the text now names
       setup edges, and the RTL is unchanged.
   * - W6
     - Respin: ``hold`` at sample 0 and its clearing at a segment start
       cannot be seen at the ports.
     - A sample fails while its window is not full, so the first passing
       sample of a segment always follows a failing one. Model tests cover
       the rule.
   * - W7
     - Respin: ``ID`` is the same in both revisions.
     - The identifier is spread through the read logic, and changing it in
       metal would take more spare gates than both changes. Software tells
       the revisions apart by the chip's revision.
   * - W8
     - The base bench's APB agent drove the bus just after a rising edge of
       ``apb_pclk``, which the sign-off's simulator can show to the block's
       flops at that same edge. Closed.
     - The base bench now drives and samples APB on falling edges, as the
       respin's did, and ``eco/tb.patch`` no longer carries its own agent.
       Every run of both levels passes with it in the bench and in
       gate-level simulation (runs ``signoff8`` and ``eco4``).
   * - W9
     - The crossings meet resets in each cycle of their transfers. Closed
       for the base's crossings and for the slip crossing's near-edge
       cases; what stays open is given here.
     - Runs ``run_crossing``, ``level_crossing``, ``table_crossing`` and
       ``error_crossing`` start ``rst_n``, ``apb_presetn`` and both, each at
       its minimum length, in each cycle of the run handshake, the status
       level changes, the table access and both error handshakes. Each
       reset is followed by an APB transfer set up in the first
       ``apb_pclk`` cycle and a sample beat as ``smp_ready`` rises, and
       frames with edges of the two clocks within 1 ns accept any allowed
       outcome and count the outcomes taken. ``slip_crossing`` gained the
       same near-edge frames and beats. Faults planted in scratch copies of
       the RTL each failed their run (``runs/signoff8.rst``). Not caught at
       the ports: ``SEGMENTS`` crossing in binary instead of Gray code,
       which zero-delay simulation cannot tell apart because every bit is
       sampled at the same instant, and the mixed outcomes of a metastable
       flop, which neither RTL nor zero-delay gate-level simulation
       produces.
   * - W10
     - The benches held only at the clock ratio of 8.51 ns against 20 ns.
       Closed for ``clk`` periods of 7.400 to 9.500 ns under the two rules of
       the specification (Clocks, modes and resets); what stays open is
       given here.
     - On release 1.2 at 7.400 ns, ``slip_crossing`` stopped ("frame 1 could
       not start at 241605.700 ns, the one before ran too long") because its
       clear-against-set frames lay one common period of the two clocks
       apart, 370 ns there against 17.02 us at 8.51 ns. ``table_crossing``
       stopped on a frame of both resets with ``rst_n`` released last
       ("timing outside the outcome model"), since its model and the
       interface covered only a release of ``rst_n`` four ``apb_pclk``
       cycles or more after ``apb_presetn``, which both minimum lengths give
       at 8.51 ns (104 ns) and not at 7.400 ns (77.6 ns). At 7.406 ns the
       bench stopped in mid-run for want of a common period under 40 us, at
       7.407 ns its ``clk`` drifted from the planned edges, and at 9.500 ns
       the slip crossing's frames that lean on A put the rise of
       ``apb_presetn`` on an ``apb_pclk`` edge and ``table_crossing``
       misbooked ``TABLE_ADDR`` after an APB reset that followed a completed
       access. The frames now lie as many common periods apart as a frame
       needs, the leaning frames take an offset clear of the edges, the
       table model and the interface give the access after both resets for
       every release order that the minimum lengths allow, the sweeps of
       ``run_crossing`` and ``table_crossing`` follow the period, ``clk``
       runs on the picosecond grid, and the bench checks its period at its
       start. ``make bench_periods`` runs every run of both benches at
       7.400, 8.510 and 9.500 ns (run ``periods1``). Open: a few plans lose
       their intent at some periods of the range and still pass (the sharp
       error pairs have no solution at 7.400 ns, the 18.5 ns frames of the
       error and slip crossings give either outcome from 9.25 ns, the slip
       crossing's offsets of 2.05, 3.05, 5.1 and 13.6 ns place F and A + 9
       near an edge only at 8.51 ns, and its 50 ns bound on the
       acknowledge's fall is short from 8.0 to 8.33 ns), and periods other
       than those three are run only in the sweeps of ``periods1``.
   * - W11
     - The bench's outcome followed the simulator's order of events.
       Closed.
     - Stimulus tasks wrote the source's and sink's controls with
       nonblocking assignments at the rising ``clk`` edge they had waited
       for, and polled the source's and sink's counters at that edge. The
       standard updates a nonblocking assignment after every process that
       the edge wakes, so a clocked process sees it at the next edge, while
       Verilator shows it at the same edge (``tests/cases/simulator_order``,
       ``make simulator_order``: seen at edge 3 in the team's simulator,
       edge 2 in Verilator). Every run of release 1.2's base bench printed
       other lines in the two simulators (``workload_512: 4104 samples in
       4107 cycles`` against 4108), and ``run_crossing`` failed in the team's
       simulator from frame 49 ("A header accepted at edge 9801, expected
       9800"). The bench now writes a quarter cycle after the edge and moves
       every reset or input change at a random moment off both clocks'
       edges. ``make bench_periods`` compares each run's printed lines
       across the two simulators, and all 48 runs at 7.400 and 8.510 ns
       print alike (run ``periods1``). Open: the sign-off's gate-level runs
       use Verilator alone.
   * - W12
     - The floorplan check's scan-chain trace lost a chain on one layout of
       the compact derivative.
     - On run ``compact2`` the trace of ``checks/floorplan_check.tcl``,
       which follows each chain through buffers and inverter pairs at most
       8 deep, stopped chain 2 after 841 flops ("does not end at the gate
       of scan_out[2]", 757 of 6,203 flops in no chain), while
       ``checks/scan_chains.py`` traced all 6,203 flops in 8 chains and the
       shift simulation passed on the same netlist. The layout was not
       kept and the cause was not found; on every later layout both traces
       pass. The shift simulation, not the floorplan check's trace, is the
       test of the chains.
   * - W13
     - The test of a table access right after an APB reset alone
       (``test=apb_reset,table_after_apb_reset``) runs at one seed.
     - The APB reset always rises just after a falling ``apb_pclk`` edge,
       so each ``clk`` period gives one phase of the two clocks, and the
       refusal's edge (one after the take-up at ``Q4``) is checked at those
       phases alone. The test counts the samples in flight from the source
       and the sink; it does not see the lookup stages' own valid bits.
       With ``snd_ready`` always high the fault before the mend changed one
       sounding over the two passes, so there the refusal checks, more than
       the sounding comparison, are what catch it.
   * - W14
     - The second synchronizer of the core's run state
       (``u_cdc.u_sync_running_kept``) has no reset.
     - It must keep sampling through an APB reset, so it is unknown after
       power-up until two ``apb_pclk`` edges have passed. The APB side
       takes no transfer while ``apb_presetn`` is low and for three edges
       after, so no access can see the unknown value where both resets are
       asserted at power-up, as the interface requires. The four-state reset
       check asserts both resets together and does not test other orders.
       A refused access also loads the held address, data and direction,
       which no request then reads.
   * - W15
     - The respin's path from the coherence pass into the unwrapper's
       reference keeps 0.978 ns of setup slack (run ``eco11``), under the
       1.5 ns that the base reserves for it.
     - The reserve is the base's (2.280 ns in ``signoff15``), and the
       respin meets timing. On the new base the pass reaches its loads
       through one inverter tree, so the held pass drives the whole tree
       from a spare ``a21oi_1`` and the respin takes 1.30 ns of the reserve.
       A further metal change on this path has about 1 ns left.
