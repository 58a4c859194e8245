Release 1.4
===========

Release 1.4 is commit ``505d121``.
It builds the tile anew from its RTL, with clock gates added where the tile's power split of release 1.3 found registers that hold (``tile_power.rst``), and lays out the top anew on the new tiles, with its scan chains stitched by place and clock leaf and the column's clock delay chosen in steps under 1 ps (``block_skew.rst``).
``make`` builds both levels from this commit's RTL and flow alone; release 1.3 is rebuilt from ``b1f7481`` only for the routed designs where ``frozen`` starts and for the streams that the masks are compared with.

The release run started from a fresh clone of ``505d121`` in ``/work/rel14``, with ``build/`` a link to an empty folder and an empty HOME, on four threads, at 13:30 UTC:

.. code-block:: text

   make THREADS=4                                  (make release-1-3 beside it, in the background)
   make THREADS=4 -j2 handoff
   make THREADS=4 signoff SIGNOFF_STEP_ARGS=--release
   make THREADS=4 masks                            (in the background from here)
   make THREADS=4 images-tile images-top
   make THREADS=4 tile-split
   make THREADS=4 top-split TOP_POWER_TSV=build/signoff/polecat_mtp/power/instances.tsv
   make THREADS=4 integration-tables RUN="release 1.4, 505d121"

``make signoff`` ran the sign-off command once at each level with ``--release``, so each level's verdict below is its release verdict.
The figures that the ``record`` check compares with, in ``runs/signoff.csv``, were written by ``--record`` runs of both levels on scratch build s7, whose tree is this commit's but for documents and that file (commit message of ``505d121``); both of those runs ended SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``make``, both levels from synthesis to GDS with every view and report
     - passed; the tile's ECO stage ``444 instances added, 0 resized``, the top's ``594 instances added, 9 resized, 0 removed, 1348 nets rerouted``, ``0 markers`` at both
     - 233
   * - ``make release-1-3``, beside it
     - passed, ``release 1.3: rebuilt from b1f7481, streams as released``
     - ended before the next step started
   * - ``make -j2 handoff``
     - passed, ``constraint check: passes`` at both levels, ``model check: passes, allowance 10.0 ps for an optimistic model``
     - 606
   * - ``make signoff SIGNOFF_STEP_ARGS=--release``
     - passed, every step: sign-off of the tile (944 s) and of the top (1,552 s), the floorplan checks, ``lef-pins``, the cell reports, flat timing, the shift endpoint checks of both levels, the IR sum, the reset check and the scan shift through the tile's 4 chains and the block's 34
     - 2,615
   * - ``make masks``
     - the tile: passed, 20 layers differ; the block: stopped by hand without a result after 77 minutes (14:58 to 16:15 UTC), so the step did not pass in the run. Run again after the release on the same build with the comparison of ``b631ffc`` (Masks): passed, 20 layers differ at the tile and 22 at the block
     - about 1,600 for the tile; 922 for both levels after the release
   * - ``make images-tile images-top`` and ``make tile-split``
     - failed at first on a stamp file that the background ``make masks`` was writing at the same moment (``mv: cannot stat 'build/polecat_tile/stamps/synth.new'``); both ran again once ``masks`` had passed its prerequisites, in the same build, and passed. The run script, not the project, started two makes on one build folder.
     - 96
   * - ``make top-split``
     - passed
     - 13
   * - ``make integration-tables``
     - passed, ``integration tables: 6 tables in doc, pictures runs/polecat_tile_ir.png, runs/polecat_mtp_ir.png``; run by hand in the same build while ``make masks`` still ran, with the same command that the run script would have given after it
     - 14

Verdicts
--------

.. code-block:: text

   make signoff, SIGNOFF_STEP_ARGS=--release:
   SIGNOFF PASS polecat_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS polecat_mtp: 31 passed; not applicable: antenna, rebuilt, faults
   sign-off steps passed: all signoff-tile signoff-top check-tile check-top lef-pins reports-tile cells-top flat-timing-top shift-endpoints-tile shift-endpoints-top ir-sum reset-check scan-check-final-tile scan-check-top

