Trial synthesis for TAPS
========================

The first synthesis of the whole block (``make synth`` with
``FLOW_PARAMETERS="TAPS=N"`` into ``build/taps/N``) counted the cells for each
interpolator size, and two of them were placed (``make place``).

.. list-table::
   :header-rows: 1

   * - TAPS
     - synthesized cells
     - buffers and inverters
     - registers
     - cell area (um2)
     - placed cells
   * - 2
     - 44,829
     - 5,576
     - 5,869
     - 658,821
     - 50,252
   * - 3
     - 48,136
     - 6,135
     - 6,085
     - 700,005
     - not placed
   * - 4
     - 50,876
     - 6,686
     - 6,231
     - 732,189
     - 56,528
   * - 5
     - 54,204
     - 7,244
     - 6,441
     - 771,711
     - not placed
   * - 6
     - 56,952
     - 7,498
     - 6,587
     - 804,274
     - not placed

Each step of TAPS adds two 16 by 16 multipliers (I and Q) and their
pipeline, about 3,000 cells. Even at two taps the block places at 50,252
cells against the planned 32,000. The units over their estimates are the
datapath multipliers of coherence, bilinear interpolation, ray index and
CORDIC, each written as the interface page's arithmetic demands, so nothing
was cut.

Decision: TAPS is 2, its lower limit, and the specification's planned size
is corrected to about 50,000 placed cells before the clock tree. The
locked ceiling of 64,000 cells stands.

The placement at TAPS 4 (``place-t4``) met timing with +0.909 ns of setup
slack before the clock tree, so timing did not decide the choice.
