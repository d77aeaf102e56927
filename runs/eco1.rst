The metal-only respin: ECO and sign-off
=======================================

Run ``eco1`` is the respin level ``adelaide_ibp_eco`` of the clean-checkout
``make signoff SIGNOFF_FLAGS=--record`` at commit eabe2a7 whose base level is
``signoff5`` (:doc:`signoff5`). Within that one make, the respin's stages
took the base's final database of the same run as their start:

* ``eco_sources``: ``eco/rtl.patch`` and ``eco/tb.patch`` applied to copies of
  the frozen RTL and bench under ``build/adelaide_ibp_eco/``;
* ``eco_synth``: the patched RTL through synthesis (44,941 cells), the
  sign-off's reference for ``equiv``;
* ``eco_route`` (``flow/eco.tcl``, 7 s): the changed registers' fan-in cones
  mapped onto spare cells, the cells rewired on a copy of the base's
  ``12_final.odb``, the touched nets' wires destroyed and routed again in an
  incremental global route and a detailed route;
* ``eco_final`` (9 s), ``eco_gds`` (18 s), ``eco_equiv`` (final netlist
  against the patched RTL), ``eco_checks`` (clock, scan shift and reset
  checks on the respin), ``eco_spare_list`` and ``gds_compare``;
* ``signoff run signoff/adelaide_ibp_eco.toml --record``: 2,497 s of DRC,
  about 42 minutes in all (07:58:20 to 08:40:09).

The whole make, both levels, took 6,571 s and exited with status 0.

.. image:: images/eco1.png
   :width: 480

The respin's new wires (red) over the base's wiring, from 1260 to 1700 um in
x and 940 to 1480 um in y (``make eco_picture``): the unwrapper's spare
cluster and the nearby groups on the left and centre, the register file's
cluster at the top right.

Verdict
-------

From ``build/signoff/adelaide_ibp_eco`` of the run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  slack        57 of 57 items passed, 287 s
    PASS  crossings    11 of 11 items passed, 321 s
    PASS  frozen       6 of 6 items passed, 332 s
    PASS  coverage     3 of 3 items passed, 399 s
    PASS  routing      6 of 6 items passed, 522 s
    PASS  gatesim      24 of 24 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 767 s
    PASS  lvs          12 of 12 items passed, 882 s
    PASS  drc          3 of 3 items passed, 2497 s
            note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS adelaide_ibp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check against ``build/adelaide_ibp/12_final.def`` found 0 changes