``record`` passed at both levels: every figure lies within 2% of ``runs/signoff.csv`` as recorded from scratch build s7; the tile's report gave each of its figures equal to s7's.

``signoff/pending`` is empty, and the bench, in the lock, has no pending list.

Frozen
------

``frozen`` passed at both levels, from release 1.3's routed designs (``build/polecat_tile/release_1_3.def`` and ``build/polecat_mtp/release_1_3.def``, copied from the rebuild of ``b1f7481``), keeping ports, pin shapes, pin order and outline (4 of 4 items at each level).

The issue asked for ``logic`` kept as well, and that cannot hold for this release's build:

* The tile is synthesised anew from RTL that gained 20 clock gate instances (47 gate cells in the tile, 180 against 133). Against release 1.3's tile, whose netlist is release 1.1's synthesis, ``frozen`` with ``logic`` failed on 6,907 registers in scratch build s7 (``its logic differs from u_cand_gate.u_icg.GCLK on`` and the like).
* The top's chains are stitched anew by place and clock leaf, which the issue also asks, so every chained register's scan input comes from another register. ``logic`` failed on 4,441 changes at the top in s7 (``scan_out[11] (its cell or an input differs)`` and the like).

So ``logic`` is left out of ``keep`` at both levels, each configuration says why, and the function is shown by sign-off's ``equiv`` and ``rtl`` checks against the RTL, which passed at both levels.
``make lef-pins`` compares the hand-off abstracts with release 1.3's as well: the tile's abstract has the outline and the 217 pins of release 1.3's, and the block's the outline and its 853 pins.
Against release 1.3, ``frozen`` counted at the tile 1,717 cells added, 3,161 removed, 24,280 resized, 32,574 moved and 40,212 nets routed anew, and at the top 1,985, 3,288, 6,110, 21,243 and 27,625: both layouts are new.

Masks
-----

The tile's comparison with release 1.3's stream, whose rebuild came out as released, took 27 minutes in the run and lists 20 layers that differ, every base and routing layer that the tile draws, since every cell is placed and routed anew: Gate, GCut, Active, LIG, LISD, SDT, SLVT and LVT, and V0 to M6 (``doc/integration.rst``). Well, fin, the select layers, the boundary and the pin and label shapes are unchanged.

The block's comparison did not finish in the run. It confirmed each candidate difference on the flattened layout, and with every tile copy changed that meant flattening nearly the whole block on every layer; it was stopped at 16:15 UTC, after 77 minutes and 90 minutes of processor time, and ``make masks`` ended with exit 2.

After the release, commit ``368341b`` replaced that comparison with a flat XOR in tiles of 50 um on every thread (``scripts/mask_layers.py``), which reads the XOR's summary and fails on an error or on a line it cannot parse (``tests/test_mask_layers.py``). ``make masks`` of ``b631ffc``, whose flow and RTL are those of ``505d121``, then ran in the release run's own build, ``/work/rel14``, with every stage up to date, and passed in 922 s on four threads:

.. code-block:: text

   == build/polecat_tile
   layer 7/0 differs in 1331 shapes
   ...
   layer 98/0 differs in 2164 shapes
   20 layers differ
   == build/polecat_mtp
   layer 7/0 differs in 10823 shapes
   ...
   layer 60/0 differs in 66996 shapes
   layer 65/0 differs in 27145 shapes
   layer 70/0 differs in 13269 shapes
   layer 88/0 differs in 6105925 shapes
   layer 97/0 differs in 21687 shapes
   layer 98/0 differs in 19249 shapes
   22 layers differ

The tile's list is the one that the old comparison gave. The block's list is the tile's 20 layers and V6 and M7 of the top's own wires; well, fin, the select layers, V7 to M9, the boundary and the pin and label shapes are unchanged, so the block's mask set is new up to M7 (``doc/integration.rst``). The shape counts are those of the XOR in tiles, with pieces at tile edges merged, and are not the number of changed shapes.

