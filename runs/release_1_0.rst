Release 1.0
===========

Release 1.0 is commit ``76fc814``, tagged ``v1.0``.
It was built in a fresh clone of the repository at that commit, with ``build/`` a link to an empty folder outside the checkout and HOME an empty temporary folder, on the machine's environment and nothing else.
The steps ran one after the other, as a new user would run them, with every layout stage on four threads and each sign-off command on eight.
The whole run took 4,987 s, from 21:41 to 23:05 UTC on 2026-12-21.

.. code-block:: text

   make THREADS=4
   make THREADS=4 handoff
   make THREADS=4 signoff
   signoff run signoff/polecat_tile.toml -j 8 --release --out build/signoff/release_polecat_tile
   signoff run signoff/polecat_mtp.toml -j 8 --release --out build/signoff/release_polecat_mtp
   make images-tile images-top
   make integration-tables RUN="release 1.0 build of commit 76fc814"

A first attempt at ``ecd6b10`` was stopped in its hand-off step and replaced by this one, so that the release also holds the reset check at the minimum reset lengths (``76fc814``).
Its ``make`` step had passed, and its top's ECO stage reported the same figures as this run's.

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

``--record`` rewrote ten figures of ``runs/signoff.csv``, the first record since the ECO stage: setup and hold slack, cell area, power and wire length of both levels.
The file is committed as written, and the ``--release`` runs compared the build with it.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``make``: both levels from the RTL to GDS, with the ECO stage, the views and both floorplan checks
     - passed
     - 197
   * - ``make handoff``: the hand-off folder and the timing-model check
     - passed, ``model check: passes, allowance 10.0 ps for an optimistic model``
     - 64
   * - ``make signoff``: ``all``, then the sign-off command on each level with ``--record``, then the own checks
     - passed
     - 2,368
   * - of which ``signoff-tile``
     - SIGNOFF PASS
     - 804
   * - of which ``signoff-top``
     - SIGNOFF PASS
     - 1,547
   * - ``signoff run`` of the tile with ``--release``
     - SIGNOFF PASS
     - 802
   * - ``signoff run`` of the top with ``--release``
     - SIGNOFF PASS
     - 1,537
   * - ``make images-tile images-top``
     - passed
     - 14
   * - ``make integration-tables``
     - FAILED: ``the worst node of voltage.csv drops 10.279 mV, the report 10.3 mV``
     - 5

The last step stopped on its own cross-check: the top's VDD drop, which the sign-off report prints rounded to 10.3 mV, was compared with the worst node of the drop map (10.279 mV) to within 0.02 mV, less than the rounding.
Commit ``13a0b49`` compares it to half a unit of the printed digit, and the same script, run at that commit on this build, wrote the tables and drop maps in ``doc/`` and ``runs/``; a report edited to 10.4 mV still stops it.
The step is the only one that did not pass at ``76fc814``, and it writes documents only.
The pictures ``runs/polecat_tile_routed.png`` and ``runs/polecat_mtp_routed.png`` are the ``routed.png`` that ``make images-tile images-top`` wrote in this run, reduced to 128 colours (``convert routed.png -colors 128 PNG8:...``).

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
Over the whole run the tile's sessions took 81 s, the top's 128 s with its flat timing, and the ten model-check sessions 16 s.
The longest were the top's detailed routing (17 s), post-tree repair (14 s) and global routing (10 s), and the tile's post-tree repair (10 s) and ECO stage (8 s); the top's ECO stage took 9 s.

What was not run
----------------

* No antenna check: the kit has no antenna rules.
* The flow's own LVS target: it fails as installed, and the sign-off command's ``lvs`` check stands for it (7 of 7 items at each level).
* The timing-model check compares SS setup and FF hold in functional mode only; no TT or shift-mode comparison was made.
* The reset check judges the outputs only, so it cannot show the margin in the minimum reset lengths.
* The ECO stage had nothing to do beyond hold repair and the scan trees' slew; its change-script input and its recovery from a router stop on untouched nets were not used in this run (``runs/eco_stage.rst``).
* No dynamic IR drop, package model or glitch power.
* CI is not part of the release run; it ran on its own at ``76fc814`` and passed 11 of 11 steps.
