Clean sign-off at 1358e5e
=========================

Both levels were built and signed off from an empty ``build/`` in a fresh clone at commit ``1358e5e``, with ``make THREADS=4 signoff``.
Every layout stage ran on four threads and each sign-off command on eight (``-j 8 --record``).
The whole run took 6,197 s, and every figure in the README's table comes from it.

.. code-block:: text

   SIGNOFF PASS polecat_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS polecat_mtp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   sign-off steps passed: all signoff-tile signoff-top check-tile check-top reports-tile cells-top flat-timing-top ir-sum reset-check scan-check-tile scan-check-top
   make signoff exit 0 after 6197 s

The figures that ``--record`` wrote to ``runs/signoff.csv`` equal the committed ones, so the file is unchanged.
The final DEFs of both levels are the same, byte for byte apart from the header, as those of the builds behind ``tile_signoff_2.rst`` and ``top_signoff_2.rst``.

A first clean run at ``5a190a6`` was made in a clone with no locked limits beside it, so its ``lock`` check read N/A.
Its tile run ended SIGNOFF PASS, and it was stopped during the top's run and replaced by this one.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``all``, both levels to GDS with their views
     - passed
     - 519
   * - ``signoff-tile``
     - SIGNOFF PASS
     - 1,742
   * - ``signoff-top``
     - SIGNOFF PASS
     - 3,803
   * - ``check-tile``, ``check-top`` (floorplan, macros, supplies)
     - passed, ``6076 checks, 0 failed`` at the top
     - 1, 4
   * - ``reports-tile``, ``cells-top``
     - passed
     - 5, 8
   * - ``flat-timing-top``, both modes at SS and FF
     - passed
     - 89
   * - ``ir-sum``
     - passed
     - 0
   * - ``reset-check``
     - passed
     - 1
   * - ``scan-check-tile``, ``scan-check-top`` (4 and 34 chains)
     - passed
     - 4, 21

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Tile
     - Top
   * - ``lock``
     - PASS, 2 of 2
     - PASS, 2 of 2
   * - ``design``
     - PASS, 14 of 14
     - PASS, 14 of 14
   * - ``bench``
     - PASS, 14 of 14
     - PASS, 15 of 15
   * - ``coverage``
     - PASS, 3 of 3
     - PASS, 3 of 3
   * - ``mutants``
     - PASS, 2 of 2
     - PASS, 2 of 2
   * - ``gatesim``
     - PASS, 22 of 22
     - PASS, 22 of 22
   * - ``size``
     - PASS, 2 of 2
     - PASS, 2 of 2
   * - ``equiv``
     - PASS, 5 of 5
     - PASS, 6 of 6
   * - ``rtl``
     - PASS, 6 of 6
     - PASS, 7 of 7
   * - ``structure``
     - PASS, 7 of 7
     - PASS, 7 of 7
   * - ``crossings``
     - PASS, 2 of 2
     - PASS, 7 of 7
   * - ``frozen``
     - N/A
     - N/A
   * - ``placement``
     - PASS, 4 of 4
     - PASS, 4 of 4
   * - ``macros``
     - N/A
     - PASS, 7 of 7
   * - ``grid``
     - PASS, 7 of 7
     - PASS, 7 of 7
   * - ``routing``
     - PASS, 6 of 6
     - PASS, 6 of 6
   * - ``antenna``
     - N/A
     - N/A
   * - ``power``
     - PASS, 3 of 3
     - PASS, 4 of 4
   * - ``ir``
     - PASS, 2 of 2
     - PASS, 2 of 2
   * - ``drc``
     - PASS, 3 of 3
     - PASS, 3 of 3
   * - ``lvs``
     - PASS, 7 of 7
     - PASS, 7 of 7
   * - ``corners``
     - PASS, 11 of 11
     - PASS, 11 of 11
   * - ``parasitics``
     - PASS, 3 of 3
     - PASS, 3 of 3
   * - ``slack``
     - PASS, 30 of 30
     - PASS, 42 of 42
   * - ``clocks``
     - PASS, 10 of 10
     - PASS, 16 of 16
   * - ``electrical``
     - PASS, 13 of 13
     - PASS, 13 of 13
   * - ``sdc``
     - PASS, 20 of 20
     - PASS, 21 of 21
   * - ``constrained``
     - PASS, 19 of 19
     - PASS, 19 of 19
   * - ``exceptions``
     - PASS, 3 of 3
     - PASS, 3 of 3
   * - ``rebuilt``
     - N/A
     - N/A
   * - ``levels``
     - N/A
     - PASS, 1 of 1
   * - ``goals``
     - PASS, 2 of 2
     - PASS, 4 of 4
   * - ``faults``
     - N/A
     - N/A
   * - ``record``
     - N/A
     - N/A

