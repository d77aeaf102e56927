Clean-checkout sign-off with the crossing sweeps: the base
==========================================================

Runs ``signoff8`` (level ``adelaide_ibp``) and ``eco4`` (level
``adelaide_ibp_eco``, :doc:`eco4`) are one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 8296c05, with ``build`` a
new empty link to a folder under ``/var/cache`` and ``HOME`` an empty folder,
at the pinned thread counts (8 for the layout stages, ``-j 8`` for the
sign-off). The make started at 01:56:04; the base's sign-off ran from
02:04:25 to 02:33:22 and the respin's from 02:33:29. The ``--record`` runs
renewed ``runs/signoff.csv``, which is committed with this record. The run
before it, of commit 513405e (:doc:`signoff7`), failed one gate-level
simulation of the respin on a fault of the bench, which 8296c05 mends.

.. image:: images/route3.png
   :width: 480

The base's layout, as in ``route3``.

What changed from signoff6
--------------------------

The RTL, constraints and flow are those of release 1.1. The bench changed:

* The APB agent drives and samples the bus on falling edges of ``apb_pclk``
  (it drove just after the rising edge, which the simulator could show to
  the block at that same edge, so a transfer was seen one cycle early and
  ended one cycle late at the agent). This moved the bench figures:
  ``bench_cycles`` of the workload run went from 32,581 to 29,957 and the
  table access wait from 7 to 6 cycles. The throughput figures (1 idle cycle
  between segments, 0 stall cycles) are unchanged.
* The scan flush at the start of ``capture`` disarms the stream and bus
  checks while the chains shift (:doc:`signoff7`).
* Four runs sweep resets through the base's crossings: ``run_crossing``,
  ``level_crossing``, ``table_crossing`` and ``error_crossing``. A bench may
  hold at most twelve runs, so they share two simulations,
  ``+test=run_crossing,table_crossing`` and
  ``+test=level_crossing,error_crossing``, with ``+seed=1`` at the base's
  level and ``+seed=2`` at the respin's, and ``short``, ``coherence`` and
  ``table_edges`` now share one simulation at the base's level as they
  already did at the respin's. Each frame starts ``rst_n`` (24 ``clk`` cycles),
  ``apb_presetn`` (5 ``apb_pclk`` cycles) or both (released in either
  order) in one cycle of a transfer, predicts every outcome from the frame's
  own edge times by the rules of ``doc/interface.rst``, and follows the
  reset with an APB transfer set up in the first ``apb_pclk`` cycle after
  it and a sample beat in the cycle in which ``smp_ready`` rises. Frames
  with an edge of one clock within 1 ns of an edge of the other accept any
  outcome that the interface allows and count the outcomes taken.

.. list-table:: Crossing runs on the base RTL (bench of this run, ``+seed=1``)
   :header-rows: 1

   * - run
     - transfers swept
     - frames
     - checks
     - open to either outcome
   * - ``run_crossing``
     - ``RUN`` rising, ``RUN`` falling with a segment open
     - 336
     - 4,205
     - 94
   * - ``level_crossing``
     - ``IDLE`` rising and falling, ``CORE_RESET`` rising and falling,
       ``SEGMENTS`` counting
     - 134
     - 876
     - 18 (11 took the old value, 7 the new)
   * - ``table_crossing``
     - ``TABLE_DATA`` read and write, from the setup edge to the done flag's
       fall
     - 134
     - 1,357
     - 24
   * - ``error_crossing``
     - ``FRAME_ERR`` and ``HEADER_ERR`` handshakes, clears from F-3 to F+3,
       a second error in the crossing
     - 149
     - 527
     - 19

The two simulations that hold them took 0.6 s each on the RTL in this
run, and simulate 937 and 887 us.

Interface text corrected
------------------------

Writing the outcomes down from the RTL found sentences of
``doc/interface.rst`` that the RTL contradicts. In each case the RTL does what
a user of the block needs, so the text was corrected and the RTL is
unchanged; no case failed against the corrected text.

* After ``RUN`` falls the core still accepts a header up to the fourth
  ``clk`` edge after the fall; the text said no header.
* ``IDLE`` is 1 only after four idle ``clk`` cycles and is 0 during a core
  reset.
