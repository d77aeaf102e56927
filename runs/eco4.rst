The metal-only respin with the crossing sweeps
==============================================

Run ``eco4`` is the respin level ``adelaide_ibp_eco`` of the clean-checkout
``make signoff SIGNOFF_FLAGS=--record`` whose base level is ``signoff8``
(:doc:`signoff8`). The RTL patch, the ECO stage and the layout are those of
``eco2``. The bench changed: the base's APB agent and its four crossing runs
come with the base bench, and ``eco/tb.patch`` adds to ``slip_crossing``.

.. image:: images/eco1.png
   :width: 480

The respin's new wires (red) over the base's wiring, as drawn for ``eco1``.

Slip crossing near edges
------------------------

``slip_crossing`` had planned every frame at least 2 ns away from an edge
of the other clock, so no check open to either outcome was ever taken. It
now has 24 frames with an edge within 0.5 ns of an edge of the other clock:
``T`` beside an ``apb_pclk`` edge (a read, a write of one and a core reset
there), a core reset beside the ``clk`` edge that decides ``C``, an APB
reset beside ``A``, and ``F`` beside a ``clk`` edge. Only a check that rests
on the two near edges accepts either value; the checks around it stay exact,
and a later read must agree with the earlier one. An "either" check in a
frame that was not planned near an edge fails the run. Every frame now arms
its header while the core is held in reset, and each core reset is followed
by a STATUS read set up in the first ``apb_pclk`` cycle and a header that
must be taken at the first edge with ``smp_ready`` high.

.. list-table:: Outcomes taken by the near-edge frames (RTL, run ``eco4``)
   :header-rows: 1

   * - case
     - ``CYCLE_SLIP`` 0
     - ``CYCLE_SLIP`` 1
   * - read of the state at P+2, ``apb_pclk`` edge P within 0.5 ns of ``T``
     - 1
     - 1
   * - write of one at P+3
     - 1
     - 1
   * - core reset, ``T`` within 0.5 ns of P
     - 1
     - 1
   * - core reset starting within 0.5 ns of the ``clk`` edge that decides ``C``
     - 3
     - 3
   * - APB reset starting within 0.5 ns of ``A``
     - 2
     - 2
   * - APB reset with ``F`` within 0.5 ns of a ``clk`` edge
     - 1
     - 1

The run grew from 84 frames and 194 checks to 110 frames and 262 checks, 18
of them open to either outcome; 139 resets were each followed by a beat
taken 7 cycles after the release.

The acknowledge's fall
----------------------

The interface gave the acknowledge's fall as 50 to 80 ns after the
request's fall. In the RTL the APB side's acknowledge falls at the third
``apb_pclk`` edge after the request's fall, 40 to 60 ns after it, and the
core's own two-stage copy falls at a ``clk`` edge 6 to 9 ``clk`` cycles
(51 to 77 ns) after it; a held slip's request rises one edge later. The
text now says so, and the RTL is unchanged. The bench bounds a held slip's
second set by that rule, and three two-slip frames place ``A + 9`` 2 to 4
ns after an ``apb_pclk`` edge, where a second set that comes early is seen.

Faults planted
--------------

Both were planted in scratch copies of the respin RTL and run with the
respin bench.

