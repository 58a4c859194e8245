Top sign-off, first whole run
=============================

The first whole ``signoff run signoff/polecat_mtp.toml`` ran on the routed block with the eight routed tiles of ``tile_signoff_1`` as macros.
It ended SIGNOFF FAIL on four checks, none of them in timing or layout.

.. code-block:: text

   PASS  bench        15 of 15
   PASS  coverage     3 of 3
   PASS  mutants      2 of 2
   PASS  gatesim      22 of 22
   FAIL  structure    5 of 6
          unread_input 168 unread inputs not listed under [[allow]] what = "unread_input": seg_data[107], ...
   PASS  crossings    7 of 7
   PASS  routing      6 of 6
   PASS  ir           2 of 2
   PASS  drc          3 of 3
   PASS  lvs          7 of 7
   PASS  slack        42 of 42
   PASS  clocks       16 of 16
   FAIL  levels       0 of 1
          polecat_tile no run of its own has judged this GDS
   FAIL  goals        1 of 2
          bench_event_interval_cycles 25 (at most 21)
   ERROR record       0 of 1
          run runs/signoff.csv has no row for polecat_mtp

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 358.88 um square
   * - setup and hold slack
     - +68.1 ps (SS), +10.9 ps
   * - clock latency and skew of the top's own registers
     - 271 ps, 32 ps
   * - port registers against their mean arrival
     - 8.1 ps at most (limit 46.3 ps)
   * - IR drop, VDD and VSS
     - 1.14%, 0.73% (limit 2.0%) at 7.05 mW of top power and 8.12 mW a tile
   * - mutants
     - 30 of 30, and 19 of 20 in control logic

Causes and fixes:

* The unread inputs are the reserved bits 63:43 of each sector's segment word, which the ingress does not register. They are now listed under ``[[allow]]`` with that reason.
* ``levels`` needs the tile's own run on the same GDS to end PASS or OPEN; the tile had been streamed again after its run.
* The event interval is the open goal of the sizing decision (``sizing.rst``).
* ``record`` needs a ``--record`` run whose figures are committed.

The IR figures of this run rest on the workload's average power over the whole run, most of which is register set-up; ``power_window.rst`` gives the figures over the traffic alone.

Flat timing of the whole block (``make flat-timing-top``: both levels' netlists, the tiles' SPEF read with ``-path`` for each instance) gave a setup slack of +32.5 ps at SS in functional mode, on the curvature product inside every tile, and no failing endpoint in either mode at SS or FF.
The clock reaches the eight tile pins 170.0 ps after the block pin, within 0.2 ps of each other, and the tiles' registers at about 311 ps, against the 595 ps limit.