* After an APB reset a transfer set up at one of the first three
  ``apb_pclk`` edges is taken up at the fourth, and ``RUNNING``, ``IDLE``,
  ``CORE_RESET`` and ``SEGMENTS`` read 0 in it whatever the core does. A
  write of ``RUN`` at 1 then is not refused although a stop may still run.
* The status lag is exact: a change shows in reads set up at the third
  ``apb_pclk`` edge after it or later.
* ``SEGMENTS`` can read a mix of the count and 0 only within a flop's window
  of the core reset's clear.
* An error sets its bit 57 to 77 ns after the beat that caused it is taken,
  unless a crossing of its kind is still running; further errors in that
  time add nothing.
* A table access is refused while ``CORE_RESET`` reads 1, which lasts past
  the core's reset, and a core reset during an access gives ``PSLVERR`` only
  when the core clears before the done flag reaches the APB side. Which
  cycles store the entry is now given.
* The mixed configuration after an APB reset at a ``RUN`` write is exact: a
  reset between the synchronizer's first stage and the copy starts a run
  with the reset values, which accepts exactly one header.

Faults planted
--------------

Each run was seen to fail on faults planted in scratch copies of the RTL,
with the bench built as the sign-off builds it and run with ``+seed=1``. The
fault runs used the run's own file with the other three crossing files as
stubs; the bench stops at 40 errors, so later frames may catch a fault too.
Each fault run ran its crossing run alone in its simulation, as the bench of
commit f76b480 did; in the sign-off's lists two crossing runs share a
simulation, so the second starts from another state, and the faults were
not run again in that form.

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - frames that failed
   * - ``run_crossing``
     - first stage of the ``RUN`` synchronizer bypassed
     - 1 to 10 (every frame before the stop): headers accepted one edge early
   * - ``run_crossing``
     - running flag and configuration copy cleared by the APB reset as well
     - 16 to 20 (``RUN`` rising, APB reset from S1+1 on)
   * - ``level_crossing``
     - first stage of the ``IDLE`` synchronizer bypassed
     - read sweeps 3, 4, 9, 10, 16, 21, 22, 25, 26 and reset frames from 35
   * - ``level_crossing``
     - status synchronizers cleared by the core reset
     - 21 to 29 (``CORE_RESET`` read sweeps), 33 to 38, 43, 44, 45, 47, 49
   * - ``level_crossing``
     - ``SEGMENTS`` crossing in binary
     - none: in zero-delay simulation every bit is sampled at the same
       instant, so binary and Gray code read alike
   * - ``table_crossing``
     - table request cleared by the core reset as well
     - ``rst_n`` frames 41, 42, 49, 50, 57, 58, 65, 66, 73, 74 and near-edge
       frame 125
   * - ``table_crossing``
     - first stage of the done synchronizer bypassed
     - 3, 4, 7, 8 and most frames after them up to the stop at 66
   * - ``error_crossing``
     - error request cleared by the APB reset as well
     - APB-reset frames 15 to 24 (``FRAME_ERR``), 87 to 94 (``HEADER_ERR``)
       and 149
   * - ``error_crossing``
     - first stage of the ``FRAME_ERR`` acknowledge synchronizer bypassed
     - 65 to 69 (two errors in one crossing, second set timed)

Results
-------

