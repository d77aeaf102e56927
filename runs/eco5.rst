The metal-only respin in release 1.3
====================================

Run ``eco5`` is the respin level ``adelaide_ibp_eco`` of the clean-checkout
``make signoff SIGNOFF_FLAGS=--record`` whose base level is ``signoff9``
(:doc:`signoff9`). The RTL patch, the ECO stage and the layout are those of
``eco4``, and ``eco/tb.patch`` carries the respin's bench changes of
``runs/periods1.rst``: the clear-against-set frames lie as many common
periods of the two clocks apart as a frame needs, and the APB reset frames
that lean on ``A`` take an offset that keeps ``A`` clear of the edges
around it.

.. image:: images/eco1.png
   :width: 480

The respin's new wires (red) over the base's wiring, as drawn for ``eco1``.

Results
-------

From ``build/signoff/adelaide_ibp_eco`` of the run, which ran from 06:55 to
07:24:34 (notes left out)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  frozen       6 of 6 items passed, 142 s
    PASS  placement    3 of 3 items passed, 321 s
    PASS  antenna      1 of 1 items passed, 322 s
    PASS  lvs          12 of 12 items passed, 505 s
    PASS  routing      6 of 6 items passed, 859 s
    PASS  equiv        6 of 6 items passed, 864 s
    PASS  crossings    11 of 11 items passed, 876 s
    PASS  parasitics   3 of 3 items passed, 949 s
    PASS  electrical   28 of 28 items passed, 949 s
    PASS  corners      15 of 15 items passed, 950 s
    PASS  slack        57 of 57 items passed, 950 s
    PASS  coverage     3 of 3 items passed, 1185 s
    PASS  grid         7 of 7 items passed, 1189 s
    PASS  constrained  26 of 26 items passed, 1288 s
    PASS  clocks       24 of 24 items passed, 1288 s
    PASS  exceptions   3 of 3 items passed, 1289 s
    PASS  sdc          30 of 30 items passed, 1289 s
    PASS  bench        16 of 16 items passed, 1303 s
    PASS  power        4 of 4 items passed, 1333 s
    PASS  rtl          7 of 7 items passed, 1434 s
    PASS  macros       15 of 15 items passed, 1435 s
    PASS  gatesim      24 of 24 items passed, 1482 s
    PASS  ir           2 of 2 items passed, 1506 s
    PASS  mutants      2 of 2 items passed, 1560 s
    PASS  drc          3 of 3 items passed, 2068 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... bench_cycles=29959 ... power_mw=50.949 period_ns=8.51 setup_slack_ns=0.77216
             hold_slack_ns=0.078126 timed_endpoints=41029 exceptions=14 excepted_endpoints=5492
    SIGNOFF PASS adelaide_ibp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The respin's final DEF is byte-identical to that of ``eco4``, ``eco2`` and
``eco1`` (MD5 44472e9ea46d...), so the frozen goals (no cell added, moved,
removed or resized) and every timing figure are those of ``eco4``. Its rows
of ``runs/signoff.csv`` moved as the base's did: ``bench_cycles`` 29,957 to
29,959, the workload's start and end 188,935 and 254,938 ns to 189,011 and
254,955 ns, and power 50.950 to 50.949 mW. The mutation check passed with
96 and 98 surviving, as at the base.

The make's own checks of the respin, ahead of the sign-off, ended::

    clock check: passed
    scan shift: 8 passed, 0 failed
    reset check: 8 passed, 0 failed
    reset check: 8 passed, 0 failed
    layers 33, wiring layers changed 8, layers below Metal1 changed 0: gds comparison passed

(the reset check on the patched RTL and on the respin's netlist).

Not run or not checked
----------------------

* As in ``eco4``: after an APB reset alone or both resets, ``RUN`` is 0, so
  no beat follows at once, and the metastable outcomes are stated but never
  produced in RTL or zero-delay gate-level simulation.
* The respin's bench is judged by the sign-off at 8.51 ns only; ``make
  bench_periods`` ran it at 7.400, 8.510 and 9.500 ns on RTL (``runs/periods1.rst``).

Release runs and hand-off
-------------------------

After the recorded runs, ``signoff run --release`` of each level on the same
build, each in its own folder and with ``-j 14``, one after the other (run
``release4``, 07:26:40 to 07:37:57 and 07:37:57 to 07:51:10)::

    SIGNOFF PASS adelaide_ibp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS adelaide_ibp_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed 26 of 26 items at both levels, and the bench (16 of
16) and gate-level (24 of 24) checks ran the bench of release 1.3 again.
These runs left out the kit's extra DRC rules, as the sign-off does for a
release of over 10,000 cells; the recorded runs ran them, and they passed.

Then ``make handoff`` and ``make eco_handoff`` wrote the hand-off views of
both revisions on that build, each corner's timing view in a session of its
own. The read-back gave the same sizes and ``snd_valid`` clock-to-output as
in ``release3``::

    adelaide_ibp
    slow         748319     73718820          2.785          2.638
    typ          751892     73718813          1.798          1.680
    fast         764017     73718808          1.222          1.147
    abstract: 238 signal pins, 875536 bytes

    adelaide_ibp_eco
    slow         748062     73799011          2.757          2.613
    typ          751047     73799005          1.780          1.667
    fast         764158     73798998          1.211          1.138
    abstract: 238 signal pins, 873756 bytes