Targets against release 1.3
---------------------------

Release 1.3's figures are its record's (``release_1_3.rst``, ``tile_power.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Release 1.3
     - Release 1.4
   * - tile power at the workload, TT, traffic window
     - at most 11.49 mW (recovery)
     - 12.774 mW
     - 10.534 mW
   * - block power at the workload, TT
     - at most 101.0 mW (recovery)
     - 110.98 mW
     - 92.82 mW
   * - cells added by the tile's layout flow, routed less synthesised function cells
     - at most 2,930 (recovery)
     - 4,399 (31,339 synthesised)
     - 2,810 (31,484 synthesised, 34,294 routed)
   * - top's own routed function cells
     - at most 22,000 (recovery)
     - 24,672
     - 23,369, missed
   * - hold buffers at the top, all stages
     - at most 935 (recovery)
     - 2,442
     - 1,263, missed
   * - top's own power at the workload, TT
     - at most 8.42 mW (recovery)
     - 8.79 mW
     - 8.55 mW, missed
   * - block skew, flat, SS, release build and two re-stitches
     - at most 20 ps in all three (recovery)
     - 15.6 ps (24.9 and 31.0 re-stitched)
     - 16.8 ps (16.2 and 31.8 re-stitched, scratch builds w8 and w12), missed in one
   * - tile-pin insertion spread, flat, SS
     - at most 5 ps (recovery)
     - 0.7 ps
     - 1.0 ps (0.9 and 0.8 re-stitched)
   * - tile setup and hold slack
     - 0 ps or more
     - +30.5 ps (SS), +14.0 ps (FF)
     - +29.5 ps, +10.4 ps
   * - top setup and hold slack, tiles as models
     - 0 ps or more
     - +54.1 ps, +15.6 ps
     - +16.3 ps, +16.5 ps
   * - flat setup and hold slack
     - 0 ps or more
     - +22.7 ps, +15.0 ps
     - +22.1 ps, +16.1 ps
   * - insertion from the block pin, SS, TT, FF
     - 595 ps
     - 297.2, 232.5, 200.2 ps
     - 319.1, 247.0, 210.0 ps
   * - insertion from a tile pin, SS
     - 350 ps
     - 147.1 ps
     - 153.6 ps
   * - skew in a tile, flat, SS
     - 80 ps
     - 12.9 ps
     - 15.2 ps
   * - static IR drop, tile, VDD and VSS
     - 0.4%
     - 0.15%, 0.13%
     - 0.15%, 0.15%
   * - static IR drop, top, VDD and VSS
     - 2.0%
     - 1.51%, 1.28%
     - 1.56%, 1.06%
   * - IR drop sum at 1.25 times the power, VDD and VSS
     - 3%
     - 2.069%, 1.773%
     - 2.143%, 1.512%
   * - SLVT share of function cells, tile, top, block
     - 28%
     - 8.8%, 11.3%, 9.0%
     - 9.3%, 4.9%, 9.0%
   * - latency and event interval
     - 72 and 25 cycles
     - 72, 25
     - 72, 25
   * - scan chains on ``clk``, longest against the mean
     - within 5%
     - 1,832 against 1,831.8, release 1.2's chains
     - 1,841 against 1,841.0, new chains; the tile's 1,751 to 1,752
   * - spare cells
     - groups kept, with their reach
     - tile 364 left of 432 (68 used by the status bit); top 436
     - tile 432, all unused, 24 groups, farthest cell 11.4 um; top 436 in its 26 groups, checked at every stage
   * - mutants caught, all and control, tile and top
     - 85% and 70%
     - 29 of 30, 20 of 20; 30 of 30, 20 of 20
     - 28 of 30, 20 of 20; 30 of 30, 19 of 20
   * - coverage of lines and branches, tile and top
     - 90%
     - 100%, 99.4%; 99.8%, 98.8%
     - 100%, 99.4%; 99.8%, 98.8%

Where the figures moved:

* The tile's power fell by 2.240 mW, 1.768 mW of it in the registers, which the new clock gates stop on the cycles that they hold, and 0.420 mW in the clock network, whose leaves behind closed gates do not switch; the gates themselves draw 0.189 mW more (``tile_power.rst``). The block's power fell by 18.16 mW, eight times the tile's 2.240 mW and 0.24 mW of the top's own.
* The tile's added cells fell because hold repair takes one delay cell where it took several buffers, design and hold repair wait for the extracted wires, and the chains' hops stay within one clock leaf: 1,165 hold buffers against 2,732.
* The tile's setup slack fell by 1.0 ps and its hold slack by 3.6 ps against release 1.3; against the new base without gates the gating spent 8.2 ps of setup and 4.2 ps of hold (``tile_power.rst``, Slack spent).
* The top's hold buffers fell from 2,442 to 1,263, since the new chains put 276 hold buffers on ``SI`` pins against 1,380; the 705 on the segment inputs stay, as the 0 ps input delay stays.
* The top's function cells fell by 1,303, most of them the 1,179 hold buffers fewer.
* The top's own power fell by 0.24 mW: its registers draw 4.390 mW against 4.529 mW, its repair buffers 1.063 against 1.116 mW and its hold buffers 0.065 against 0.087 mW, while the clock network stays at 2.456 mW.
* The top's setup slack with the tiles as models fell from +54.1 to +16.3 ps: its worst path is the configuration bus's read path, on which sign-off's timing read -24.8 ps before the ECO change of ``flow/top_eco_change.tcl`` gave four of its buffers stronger cells. Flat setup is the tiles' engine path, as before.
* The insertion from the block pin rose by 22 ps at SS: the trunk to the tile pins now carries a BUFx4 in LVT as its fixed delay stage, which reaches the tile pins at 164.0 to 165.0 ps against 147.5 to 148.2 ps and leaves the column's chain about 40 ps to take, and the new tile's insertion from its pin is 153.6 ps against 147.1 ps.
* The skew in a tile rose from 12.9 to 15.2 ps with the tile's new tree, whose gates now hold 5,184 of the 6,909 registers; the block's skew rose from 15.6 to 16.8 ps with it.
* The top's SLVT share fell from 11.3% to 4.9% (1,139 SLVT cells of 23,369); which stages and repairs account for the difference was not counted.
* The top's VDD drop rose from 1.51% to 1.56%, at a port input buffer (``input3672``) at (262.1, 3.0 um), and VSS fell from 1.28% to 1.06%, inside ``u_tile_2``, with the tiles' lower power.
* Mutants and coverage: the tile's RTL changed, so the draws changed; the tile keeps one survivor of release 1.3's kind in ``rtl/chain_xbar.sv`` and gains one in the momentum lane, and the top's control survivor is now in ``rtl/seg_store.sv``. After the release each got a unit test at its module's ports that fails on the mutant (After the release).

Power split, before and after
-----------------------------

The tile's split is in ``tile_power.rst``: 12.774 mW in release 1.3 and 10.534 mW here, the registers 6.300 and 4.532 mW, the clock network 2.805 and 2.385 mW, the clock gates 0.155 and 0.344 mW, the logic 2.903 and 2.787 mW.

.. list-table:: Top's own power by class, TT, traffic window (mW)
   :header-rows: 1

   * - Class
     - Release 1.3
     - Release 1.4
   * - registers
     - 4.529
     - 4.390
   * - clock network
     - 2.459
     - 2.456
   * - repair buffers
     - 1.116
     - 1.063
   * - combinational logic
     - 0.336
     - 0.315
   * - hold buffers
     - 0.087
     - 0.065
   * - port buffers
     - 0.161
     - 0.161
   * - spare cells and scan repeaters
     - 0.103
     - 0.103
   * - total (leakage within it)
     - 8.789 (0.080)
     - 8.552 (0.037)

The top's added cells by cause (``make top-split`` of this run): timing-driven placement 2,096, design repair 1,963, hold buffers 1,263 (705 on segment inputs, 230 on the top's ``SI`` pins and 46 on spare flip-flops' ``SI``, 129 on the tile boundary and the rest in the top's logic), setup repair 862, port buffers 508, tie cells 169, the clock trees 172 and the column's delay chain 2, scan repeaters 136 and test signal buffers 6; 7,177 in all, against 8,481 in release 1.3.

