Placement at TAPS 2
===================

``make place check image`` on the RTL at TAPS 2, to detailed placement with
scan flops swapped in and the eight chains stitched. Clocks are ideal.

.. image:: images/place_taps2.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (buffers and inverters)
     - 50,252 (9,042)
   * - cell area, macro area, core area (um2)
     - 780,455; 993,088; 3,335,894
   * - core
     - 2310.2 x 1444.0 um
   * - utilization
     - 53.17 %
   * - setup WNS, TNS (``func``, slow)
     - +0.798 ns, 0
   * - worst path into the unwrapper reference
     - +2.152 ns (from the descriptor queue's pop pointer)
   * - scan chains
     - 7 on ``clk`` (about 796 flops each), 1 on ``apb_pclk`` (295 flops)

The worst ``clk`` path is the interpolator's tap sum, from the tap window
register through a 16-bit product sum to the rounding register::

    Startpoint: u_interp.window[53]$_DFFE_PP_
    Endpoint: u_interp.low_i[47]$_DFF_P_
      7.090   data arrival time
      7.888   data required time
      0.798   slack (MET)

The recovery paths from the core reset synchronizer to the configuration
shadow have 4.49 ns, the bounded crossings 5.76 ns and APB 5.34 ns. The
floorplan check passed on this database. Hold is not judged before the
clock tree; with ideal clocks the write data into the delay-line SRAMs
misses hold by about 0.3 ns, which the tree stage must repair.
