Spare cells and the respin trial
================================

The spare stage (``flow/spares.tcl``) runs between global placement and the
scan stitch. This run took the block through it to GDS, and then both
changes of the respin were mapped by hand onto the spare cells of the routed
database. No metal was changed.

Run
---

The command was ``make BUILD_DIR=build/scratch_spares/adelaide_ibp final gds
clock_check check spare_check equiv`` on the working tree of commit 8297742,
with ``SPARE_PITCH`` at 160 um, ``SPARE_SIDE_PITCH`` at 120 um and
``SPARE_APB_RADIUS`` at 200 um. Every stage and check passed, and the placed
netlist was proved equal to the RTL.

The stage placed 176 groups: 104 along the long sides of the ten macros, 70
on the grid, and the two clusters. A group holds two NAND2, two NOR2, two
inverters, a MUX2, an XOR2, an AOI21 and two ``clk`` scan flops
(``sg13g2_sdfrbpq_1``). The four groups within 200 um of the register file
also hold two ``apb_pclk`` flops. The unwrapper cluster holds 24 gates and six
flops on net ``_00523_``, the output of ``u_unwrap.u_clock_gate.u_cell``, and
the register file cluster holds 12 gates and four ``apb_pclk`` flops. A query
of the final database found all 1,968 spare cells of the stage still there,
every gate input and flop data input on a spare tie, every spare flop's
``SCE`` in the ``scan_en`` tree, and its ``RESET_B`` on the reset of its own
domain.

.. list-table::
   :header-rows: 1

   * - figure
     - without spares (``build/adelaide_ibp``)
     - with spares
   * - placed cells
     - 52,239
     - 54,963
   * - spare cells (share of placed cells)
     - none
     - 1,968 (3.58 %)
   * - tie cells of the spares
     - none
     - 534
   * - cell area (um2)
     - 807,288
     - 855,921
   * - utilization after detailed placement
     - 52.99 %
     - 54.55 %
   * - setup WNS, slow corner
     - +0.827 ns
     - +0.899 ns
   * - hold WNS, fast corner
     - +0.074 ns
     - +0.065 ns
   * - worst path into the unwrapper reference
     - +2.237 ns
     - +2.304 ns
   * - ``clk`` sinks, insertion and skew (slow)
     - 5,606, 1.516 ns, 0.276 ns
     - 5,960, 1.704 ns, 0.261 ns
   * - ``apb_pclk`` sinks, insertion and skew (slow)
     - 295, 0.406 ns, 0.018 ns
     - 307, 0.465 ns, 0.027 ns
   * - farthest core point from a spare cell
     - not measured
     - 143.4 um
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

The spare check on the final database::

    spare cells 1968 of 54963 placed cells, 3.58 %
    cluster unwrap: 24 gates, 6 flops on its clock
    cluster regfile: 12 gates, 4 flops on its clock
    core points 133807 on a 5 um grid, worst at (249.8, 163.8) um, 143.4 um from spare_g058_clk_flop_1
    spare reach check: passed

The farthest points lie over the centre line of the segment buffers, which
are 220 um tall. The nearest rows to that line are about 132 um away, so the
margin to 150 um cannot grow much by adding groups. The floorplan check
passed with the scan chains of 846 or 847 ``clk`` flops and one of 307
``apb_pclk`` flops, none ending on a synchronizer's first stage.

The check was seen to fail. From a copy of the final database the 60 spare
cells whose corner lies within x 900 to 1300 um and y 500 to 900 um were
deleted (``build/scratch_spares/bad/12_final_holes.odb``), and ``make
spare_check`` with ``SPARE_DESIGN`` set to that file failed::

    core points 133807 on a 5 um grid, worst at (1074.8, 728.8) um, 241.3 um from spare_g133_nand2_1
    FAIL: 2 groups miss a gate kind or a clk flop, such as g132 g133
    FAIL: 1437 core points lie farther than 150 um from a spare cell, the worst 241.3 um
    spare reach check: FAILED

It also failed on the database without spares, and when ``SPARE_REACH`` was
empty.

Respin logic as mapped
----------------------

For the unwrap hysteresis, a flop ``armed`` on the unwrapper's gated clock
records that the last valid sample failed. It takes
``ch_valid ? (~ch_first & ~ch_pass) : armed``, so it is cleared by the first
sample of every segment. The loop adders see
``ch_pass & (~armed | ch_first)`` in place of the pass bit, so the first pass
after a failing sample does not update the reference and the second one
does. The first sample of a segment, the sounding's pass bit and the scan
path keep the coherence pass as it is.

For the cycle-slip flag, a slip is ``uw_jump[5] ? ~&uw_jump[4:0] :
|uw_jump[4:1]``, that is a jump outside -1 to +1. A sticky core flop takes
``(uw_valid & slip) | (flag & ~clear)``, so a set in the cycle of a clear
wins. Two ``apb_pclk`` flops synchronize the flag, and STATUS bit 10 reads
it. A write of one to bit 10 toggles an ``apb_pclk`` flop, whose value two
core flops synchronize and a third delays, and the XOR of the last two is the
clear.

Nets tapped
-----------

