Tile sign-off, first whole run
==============================

The first whole ``signoff run signoff/polecat_tile.toml`` ran on the routed four-engine tile built from commit ``c4e6053`` with the clock tree and routing scripts of commit ``1314af9``.
It judged every group, in both modes and at SS, TT and FF, and ended SIGNOFF FAIL on one check.

.. code-block:: text

   PASS  bench        12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  equiv        5 of 5 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +37.5 ps
   * - hold slack, func, FF
     - +12.5 ps
   * - clock latency and skew, SS
     - 138 ps, 14 ps
   * - clock slew at typical
     - 34 ps
   * - die
     - 115.884 x 77.220 um (aspect 1.50)
   * - placed cells and utilisation
     - 35,177 cells, 68.0% of the core
   * - router violations, DRC markers
     - 0, 0 (stock markers aside)
   * - power of the workload run, IR drop
     - 8.1 mW, 0.163% (1.14 mV)

The mutant draw over the tile's modules caught 25 of 30 (bar 26) and 20 of 20 in control logic.
The survivors are a sagitta bit into the curvature product, a slot-valid term of the crossbar, bit 0 of one reciprocal entry, bit 0 of the slope clamp's negative limit and the merge's sum-valid flag.
Each needs a stimulus that the vectors do not yet give, and the bench is being extended for them.

The power figure is low because the workload run spends most of its cycles on register set-up over the slow register port, before the 60 crossings.
The IR drop therefore rests on an average that understates full occupancy.
The fix is a power window over the traffic alone, which the bench has to mark with its own figures.
