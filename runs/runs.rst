Runs
====

Every run that decided something, newest last. Slack is setup slack in mode
``func`` at the slow corner with 5% derates and 250 ps uncertainty, and hold
slack at the fast corner; before the clock tree it is taken with ideal
clocks. Figures of runs that reached GDS come from the flow's own extraction
unless the record names a sign-off run. Area is standard-cell area without
macros; overflow is global-route overflow after repair and DRC the
router's markers.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - ``taps``
     - synthesis, TAPS 2 to 6
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 658,821 to 804,274
     - :doc:`taps`
   * - ``place-t4``
     - detailed placement, TAPS 4
     - +0.909
     - 0
     - not judged (ideal clocks)
     - not routed
     - not routed
     - 859,129
     - :doc:`taps`
   * - ``place-t2``
     - detailed placement, TAPS 2
     - +0.798
     - 0
     - not judged (ideal clocks)
     - not routed
     - not routed
     - 780,455
     - :doc:`place_t2`
   * - ``signoff1``
     - GDS, whole sign-off, no spares
     - +1.022
     - 0
     - +0.108
     - 0
     - 0
     - 807,288
     - :doc:`signoff1`
   * - ``spares``
     - GDS, with 1,968 spare cells (trial folder)
     - +0.899
     - 0
     - +0.065
     - 0
     - 0
     - not recorded
     - :doc:`respin_trial`
   * - ``route2``
     - GDS, with 2,045 spare cells and buffered scan outputs
     - +0.735
     - 0
     - +0.064
     - 0
     - 0
     - 855,609
     - :doc:`route2`
   * - ``signoff2``
     - whole sign-off of ``route2``: SIGNOFF PASS
     - +1.035
     - 0
     - +0.076
     - 0
     - 0
     - 855,609
     - :doc:`signoff2`
   * - ``route3``, ``signoff3``
     - GDS of the frozen RTL, whole sign-off: SIGNOFF PASS
     - +1.025
     - 0
     - +0.098
     - 0
     - 0
     - 858,794
     - :doc:`signoff3`
   * - ``signoff4``
     - clean rebuild of 289d4bf to GDS, whole sign-off: SIGNOFF PASS;
       layout identical to ``route3``
     - +1.025
     - 0
     - +0.098
     - 0
     - 0
     - 858,794
     - :doc:`timing_account`
   * - ``signoff5``
     - clean-checkout ``make signoff`` of eabe2a7, base level: SIGNOFF PASS
       with the outline goal; layout identical to ``route3``
     - +1.025
     - 0
     - +0.098
     - 0
     - 0
     - 858,794
     - :doc:`signoff5`
   * - ``eco1``
     - the same ``make signoff``, respin level ``adelaide_ibp_eco``: ECO on
       the base's final database, SIGNOFF PASS with the frozen goals
     - +1.025
     - 0
     - +0.098
     - 0
     - 0
     - 858,794
     - :doc:`eco1`
   * - ``release1``
     - ``signoff run --release`` of both levels on the build of ``signoff5``
       and ``eco1``: SIGNOFF PASS at both, record within 2%
     - +1.025
     - 0
     - +0.098
     - 0
     - 0
     - 858,794
     - :doc:`signoff5`
   * - ``signoff6``
     - clean-checkout ``make signoff`` of 83cc4a3, base level, sign-off on
       the kit's cell library: SIGNOFF PASS; layout identical to ``route3``
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`signoff6`
   * - ``eco2``
     - the same ``make signoff``, respin level: SIGNOFF PASS with the
       frozen goals and the bench run ``slip_crossing``; DEF identical to
       ``eco1``
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`eco2`
   * - ``release2``
     - ``signoff run --release`` of both levels on the build of ``signoff6``
       and ``eco2``: SIGNOFF PASS at both (30 and 31 passed), record within 2%
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`signoff6`
   * - ``signoff7``
     - clean-checkout ``make signoff`` of 513405e, base level, with the
       crossing sweeps in the bench: SIGNOFF PASS; layout identical to
       ``route3``
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`signoff7`
   * - ``eco3``
     - the same ``make signoff``, respin level: SIGNOFF FAIL, one gate-level
       simulation of the routed netlist failing on a bench fault (stream
       checks left armed through a scan shift); DEF identical to ``eco1``
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`signoff7`
   * - ``signoff8``
     - clean-checkout ``make signoff`` of 8296c05, base level, with the
       crossing sweeps and the mended scan flush in the bench: SIGNOFF PASS
       (29 passed); layout identical to ``route3``
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`signoff8`
   * - ``eco4``
     - the same ``make signoff``, respin level: SIGNOFF PASS (30 passed)
       with the frozen goals; DEF identical to ``eco1``
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`eco4`
   * - ``release3``
     - ``signoff run --release`` of both levels on the build of ``signoff8``
       and ``eco4``: SIGNOFF PASS at both (30 and 31 passed), record 26 of
       26 items
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`eco4`
   * - ``periods1``
     - ``make bench_periods`` of 4947e8e: every bench run of both levels at
       7.400, 8.510 and 9.500 ns in Verilator (36 of 36 each) and at 7.400
       and 8.510 ns in the team's simulator (24 of 24 each), 48 of 48
       printing alike; the failures of release 1.2's bench before and after
       their fixes
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - :doc:`periods1`
   * - ``signoff9``
     - clean-checkout ``make signoff`` of bca033b, base level, with the
       bench of ``periods1``: SIGNOFF PASS (29 passed); layout identical to
       ``route3``
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`signoff9`
   * - ``eco5``
     - the same ``make signoff``, respin level: SIGNOFF PASS (30 passed)
       with the frozen goals; DEF identical to ``eco1``
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`eco5`
   * - ``release4``
     - ``signoff run --release`` of both levels on the build of ``signoff9``
       and ``eco5``: SIGNOFF PASS at both (30 and 31 passed), record 26 of
       26 items; hand-off views written again
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`eco5`
   * - ``fast1``
     - ``make fast_baseline``: the respin's routed netlist of ``eco5`` on its
       sign-off parasitics, timed at the grade's 7.400 ns in every mode and
       corner before any RTL change; 251 endpoints fail setup at slow
     - -0.339
     - not summed
     - passes
     - not routed again
     - not routed again
     - 858,794
     - :doc:`fast1`
   * - ``fast2``
     - ``make fast_gds`` of the speed grade at 7.400 ns in the base's outline
       and pins, on the respin's RTL and on the grade's RTL (figures of the
       second); the clock check fails on the stream port registers and the
       register spread
     - +0.210 (flow)
     - 0
     - +0.057 (flow)
     - not judged
     - not judged
     - 954,324
     - :doc:`fast2`
   * - ``fast3``
     - ``make fast_gds`` of the grade with stream port branches in the tree
       (``FAST_PORT_BASE``): sounding registers in time, register spread
       and whole skew 0.602 ns; left off
     - +0.244 (flow)
     - 0
     - not judged
     - not judged
     - not judged
     - not recorded
     - :doc:`fast3`
   * - ``fast4``
     - the grade's tree traced at the tree stage, and a first balancing on
       placement estimates taken to routing: insertion 1.838 ns, but
       register spread 0.312 ns and the read macros 0.04 ns early; not kept
     - -0.206 (flow)
     - -17.680 (flow)
     - not judged
     - not judged
     - not judged
     - not recorded
     - :doc:`fast4`
   * - ``fast5``
     - ``make fast_gds`` of commit 1b2751d: the tree balanced at the tree
       stage and at global route; the clock check fails on the register
       spread alone (0.290 ns), the other checks and equivalence pass
     - +0.180 (flow)
     - 0
     - +0.032 (flow)
     - 2 tracks at global route
     - 0 (router)
     - 951,627
     - :doc:`fast5`
   * - ``signoff10``
     - clean-checkout ``make signoff`` of e0eefd0, base level: SIGNOFF PASS
       (29 passed); DEF identical to release 1.3's
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`signoff10`
   * - ``eco6``
     - the same ``make signoff``, respin level: SIGNOFF PASS
       (30 passed) with the frozen goals; DEF identical to
       release 1.3's
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`signoff10`
   * - ``fast6``
     - the same ``make signoff``, speed grade at 7.400 ns: SIGNOFF PASS
       (30 passed) with the frozen pins, pin order and outline;
       DEF identical to ``fast5``
     - +0.174
     - 0
     - +0.034
     - 0
     - 0
     - 951,627
     - :doc:`signoff10`
   * - ``fast7``
     - the grade's stages from the tree on, of commit f8551cc, in a scratch
       folder: the tree at a skew bound of 0.2 ns, balanced on estimates
       taken after the incremental route, port registers held at every
       corner; clock check passes (register spread 0.196 ns), the other
       checks and equivalence pass
     - +0.188 (flow), +0.160 (sign-off, slack only)
     - 0
     - +0.072 (flow)
     - 3 tracks at global route
     - 0 (router)
     - 942,679
     - :doc:`fast7`
   * - ``signoff11``
     - clean-checkout ``make signoff`` of f8551cc, base level: SIGNOFF PASS
       (29 passed); DEF identical to release 1.3's
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`signoff11`
   * - ``eco7``
     - the same ``make signoff``, respin level: SIGNOFF PASS (30 passed)
       with the frozen goals; DEF identical to release 1.3's
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`signoff11`
   * - ``fast8``
     - the same ``make signoff``, speed grade at 7.400 ns: SIGNOFF PASS
       (30 passed) with the frozen pins, pin order and outline; the grade's
       own checks, its clock check among them, pass; DEF identical to
       ``fast7``
     - +0.160
     - 0
     - +0.072
     - 0
     - 0
     - 942,679
     - :doc:`signoff11`
   * - ``release14``
     - ``signoff run --release`` of the three levels on the clean build of
       f8551cc, each in its own folder: SIGNOFF PASS (30, 31 and 31
       passed); hand-off views of the three levels written
     - as ``signoff11``, ``eco7``, ``fast8``
     - 0
     - as ``signoff11``, ``eco7``, ``fast8``
     - 0
     - 0
     - unchanged
     - :doc:`release14`
   * - ``power14``
     - release 1.4's grade (``fast8``) against the base (``signoff11``) by
       power group, unit, clock cell and cell size, from their sign-off
       power tables; nothing run
     - as ``fast8``, ``signoff11``
     - 0
     - as ``fast8``, ``signoff11``
     - 0
     - 0
     - 942,679 and 858,794
     - :doc:`power14`
   * - ``fast9``
     - speed grade on the respin's RTL with release 1.4's flow, to GDS;
       grade's checks pass; sign-off of slack, electrical, power and clocks
       passes at 57.18 mW
     - +0.201 (sign-off +0.206)
     - 0
     - +0.067 (sign-off +0.062)
     - not kept
     - not kept
     - 876,999
     - :doc:`fast9`
   * - ``fast10``
     - as ``fast9``, the tree left as built with the port guard alone;
       register spread 0.137 ns; 57.14 mW
     - +0.178 (sign-off +0.157)
     - 0
     - +0.065 (sign-off +0.068)
     - not kept
     - not kept
     - 875,575
     - :doc:`fast9`
   * - ``fast11``
     - the tree of ``fast10`` at skew bounds of 0.1 and 0.3 ns, in scratch
       folders; register spread 0.434 and 0.389 ns, both over 0.25
     - +0.217, +0.152
     - 0
     - +0.077, +0.082
     - 2 and 48 tracks
     - 0
     - 881,354 and 878,066
     - :doc:`fast9`
   * - ``fast12``
     - as ``fast10`` with power recovery at global route (0.15 ns kept,
       stream port paths held out); grade's checks pass; 57.13 mW
     - +0.174 (sign-off +0.153)
     - 0
     - +0.076 (sign-off +0.067)
     - 1 track
     - 0
     - 874,463
     - :doc:`fast9`
   * - ``signoff12``
     - one clean-checkout ``make signoff`` of 030ff25, base: SIGNOFF PASS
       (29 passed); DEF identical to release 1.3's
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`signoff12`
   * - ``eco8``
     - the same ``make signoff``, respin: SIGNOFF PASS (30 passed); DEF
       identical to release 1.3's
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`signoff12`
   * - ``fast13``
     - the same ``make signoff``, speed grade on the respin's RTL at
       7.400 ns: SIGNOFF PASS (30 passed), both goals met (57.13 mW,
       874,463 um2); the grade's own checks pass; DEF identical to
       ``fast12``
     - +0.153
     - 0
     - +0.067
     - 1 track
     - 0
     - 874,463
     - :doc:`signoff12`
   * - ``release15``
     - ``signoff run --release`` of the three levels on the clean build of
       030ff25, each in its own folder: SIGNOFF PASS (31, 30 and 31
       passed); hand-off views of the three levels written
     - as ``signoff12``, ``eco8``, ``fast13``
     - 0
     - as ``signoff12``, ``eco8``, ``fast13``
     - 0
     - 0
     - unchanged
     - :doc:`release15`
   * - ``compact1``
     - the compact derivative to global route in its own outline (die
       2,670,739 um2), the base's layer derating; overflow in the strip
       west of the north-west pair
     - +0.394 (global route)
     - 0
     - +0.233 (global route)
     - 420 tracks
     - not routed
     - not routed
     - :doc:`compact1`
   * - ``compact2``
     - north-west pair 45 um from the west edge, Metal2 0.4 and Metal3 0.3;
       skew 1.050 ns, spare reach 282.2 um and the floorplan check's chain
       trace fail
     - +0.388
     - 0
     - -0.001
     - 1 track
     - 0
     - 853,922
     - :doc:`compact1`
   * - ``compact3``
     - delay lines' channel 102 um, strips of 16 um south and north, spares
       beside the macros' short sides at the edges; skew 0.306 ns, reach
       142.0 um; logic in the channels
     - -0.030
     - -0.030
     - -0.007
     - 0
     - 0
     - not kept
     - :doc:`compact1`
   * - ``compact4``
     - soft blockages over the channels in global placement, density 0.76;
       two west channels 78.8 and 78.9 um, under 80
     - +0.796
     - 0
     - +0.068
     - 0
     - 0
     - not kept
     - :doc:`compact1`
   * - ``compact5``
     - channels of 84 um; every own check passes; final netlist
       EQUIVALENT
     - +0.756
     - 0
     - +0.079
     - 0
     - 0
     - 851,193
     - :doc:`compact1`
   * - ``compact6``
     - ``signoff run`` of ``compact5`` without ``--record``: 29 passed,
       ``record`` failed (no row yet); static drop 1.48% on VDD beside the
       delay lines
     - +0.735
     - 0
     - +0.071
     - 0
     - 0
     - 851,193
     - :doc:`compact1`
   * - ``compact7``
     - TopMetal1 straps from 23.76 um, crossing the rows beside the delay
       lines with both nets; every own check passes
     - +0.778
     - 0
     - +0.056
     - 0
     - 0
     - 851,091
     - :doc:`compact1`
   * - ``compact8``
     - ``signoff run`` of ``compact7`` without ``--record``: 29 passed,
       ``record`` failed (no row yet); static drop 0.18% on VSS, 0.13% on
       VDD; loop +2.353 ns, 2P 512x32 read +0.998 ns
     - +0.715
     - 0
     - +0.062
     - 0
     - 0
     - 851,091
     - :doc:`compact1`
   * - ``signoff13``
     - one clean-checkout ``make signoff`` of e3992cb at four levels, base:
       SIGNOFF PASS (29 passed); DEF identical to release 1.3's
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`signoff13`
   * - ``eco9``
     - the same ``make signoff``, respin: SIGNOFF PASS (30 passed); DEF
       identical to release 1.3's
     - +0.772
     - 0
     - +0.078
     - 0
     - 0
     - 858,794
     - :doc:`signoff13`
   * - ``fast14``
     - the same ``make signoff``, speed grade: SIGNOFF PASS (30 passed),
       both goals met; DEF identical to ``fast12``
     - +0.153
     - 0
     - +0.067
     - 1 track
     - 0
     - 874,463
     - :doc:`signoff13`
   * - ``compact9``
     - the same ``make signoff``, compact derivative: SIGNOFF PASS (29
       passed), die 2,670,739 um2 in the goal, 49.83 mW, static drop
       0.18%; its own checks pass; DEF identical to ``compact7``
     - +0.715
     - 0
     - +0.062
     - 0
     - 0
     - 851,091
     - :doc:`signoff13`
   * - ``release16``
     - ``signoff run --release`` of the four levels on the clean build of
       e3992cb, each in its own folder: SIGNOFF PASS (30, 31, 31 and 30
       passed); hand-off views of the four levels written
     - as ``signoff13``, ``eco9``, ``fast14``, ``compact9``
     - 0
     - as ``signoff13``, ``eco9``, ``fast14``, ``compact9``
     - 0
     - 0
     - unchanged
     - :doc:`release16`
   * - ``fast15``
     - the grade's tree from its first release-1.7 placement at skew bounds
       of 0.1, 0.15, 0.2, 0.25 and 0.3 ns, in scratch folders; register
       spread 0.530, 0.168, 0.465, 0.250 and 0.122 ns
     - +0.162 to +0.195
     - 0
     - +0.033 to +0.073
     - 1 track (0.2 ns not read)
     - 0
     - 869,537 to 885,805
     - :doc:`signoff14`
   * - ``signoff14``
     - one clean-checkout ``make signoff`` of 0d80f72 (mended RTL and
       bench), base: SIGNOFF PASS (29 passed); die 3,455,605 um2 from the
       smaller netlist
     - +0.510
     - 0
     - +0.069
     - 2 tracks
     - 0
     - 858,777
     - :doc:`signoff14`
   * - ``eco10``
     - the same make, respin made again on ``signoff14``'s base: SIGNOFF
       PASS (30 passed)
     - +0.510
     - 0
     - +0.069
     - 2 tracks
     - 0
     - 858,777
     - :doc:`signoff14`
   * - ``fast16``
     - the same make, grade at 0.3 ns: SIGNOFF FAIL on the die goal
       (3,455,605 under 3,473,000 um2); the make stopped before the
       derivative
     - +0.120
     - 0
     - +0.070
     - 1 track
     - 0
     - 869,537
     - :doc:`signoff14`
   * - ``fast17``
     - the grade's tree from its placement on the kept base core at 0.1,
       0.15, 0.2, 0.25 and 0.3 ns; register spread 0.343, 0.403, 0.324,
       0.191 and 0.267 ns
     - +0.115 to +0.143
     - 0
     - +0.064 to +0.078
     - not read
     - 0
     - 872,565 to 876,451
     - :doc:`signoff14`
   * - ``signoff15``
     - ``signoff run --record`` of the base with its released core kept, in
       the working build at a32bbd0: SIGNOFF PASS (29 passed); 51.28 mW,
       static drop 0.10%
     - +0.715
     - 0
     - +0.074
     - 2 tracks
     - 0
     - 861,063
     - :doc:`signoff14`
   * - ``eco11``
     - the respin made again on ``signoff15``'s base: SIGNOFF PASS (30
       passed); 40 spares, 75 nets routed again; loop from the pass
       0.978 ns
     - +0.715
     - 0
     - +0.074
     - 2 tracks
     - 0
     - 861,063
     - :doc:`signoff14`
   * - ``fast18``
     - the grade at 0.25 ns on the kept core: SIGNOFF FAIL on
       ``electrical`` (a clock buffer driving 9, three pins at 2.512 ns
       slew)
     - +0.100
     - 0
     - +0.062
     - not read
     - 0
     - 872,565
     - :doc:`signoff14`
   * - ``fast19``
     - the grade with the early leaves kept to the fanout rule, at
       9d5dd65: SIGNOFF PASS (30 passed); 56.84 mW, static drop 0.14%; loop 1.628 ns
     - +0.137
     - 0
     - +0.070
     - 2 tracks
     - 0
     - 874,690
     - :doc:`signoff14`
   * - ``compact10``
     - the derivative on the base's pin order of ``signoff15``: SIGNOFF PASS (29 passed); 48.67 mW, static drop 0.11%; loop 2.381 ns, 2P 512x32 read +1.011 ns
     - +0.822
     - 0
     - +0.072
     - not read
     - 0
     - 848,753
     - :doc:`signoff14`
   * - ``signoff16``
     - one clean-checkout ``make signoff`` of f392bf9, base: SIGNOFF PASS
       (29 passed); final DEF that of ``signoff15``
     - +0.715
     - 0
     - +0.074
     - 2 tracks
     - 0
     - 861,063
     - :doc:`signoff16`
   * - ``eco12``
     - the same make, respin made again in metal on ``signoff16``'s base:
       SIGNOFF PASS (30 passed); final DEF that of ``eco11``
     - +0.715
     - 0
     - +0.074
     - 2 tracks
     - 0
     - 861,063
     - :doc:`signoff16`
   * - ``fast20``
     - the same make, grade: SIGNOFF PASS (30 passed); die 3,473,687 um2 in
       its goal, 56.84 mW, loop 1.628 ns; final DEF that of ``fast19``
     - +0.137
     - 0
     - +0.070
     - 2 tracks
     - 0
     - 874,690
     - :doc:`signoff16`
   * - ``compact11``
     - the same make, derivative: SIGNOFF PASS (29 passed); 48.67 mW, loop
       2.381 ns; final DEF that of ``compact10``
     - +0.822
     - 0
     - +0.072
     - not read
     - 0
     - 848,753
     - :doc:`signoff16`
