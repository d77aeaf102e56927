The metal-only respin on the kit's cell library, with the slip crossing under resets
====================================================================================

Run ``eco2`` is the respin level ``adelaide_ibp_eco`` of the clean-checkout
``make signoff SIGNOFF_FLAGS=--record`` at commit 83cc4a3 whose base level is
``signoff6`` (:doc:`signoff6`). The ECO stage, ``flow/eco.tcl``, is that of
``eco1`` but for the list of the nets that it routes again, and its final DEF
is byte-identical to that of ``eco1`` (MD5 44472e9e...). What is new is the
sign-off's cell library (as for the base), the bench run ``slip_crossing``
and the case ``slip_pair``, and the tracing of two figures that ``eco1``
left open.

.. image:: images/eco1.png
   :width: 480

The respin's new wires (red) over the base's wiring, as drawn for ``eco1``,
whose DEF this run rebuilt unchanged (``make eco_picture``).

The slip crossing under resets
------------------------------

``doc/interface.rst`` (Cycle-slip crossing) now gives the outcome of a core
reset, an APB reset and both, started in each cycle of a slip's crossing, of
a second slip during the crossing and of a clear in each cycle. The bench run
``slip_crossing`` (``eco/tb.patch``) restarts the core for each frame,
streams only the slip's segment and repeats the timing of a reference
frame, so that each reset falls in a planned cycle; a frame that does not
repeat the reference aborts the run. Each reset has its minimum length and is
followed by a STATUS read in the first ``apb_pclk`` cycle after it ends, and
a later read. Expected values come from the frame's own edge times.

.. list-table::
   :header-rows: 1

   * - case
     - frames
     - outcome in the bench and in both gate-level netlists
   * - ``rst_n`` from two cycles before ``T`` to twelve after, and at three
       more phases of ``apb_pclk`` for the cycles that end at ``T - 1`` and ``T``
     - 21
     - set, or lost where no ``apb_pclk`` edge comes between ``T`` and ``C``,
       as specified
   * - ``apb_presetn`` over the same cycles, and at the acknowledge's edge
       ``A`` at two more phases
     - 19
     - 0 in the first cycle; set again after the reset when it starts before
       ``A``, 0 when after
   * - both, started in the same cycle, released in either order
     - 30
     - 0 in the first cycle after both, and 8 cycles later
   * - reads around the set edge ``F``
     - 2
     - 0 when set up at ``F`` or before, 1 after
   * - a clear with its setup edge from ``F - 3`` to ``F + 3``
     - 7
     - set at ``F`` and before, cleared after
   * - two slips in one crossing (``slip_pair``)
     - 3
     - set at ``F``, cleared, set again by ``F + 8``, exactly two sets

From the run's log (``bench/run.test=cycle_slip,slip_resets,slip_crossing,cases=eco.log``)::

    slip_crossing core reset from T-1 (T 396442.60 ns, apb_pclk edge at T+12.10, rst_n falls at T-15.02,
        C at T+8.51): CYCLE_SLIP 0 then 0, expected 0
    slip_crossing core reset from T+0 (T 406722.68 ns, apb_pclk edge at T+12.02, rst_n falls at T-2.01,
        C at T+17.02): CYCLE_SLIP 1 then 1, expected 1
    slip_crossing: 84 frames, 194 checks, 0 of them open to either outcome
    BENCH PASS

The first version of the run failed one check: a clear placed at ``F``
cleared the bit where the interface said it stayed set. The bench had taken a
read's data to come from the edge before its setup edge, as the interface's
words "the edge at which a read takes its data" allowed, and placed the write
one edge late. The register file loads ``PRDATA`` and acts on a STATUS write
at the same setup edge, so the interface now names setup edges and the bench
places the write there; the RTL did not change. The same work moved the
respin bench's APB agent to falling edges of ``apb_pclk``: in the sign-off's
simulator a value driven just after a rising edge reached the block's flops
at that edge, so each transfer showed a setup phase one cycle early. The
base bench keeps the old agent (W8 in ``doc/design_review.rst``).

