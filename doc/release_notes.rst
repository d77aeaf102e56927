Release notes
=============

Release 1.7
-----------

Release 1.7 mends the table access after an APB reset alone. A
``TABLE_DATA`` access taken up right after the reset, while the core still
finished its open segment, reached the ray table and lost, repeated and
corrupted soundings of that segment. The APB side now also sees the core's
run state through a synchronizer that the APB reset does not clear, and
refuses such an access with ``PSLVERR`` after one wait state
(``doc/interface.rst``, Ray table access and Table access after a reset).
Every level carries the mended RTL and is laid out anew: the base, the
respin made again in metal from the new base, the speed grade and the
compact derivative. Every outline, pin side, layer and pin order is
release 1.6's.

Release 1.7 is signed off by one clean-checkout ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` of commit f392bf9, with empty build
and home folders: runs ``signoff16`` (``adelaide_ibp``, 29 checks passed),
``eco12`` (``adelaide_ibp_eco``, 30), ``fast20`` (``adelaide_ibp_fast``,
30) and ``compact11`` (``adelaide_ibp_compact``, 29) end SIGNOFF PASS and
every own check of the make passes, with no row in ``signoff/pending``
(``runs/signoff16.rst``, ``runs/signoff.csv``). Later commits change
documents only.

Closed in release 1.7:

* The mend, in ``ibp_cdc`` (``u_sync_running_kept``), with the reference
  model's ``table_access()`` and the interface and specification text.
* The test ``test=apb_reset,table_after_apb_reset`` at every level, which
  fails on release 1.6's RTL (30, 29 and 29 errors at 7.400, 8.510 and
  9.500 ns) and passes on release 1.7's.
* The respin made again in metal from the new base: ``flow/eco.tcl`` finds
  the STATUS select and the next state of ``PRDATA`` bit 10 whatever gates
  synthesis gives them, and keeps scan data pins behind the moved pass
  loads on the raw pass; 40 spares, 75 nets routed again, nothing below
  Metal1 changed. Release 1.6's script, which maps the respin onto release
  1.6's base, runs at commit 57a8e79.
* The base keeps its released core (``FLOOR_CORE``), so that the grade
  keeps the die that its limits give and the chip keeps its abstract.
* The grade's skew bound is 0.25 ns on its new placement (run ``fast17``).
  Its clock check leaves ``smp_ready``, which the grade drives through
  logic, to its port budget; the base drives that port from a register.
* The tree stage hangs no early leaf of a read macro on a net that already
  drives a full cluster, so that the clock's fanout rule holds.
* The interface page's seven points on the error crossing, ``CARRIER``,
  wait states, a header after RUN falls, stray samples and ``IDLE``, an
  error at ``G`` and test mode after an APB reset.

Open in release 1.7:

* ``signoff run --release`` was not run on release 1.7.
* ``signoff/power_sources.toml`` holds 217 landing points per net, written
  at an earlier release. ``flow/power_sources.py`` finds 250 VDD and 221
  VSS points on the new base, a superset, and the IR check keeps the 217.
* W13 to W15 in ``doc/design_review.rst``: the new test's single seed,
  the second run-state synchronizer without reset, and the respin's path
  from the coherence pass, which keeps 0.978 ns of slack, under the 1.5 ns
  that the base reserves for it.
* The grade's skew bound with the early-leaf fanout rule was tried at
  0.25 ns alone.
* The points left open in release 1.6 stand, mutants 96 and 98 among
  them.

Release 1.6
-----------

Release 1.6 adds a fourth level, the compact derivative
``adelaide_ibp_compact``: the respin's RTL unchanged, at the base's clocks
and budgets, laid out anew in a 1.6:1 core at 70% utilization of the
placed layout, a die of 2,670,739 um2, 23.1% under the base's. The three
released levels are unchanged, their final DEF byte for byte release
1.5's.

Release 1.6 is signed off by runs ``signoff13`` (``adelaide_ibp``, 29
checks passed), ``eco9`` (``adelaide_ibp_eco``, 30), ``fast14``
(``adelaide_ibp_fast``, 30) and ``compact9`` (``adelaide_ibp_compact``, 29)
of one clean-checkout ``make signoff`` of commit e3992cb, recorded in
``runs/signoff.csv``, with no row in ``signoff/pending``
(``runs/signoff13.rst``), and by ``signoff run --release`` of each level on
the same build, each in its own folder (``runs/release16.rst``). The
derivative's layouts and their causes are in ``runs/compact1.rst``.

Closed in release 1.6:

* The lock: ``signoff/adelaide_ibp_compact.limits.toml``, the base's limits
  with a cell ceiling of 110,000 and a die of 2,620,000 to 2,727,000 um2.
* Outline (H1): the floorplan's estimate is multiplied by the base's
  measured ratio of placed to estimated area, 1.033; the estimate
  (852,044 um2) came within 0.1% of the placed cells (851,091 um2), and
  the routed utilization is 69.78% (run ``compact7``).
* Floorplan, from the congestion map, the worst paths and the clock
  arrivals (``runs/compact1.rst``): the north-west pair 45 um from the west
  edge and Metal2 and Metal3 derated by 0.4 and 0.3 (overflow 420 tracks to
  1, ``compact1``); the delay lines' channel 102 um (the window's gate and
  tree in a full channel, skew 1.05 ns, ``compact2``); strips of 16 um of
  rows along the south and north edges and spare groups beside the macros'
  short sides at the edges (spare reach 282 um, ``compact2`` and
  ``compact3``); soft blockages over the channels in global placement and a
  density of 0.76 (logic in a channel, -0.030 ns, ``compact3``); channels
  of 84 um on the row grid (``compact4``); TopMetal1 straps at the offset
  that crosses every gap beside the macros with both nets (1.48% of drop
  on VDD, ``compact6``). Each came from a cause seen in a run; no setting
  was swept.
* The derivative's own checks, each run by make: floorplan check (pin
  sides and order against the base's floorplan, keep-outs, orientation,
  channels, chains, layers, core aspect within 1% of 1.6, utilization 69 to
  71%), clock check, spare reach, scan shift, four-state reset, equivalence
  of the final netlist to the respin's RTL, the loop and the 2P 512x32 read
  path in ``make compact_path_report``.
* Sign-off and hand-off of the derivative, with its IR drop measured (H2)
  and gate-level runs of both its netlists; ``make compact_handoff``.
* ``make signoff`` builds and signs off the four levels; ``make test`` adds
  the derivative's flow through placement with its floorplan check and its
  early sign-off.

Open in release 1.6:

* The floorplan check's scan-chain trace lost a chain on one layout that
  was not kept (W12 in ``doc/design_review.rst``); the cause was not found.
* The pictures' congestion is the router's report as written before its
  extra iterations, not its final state; the final totals are given
  beside them.
* The layout variants of ``compact1`` and ``compact3`` ran in scratch
  folders on 4 threads, and were not kept.
* The points left open in release 1.5 stand, mutants 96 and 98 among them,
  which survive on the derivative too.

The derivative against the base:

.. list-table::
   :header-rows: 1

   * - figure
     - ``adelaide_ibp``
     - ``adelaide_ibp_compact``
   * - die; core
     - 2356.3 x 1474.2 um, 3,473,687 um2; 2346.7 x 1466.6 um
     - 2065.9 x 1292.8 um, 2,670,739 um2; 2056.3 x 1285.2 um
   * - utilization (cells and macros over the core)
     - 53.8%
     - 69.78%
   * - row fill (standard cells over the rows); placer's target density
     - 40.8%; 0.62
     - 65.1%; 0.76, channels blocked in global placement
   * - global-route overflow after repair
     - 0
     - 0
   * - detailed-route wire, Metal2 / Metal3 / Metal4 / Metal5
     - 658,817 / 836,617 / 559,730 / 408,421 um
     - 621,726 / 844,214 / 532,834 / 485,491 um
   * - vias, Via1 / Via2 / Via3 / Via4
     - 187,816 / 164,043 / 26,372 / 9,689
     - 186,907 / 163,137 / 28,068 / 11,510
   * - setup at slow; hold at fast (sign-off)
     - +0.772 ns; +0.078 ns
     - +0.715 ns; +0.062 ns
   * - worst setup path
     - in the CORDIC
     - in the coherence unit (``u_coherence.scale`` to ``scaled_low_3``)
   * - 2P 512x32 read path slack
     - +0.996 ns
     - +0.998 ns
   * - ``clk`` insertion and skew at slow; ``apb_pclk``
     - 1.752 / 0.291 ns; 0.507 / 0.016 ns
     - 1.793 / 0.362 ns; 0.433 / 0.014 ns
   * - static IR drop, worst rail
     - 2.26 mV, 0.19% (VSS)
     - 2.21 mV, 0.18% (VSS)
   * - power at the workload: clock / registers / logic / macros, total
     - 13.98 / 30.20 / 2.34 / 4.43 mW, 50.95 mW
     - 13.09 / 29.90 / 2.41 / 4.43 mW, 49.83 mW
   * - standard-cell area; placed cells
     - 858,794 um2; 55,324
     - 851,091 um2; 54,941
   * - spares; worst distance to a spare
     - 2,034, 3.68%; 143.4 um
     - 1,739, 3.17%; 141.3 um
   * - unwrapper loop slack
     - 2.440 ns
     - 2.353 ns
   * - runs
     - ``signoff13``; read path and loop ``make path_report`` on
       ``signoff6``; wires, vias and row fill from the routed layout
     - ``compact9`` (``compact7``'s layout); paths ``make
       compact_path_report`` on ``compact8``; wires, vias and row fill
       from the routed layout


Release 1.5
-----------

Release 1.5 is the design of commit 030ff25. It takes the speed grade
``adelaide_ibp_fast`` back to the respin's RTL and latency and recovers its
power and area; the base and the respin are unchanged, their final DEF byte
for byte release 1.3's. Release 1.4's grade, at 101 cycles from sample to
sounding, is superseded.

Release 1.5 is signed off by runs ``signoff12`` (``adelaide_ibp``, 29
checks passed), ``eco8`` (``adelaide_ibp_eco``, 30) and ``fast13``
(``adelaide_ibp_fast``, 30, the goals ``power_mw`` and ``cell_area_um2``
among them) of one clean-checkout ``make signoff``, recorded in
``runs/signoff.csv``, with no row in ``signoff/pending``, and by
``signoff run --release`` of each level on the same build, each in its own
folder: SIGNOFF PASS for ``adelaide_ibp`` (30 passed), ``adelaide_ibp_eco``
(31) and ``adelaide_ibp_fast`` (31), after which ``make handoff``, ``make
eco_handoff`` and ``make fast_handoff`` wrote the hand-off views
(``runs/release15.rst``). The records are ``runs/power14.rst``,
``runs/fast9.rst`` and ``runs/signoff12.rst``.

Closed in release 1.5:

* The lock: the grade's limits gain ``power_mw`` at most 62.0 and
  ``cell_area_um2`` at most 900,000; both stood in ``signoff/pending``
  until run ``fast12`` met them.
* Where release 1.4's power and area were (run ``power14``): the grade's
  7.5 mW over the base scaled to 7.400 ns lay in its 1,046 added registers
  (5.9 mW) and their clock tree (2.1 mW).
* RTL: the grade is the respin's RTL, with no patch of its own; no path
  needed a stage (run ``fast9``). 92 cycles from sample to sounding, 12
  from the unwrapper to the port (``doc/specification.rst``, Speed grade).
  ``make fast_function`` and ``make bench_periods`` pass every run of
  ``design_fast.json`` at 7.400 ns, in both simulators (12 of 12, alike).
* Flow: the tree as the tree builder lays it at 0.2 ns, judged again
  against trees at 0.1 and 0.3 ns (run ``fast11``); the register-spread
  balancing is taken out, since the built tree keeps the registers within
  0.137 ns where the balancing had left 0.193 ns (runs ``fast9`` and
  ``fast10``); the stream port guard stays at the tree stage and at global
  route; power recovery at global route keeps 0.15 ns of setup slack and
  holds the stream port paths out (run ``fast12``).
* Sign-off: run ``fast13``, SIGNOFF PASS at 7.400 ns, 57.13 mW and
  874,463 um2; the grade's own checks pass; the loop keeps 1.625 ns.

Open in release 1.5:

* The skew bound of 0.2 ns was read from three trees on one placement;
  the tree builder's latency does not follow the bound in order, so a new
  placement must be judged again.
* ``smp_ready`` leaves its register through logic, so the port rule covers
  the 66 sounding registers, and ``smp_ready`` is held by its port budget
  (+0.783 ns at slow in ``fast13``).
* The sounding registers' margin against the base's (0.041 ns at the worst
  corner) comes from the tree as built, since the port margin is 0.
* Mutants 96 and 98 survive at every level; the bench is locked, so no
  better test was added.

The grade of release 1.4 against that of release 1.5:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (``fast8``, ``signoff11``)
     - release 1.5 (``fast13``, ``signoff12``)
   * - power at the workload, 7.400 ns
     - 66.07 mW
     - 57.12 mW
   * - clock network
     - 18.18 mW
     - 15.23 mW
   * - registers, spares included
     - 40.80 mW
     - 34.65 mW
   * - combinational
     - 2.40 mW
     - 2.55 mW
   * - macros
     - 4.69 mW
     - 4.69 mW
   * - standard-cell area (``cell_area_um2``)
     - 942,679 um2
     - 874,463 um2
   * - registers (spares left out)
     - 6,914
     - 5,877
   * - latency, sample to sounding
     - 101 cycles
     - 92 cycles
   * - setup slack, ``func`` at slow
     - +0.160 ns
     - +0.153 ns
   * - hold slack at fast
     - +0.072 ns
     - +0.067 ns
   * - utilization
     - 56.24 %
     - 54.26 %
   * - ``clk`` insertion at slow
     - 1.689 ns
     - 1.633 ns
   * - whole skew at slow, SRAM pins included
     - 0.498 ns
     - 0.517 ns
   * - register spread at slow
     - 0.196 ns
     - 0.126 ns
   * - read macros early at slow
     - 0.410 to 0.432 ns
     - 0.434 to 0.498 ns
   * - unwrapper loop, ``ch_pass`` to ``reference``
     - 1.943 ns
     - 1.625 ns
   * - static IR drop
     - 3.234 mV (0.27 %)
     - 3.224 mV (0.27 %)

Release 1.4
-----------

Release 1.4 is the design of commit f8551cc; the commits after it in the
release add run records and documents only. It adds the speed grade
``adelaide_ibp_fast``; the base and the respin are unchanged, their final
DEF byte for byte release 1.3's, and their sign-off runs ``signoff11`` and
``eco7`` repeat ``signoff9`` and ``eco5``. An earlier sign-off of the
release (commit e0eefd0, runs ``signoff10``, ``eco6`` and ``fast6``) passed
with the grade's register spread over its rule; commit f8551cc rebuilt the
grade's clock tree (run ``fast7``) and replaces it.

Release 1.4 is signed off by runs ``signoff11`` (``adelaide_ibp``, 29
checks passed), ``eco7`` (``adelaide_ibp_eco``, 30) and ``fast8``
(``adelaide_ibp_fast``, 30) of one clean-checkout ``make signoff``,
recorded in ``runs/signoff.csv``, with no row in ``signoff/pending``, and
by ``signoff run --release`` of each level on the same build, each in its
own folder: SIGNOFF PASS for ``adelaide_ibp`` (30 passed),
``adelaide_ibp_eco`` (31) and ``adelaide_ibp_fast`` (31). The records are
``runs/signoff11.rst``, ``runs/release14.rst``, ``runs/fast7.rst`` and
``runs/periods1.rst``.

Closed in release 1.4:

* The lock: the grade's limits and release 1.3's testbench are copied in,
  and ``signoff lock`` passes; CI runs it in every function run.
* Where 7.400 ns fails on the respin's layout before any RTL change (run
  ``fast1``, ``make fast_baseline``): 251 endpoints, the worst in the CORDIC
  (-0.339 ns), the coherence test (-0.231 ns) and the 2P 512x32 reads
  (-0.114 ns).
* Specification and RTL: ``fast/rtl.patch`` runs the CORDIC at one
  iteration a stage and the coherence test over two stages, 101 cycles
  from sample to sounding against 92, 12 from the unwrapper to the port as
  in the respin (``doc/specification.rst``, Speed grade). ``make
  fast_function`` and ``make bench_periods`` pass every run of
  ``design_fast.json`` at 7.400 ns, in both simulators (12 of 12, alike).
* Constraints and flow: ``constraints/fast/``, and the whole flow in
  ``build/adelaide_ibp_fast`` in the base's die, pins and macro zones, with
  the read macros on early leaves, the tree built at a skew bound of 0.2 ns
  and balanced twice (``flow/clock_balance.tcl``, runs ``fast5`` and
  ``fast7``).
* The grade's clock rules: insertion 1.689 ns, whole skew 0.498 ns, register
  spread 0.196 ns (at most 0.25), read macros 0.410 to 0.432 ns early (at
  least 0.30), sounding registers 0.034 ns or more ahead of the base's at
  every corner (``make fast_checks`` in ``signoff11``). Run ``fast5``'s
  miss of the spread (0.290 ns) came from estimates at global route that
  lagged the edits, a port guard held at the slow corner alone, and a tree
  built at 0.1 ns that started about 0.3 ns late (``runs/fast7.rst``).
* Sign-off: run ``fast8``, SIGNOFF PASS at 7.400 ns with setup
  +0.160 ns and hold +0.072 ns; the frozen pins, pin order and outline
  against the base's final DEF pass; power 66.1 mW and IR drop
  3.234 mV (0.27%). The unwrapper loop keeps 1.943 ns (``make
  fast_path_report`` on ``fast8``'s parasitics, at least 0.7).
* The grade's checks: utilization 56.24 % (at most 57), spares 3.48 % with
  every core point within 143.4 um, scan shift 8 of 8, reset 8 of 8,
  equivalence of the routed netlist to the grade's RTL, and ``make
  fast_handoff``'s views (``doc/integration.rst``, What differs in the
  speed grade).
* ``doc/design_review.rst`` gives F1 to F8 with the runs that cover each.
* Release runs: ``signoff run --release`` of each level on the clean
  build of f8551cc, SIGNOFF PASS at all three, then ``make handoff``,
  ``make eco_handoff`` and ``make fast_handoff`` (``runs/release14.rst``).

Open in release 1.4:

* The grade's skew bound of 0.2 ns was read from three trees on one
  placement (0.1, 0.2 and 0.3 ns, run ``fast7``); the tree builder's
  latency does not follow the bound in order, so a new placement must be
  judged again.
* ``smp_ready`` comes from logic, not straight from a register, so the port
  rule covers the 66 sounding registers; ``smp_ready`` is held by its port
  budget in the sign-off's timing.
* The grade's RTL stages were sized from the respin's layout; synthesis at
  7.400 ns closed the respin's RTL in the flow too (+0.198 ns, run
  ``fast2``), so part of the added stages may not be needed.
* Mutants 96 and 98 survive at the grade too, as at the other levels.

Release 1.3
-----------

Release 1.3 is the design of commit bca033b; the commits after it in the
release add run records and documents only. Its RTL, constraints and flow
are those of release 1.2, and so are its layouts. What changed is the bench,
so that both benches are right for the 135 MHz speed grade (``clk`` at 7.400
ns) and in a second simulator. On release 1.2, ``slip_crossing`` and
``table_crossing`` stopped at 7.400 ns, the bench stopped in mid-run at
7.406 and 7.407 ns, and ``run_crossing`` failed in the team's simulator at
8.51 ns on a race in the bench, whose stimulus tasks wrote at the clock edge
they had waited for. The fixes lie in the bench and in the documents (the
specification's period range and bench rules, the interface's crossing times
as rules in the period and the access after both resets with ``rst_n``
released less than four ``apb_pclk`` cycles after ``apb_presetn``). No RTL
fault was found, so there is no erratum and ``eco/rtl.patch`` is unchanged.
Each failure was seen to fail on release 1.2 and to pass after its fix, and
at 8.51 ns every crossing run keeps at least release 1.2's frames, checks
and near-edge frames (``runs/periods1.rst``). Release 1.3 is signed off by
runs ``signoff9`` (``adelaide_ibp``) and ``eco5`` (``adelaide_ibp_eco``) of
one clean-checkout ``make signoff``, recorded in ``runs/signoff.csv``, and
by ``signoff run --release`` of each level on the same build, each in its
own folder (run ``release4``): SIGNOFF PASS for ``adelaide_ibp`` (30 passed,
the record check passing 26 of 26 items) and for ``adelaide_ibp_eco`` (31
passed, the frozen goals and the record check among them). The release runs
left out the kit's extra DRC rules, as the sign-off does for a release of
over 10,000 cells; the recorded runs ran them, and they passed.
``make handoff`` and ``make eco_handoff`` wrote the hand-off views of both
revisions on that build, each corner's view in a session of its own
(``runs/eco5.rst``).

Closed in release 1.3:

* The benches across ``clk`` periods (W10): the specification states the
  range of 7.400 to 9.500 ns with ``apb_pclk`` at 20 ns, over which the
  interface's crossing outcomes and the reset minimum lengths hold, and the
  two rules that the bench checks at its start (a whole number of
  picoseconds, phases with ``apb_pclk`` 0.5 ns apart or closer). The
  interface gives its crossing times as rules in the period, and the access
  after both resets for every order that the minimum lengths allow. ``make
  bench_periods`` runs every run of both benches at 7.400, 8.510 and
  9.500 ns (``runs/periods1.rst``).
* The benches in two simulators (W11): the bench no longer changes what
  the block or its own processes sample at a clock edge, so every run
  passes and prints the same lines in Verilator and in the team's
  simulator, at 7.400 and 8.510 ns. ``make simulator_order`` shows the
  minimal case of the order in which the two show a write made at a clock
  edge.

Open in release 1.3, and listed in ``doc/design_review.rst`` (Listed
weaknesses):

* Mutants 96 and 98 survive at both levels. No test at the ports can tell
  them from the design: 96 changes ``PRDATA`` only between edges at which
  APB samples nothing, and 98 only with four descriptors waiting, which the
  header spacing never allows (W1, W2).
* ``hold`` at a segment's first sample cannot be seen at the ports (W6), and
  ``ID`` reads the same in both revisions (W7).
* ``SEGMENTS`` crossing in binary rather than Gray code would pass the
  bench, since zero-delay simulation samples every bit at one instant, and
  the mixed outcomes of a metastable flop are stated but never produced in
  RTL or zero-delay gate-level simulation (W9). Resets are swept at their
  minimum lengths only, and at three ``clk`` periods in ``make
  bench_periods`` (five more in the sweeps of ``runs/periods1.rst``).
* Some frames lose their intent at some periods and still pass: the error
  crossing's sharp pairs at 7.400 ns, the 18.5 ns frames of the error and
  slip crossings from 9.25 ns, and the slip crossing's offsets of 2.05,
  3.05, 5.1 and 13.6 ns, which place edges near each other only at
  8.51 ns (W10). The sign-off's gate-level runs use Verilator alone (W11).
* Some outcomes that the interface states have no frame in the bench (a
  reset while a second error is held, errors from beats waiting inside the
  block, a table access started while the previous done flag falls), and
  ``RUN`` falling with no segment open has four frames, not a sweep. The
  planted faults were run with each crossing run alone in its simulation,
  not in the shared simulations of the sign-off's lists
  (``runs/signoff8.rst``).
* The ECO's router moves six neighbouring nets, which were timed rather than
  held; holding them would need a routing session with every other net
  special (``runs/eco2.rst``).

Release 1.2
-----------

Release 1.2 is the design of commit 8296c05; the commits after it in the
release add run records and documents only. Its RTL, constraints and flow
are those of release 1.1, and so are its layouts. What changed is the test
of the crossings between the two clocks. ``doc/interface.rst`` names the
edges of the run handshake, the status level changes, the error handshakes
and the table access, and gives the outcome of ``rst_n``, ``apb_presetn``
and both started in each cycle of them, with the outcomes allowed where the
order between the clocks is free. The bench runs ``run_crossing``,
``level_crossing``, ``table_crossing`` and ``error_crossing`` sweep those
resets at their minimum lengths, follow each with an APB transfer in the
first ``apb_pclk`` cycle and a sample beat as ``smp_ready`` rises, and
include frames with edges of the two clocks within 1 ns; the respin's
``slip_crossing`` gained the same near-edge frames. Both benches drive and
sample APB on falling edges. Sentences of the interface that the RTL
contradicted were corrected; no RTL fault was found, so there is no erratum.
A first clean-checkout sign-off, of commit 513405e (runs ``signoff7`` and
``eco3``), failed one gate-level simulation of the respin on a fault of the
bench, whose stream checks stayed armed through the capture run's scan
shift; 8296c05 mends the bench (``runs/signoff7.rst``). Release 1.2 is
signed off by runs ``signoff8`` (``adelaide_ibp``) and ``eco4``
(``adelaide_ibp_eco``) of one clean-checkout ``make signoff``, recorded in
``runs/signoff.csv``, and by ``signoff run --release`` of each level on the
same build, each in its own folder (run ``release3``): SIGNOFF PASS for
``adelaide_ibp`` (30 passed, the record check passing 26 of 26 items) and
for ``adelaide_ibp_eco`` (31 passed, the frozen goals and the record check
among them). The release runs left out the kit's extra DRC rules, as the
sign-off does for a release of over 10,000 cells; the recorded runs ran
them, and they passed. The hand-off views of both revisions were rebuilt on
that build by ``make handoff`` and ``make eco_handoff``, each corner's view
in a session of its own (``runs/eco4.rst``).

Closed in release 1.2:

* The base's crossings under resets (W9): ``doc/interface.rst`` gives the
  outcome of each reset kind started in each cycle of the run handshake,
  the status levels, the table access and both error handshakes, and the
  runs ``run_crossing``, ``level_crossing``, ``table_crossing`` and
  ``error_crossing`` check them at both levels, in RTL and gate-level
  simulation. Each was seen to fail on faults planted in scratch copies of
  the RTL (``runs/signoff8.rst``).
* One APB agent (W8): the base bench drives and samples APB on falling
  edges, and ``eco/tb.patch`` carries only the respin's own tests.
* Near-edge cases: frames with edges of the two clocks within 1 ns accept
  only an allowed outcome and count the outcomes taken, in the base runs and
  in ``slip_crossing`` (``runs/eco4.rst``).

Release 1.1
-----------

Release 1.1 is the design of commit 83cc4a3; the commits after it in the
release add run records and documents only. Against release 1.0 its layouts
are the same, byte for byte: the base's and the respin's final DEF equal
those of ``signoff5`` and ``eco1``. What changed is how they are judged and
tested: the sign-off reads the kit's cell library, which moved the
signed-off slack from +1.025 to +0.772 ns and hold from +0.098 to +0.078 ns;
the respin's bench gained the run ``slip_crossing`` and the case
``slip_pair``, and its APB agent drives on falling edges; the interface now
states the slip crossing's outcomes under resets and names the setup edge at
which STATUS is read and written; and the ECO lists the nets that it routes
again, with ``make eco_wires`` for those the router moved besides. It is
signed off by runs ``signoff6`` (``adelaide_ibp``) and ``eco2``
(``adelaide_ibp_eco``) of one clean-checkout ``make signoff``, recorded in
``runs/signoff.csv``, and by ``signoff run --release`` of each level on the
same build, each in its own folder (run ``release2``): SIGNOFF PASS for
``adelaide_ibp`` (30 passed, the record check passing 26 of 26 items) and
for ``adelaide_ibp_eco`` (31 passed, the frozen goals and the record check
among them). The release runs left out the kit's extra DRC rules, as the
sign-off does for a release of over 10,000 cells; the recorded runs ran
them, and they passed. The hand-off views of both revisions were rebuilt on
that build by ``make handoff`` and ``make eco_handoff``.

Closed in release 1.1:

* One cell library: both sign-off configurations include
  ``signoff/corners.toml``, whose corners name the kit's standard-cell and
  SRAM Liberty, the files of ``FLOW_LIBS_SLOW``, ``FLOW_LIBS_TYP`` and
  ``FLOW_LIBS_FAST``. Both levels were timed again in every mode and corner;
  nothing missed, and the layout did not change (``runs/signoff6.rst``).
* The slip crossing under resets (W5): ``doc/interface.rst`` states the
  outcome of each reset started in each cycle of the crossing, of a second
  slip and of a clear in each cycle, and the bench run ``slip_crossing``
  checks them on the patched RTL and, in the sign-off's gate-level runs, on
  both respin netlists (``runs/eco2.rst``).
* The respin's loose ends: the six nets outside the change that the router
  moved are listed by ``make eco_wires`` with the paths through them, and
  the 28 ps lower ``snd_valid`` clock-to-output traces to the rerouted
  ``advance`` net, which no longer runs beside the output flop's net
  (``runs/eco2.rst``).

Release 1.0
-----------

Release 1.0 was the design of commit eabe2a7, signed off by runs
``signoff5`` and ``eco1`` of one clean-checkout ``make signoff`` and by
``signoff run --release`` of each level (run ``release1``), with the
sign-off timing on the platform's standard-cell Liberty of revision 0.1.3.
Its records are ``runs/signoff5.rst`` and ``runs/eco1.rst``.
