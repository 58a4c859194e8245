Tile sign-off, second whole run
===============================

The second whole ``signoff run signoff/polecat_tile.toml --record`` ran at commit ``f2d9d5a`` on the same routed tile as ``tile_signoff_1`` (its GDS is byte for byte the same), with the bench's boundary case and the power window.
It ended SIGNOFF PASS.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 1220 s
   PASS  coverage     3 of 3 items passed, 1211 s
   PASS  mutants      2 of 2 items passed, 1899 s
   PASS  gatesim      22 of 22 items passed, 1800 s
   PASS  routing      6 of 6 items passed, 1407 s
   PASS  power        3 of 3 items passed, 1553 s
   PASS  ir           2 of 2 items passed, 1752 s
   PASS  drc          3 of 3 items passed, 1696 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS polecat_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - mutants caught, all and control
     - 25 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - power of the workload
     - 8.12 mW (whole run)
     - 12.42 mW (traffic window)
   * - IR drop, worst rail
     - 0.163%
     - 0.164%
   * - setup slack SS, hold slack FF
     - +37.5 ps, +12.5 ps
     - +37.5 ps, +12.5 ps

The two mutants left are masked in the design: the ranking unit checks each chain's slot valid bits again, so a crossbar that takes an empty slot as valid cannot reach the pins, and an invalid chain's bubble terms always overflow, so a stuck sum-valid flag cannot pass one.
The figures written by ``--record`` are those in ``runs/signoff.csv``.
