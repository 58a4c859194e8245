Release 1.0
===========

Release 1.0 is commit ``1b00aa4``, as the release table ``releases.rst`` lists it; the repository carries no tag for it.
It was built in a fresh clone of the repository at that commit, with ``build/`` a link to an empty folder outside the checkout and HOME an empty temporary folder, on the machine's environment and nothing else.
The steps ran one after the other, as a new user would run them, with every layout stage on four threads and each sign-off command on eight.
The whole run took 5,310 s, from 23:13 UTC on 2026-12-21 to 00:42 UTC on 2026-12-22.

.. code-block:: text

   make THREADS=4
   make THREADS=4 handoff
   make THREADS=4 signoff
   signoff run signoff/polecat_tile.toml -j 8 --release --out build/signoff/release_polecat_tile
   signoff run signoff/polecat_mtp.toml -j 8 --release --out build/signoff/release_polecat_mtp
   make images-tile images-top
   make integration-tables RUN="release 1.0 build of commit 1b00aa4"

Two runs came before it.
One at ``ecd6b10`` was stopped in its hand-off step, so that the release would also hold the reset check at the minimum reset lengths (``76fc814``); its ``make`` step had passed, and its top's ECO stage reported the same figures as this run's.
One at ``76fc814`` passed every step up to both ``--release`` runs, with the same verdict lines, but its last step, ``make integration-tables``, stopped on its own cross-check: the top's VDD drop, which the sign-off report prints rounded to 10.3 mV, was compared with the worst node of the drop map (10.279 mV) to within 0.02 mV, less than the rounding.
Commit ``13a0b49`` compares it to half a unit of the printed digit, and a report edited to 10.4 mV still stops it.
The commits from ``76fc814`` to ``1b00aa4`` change that script, documents and ``runs/signoff.csv`` only, so this run built the same layouts: its final DEFs equal that run's apart from their headers, and every figure below is the same in both.

Verdicts
--------

.. code-block:: text

   make signoff (with --record):
   SIGNOFF PASS polecat_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS polecat_mtp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   sign-off steps passed: all signoff-tile signoff-top check-tile check-top reports-tile cells-top flat-timing-top ir-sum reset-check scan-check-tile scan-check-top

   --release:
   SIGNOFF PASS polecat_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS polecat_mtp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Under ``--release`` nothing was open at either level: no check failed, none was waived, and ``signoff/pending`` is empty.
The checks that read N/A have nothing to judge in this design:

* ``frozen``: the configuration freezes nothing, since no part of the layout is reused from an earlier run.
* ``macros`` (tile) and ``levels`` (tile): the tile holds no macro.
* ``antenna``: the kit has no antenna rules, so no antenna check was run at either level.
* ``rebuilt``: no view is listed for rebuilding.
* ``faults``: no project-specific fault is listed.
* ``record`` under ``make signoff``: that run writes the figures with ``--record`` rather than comparing them; under ``--release`` it compared them and passed (18 of 18 items at the tile, 19 of 19 at the top).

In the run at ``76fc814``, ``--record`` rewrote ten figures of ``runs/signoff.csv``, the first record since the ECO stage: setup and hold slack, cell area, power and wire length of both levels.
The file was committed as written (``0daae98``), and in this run ``--record`` left it unchanged, so the ``--release`` runs compared the build with the committed figures.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``make``: both levels from the RTL to GDS, with the ECO stage, the views and both floorplan checks
     - passed
     - 209
   * - ``make handoff``: the hand-off folder and the timing-model check
     - passed, ``model check: passes, allowance 10.0 ps for an optimistic model``
     - 68
   * - ``make signoff``: ``all``, then the sign-off command on each level with ``--record``, then the own checks
     - passed
     - 2,428
   * - of which ``signoff-tile``
     - SIGNOFF PASS
     - 838
   * - of which ``signoff-top``
     - SIGNOFF PASS
     - 1,572
   * - ``signoff run`` of the tile with ``--release``
     - SIGNOFF PASS
     - 817
   * - ``signoff run`` of the top with ``--release``
     - SIGNOFF PASS
     - 1,756
   * - ``make images-tile images-top``
     - passed
     - 18
   * - ``make integration-tables``
     - passed, ``6 tables in doc``
     - 14

The run at ``76fc814`` took 197, 64 and 2,368 s for the first three steps and 802 and 1,537 s for the ``--release`` runs.