.. list-table::
   :header-rows: 1

   * - signal
     - net in the routed netlist
     - driver
     - use
   * - pass bit into the loop select
     - ``_07870_`` (inverted pass, the trunk from the coherence stage)
     - ``_46869_`` behind ``u_coherence.ch_pass$_DFF_P_``
     - its loads ``_47154_/A``, ``_46986_/B`` and ``remap11792/A`` move to
       the gated pass
   * - coherence pass, as registered
     - ``u_coherence.ch_pass``
     - ``u_coherence.ch_pass$_DFF_P_/Q``
     - the scan input of ``u_coherence.lhs_3[30]$_DFF_P_`` moves here from
       ``net6483``
   * - pass into the output stage
     - ``net11122``
     - ``rebuffer11122``
     - ``u_unwrap.loop_pass$_DFF_P_/D`` moves to the raw pass
   * - valid beat
     - ``_07990_``
     - ``_46989_``
     - select of the ``armed`` update
   * - segment-start tag at the unwrapper
     - ``net3684`` (true), ``_07641_`` (inverted)
     - ``rebuffer3684``, ``_46640_``
     - clear of ``armed``, bypass of the gating
   * - cycle jump bits
     - ``u_unwrap.uw_jump[5]`` to ``u_unwrap.uw_jump[0]``
     - ``u_unwrap.uw_jump[i]$_DFF_P_``, near (1470, 1075) um
     - slip decode
   * - accepted sample
     - ``u_unwrap.uw_valid``
     - ``u_unwrap.uw_valid$_DFF_PP0_``
     - set of the flag
   * - STATUS read mux bit 10
     - ``_01334_``
     - ``_40333_``, read mux of bit 10
     - ``_40336_/A1`` (in front of ``u_apb.apb_prdata[10]``) moves to the
       spare output
   * - STATUS read select
     - ``net4775`` and ``net3539``
     - ``rebuffer4775``, ``rebuffer3539``
     - the pair that reads ``HEADER_ERR`` at ``_40318_``
   * - STATUS write-one decode
     - ``_39105_`` (low on a STATUS write)
     - ``_78104_``
     - shared with the clears of ``FRAME_ERR`` and ``HEADER_ERR``
   * - write data bit 10
     - ``net7734``
     - ``input7734``, buffer of ``apb_pwdata[10]``
     - toggle of the clear request

Spare cells used
----------------

Locations are the lower left corners in um. The added wire is the sum of
Manhattan distances from each new pin to the nearest pin already on its net,
with pins added in order.

.. list-table::
   :header-rows: 1

   * - change
     - spare cells
     - nets tapped
     - added wire
   * - unwrap hysteresis
     - ``spare_unwrap_clk_flop_0`` (1237.4, 1118.9) as ``armed``,
       ``spare_unwrap_inv_0`` (1259.5, 1134.0) for the raw pass,
       ``spare_unwrap_nor2_0`` (1253.8, 1137.8) and ``spare_unwrap_mux2_0``
       (1267.7, 1134.0) for its update, ``spare_unwrap_nand2_0`` (1243.2,
       1137.8) and ``spare_unwrap_nand2_1`` (1245.1, 1137.8) for the gated
       pass
     - ``_07870_``, ``u_coherence.ch_pass``, ``_07990_``, ``net3684``,
       ``_07641_``
     - about 930 um
   * - cycle-slip flag, core side
     - ``spare_unwrap_nor2_1`` to ``_3``, ``spare_unwrap_nand2_2`` and
       ``_3``, ``spare_unwrap_a21oi_0`` and ``_1`` (as NAND2, ``B1`` left
       tied) and ``spare_unwrap_mux2_1`` for the slip decode,
       ``spare_unwrap_a21oi_2`` and ``spare_unwrap_inv_1`` for the set,
       ``spare_unwrap_clk_flop_1`` as the flag with ``spare_unwrap_a21oi_3``
       and ``spare_unwrap_inv_3``, ``spare_unwrap_clk_flop_2`` to ``_4``,
       ``spare_unwrap_xor2_0`` and ``spare_unwrap_inv_2`` for the clear, all
       within x 1230 to 1276 and y 1118 to 1142
     - ``u_unwrap.uw_jump[5:0]``, ``u_unwrap.uw_valid``
     - about 3,460 um for both sides
   * - cycle-slip flag, APB side
     - ``spare_regfile_apb_flop_0`` (1567.7, 1198.3) and ``_1`` (1597.0,
       1194.5) as the synchronizer, ``spare_regfile_mux2_0``,
       ``spare_regfile_a21oi_0`` and ``spare_regfile_inv_0`` for the read,
       ``spare_regfile_apb_flop_2`` (1573.0, 1205.8) as the clear toggle with
       ``spare_regfile_inv_1``, ``spare_regfile_nor2_0`` and
       ``spare_regfile_xor2_0``, all within x 1567 to 1609 and y 1194 to 1212
     - ``_01334_``, ``net4775``, ``net3539``, ``_39105_``, ``net7734``
     -

Of the 3,460 um of the slip flag, about 1,820 um are the seven taps of the
jump and valid flops, 210 to 295 um from the unwrapper cluster, and 840 um
are the two crossings between the clusters. The group ``spare_g141`` at
(1479.9, 1125.8) stands 52 um from the jump flops and holds two
``apb_pclk`` flops, but its nine gates are too few for the decode alone.

The path from ``u_coherence.ch_pass`` into the reference register has
+2.644 ns at the slow corner today. The hysteresis adds two gates and a
detour of about 250 um to it, well inside the 1.5 ns kept for it, by
estimate only. The hysteresis uses six of the 30 cells of the unwrapper
cluster and the slip flag 18 more, which leaves one flop, two MUX2 and three
XOR2 there. The register file cluster keeps one flop and six gates.

Not done
--------

* No netlist or metal change was made, and the mapped logic was neither
  simulated nor timed.
* The two new crossings (flag to the APB synchronizer, clear toggle to the
  core synchronizer) need exceptions in ``constraints/crossings.sdc``.
* The core flops of the slip flag run on the unwrapper's gated clock, so a
  clear waits while the sounding output holds the pipeline.
* ``flow/README.rst`` does not describe the spare stage yet.
