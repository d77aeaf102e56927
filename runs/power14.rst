Release 1.4's grade: where the power and area are
==================================================

Run ``power14`` reads the sign-off runs of release 1.4 on the clean build of
commit f8551cc: ``fast8`` for the grade at 7.400 ns and ``signoff11`` for the
base at 8.510 ns. Power is the sign-off's power check at its workload, taken
from its per-instance table, and area is each cell's LEF size.
``make power_groups POWER_LEVEL=NAME`` (``checks/power_groups.py``) sorts the
instances of the routed netlist into groups. A logic cell counts to the unit
of the nearest register or macro that its output reaches. The script stops
when an instance of the netlist has no row in the power table. Given the
base's power table with the grade's netlist, it stopped with
``124514 netlist instances have no power row``. Nothing was simulated or
laid out for this record.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - group (mW)
     - base, 8.510 ns
     - base scaled to 7.400 ns
     - grade, 7.400 ns
     - grade over scaled base
   * - clock network (sign-off's ``clock_power_mw``)
     - 13.98
     - 16.08
     - 18.18
     - +2.10
   * - registers, spares included (``sequential_power_mw``)
     - 30.20
     - 34.73
     - 40.80
     - +6.07
   * - combinational
     - 2.33
     - 2.68
     - 2.40
     - -0.28
   * - macros
     - 4.43
     - 5.09
     - 4.69
     - -0.40
   * - total (``power_mw``)
     - 50.95
     - 58.59
     - 66.07
     - +7.48

The plan's 59 mW is the base's power scaled by the clock alone. The grade
lies 7.5 mW above it, and the registers and their clock carry all of it. The
registers draw 5.6 uW each at 7.400 ns, almost all of it internal power at
the clock pin, and the grade has 1,046 more of them than the base (6,914
against 5,868), which is 5.9 mW. Their clock tree has 206 more cells (1,244
against 1,038) and 2.1 mW more. Logic and macros draw less than the scaled
base, since the workload's sample rate does not follow the clock.

Area and registers by unit
--------------------------

Standard-cell area counts every cell but macros and fill, as the sign-off's
``cell_area_um2`` does (942,679 um2 in ``fast8``, 858,794 um2 in
``signoff11``). The units that the grade's RTL stages changed are the CORDIC
and the coherence test.

.. list-table::
   :header-rows: 1

   * - unit
     - base registers
     - base area (um2)
     - grade registers
     - grade area (um2)
   * - ``u_cordic``
     - 862
     - 111,332
     - 1,639
     - 155,255
   * - ``u_coherence``
     - 422
     - 81,848
     - 682
     - 105,496
   * - ``u_unwrap``
     - 524
     - 72,554
     - 525
     - 79,188
   * - ``u_interp``, ``u_bilinear``, ``u_xmul``, ``u_ray_index``
     - 1,610
     - 276,968
     - 1,610
     - 279,704
   * - ``u_reader``, ``u_ray_table``, ``u_ingest``, ``u_window``
     - 1,764
     - 162,252
     - 1,764
     - 163,016
   * - ``u_cdc``, ``u_apb``, ``u_emit``, resets, segment buffers, ports
     - 686
     - 73,523
     - 694
     - 76,390
   * - spares
     - 378
     - 42,176
     - 382
     - 42,829
   * - clock network
     - 
     - 19,808
     - 
     - 22,462
   * - ties and antenna diodes
     - 
     - 18,333
     - 
     - 18,338

The CORDIC's 16 one-iteration stages add 777 registers and 43,923 um2, and
the coherence test's second stage 260 registers and 23,648 um2. The grade's
unwrapper is the respin's, with its hysteresis and cycle-slip flag, and
6,634 um2 larger than the base's.

Clock cells and sizes
---------------------

.. code-block:: text

   clock network (fast8)
   balancing delay buffers  sg13g2_buf_2           2    0.01 mW
   clock gates              sg13g2_slgcp_1        10    0.07 mW
   read macros' leaves      sg13g2_buf_2           4    0.02 mW
   read macros' leaves      sg13g2_buf_8           8    0.18 mW
   tree buffers             sg13g2_buf_1           9    0.03 mW
   tree buffers             sg13g2_buf_16         53    2.25 mW
   tree buffers             sg13g2_buf_2          57    0.41 mW
   tree buffers             sg13g2_buf_4         779    9.21 mW
   tree buffers             sg13g2_buf_8         321    5.95 mW
   trunk                    sg13g2_buf_16          1    0.05 mW
   clock cells that drive one clock cell alone: 40

The balancing at global route left two delay buffers in the grade, 0.01 mW;
the tree's own delay buffers (clock cells that drive one clock cell alone,
the read macros' chains among them) are 40, against 28 in the base. Of the
grade's 47,447 logic cells, 46,011 are of drive strength 1 (424,688 um2),
1,272 of strength 2, 154 of strength 4 and 10 of strength 8 (13,744 um2
together), against 1,125 larger cells (11,257 um2) in the base. The
router's timing repair already sizes for area, so downsizing can win back
little of the grade's 84,000 um2 over the base. What the grade's power and
area need is fewer registers.
