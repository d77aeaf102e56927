Speed grade: why the grade's tree is late, and a rebalanced tree
================================================================

Run ``fast4`` looks into the grade's clock tree, which is about 0.35 ns
later than the base's (runs ``fast2`` and ``fast3``), and tries one
well-founded change to it. The tree stage was rebuilt in scratch folders
from the committed grade's placement (``8_place.odb``, the same MD5 as in
the grade's folder), on 4 and 8 threads, and timed at the tree stage's
estimates; one try was taken to the routed database and judged by the
project's clock check. The change did not pass. Its code was an early form
of what run ``fast5`` commits (``flow/clock_balance.tcl``); the form of this
run is not in the repository.

Where the time goes
-------------------

A trace of each register's clock path at the tree stage (slow corner,
estimated wires) gives the arrival at each clock gate's input and in each
gated domain:

.. code-block:: text

   domain (gate)   registers   grade: gate in   registers       base: gate in   registers
   u_cordic            1639         0.982      1.898..1.941          0.711      1.636..1.695
   u_reader             282         1.146      2.022..2.090          0.710      1.646..1.701
   u_ray_table          532         1.021      1.917..1.947          0.719      1.649..1.703
   u_window             304         1.008      1.886..1.943          0.724      1.677..1.701
   u_unwrap             188         1.207      1.903..1.920          0.918      1.653..1.671
   ungated             1870            -       1.589..1.950             -       1.460..1.697

From a gate's input to its registers both trees take about 0.9 to 1.0 ns,
the gate included. The difference lies above the gates: the base's tree
reaches them two buffer levels below its root, the grade's three or four,
and many of the grade's branches carry buffers that drive a single clock
buffer a few microns away (the tree builder's padding). The reader's gate,
for instance, is reached through two such buffers of 0.10 and 0.16 ns and a
leaf net of 1,113 um, and the sounding registers' branch through three
(0.10, 0.10 and 0.13 ns). The tree builder pads against its own estimate of
the latest branch, and the timer then finds the padded branches the latest
of all.

The change tried
----------------

A scripted step after the tree was built, in five parts: (1) take out every
padding buffer (one that drives one buffer or clock gate within 60 um)
above the registers within 20 ps of the latest, round by round; (2) hang
the read macros on their early leaves as committed; (3) give the latest
branches larger buffers, one size at a time, kept only where the latest
arrival falls; (4) do the same above the sounding registers until they
are no later than the base's tree at the same stage less 20 ps; (5) put
buffers ahead of the earliest branches until the registers lie within
0.20 ns, where the sounding registers stay in time.

.. code-block:: text

   after part 1:  registers 1.585 to 1.844 ns at slow (21 buffers out), was 1.870 to 1.945
   part 3:        5 clock buffers made larger
   part 4:        stream snd: 66 port registers, 2 buffers out, 4 made larger, latest 1.575 ns, was 1.776, aim 1.620
   part 5:        35 buffers in, registers 1.535 to 1.828 ns, spread 0.293 (aim 0.200)

Taken through routing, the project's clock check on that layout read:

.. code-block:: text

   clk      slow   7012 sinks  insertion  1.838 ns  skew  0.312 ns
   clk      slow   6980 register sinks  spread  0.312 ns
   u_seg_lower_even.u_sram      slow  early by  0.040 ns against its 32 capture registers
   u_seg_lower_even.u_sram      slow  read path slack -0.168 ns
   stream port registers: 159 port and corner pairs, 0 later than in build/adelaide_ibp/reports/clock_ports.rpt, latest difference -0.013 ns
   FAIL stream port snd_data[63] has no register here, but has one in build/adelaide_ibp/reports/clock_ports.rpt

with setup WNS -0.206 ns at slow in the flow's report. The insertion fell
by 0.27 ns and the sounding registers came in time, but the read macros
lost their early edge (part 3 sped up the reader's branch after the early
leaves had been tapped from it), the spread grew to 0.31 ns because the
registers that share leaves with the sounding registers could not be
padded without making those late, and the port trace lost some registers
behind cells that the trace does not follow.

What follows from it
--------------------

A tree that meets both rules needs the read macros' leaves to be taken
after the branches are balanced, steps finer than one ``sg13g2_buf_2``
(about 0.08 ns) near the sounding registers, and a second balancing on
estimates closer to extraction than placement estimates. Run ``fast5``
measured that placement estimates of the clock lie 0.31 to 0.51 ns above
extraction, a range of 0.20 ns across the registers, and global routing
estimates within -0.06 to +0.02 ns of it, and takes all three steps.
