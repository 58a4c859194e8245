Power over the traffic window
=============================

The first whole runs took the workload's power over the whole bench run.
Most of that run is register set-up over the 100 MHz register port (56 writes before the first crossing), so the average stood far below full occupancy and the IR drop rested on it.

The workload run now prints ``FIGURE traffic_start_ns`` and ``FIGURE traffic_end_ns`` around its 60 crossings, and both configurations take power between them (``[power] from_ns`` and ``to_ns``).
The tile's run over that window (``signoff run signoff/polecat_tile.toml --only power,ir``, commit ``adc57de``) gave:

.. code-block:: text

   PASS  power        3 of 3 items passed
           note: activity is counted from 5715 to 7199 ns of the run's 9555
   PASS  ir           2 of 2 items passed
   drop/VDD 0.16043 % (at most 0.4), 1.12 mV
   drop/VSS 0.16429 % (at most 0.4), 1.15 mV
   total 12.42 mW on the run test=workload, mode func, corner TT

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run
     - Traffic window
   * - tile power
     - 8.12 mW
     - 12.42 mW
   * - tile drop, VDD and VSS
     - 0.153%, 0.163%
     - 0.160%, 0.164%

The tile's drop hardly moves, because most of it comes from the clock tree and the sequential cells, which switch whatever the data.
The top draws each tile at 12.42 mW (``macro_mw``), since the tile's Liberty carries no power.
The activity comes from a zero-delay simulation, so glitch power is left out of both levels.