From ``build/signoff/adelaide_ibp`` of the run (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  placement    3 of 3 items passed, 200 s
    PASS  crossings    11 of 11 items passed, 249 s
    PASS  grid         7 of 7 items passed, 264 s
    PASS  routing      6 of 6 items passed, 504 s
    PASS  coverage     3 of 3 items passed, 512 s
    PASS  bench        16 of 16 items passed, 692 s
    PASS  parasitics   3 of 3 items passed, 718 s
    PASS  electrical   28 of 28 items passed, 719 s
    PASS  slack        57 of 57 items passed, 719 s
    PASS  corners      15 of 15 items passed, 719 s
    PASS  power        4 of 4 items passed, 729 s
    PASS  lvs          12 of 12 items passed, 907 s
    PASS  rtl          7 of 7 items passed, 960 s
    PASS  macros       15 of 15 items passed, 988 s
    PASS  clocks       24 of 24 items passed, 1079 s
    PASS  exceptions   3 of 3 items passed, 1079 s
    PASS  constrained  26 of 26 items passed, 1079 s
    PASS  ir           2 of 2 items passed, 1081 s
    PASS  sdc          30 of 30 items passed, 1081 s
    PASS  gatesim      24 of 24 items passed, 1218 s
    PASS  mutants      2 of 2 items passed, 1285 s
    PASS  drc          3 of 3 items passed, 1736 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=50.947 period_ns=8.51 setup_slack_ns=0.77216 hold_slack_ns=0.078126
             timed_endpoints=41002 exceptions=14 excepted_endpoints=5480 max_delays_ns=48.51
    SIGNOFF PASS adelaide_ibp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The final DEF is byte-identical to that of ``signoff6`` and ``route3`` (MD5
3a9f55e4...), so setup (+0.772 ns), hold (+0.078 ns) and every timing
figure are those of ``signoff6``. Against ``signoff6`` the record moved only
in bench figures and power: ``bench_cycles`` 32,581 to 29,957, the
workload's start and end 210,465 and 277,269 ns to 188,935 and 254,938 ns,
``bench_table_access_wait_cycles`` 7 to 6, and power 50.936 to 50.947 mW,
whose activity comes from the workload run that the APB agent now times
differently. Coverage is 3 of 3 items, and the mutation check passes with
mutants 96 and 98 surviving as before (W1, W2 in
``doc/design_review.rst``).

The gate-level check ran the twelve bench simulations on the synthesized
and the routed netlists, each from three random seeds and from all ones
(24 of 24 items). The two crossing simulations took 22.5 to 24.0 s each on
the routed netlist (887 and 937 us simulated) and 4.2 to 9.9 s on the
synthesized one, and passed in every start state. The crossing runs' own
summaries in the RTL bench of this run:

* ``run_crossing``: 336 frames, 4,205 checks, 94 open to either outcome;
  16 frames with the ``RUN`` write within the margin of a ``clk`` edge
  (taken at the near edge in 2, one edge later in 2, either in 12); the
  first segment not accepted in 19, cut by the core reset in 184, with the
  written configuration in 66 and reset values in 67; the segment after the
  reset with the written configuration in 43 and reset values in 293;
  ``RUN`` at 1 refused 61 times; reads open to either value read 0 in 1
  and 1 in 10.
* ``level_crossing``: 134 frames, 876 checks; 18 frames with a change
  within 1 ns of an ``apb_pclk`` edge, of which 11 read the old value, 7
  the new, none a mix.
* ``table_crossing``: 134 frames, 1,357 checks, 24 open to either outcome;
  45 frames with edges within 1 ns, 11 with more than one outcome allowed;
  completed writes 11, completed reads 10, ``PSLVERR`` with the entry
  stored 7 and not stored 2, reads ending in ``PSLVERR`` 7, abandoned
  writes with the entry stored 46 and not stored 5, abandoned reads 46;
  the access after the reset refused at its setup edge in 69 frames and
  made in 65.
* ``error_crossing``: 149 frames, 527 checks, 19 open to either outcome
  in 14 frames (8 read 0, 11 read 1); 12 second errors held by the core
  during the first one's crossing.

CI (``.ci/run``) ran on another clone of the same commit from 01:57 with
an empty home folder, beside this sign-off, with 6 sign-off jobs in place
of 14 and 4 and 2 layout threads, and passed in 20 min 42 s. CI of
commit b2da402, which adds only run records and documents to 8296c05, ran
from 03:43:51 on a fresh clone with an empty home folder, alone on the
machine and with its own settings (14 sign-off jobs), and passed in 12 min
4 s: the model's 146 tests, the function checks of both levels, the
floorplan and equivalence checks and the early sign-off.

What was not run or not checked
-------------------------------

* The mixed outcomes of a metastable flop (a mixed configuration copy, a
  ``SEGMENTS`` read mixing the count and 0) are stated but never produced:
  RTL and zero-delay gate-level simulation resolve every near edge one way.
* Resets are swept at their minimum lengths and at 8.51 ns and 20 ns
  only. Resets that fall near a ``clk`` edge are exercised in the slip
  crossing and the table access, not in the run handshake.
* Some outcomes in the interface come from the RTL and have no frame: a
  reset while a second error is held, errors from beats that wait inside the
  block, and a table access started while the earlier one's done flag is
  still falling.
* ``RUN`` falling with no segment open has four frames, not a sweep.
* DRC density rules are not run (no fill), as in earlier runs.