The tables in ``doc/integration_tables_*.rst`` and the drop maps are those this run wrote; the drop maps are the same, byte for byte, as those committed from the run at ``76fc814``.
The pictures ``runs/polecat_tile_routed.png`` and ``runs/polecat_mtp_routed.png`` are the ``routed.png`` that ``make images-tile images-top`` wrote, reduced to 128 colours (``convert routed.png -colors 128 PNG8:...``); the ``routed.png`` of both runs are the same, byte for byte.

Own checks
----------

Each ran in ``make signoff``, after both sign-off runs, on the same build.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-tile``, ``check-top``: floorplan targets, macros, supplies
     - passed; the top ``6076 checks, 0 failed``
   * - ``reports-tile``, ``cells-top``: cells, SLVT share, utilisation
     - passed; SLVT 10.5% of the tile's 35,662 cells, 9.1% of the top's 28,974, 10.4% of the block's 314,270
   * - ``flat-timing-top``: both netlists with their extracted wires, functional and shift mode at SS and FF, functional at TT
     - passed; functional setup +29.9 ps (SS), hold +15.1 ps (FF); shift setup +5,528.9 ps (SS), hold +15.1 ps (FF); insertion from the block pin 328.6 ps, skew 18.4 ps over the block and at most 15.3 ps in a tile (SS)
   * - ``ir-sum``: both levels' drops added at 1.25 times the power
     - ``IR SUM PASS``; VDD 0.188% + 1.468%, x1.25 = 2.071%; VSS 0.164% + 1.250%, x1.25 = 1.768% (limit 3%)
   * - ``reset-check``: four-state RTL simulation from the unset state
     - ``RESET CHECK PASS`` twice: long resets, 501 ``clk`` and 46 ``reg_clk`` samples; minimum resets (4 and 2 edges), 419 and 38 samples; 0 unknown in both
   * - ``scan-check-tile``: shift through the routed tile's 4 chains
     - ``SCAN CHECK PASS``
   * - ``scan-check-top``: shift through the routed block's 34 chains
     - ``SCAN CHECK PASS``
   * - model check in ``make handoff``
     - passed; the block's model at most 4.5 ps optimistic, the tile's at most 1.4 ps in the top and 0.9 ps at its own boundary (``runs/liberty_check.rst``)

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup slack, SS, functional
     - +37.2 ps
     - +56.4 ps (tiles as timing models)
   * - hold slack, SS, TT, FF
     - +36.0, +22.9, +14.8 ps
     - +45.1, +27.2, +15.3 ps
   * - clock insertion (sign-off, SS), skew, slew
     - 138.3 ps, 13.7 ps, 33.9 ps
     - 317.3 ps, 27.4 ps, 27.3 ps
   * - power at the workload, TT
     - 12.44 mW (leakage 0.06 mW)
     - 108.9 mW, tiles at 12.42 mW each
   * - static IR drop, VDD and VSS
     - 0.188%, 0.164%
     - 1.468%, 1.250%
   * - cells after synthesis, routed
     - 31,339, 35,662
     - 16,194, 28,974
   * - utilisation of the core, routed
     - 68.4%
     - 93.5% with the tiles
   * - wire length, router violations, DRC
     - 155,185 um, 0, 0
     - 484,976 um, 0, 0
   * - latency and event interval in the bench
     - 72 cycles, 25 cycles
     - 72 cycles, 25 cycles
   * - lines and branches covered
     - 100%, 99.4%
     - 99.8%, 98.8%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20

Layout stages
-------------

``build/stage_times.txt`` gives each layout session's time in seconds.
Over the whole run the tile's sessions took 84 s, the top's 138 s with its flat timing, and the ten model-check sessions 14 s.
The longest were the top's detailed routing (19 s), post-tree repair (15 s) and global routing (11 s), and the tile's post-tree repair (10 s) and ECO stage (8 s); the top's ECO stage took 10 s.

What was not run
----------------

* No antenna check: the kit has no antenna rules.
* The flow's own LVS target: it fails as installed, and the sign-off command's ``lvs`` check stands for it (7 of 7 items at each level).
* The timing-model check compares SS setup and FF hold in functional mode only; no TT or shift-mode comparison was made.
* The reset check judges the outputs only, so it cannot show the margin in the minimum reset lengths.
* The ECO stage had nothing to do beyond hold repair and the scan trees' slew; its change-script input and its recovery from a router stop on untouched nets were not used in this run (``runs/eco_stage.rst``).
* No dynamic IR drop, package model or glitch power.
* CI is not part of the release run; it ran on its own at ``1b00aa4`` and passed 11 of 11 steps in 851 s.