The N/A items have these reasons in the reports: no ``[frozen]`` placement is declared, the kit has no antenna rules, no committed view is listed under ``[[rebuilt]]``, no ``[[fault]]`` is listed, and ``record`` writes its figures without comparing them.
The tile holds no macro and no hardened level below it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup slack, worst of SS, TT and FF, functional mode
     - +37.5 ps (SS)
     - +68.1 ps (SS), tiles as timing models
   * - hold slack, worst of SS, TT and FF
     - +12.5 ps (FF)
     - +10.9 ps (FF), tiles as timing models
   * - setup and hold slack of the whole block, flat
     -
     - +32.5 ps (SS), +11.5 ps (FF)
   * - clock insertion and skew, flat
     - 144 ps from the tile pin, 15 ps
     - 297 ps from the block pin, 41 ps
   * - power over the traffic window, TT
     - 12.42 mW
     - 108.6 mW, of which 99.4 mW in the tiles
   * - static IR drop
     - 0.16% VDD, 0.16% VSS
     - 1.50% VDD, 1.25% VSS
   * - IR drops of both levels added, at 1.25 times the power
     -
     - 2.08% VDD, 1.77% VSS
   * - cells after synthesis, placed cells
     - 31,339, 35,177
     - 16,194, 27,206
   * - SLVT share of the routed cells
     - 10.7%
     - 10.3% (block 10.7%)
   * - die
     - 115.884 x 77.220 um
     - 358.88 x 358.88 um
   * - mutants caught, draw and control
     - 28 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 99.4%
     - 99.8%, 98.8%
   * - router violations, DRC violations
     - 0, 0
     - 0, 0

The block holds 308,622 logic cells (27,206 in the top and 35,177 in each tile), 324,774 with taps and 2,206,145 instances with fill (``make cells-top``).
The specification's plan of about 222,000 placed instances assumed tiles of 26,000 and a top of 14,000 cells.

Worst paths
-----------

Flat timing reads both levels' routed netlists with each tile's parasitics under its instance.
The five worst setup paths at SS in functional mode are one path in five tiles:

.. code-block:: text

   u_fitter.g_engine[1].u_engine.curvature_term[2] -> u_fitter.g_engine[1].u_engine.bend_low[12]
   in u_tile_4, u_tile_2, u_tile_3, u_tile_0, u_tile_5: slack 32.5 ps, data 825.8 ps
   18 cells, 823.1 ps in cells and 2.6 ps in wires, largest stage the launching SDFHx4 (LVT) at 83.2 ps
   launch clock 286.3 ps, capture clock 243.1 ps

The path is the carry chain of the curvature product inside one engine, so cell delay dominates and the wires add almost nothing.
The launching flip-flop sits on a late leaf of the tile's tree, 43 ps after the capturing one, of which clock reconvergence pessimism removal gives back 34 ps.

The five worst hold paths at FF are the same in both modes, and each is a single scan stage from a flip-flop's output to the next one's scan input:

.. code-block:: text

   u_cand_merge.g_tile[4].g_place[1].slot[24] -> u_cand_merge.u_duplicate_filter.lower_lost[58]/SI
   in the top: slack 11.5 ps, data 41.7 ps, capture clock 28.5 ps after launch
   cand_data[25] -> u_rank.bank_chi2[7][0]/SI
   in u_tile_1, u_tile_4, u_tile_7, u_tile_5: slack 12.6 ps, data 39.5 ps, capture clock 24.4 ps after launch

The scan input's hold check is timed in both modes, since the flip-flop's hold arc on SI does not depend on the scan enable, and skew between the two leaves dominates each.

If more setup margin were needed, the curvature product's carry chain would first be moved to SLVT cells, since the tile's SLVT share is 10.7% against the limit of 28%, and then resized on the routed database as an ECO.
If more hold margin were needed, a delay cell would first be placed on the scan input of each of these stages, or the chain reordered so that the receiving flip-flop sits on an earlier leaf.

Stage times
-----------

Each synthesis and layout stage of the run, from ``build/stage_times.txt``.
The GDS stream-out, the pictures and the simulations are not listed.