in placement, base layers, clock tree, pins, pin order and outline, and the
goals ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` are 0. It counts 78 nets rerouted, where the ECO stage destroyed and routed
72 nets again; the other six keep their pins and have other wires in the
respin's DEF (``_21104_``, ``_25068_``, ``net3637``,
``scan_q_spare_g145_apb_flop_0``, ``u_apb.reg_phase_origin[11]``,
``u_cdc.cfg_window[3]``). The ECO did not destroy their wires; the
detailed router may rip up a neighbour while it repairs the 5 violations of
its first pass, which is the likely cause and was not traced further.

The ECO
-------

``flow/eco.tcl`` wrote ``build/adelaide_ibp_eco/reports/eco.rpt``, one line
for each spare cell that it used, with the function it now serves. In
short:

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - clock
   * - ``hold``, the hysteresis flop
     - ``spare_unwrap_clk_flop_5``, on the unwrapper's gated clock
     - ``clk`` (gated)
   * - hold's next state and the pass select (``pass_inverse``,
       ``first_inverse``, ``hold_next``, ``pass_held``)
     - two inverters, a mux and an a21oi of group 145
     - logic
   * - cycle-jump test, outside -1 to +1 (``jump_*``, ``slip``,
       ``slip_event``, ``moving_n``)
     - 11 gates of groups 139, 144, 145 and 153
     - logic
   * - slip request and its four-phase handshake (``slip_pending``,
       ``slip_request``, ``slip_ack_1``, ``slip_ack`` and 5 gates)
     - 4 flops of groups 139 and 145, gates of 139 and 146
     - ``clk``
   * - slip synchronizer, seen, flag and write-one-to-clear
       (``slip_sync_1``, ``slip_sync``, ``slip_seen``, ``slip_flag`` and 6
       gates)
     - the register file cluster's 4 ``apb_pclk`` flops and 6 gates
     - ``apb_pclk``
   * - ``STATUS`` bit 10 into the read data (``flag_select_n``,
       ``flag_read``, ``read_value_n``)
     - 3 gates of group 155
     - logic

Three existing loads were moved to new drivers: ``u_unwrap.loop_pass`` D to
the held pass, four loads of the old pass select to ``pass_held``, and one
input of the read multiplexer to ``read_value_n``. The router reported 5
violations (2 Metal2 spacing, 3 shorts) after its first pass over the 72
nets and 0 at the end; ``reports/eco_route_drc.rpt`` is empty. The wire
length grew from 2,448,613 um to 2,455,675 um and the vias from 387,920 to
388,148 (sign-off figures).

Spares
------

``make eco_spare_list`` (``checks/spare_list.tcl``) lists every spare cell of
the respin with instance, cell, domain, clock, place, state and the function
of those in use (``build/adelaide_ibp_eco/reports/spare_list.rpt``, 2,034
rows); ``make spare_list`` gives the base's, with none used. The summary::

    kind          all   used   left   left near the unwrapper   left near the register file (within 300 um)
    nand2          366      8    358                        18                           12
    nor2           366     10    356                        16                           12
    inv            366      5    361                        17                           14
    mux2           186      5    181                        10                            7
    xor2           186      0    186                        12                            9
    a21oi          186      2    184                        10                            9
    flop_clk       366      5    361                        17                           12
    flop_apb_pclk    12      4      8                         2                            6
    spare cells used: 39

A further stepping has 1,995 spares left, among them 83 gates and 17
``clk`` flops within 300 um of the unwrapper and 63 gates, 12 ``clk`` and 6
``apb_pclk`` flops within 300 um of the register file.

Timing
------

The sign-off's figures of ``eco1`` against ``signoff5`` (sign-off Liberty,
sign-off SPEF):

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff5``
     - ``eco1``
   * - setup slack, ``func`` slow
     - +1.0251 ns
     - +1.0251 ns
   * - hold slack, fast
     - +0.0984 ns
     - +0.0984 ns
   * - setup slack, ``capture`` and ``shift`` slow
     - +21.4388 ns
     - +21.4382 ns
   * - timed endpoints, exceptions, endpoints covered
     - 41,002, 14, 5,480
     - 41,029, 14, 5,492
   * - synchronizer crossings (``u_apb.reg_run`` entry), all crossings
     - 25, 1,327
     - 27, 1,329
   * - power, IR drop
     - 50.530 mW, 2.245 mV
     - 50.534 mW, 2.245 mV
   * - coverage of lines, branches
     - 99.81 %, 98.44 %
     - 99.81 %, 98.47 %
   * - mutants, control mutants
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (survivors 96 and 98, as in the base)

The unwrapper's loop, from ``make path_report`` and ``make eco_path_report``
on the same run's netlists and sign-off SPEF, with the kit's Liberty
(``checks/path_report.tcl``; setup at slow in ``func``)::

    path                                   signoff5    eco1
    ch_pass to reference                   2.4403 ns   1.7519 ns   (39 cells, 5.45 ns)
    hold flop to reference                 none        1.9952 ns   (38 cells, 5.34 ns)
    reference to reference                 2.7176 ns   2.7126 ns
    hold flop to itself                    none        6.9092 ns

Change 1 puts the hysteresis's pass select ahead of the reference's adder,
which takes 0.69 ns of the loop's slack; the plan's 1.5 ns stays, with 0.25 ns
to spare. The worst ``func`` setup with the kit's Liberty is the same CORDIC
path in both (0.7711 ns), and the worst hold the same scan path (0.0781 ns).

Crossings
---------

The respin adds one crossing each way, both in the sign-off's
``synchroniser`` entry of ``signoff/adelaide_ibp_eco.toml``:

.. list-table::
   :header-rows: 1

   * - from (clock)
     - to (clock)
     - scheme
   * - ``slip_request`` = ``spare_g145_clk_flop_1`` (``clk``)
     - ``slip_sync_1`` = ``spare_regfile_apb_flop_2``, then ``slip_sync``
       (``apb_pclk``)
     - two-flop synchronizer of a four-phase request; the request stays high
       until its acknowledge returns
   * - ``slip_seen`` = ``spare_regfile_apb_flop_3`` (``apb_pclk``)
     - ``slip_ack_1`` = ``spare_g139_clk_flop_1``, then ``slip_ack``
       (``clk``)
     - two-flop synchronizer of the acknowledge

No scan chain ends on either first stage: the chains' last flops are
those of the base (``make eco_checks``, scan check). The crossings check
finds no crossing without an entry. The paths between the clocks are
bounded by the same lines of ``constraints/crossings.sdc`` as in the base.

Layer comparison
----------------

``make gds_compare`` (``checks/gds_compare.py``) compared the two GDS of the
run layer by layer (``build/adelaide_ibp_eco/reports/gds_compare.rpt``).
Rows with a change, and the layers below Metal1::

    layer     name                   class              base    respin   added removed      xor um2 status
    1/0       Activ.drawing          below Metal1    3390617   3390617       0       0        0.000 same
    5/0       GatPoly.drawing        below Metal1    2828644   2828644       0       0        0.000 same
    6/0       Cont.drawing           below Metal1    7492714   7492714       0       0        0.000 same
    8/0       Metal1.drawing         wiring          5040197   5040223       0       0        0.000 same
    10/0      Metal2.drawing         wiring          2880987   2881164     220     168      182.713 changed
    14/0      pSD.drawing            below Metal1     688361    688361       0       0        0.000 same
    16/0      DigiBnd.drawing        below Metal1     168576    168576       0       0        0.000 same
    19/0      Via1.drawing           wiring          1981438   1981464      54      28        1.995 changed
    25/0      SRAM.drawing           below Metal1     133056    133056       0       0        0.000 same
    29/0      Via2.drawing           wiring          1060613   1060690     172      95        9.363 changed
    30/0      Metal3.drawing         wiring          1104739   1104989     150      69      373.294 changed
    31/0      NWell.drawing          below Metal1     456047    456047       0       0        0.000 same
    49/0      Via3.drawing           wiring           536454    536522     103      35        4.982 changed
    50/0      Metal4.drawing         wiring           135680    135899     107      43     1088.012 changed
    63/0      TEXT.drawing           below Metal1          0         0       0       0        0.000 same
    66/0      Via4.drawing           wiring           240019    240076      85      28        4.079 changed
    67/0      Metal5.drawing         wiring            49687     49788      40      16     1034.819 changed
    189/4     prBoundary.boundary    below Metal1     167054    167054       0       0        0.000 same

    placements of cells drawn below Metal1 that differ: 0

    layers 33, wiring layers changed 8, layers below Metal1 changed 0: gds comparison passed

Metal1 holds 26 more shapes in the respin, each inside Metal1 that the base
already has (the landings of new Via1 cuts on cell pins), so its XOR is
empty. The pin, text and resistor datatypes of every metal and TopMetal1
are unchanged. The comparison fails on a bad input. After the recorded runs, ``make
gds_compare_fault`` on the same build moved one NAND2 by 0.48 um in a copy
of the respin's GDS (``checks/move_cell.py``) and ran the comparison on it,
which failed as the target expects (exit status 0 of the target)::

    1/0       Activ.drawing          below Metal1    3390617   3390617       2       2        1.786 FAIL
    5/0       GatPoly.drawing        below Metal1    2828644   2828644       2       2        1.298 FAIL
    6/0       Cont.drawing           below Metal1    7492714   7492714      15      15        0.518 FAIL
    14/0      pSD.drawing            below Metal1     688361    688361       0       1        0.626 FAIL
    placements of cells drawn below Metal1 that differ: 2
    layers 33, wiring layers changed 10, layers below Metal1 changed 4: gds comparison FAILED

The fault target is not part of ``make signoff``.

Hand-off views
--------------

After the recorded runs, ``make handoff`` and ``make eco_handoff`` wrote the
views of both revisions from the same build, each Liberty view in a session
of its own corner. The read-back of all three corners in one session
(``reports/handoff.rpt`` of each level)::

    adelaide_ibp      corner  lib bytes  spef bytes  snd_valid max  snd_valid min
                      slow       748319    73718820          2.785          2.638
                      typ        751892    73718813          1.798          1.680
                      fast       764017    73718808          1.222          1.147
                      abstract: 238 signal pins, 875536 bytes
    adelaide_ibp_eco  slow       748062    73799011          2.757          2.613
                      typ        751047    73799005          1.780          1.667
                      fast       764158    73798998          1.211          1.138
                      abstract: 238 signal pins, 873756 bytes

Both abstracts carry 129 ``ANTENNAGATEAREA`` and 109 ``ANTENNADIFFAREA`` entries, one for each signal input and output. The
clock-to-output of ``snd_valid`` is 28 ps lower at slow in the respin's
view, and that port's slack in the path report 75 ps higher. Its flop's
output net ``net8655`` has the same wires in both DEFs (the 78 nets whose
wires differ were listed from the two DEFs: 72 with new connections, and
six with the same pins), but the sign-off's extraction gives it 99.2 fF in
the respin against 104.7 fF in the base. The cause was not traced; coupling
to wires that the ECO moved is the likely one and was not checked.

The respin's own checks
-----------------------

From the run's log::

    Verdict: EQUIVALENT (exit 0)     (respin's final netlist against the patched RTL)
    clock check: passed              (clk 1.752 ns, skew 0.290 ns at slow)
    scan shift: 8 passed, 0 failed   (the same 8 chains as the base)
    reset check: 8 passed, 0 failed  (patched RTL and respin netlist)

Not judged here: DRC density rules (no fill), the inside of the SRAMs,
glitch power, and the respin corners listed as W5 and W6 in
``doc/design_review.rst``.