Not run or not shown
--------------------

* Only the release build and two re-stitched scratch builds were timed for the block's skew; the re-stitches ran without the top's ECO change (``ECO_CHANGE_TOP=``), which names cells of the release layout and resizes data path buffers only.
* The block's mask comparison did not finish in the run; it passed after the release on the same build (Masks).
* The scan patterns of the new chains were not generated; the scan shift simulation of every chain passed.
* Glitch power is not counted, as before.

After the release
-----------------

The commits after ``505d121`` change no RTL, constraints or layout step, so every figure above stands for the release. They add:

* The mask comparison by XOR and its result on the release run's build (Masks), and a second whole run with it (below).
* Unit tests of ``chain_xbar``, ``momentum_unit`` and ``seg_store`` (``tb/unit/``), one for each mutant that survived sign-off's draws. Each passes on the RTL and fails on a copy of its module with the mutant, at the check that the mutant breaks, and both runs of each are CI steps:

  .. code-block:: text

     ERROR: ... chain xbar unit: chain sweep, engine 3, chain 21: chain_valid 1 with an empty slot, slot valid bits 000000000
     ERROR: ... momentum unit: reciprocal entry 1 bit 1: momentum 4087, expected 4086 (a 33, n 9, index 1, R 62601, K 8557), 8 cycles after the load
     ERROR: ... seg store unit: dropped crossing beside two closed banks: crossing 081 in processing: slot valid 1ff, expected 049

