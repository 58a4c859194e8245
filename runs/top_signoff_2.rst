Top sign-off, second whole run
==============================

The second whole ``signoff run signoff/polecat_mtp.toml --record`` ran at commit ``1c209c9`` on the top rebuilt from the committed scripts (``make gds-top``), with the tile of ``tile_signoff_2`` and the power taken over the traffic window.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 721 s
   PASS  mutants      2 of 2 items passed, 1971 s
   PASS  slack        42 of 42 items passed, 1116 s
   PASS  ir           2 of 2 items passed, 1909 s
   PASS  routing      6 of 6 items passed, 2313 s
   PASS  drc          3 of 3 items passed, 3603 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row polecat_mtp:levels: remove the row
           fail bench_event_interval_cycles: 25 (at most 21) [open: ...]
   SIGNOFF FAIL polecat_mtp (not signed off): 27 passed; failed: levels; open: goals

The tile's own run now passes, so ``levels`` judged the tile PASS, and the only failure was the pending row that had been kept for it; the row is removed.
With it gone the run's verdict is SIGNOFF OPEN, the event-interval goal being the one open item.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - power of the workload
     - 72.0 mW (whole run, tiles at 8.12 mW)
     - 108.6 mW (traffic window, tiles at 12.42 mW)
   * - IR drop, VDD and VSS (limit 2.0%)
     - 1.18%, 0.82%
     - 1.50%, 1.25%
   * - setup slack SS, hold slack FF
     - +68.1 ps, +10.9 ps
     - +68.1 ps, +10.9 ps
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

``make ir-sum`` adds the two levels' drops per rail at 1.25 times the workload's power: VDD 1.25 x (0.160% + 1.501%) = 2.08%, VSS 1.77%, against 3%.
The worst VDD drop sits at the south-west corner of the top's column, between the bumps; the worst VSS drop inside ``u_tile_2``.
The tiles' power at the top is the tile run's own figure (``macro_mw``), because the tile's Liberty carries no power, so the top's drop is an estimate in that part.
