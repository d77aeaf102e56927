Second layout: spares and buffered scan outputs
===============================================

Run ``route2``: ``make signoff``'s build steps (``make gds check clock_check
spare_check scan_check reset_check``) at commit 53d8e88, TAPS 2. Against
``signoff1`` it adds the spare stage after global placement, a floorplan that
reserves the spares' area, and a buffer on each scan output.

.. image:: images/route2.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff1`` layout
     - ``route2``
   * - placed cells (clock tree, other buffers)
     - 52,239 (955, 9,878)
     - 55,271 (1,090, 10,685)
   * - spare cells, share of placed cells
     - none
     - 2,045, 3.70 %
   * - core
     - 2310.2 x 1444.0 um
     - 2337.1 x 1465.0 um
   * - utilization after placement
     - 52.99 %
     - 53.15 %
   * - setup WNS slow, hold WNS fast (flow's extraction)
     - +0.827, +0.074 ns
     - +0.735, +0.064 ns
   * - ``clk`` insertion, skew at slow (5,974 sinks, SRAM pins included)
     - 1.516, 0.276 ns
     - 1.909, 0.304 ns
   * - ``apb_pclk`` insertion, skew at slow
     - 0.406, 0.018 ns
     - 0.502, 0.011 ns
   * - farthest core point from a spare
     - not measured
     - 143.6 um

The project's checks all passed on this layout::

    floorplan check: passed
    clock check: passed
    spare reach check: passed
    scan shift: 8 passed, 0 failed
    reset check: 8 passed, 0 failed      (RTL, and the routed netlist)

The chains hold 848 or 849 ``clk`` flops each and 307 ``apb_pclk`` flops.
The placed netlist was proved equal to the RTL (``make equiv``, scan held
off, both clocks, SRAMs at their pins). Insertion delay grew by 0.4 ns with
the spare flops, which join the tree as sinks; the unwrapper cluster's flops
hang on the unwrapper's gated clock.