* A third attempt at the block's skew, a buffer at least every 50 um in the column's tree, in three scratch builds of ``505d121`` with ``block_skew_attempt3.patch``: 18.0, 16.3 and 16.0 ps at 4, 8 and 12 um. It is not in the release (``block_skew.rst``).
* A weakness found by running the locked bench in the project's four-state simulator (``make bench-four-state``): ``saturated`` fails there on the merge's unreset slots, while sign-off's two-state simulator passes it (README, known weaknesses). The target stays failing and is not a CI step.

A second whole run
~~~~~~~~~~~~~~~~~~

Commit ``a24567a``, whose RTL, constraints and layout steps are those of ``505d121``, was run again from a fresh clone in ``/work/rel14b``, with an empty ``build/`` and HOME, on four threads, from 19:11 to 20:42 UTC. The steps were those of the release run, with ``make masks`` in turn after ``make signoff`` instead of beside the later steps. Every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``make`` (``make release-1-3`` beside it)
     - passed; release 1.3 rebuilt with its streams as released
     - 308
   * - ``make -j2 handoff``
     - passed, started once ``release-1-3`` had ended
     - 807
   * - ``make signoff SIGNOFF_STEP_ARGS=--release``
     - passed, every step: sign-off of the tile (1,109 s) and of the top (1,907 s) and every own check
     - 3,150
   * - ``make masks``
     - passed, ``20 layers differ`` at the tile and ``22 layers differ`` at the block, both lists equal to those on the first run's build
     - 921
   * - ``make images-tile images-top``, ``make tile-split``, ``make top-split``, ``make integration-tables``
     - passed
     - 53

.. code-block:: text

   SIGNOFF PASS polecat_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS polecat_mtp: 31 passed; not applicable: antenna, rebuilt, faults

Both streams have the digests of the first run's (``ff185ff54ba31538`` for the tile and ``a161969ea5cba35c`` for the block, the first 16 hex digits of SHA-256). Each of the 97 figures of the tile's sign-off report and the 105 of the top's equals the first run's, except the RTL simulation's wall time. The pictures, the drop maps, both power splits and the integration tables came out equal too, apart from the run named in the tables' first line, so the committed ones stay as the first run wrote them.

