Sizing synthesis
================

The tile was synthesised at four, five and six engines from commit ``061db96`` (``make sizing-tile``), each from a copy of the package with the engine count changed.

.. list-table::
   :header-rows: 1

   * - Engines
     - Cells
     - Flip-flops
     - Cell area (um2)
     - SLVT
   * - 4
     - 31,339
     - 6,871
     - 4,866
     - 8.8%
   * - 5
     - 37,161
     - 7,677
     - 5,729
     - 10.1%
   * - 6
     - 42,881
     - 8,427
     - 6,550
     - 10.6%

Four engines come nearest the planned 26,000 cells, so ``NUM_ENGINES`` became 4 in commit ``7305cd2``.
The event interval is then 25 cycles, which misses the locked goal of 21 that was set for five engines.
The top's own logic, with the tiles as black boxes, synthesised to 16,127 cells against the planned 14,000.

Most of the excess is the fitting datapath: each engine and its momentum lane hold six 16 x 16 products, each split over two cycles, about 6,000 cells a lane.
