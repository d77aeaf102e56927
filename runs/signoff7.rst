Clean-checkout sign-off of 513405e: the respin's gate-level run fails on a bench fault
======================================================================================

Runs ``signoff7`` (level ``adelaide_ibp``) and ``eco3`` (level
``adelaide_ibp_eco``) are one ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 513405e, with ``build`` a new empty link to a folder
under ``/var/cache`` and ``HOME`` an empty folder, on a machine whose cache
folder had been emptied, at the pinned thread counts (8 for the layout
stages, ``-j 8`` for the sign-off). The make started at 00:17:48; the
base's sign-off ran from 00:26:03 to 00:55:00 and the respin's from 00:55:05
to about 01:46. The bench is the one described in :doc:`signoff8`, without
the fix that this run led to. Its ``runs/signoff.csv`` was not committed.

Verdicts
--------

The base passed::

    PASS  gatesim      24 of 24 items passed, 1128 s
    PASS  drc          3 of 3 items passed, 1736 s
    figures: ... power_mw=50.947 period_ns=8.51 setup_slack_ns=0.77216 hold_slack_ns=0.078126
    SIGNOFF PASS adelaide_ibp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The respin failed one item of the gate-level check::

    FAIL  gatesim      23 of 24 items passed, 1593 s
            fail final/test=hold,slip,capture,reader_queue,error_pair,cases=eco: fails from
            seed1, seed2, seed3, ones: BENCH FAIL
    SIGNOFF FAIL adelaide_ibp_eco (not signed off): 29 passed; failed: gatesim; not applicable:
    rebuilt, levels, faults, record

The same simulation passed on the RTL (``bench`` 16 of 16) and on the
synthesized netlist, from every start state. Both final DEFs were
byte-identical to those of ``signoff6`` and ``eco2`` (MD5 3a9f55e4... and
44472e9e...).

Cause
-----

The simulation's log on the routed netlist runs ``hold`` and ``slip`` to
their ends and stops in ``capture`` with 40 errors of the kind
``unexpected sounding after 0 of case slip_bridge``, all of them in the
capture run. ``capture`` first shifts a sequence through every scan chain
in test mode, and while the chains shift ``snd_valid`` and the sounding
bits carry chain data. The bench's stream checks are armed by the first
reset of a simulation and were never disarmed, so a run earlier in the
same simulation left them armed through the shift, and the sink took the
shifted bits for soundings. At the base, ``capture`` is the first run of its
simulation, so the checks were not yet armed; the synthesized netlist and
the RTL have no scan chains, so nothing moves during the shift. The respin's
list has run ``capture`` after ``slip`` since its run lists were joined to
stay within twelve simulations (commit d73a985); the gate-level runs of the
respin before that commit had ``hold,slip`` and ``capture`` in separate
simulations.

This is a fault of the bench, not of the block: the shift's outputs are not
soundings. Commit 8296c05 disarms the stream and bus checks at the start of
the scan flush, and ``init_block`` arms them again with the reset that
follows it. With that bench, ``signoff run --only gatesim`` of the respin on
this run's build passed 24 of 24 items in 312 s (``-j 14``), the failing
simulation included: its log shows the eight chains shifted through with
lags of 847, 848 and 307 cycles and then ``capture``, ``reader_queue`` and
``error_pair`` passing. The whole sign-off was then run again from a fresh
clone of 8296c05 (:doc:`signoff8`, :doc:`eco4`).

CI
--

CI (``.ci/run``) ran on another clone of 513405e from 00:18 with an empty
home folder, beside this sign-off, with 6 sign-off jobs in place of 14 and
4 and 2 layout threads, and passed in 20 min 43 s.
