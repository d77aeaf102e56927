Speed grade: the respin's layout timed at 7.400 ns
==================================================

Run ``fast1`` times the respin's signed-off layout (release 1.3, the
routed netlist of ``eco5`` with the parasitics that its sign-off extracted)
at the grade's period before any change to its RTL. ``make fast_baseline``
reads the netlist with the grade's constraints, in which only the period of
``clk`` in func differs (``constraints/fast/func.sdc``, 7.400 ns), and
times every mode at each corner in a process of its own, setup and hold.
It lists each failing endpoint by path group (start and end register, a
CORDIC register by its bank) and, for the groups named below, the worst
path whether it fails or not. The run took 9 s on 4 threads.

Only setup in func at the slow corner fails: 251 endpoints. Hold in every
mode, the typical and fast corners, and both test modes pass.

Failing endpoints by unit
-------------------------

Bank k of ``u_cordic`` holds x, y and z after rotation stage k-1, each stage
running two iterations, so bank 2 is written by the second stage.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - unit of the endpoint
     - endpoints
     - worst slack (ns)
   * - ``u_cordic bank 2``
     - 8
     - -0.339
   * - ``u_cordic bank 6``
     - 7
     - -0.255
   * - ``u_coherence``
     - 10
     - -0.231
   * - ``u_unwrap``
     - 24
     - -0.228
   * - ``u_cordic bank 3``
     - 11
     - -0.223
   * - ``u_cordic bank 4``
     - 9
     - -0.213
   * - ``u_interp``
     - 16
     - -0.213
   * - ``u_xmul``
     - 14
     - -0.209
   * - ``u_cordic bank 7``
     - 2
     - -0.208
   * - ``u_bilinear``
     - 13
     - -0.204
   * - ``u_window``
     - 4
     - -0.199
   * - ``u_cordic bank 1``
     - 7
     - -0.188
   * - ``u_ray_index``
     - 8
     - -0.173
   * - ``u_reader`` (2P 512x32 reads)
     - 116
     - -0.114
   * - ``u_cordic bank 5``
     - 1
     - -0.081
   * - ``u_reader``
     - 1
     - -0.022

Named groups at the slow corner
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 14 14

   * - group
     - failing endpoints
     - worst slack (ns)
   * - 2P 512x32 read
     - 116
     - -0.114
   * - into 2P 512x32 address
     - 0
     - +4.424
   * - into 2P 512x32 enable
     - 0
     - +1.125
   * - into 2P 512x32 data
     - 0
     - +5.779
   * - 2P 256x32 read
     - 0
     - +1.261
   * - into 2P 256x32 address
     - 0
     - +2.746
   * - into 2P 256x32 enable
     - 0
     - +1.792
   * - into 2P 256x32 data
     - 0
     - +5.516
   * - 1P 256x32 read
     - 0
     - +1.423
   * - into 1P 256x32 address
     - 0
     - +5.578
   * - into 1P 256x32 enable
     - 0
     - +1.665
   * - into 1P 256x32 data
     - 0
     - +4.117
   * - stall enable into 2P 512x32 MEN and REN
     - 0
     - +1.125
   * - CORDIC stage 0
     - 0
     - +1.659
   * - CORDIC stage 1
     - 7
     - -0.188
   * - CORDIC stage 2
     - 8
     - -0.339
   * - CORDIC stage 3
     - 11
     - -0.223
   * - CORDIC stage 4
     - 9
     - -0.213
   * - CORDIC stage 5
     - 1
     - -0.081
   * - CORDIC stage 6
     - 7
     - -0.255
   * - CORDIC stage 7
     - 2
     - -0.208
   * - CORDIC stage 8
     - 0
     - +0.188
   * - coherence
     - 10
     - -0.231
   * - port sample inputs
     - 0
     - +0.394
   * - port sample outputs
     - 0
     - +0.165
   * - port sounding inputs
     - 0
     - +0.802
   * - port sounding outputs
     - 0
     - +2.302
   * - port APB inputs
     - 0
     - +5.390
   * - port APB outputs
     - 0
     - +8.579
   * - unwrapper loop reference to reference
     - 0
     - +1.603
   * - unwrapper loop ch_pass to reference
     - 0
     - +0.642

What the grade changes
----------------------

Every two-iteration CORDIC stage but the last (banks 1 to 7) and the
coherence unit's threshold test fail by up to 0.34 ns, so those become
pipeline stages ahead of the unwrapper (``fast/rtl.patch``). The 2P 512x32
reads into the reader miss by 0.114 ns on all four macros, which the
grade's clock tree answers with early leaves for the macros' clock pins.
Their address, data and enable inputs keep 1.1 ns or more, the stall enable
from ``u_emit.advance`` included (1.125 ns), which leaves room for an early
schedule of 0.30 ns and more. The 2P 256x32 and 1P 256x32 reads keep 1.26
and 1.42 ns. The ports pass, with ``smp_ready`` at +0.165 ns, which limits
how late the stream port registers' clock may come. The unwrapper loop keeps
+0.642 ns from ``ch_pass`` to the reference, under the grade's reserve of
0.7 ns, and ``make fast_path_report`` was seen to fail on this layout for
that reason.

The units behind the unwrapper (``u_ray_index``, ``u_bilinear``) and the
other units ahead of it (``u_interp``, ``u_xmul``, ``u_window``,
``u_unwrap``'s own paths) fail by 0.2 ns or less. They get no RTL change:
the respin's netlist was synthesized for 8.51 ns, and synthesis and repair
at 7.400 ns are expected to close them, which the grade's layout runs show.

Not covered here: the check cannot fail on a wrong grouping, only on a
missing input (it was seen to fail on a missing parasitics file).