.. list-table::
   :header-rows: 1

   * - fault
     - frames that failed
   * - first stage of the slip acknowledge synchronizer bypassed
     - the three two-slip frames with ``A + 9`` just after an ``apb_pclk``
       edge ("cleared at F+3, read of the state at F+6: CYCLE_SLIP 1,
       expected 0"); the other two two-slip frames pass with it, as the
       edge model predicts
   * - first stage of the slip request synchronizer bypassed
     - the near-edge frames with P just after ``T``, the exact read and
       write frames, four APB reset frames and all five two-slip frames

The acknowledge fault was run on a build of the bench from before the base
bench's last edit (the frames are the same); the request fault and the
passing run on the respin RTL used the committed bench.

Results
-------

From ``build/signoff/adelaide_ibp_eco`` of the run, which ran from 02:33:29
to 03:05:16 (notes left out)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 35 s
    PASS  frozen       6 of 6 items passed, 158 s
    PASS  antenna      1 of 1 items passed, 378 s
    PASS  lvs          12 of 12 items passed, 602 s
    PASS  crossings    11 of 11 items passed, 664 s
    PASS  routing      6 of 6 items passed, 750 s
    PASS  placement    3 of 3 items passed, 752 s
    PASS  grid         7 of 7 items passed, 920 s
    PASS  coverage     3 of 3 items passed, 992 s
    PASS  parasitics   3 of 3 items passed, 1029 s
    PASS  electrical   28 of 28 items passed, 1029 s
    PASS  corners      15 of 15 items passed, 1030 s
    PASS  slack        57 of 57 items passed, 1030 s
    PASS  rtl          7 of 7 items passed, 1148 s
    PASS  equiv        6 of 6 items passed, 1155 s
    PASS  power        4 of 4 items passed, 1414 s
    PASS  clocks       24 of 24 items passed, 1432 s
    PASS  constrained  26 of 26 items passed, 1432 s
    PASS  exceptions   3 of 3 items passed, 1432 s
    PASS  sdc          30 of 30 items passed, 1432 s
    PASS  bench        16 of 16 items passed, 1438 s
    PASS  macros       15 of 15 items passed, 1451 s
    PASS  gatesim      24 of 24 items passed, 1535 s
    PASS  ir           2 of 2 items passed, 1592 s
    PASS  mutants      2 of 2 items passed, 1619 s
    PASS  drc          3 of 3 items passed, 1859 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=50.95 period_ns=8.51 setup_slack_ns=0.77216 hold_slack_ns=0.078126
             timed_endpoints=41029 exceptions=14 excepted_endpoints=5492 max_delays_ns=48.51
    SIGNOFF PASS adelaide_ibp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The respin's final DEF is byte-identical to that of ``eco2`` and ``eco1``
(MD5 44472e9e...), so the frozen goals (no cell added, moved, removed or
resized) and every timing figure are those of ``eco2``; the respin's rows
of ``runs/signoff.csv`` did not change. The mutation check passed with 96
and 98 surviving, as at the base.

The gate-level check ran the respin's twelve simulations on both netlists
from three seeds and all ones (24 of 24 items), the simulation
``hold,slip,capture,reader_queue,error_pair`` that failed in ``eco3``
(:doc:`signoff7`) among them; on the routed netlist it took 9.1 s
(seed 1), ``hysteresis,cycle_slip,slip_resets,slip_crossing`` 17.7 s,
and the two crossing simulations 19.4 and 20.1 s. With ``+seed=2`` the
respin's crossing runs had: ``run_crossing`` 336 frames, 4,203 checks, 77
open to either outcome; ``level_crossing`` 134 frames, 875 checks, 18
near-edge reads (11 old, 7 new); ``table_crossing`` 134 frames, 1,357
checks, 33 frames with edges within 1 ns; ``error_crossing`` 149 frames,
527 checks, 19 open to either outcome. ``slip_crossing`` had 110 frames,
262 checks, 18 open to either outcome, and 139 resets each followed by a
beat 7 cycles after the release.

The make's own checks of the respin, ahead of the sign-off, ended::

    clock check: passed
    scan shift: 8 passed, 0 failed
    reset check: 8 passed, 0 failed
    reset check: 8 passed, 0 failed
    layers 33, wiring layers changed 8, layers below Metal1 changed 0: gds comparison passed

(the reset check on the patched RTL and on the respin's netlist).

Not run or not checked
----------------------

* After an APB reset alone or both resets, ``RUN`` is 0, so ``smp_ready``
  does not rise and no beat follows at once; the next frame's header is
  the beat checked.
* The metastable outcomes are stated but never produced in RTL or
  zero-delay gate-level simulation.

Release runs and hand-off
-------------------------

After the recorded runs, ``signoff run --release`` of each level on the same
build, each in its own folder and with ``-j 14``, one after the other (run
``release3``, 03:08:13 to 03:19:15 and 03:19:15 to 03:34:43)::

    SIGNOFF PASS adelaide_ibp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS adelaide_ibp_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed 26 of 26 items at both levels, and the bench (16 of
16) and gate-level (24 of 24) checks ran the crossing sweeps again. These
runs left out the kit's extra DRC rules, as the sign-off does for a release
of over 10,000 cells; the recorded runs ran them, and they passed.

Then ``make handoff`` and ``make eco_handoff`` rebuilt the hand-off views of
both revisions on that build (03:34 to 03:39:54). Each corner's timing view
is written in a session of its own, and the read-back of all three gave::

    adelaide_ibp
    corner    lib bytes   spef bytes  snd_valid max  snd_valid min
    slow         748319     73718820          2.785          2.638
    typ          751892     73718813          1.798          1.680
    fast         764017     73718808          1.222          1.147
    abstract: 238 signal pins, 875536 bytes

    adelaide_ibp_eco
    corner    lib bytes   spef bytes  snd_valid max  snd_valid min
    slow         748062     73799011          2.757          2.613
    typ          751047     73799005          1.780          1.667
    fast         764158     73798998          1.211          1.138
    abstract: 238 signal pins, 873756 bytes

The fast views carry the fast corner's clock-to-output of ``snd_valid``
(1.147 to 1.222 ns against 2.613 to 2.785 ns at the slow corner), so no
view took another corner's delays.