.. list-table::
   :header-rows: 1

   * - Log
     - Time (s)
   * - ``polecat_tile/synth/synth.log``
     - 33
   * - ``polecat_tile/logs/floorplan.log``
     - 1
   * - ``polecat_tile/logs/scan_swap.log``
     - 2
   * - ``polecat_tile/logs/power_grid.log``
     - 1
   * - ``polecat_tile/logs/taps.log``
     - 1
   * - ``polecat_tile/logs/global_place.log``
     - 11
   * - ``polecat_tile/logs/scan_stitch.log``
     - 2
   * - ``polecat_tile/logs/detail_place.log``
     - 5
   * - ``polecat_tile/logs/clock_tree.log``
     - 19
   * - ``polecat_tile/logs/post_cts.log``
     - 26
   * - ``polecat_tile/logs/global_route.log``
     - 23
   * - ``polecat_tile/logs/detail_route.log``
     - 18
   * - ``polecat_tile/logs/finish.log``
     - 6
   * - ``polecat_tile/logs/views_ss.log``
     - 12
   * - ``polecat_tile/logs/views_tt.log``
     - 11
   * - ``polecat_tile/logs/views_ff.log``
     - 11
   * - ``polecat_tile/logs/route_timing_ss.log``
     - 3
   * - ``polecat_tile/logs/clock_ss.log``
     - 3
   * - ``polecat_tile/logs/route_timing_ff.log``
     - 3
   * - ``polecat_tile/logs/clock_ff.log``
     - 4
   * - ``polecat_tile/logs/cell_report.log``
     - 0
   * - ``polecat_tile/logs/check_floorplan.log``
     - 0
   * - ``polecat_mtp/synth/synth.log``
     - 20
   * - ``polecat_mtp/logs/floorplan.log``
     - 2
   * - ``polecat_mtp/logs/scan_swap.log``
     - 1
   * - ``polecat_mtp/logs/power_grid.log``
     - 2
   * - ``polecat_mtp/logs/global_place.log``
     - 15
   * - ``polecat_mtp/logs/scan_stitch.log``
     - 1
   * - ``polecat_mtp/logs/place.log``
     - 7
   * - ``polecat_mtp/logs/clock_tree.log``
     - 14
   * - ``polecat_mtp/logs/post_cts.log``
     - 38
   * - ``polecat_mtp/logs/global_route.log``
     - 28
   * - ``polecat_mtp/logs/detail_route.log``
     - 64
   * - ``polecat_mtp/logs/finish.log``
     - 6
   * - ``polecat_mtp/logs/views.log``
     - 6
   * - ``polecat_mtp/logs/timing_view_ss.log``
     - 6
   * - ``polecat_mtp/logs/timing_view_tt.log``
     - 6
   * - ``polecat_mtp/logs/timing_view_ff.log``
     - 6
   * - ``polecat_mtp/logs/check_floorplan.log``
     - 0
   * - ``polecat_mtp/logs/bump_sources.log``
     - 1
   * - ``polecat_mtp/logs/cell_report.log``
     - 1
   * - ``polecat_mtp/logs/flat_func_ss.log``
     - 21
   * - ``polecat_mtp/logs/flat_func_ff.log``
     - 21
   * - ``polecat_mtp/logs/flat_shift_ss.log``
     - 18
   * - ``polecat_mtp/logs/flat_shift_ff.log``
     - 20
   * - ``polecat_tile/logs/write_netlist.log``
     - 1
   * - ``polecat_tile/logs/scan_chains.log``
     - 1
   * - ``polecat_mtp/logs/write_netlist.log``
     - 3
   * - ``polecat_tile/logs/write_final_netlist.log``
     - 1
   * - ``polecat_tile/logs/final_scan_chains.log``
     - 1
   * - ``polecat_mtp/logs/scan_chains.log``
     - 1

Checks added for this run, each seen to fail
--------------------------------------------

Each check below was run once on a scratch bad input that was not committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failing line
   * - starting utilisation in the tile's floorplan
     - settings with the die 112.968 um wide
     - ``starting utilisation 58.50% is more than 1 point from 57%``
   * - block totals in the top's cell report
     - a tile report with the line ``cells_slvt x3763``
     - ``cell report: unread line 'cells_slvt x3763' in .../bad_cells.txt``
   * - path lines of flat timing
     - a point arrival read back as ``INF``
     - ``flat timing: the arrival at u_tile_4/_53932_/Y is not a number: 'INF'``

The four classes of bad input that stop the flow in CI are in ``ci_failure_classes.rst``.

Not run
-------

* The CI steps that ``make signoff`` leaves out: the model's unit tests, the regeneration of the test vectors, the equivalence of the placed tile with its RTL (``make equivalence-tile``) and the early sign-off of both levels. CI ran them in a fresh clone with an empty HOME at ``5a190a6`` (11 of 11 steps passed in 1,137 s) and again at ``49d874b`` (11 of 11 in 1,288 s).
* The sizing synthesis at four, five and six engines (``runs/sizing.rst``).
* Glitch power: the sign-off command's power check takes its activity from a simulation without cell delays.
* No antenna check, because the kit has no antenna rules.