A fault planted in a scratch copy of the patched RTL, the slip request's
core reset made synchronous, failed three core-reset frames of the run while
``cycle_slip`` and ``slip_resets`` passed. A bypassed acknowledge
synchronizer was not caught, since the ports cannot show it (W9).

Verdict
-------

From ``build/signoff/adelaide_ibp_eco`` of the run::

    PASS  bench        16 of 16 items passed, 276 s
    PASS  slack        57 of 57 items passed, 285 s
    PASS  crossings    11 of 11 items passed, 375 s
    PASS  frozen       6 of 6 items passed, 397 s
    PASS  coverage     3 of 3 items passed, 483 s
    PASS  gatesim      24 of 24 items passed, 849 s
    PASS  mutants      2 of 2 items passed, 1041 s
    PASS  ir           2 of 2 items passed, 1180 s
    PASS  lvs          12 of 12 items passed, 1250 s
    PASS  drc          3 of 3 items passed, 2842 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS adelaide_ibp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The whole make, both levels, ran from 14:38:11 to 16:27:52 (6,581 s) and
exited with status 0. Setup slack is +0.772 ns and hold +0.078 ns, as in the
base; the frozen check finds 0 changes in placement, base layers, clock
tree, pins, pin order and outline, with the goals ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and 78 nets
rerouted. Coverage is 99.81% of lines and 98.47% of branches, and the
mutation check caught 30 of 30 mutants and 18 of 20 control mutants (96 and
98 survive, as in the base). The gate-level runs passed on the synthesized
and the final netlist from three random starts and from all ones, the run
``cycle_slip,slip_resets,slip_crossing`` among them. The bench's workload
figures moved with the new APB agent, since each of the bench's APB
transfers now ends one ``apb_pclk`` cycle sooner (``bench_workload_start_ns`` 188,935 against 210,465,
``bench_cycles`` 29,957 against 32,581); ``runs/signoff.csv`` holds the new
values.

Nets outside the change
-----------------------

``flow/eco.tcl`` now writes the 72 nets that it destroys and routes again to
``reports/eco_nets.txt``, and ``make eco_wires`` (``checks/eco_wires.py``)
compares every net of the two final DEFs. Of the base's 54,309 nets, 48 have
other wires in the respin; 42 of them are in the list, and six are not::

    net                                        base_um respin_um
    _21104_                                      115.5     115.5
    _25068_                                       59.9      61.9
    net3637                                       94.7      95.6
    scan_q_spare_g145_apb_flop_0                  51.7      52.6
    u_apb.reg_phase_origin[11]                    63.5      63.5
    u_cdc.cfg_window[3]                          331.1     332.0

The ECO stage was run again with the detailed router stopped after its first
pass (``-droute_end_iter 0``, in a scratch folder). Five of the six nets had
moved by then, all but ``u_apb.reg_phase_origin[11]``, and that pass ended
with five Metal2 violations (two spacing, three shorts) next to the new
wires. The router's second pass cleared them and moved the sixth. Both passes
route whole regions around the new wires and rip up neighbours where the new
wires need their tracks or leave a violation. The router has no setting that
holds a regular net's wires (a FIXED wire type and ``dont_touch`` leave it
free), so the six were left moved rather than held; holding them would take a
routing session in which every other net is made special, which was not
built.

Their figures were checked instead. ``make eco_wires`` timed the worst path
through each of the six in ``func`` on each revision's sign-off parasitics
(setup at slow, hold at fast), and every one is met with at least the
margins below. The antenna check of the respin (0 violations) and its DRC
and LVS pass on the whole layout, these wires included.

.. list-table::
   :header-rows: 1

   * - net
     - setup base / respin (ns)
     - hold base / respin (ns)
   * - ``_21104_`` (APB read decode)
     - 6.0055 / 6.0063
     - 0.4755 / 0.4755
   * - ``_25068_`` (unwrapper)
     - 2.4855 / 2.4759
     - 0.3047 / 0.3050
   * - ``net3637`` (``apb_psel`` buffer)
     - 5.9097 / 5.5833
     - 0.5102 / 0.5639
   * - ``scan_q_spare_g145_apb_flop_0``
     - 19.0078 / 19.0077
     - 0.1705 / 0.1705
   * - ``u_apb.reg_phase_origin[11]``
     - 7.4693 / 7.4663
     - 0.2065 / 0.2072
   * - ``u_cdc.cfg_window[3]``
     - 2.3051 / 2.2254
     - 0.2117 / 0.2261

The largest change, 0.33 ns on the ``apb_psel`` path, comes from the load
that the respin adds to the STATUS select and transfer-start nets on that
path, not from the moved wire. The figures are from ``make eco_wires`` on
the build of ``signoff6`` and ``eco2``
(``build/adelaide_ibp_eco/reports/eco_wires*.rpt``). The script fails on a
DEF cut short (``eco_wires: FAIL: ... has no UNITS or NETS section``, exit
status 1), which was tried once.

The ``snd_valid`` clock-to-output
---------------------------------

``eco1`` found the respin's ``snd_valid`` clock-to-output 28 ps lower at slow
than the base's, although the output flop's net ``net8655`` has the same
wires in both DEFs. The coupling capacitances of that net in the slow SPEF of
each revision's hand-off views (``make handoff``, ``make eco_handoff``) give
the cause::

    net8655               total     ground    coupling to net6920
    adelaide_ibp          105.8 fF  74.1 fF   21.7 fF
    adelaide_ibp_eco      100.2 fF  78.7 fF   10.6 fF

``net6920`` is the pipeline's ``advance`` enable, which the ECO taps for the
slip's qualifier (``moving_n`` in ``reports/eco.rpt``), so its wires were
destroyed and routed again (1057 um in the base, 1074 um in the respin). In
the base it ran beside ``net8655`` for a long stretch; its new route shares
less of it. The extraction counts the uncovered sides to ground instead, so
the net's total falls by 5.5 fF, and the flop drives ``snd_valid``'s output
buffer 28 ps sooner. Every other coupling of ``net8655`` is within 0.01 fF,
but for 0.9 fF to ``u_ray_index.ri_valid``, which the moved wire no longer
shields. The figure is a true effect of the metal change, not an extraction
error, and the port's timing is met in both revisions.

Hand-off views and paths
------------------------

``make handoff`` and ``make eco_handoff`` rebuilt the views of both
revisions on the build of the run. They equal those of ``eco1`` in size
(slow SPEF 73,718,820 and 73,799,011 bytes), with ``snd_valid`` at 2.785 and
2.757 ns at slow. ``make path_report`` and ``make eco_path_report`` on the
run's parasitics give the unwrapper loop from ``ch_pass`` 2.4403 ns in the
base and 1.7519 ns in the respin, 1.9952 ns from the hysteresis flop, and
2.7176 and 2.7126 ns from ``reference`` to itself.

The respin's own checks, from the make's log::

    Verdict: EQUIVALENT (exit 0)     (respin's final netlist against the patched RTL)
    clock check: passed
    scan shift: 8 passed, 0 failed
    reset check: 8 passed, 0 failed
    layers 33, wiring layers changed 8, layers below Metal1 changed 0: gds comparison passed

Not judged here: DRC density rules (no fill), the inside of the SRAMs,
glitch power, and the weaknesses W6 to W9 of ``doc/design_review.rst``.

Release runs
------------

After the recorded runs, ``signoff run --release`` of each level on the same
build, each in its own folder (run ``release2``)::

    SIGNOFF PASS adelaide_ibp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS adelaide_ibp_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed 26 of 26 items at both levels. These runs left out
the kit's extra DRC rules, as the sign-off does for a release of over 10,000
cells.

CI (``.ci/run``) passed on a fresh clone of commit 49afb65 with an empty
home folder, from 16:39:56 to 16:50:04 (608 s), while the base's release
run was in progress.
