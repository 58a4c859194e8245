Release 1.5
===========

Release 1.5 is commit ``2b32f3a``.
It repairs two faults of the top's logic, the register port's handling of a core reset and the merge's record slots at six engines, and makes the block's flat timing miss on a negative slack.
The tile is built from release 1.4's RTL and flow and comes out with release 1.4's stream; the top is synthesised and laid out anew on it.
``make`` builds both levels from this commit alone; release 1.3 is rebuilt from ``b1f7481`` only for the routed designs where ``frozen`` starts and for the streams that ``make masks`` compares with.

The release run started from a fresh clone of ``2b32f3a`` in ``/work/rel17``, with ``build/`` a link to an empty folder and an empty HOME, on four threads, at 08:27 UTC:

.. code-block:: text

   make THREADS=4                                  (make release-1-3 beside it, in the background)
   make THREADS=4 -j2 handoff
   make THREADS=4 signoff SIGNOFF_STEP_ARGS=--release
   make THREADS=4 masks
   make THREADS=4 images-tile images-top
   make THREADS=4 tile-split
   make THREADS=4 top-split

``make signoff`` ran the sign-off command once at each level with ``--release``, so each level's verdict below is its release verdict.
The figures that the ``record`` check compares with, in ``runs/signoff.csv``, were written by ``--record`` runs of both levels on build rec17 of ``615093d``, whose RTL, constraints and layout steps are this commit's; both ended SIGNOFF PASS, and ``2b32f3a`` adds only that file. A first ``--record`` run of the top there, started before the tile's own run in that build, failed ``levels`` and wrote a block power without the tiles (8.72 mW); its file was discarded and both levels were run again, the tile first.
Both streams of the release run have the digests of rec17's (the tile ``ff185ff54ba31538``, release 1.4's, and the block ``8b4691fb443a17eb``, the first 16 hex digits of SHA-256 with the time stamps cleared), and every figure of both sign-off reports equals rec17's but the RTL simulation's wall time.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``make``, both levels from synthesis to GDS with every view and report
     - passed; the top's ECO stage ``760 instances added, 2 resized, 0 removed, 1520 nets rerouted``, ``0 markers`` at both levels
     - 221
   * - ``make release-1-3``, beside it
     - passed, release 1.3 rebuilt with its streams as released
     - 478
   * - ``make -j2 handoff``
     - passed, ``constraint check: passes`` at both levels, ``model check: passes, allowance 10.0 ps for an optimistic model``
     - 678
   * - ``make signoff SIGNOFF_STEP_ARGS=--release``
     - passed, every step: sign-off of the tile (961 s) and of the top (1,976 s), the floorplan checks, ``lef-pins``, the cell reports, flat timing and its failing case, the shift endpoint checks of both levels, the IR sum, the reset check and the scan shift through the tile's 4 chains and the block's 34
     - 3,102
   * - ``make masks``
     - passed, ``20 layers differ`` at the tile and ``22 layers differ`` at the block, the lists of release 1.4's comparison with release 1.3
     - 954
   * - ``make images-tile images-top``, ``make tile-split``, ``make top-split``
     - passed; then ``make top-split`` with the top's power and ``make integration-tables RUN="release 1.5, 2b32f3a"`` in the same build, both passed
     - 35

Verdicts
--------

.. code-block:: text

   make signoff, SIGNOFF_STEP_ARGS=--release:
   SIGNOFF PASS polecat_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS polecat_mtp: 31 passed; not applicable: antenna, rebuilt, faults
   sign-off steps passed: all signoff-tile signoff-top check-tile check-top lef-pins reports-tile cells-top flat-timing-top flat-timing-case-top shift-endpoints-tile shift-endpoints-top ir-sum reset-check scan-check-final-tile scan-check-top

``record`` passed at both levels against the figures of rec17, ``frozen`` passed at both levels against release 1.3's routed designs (ports, pins, pin order and outline, 0 changes each), and ``levels`` passed at the top on the tile's own PASS.
``signoff/pending`` is empty, and the bench, in the lock, has no pending list.

The flat timing case in the run stopped as it must:

.. code-block:: text

   miss: setup slack -37.6 ps in func mode at slow, 2248 endpoints failing
   miss: hold slack -20.8 ps in func mode at slow, 5483 endpoints failing
   Error: flat_timing.tcl, 397 flat timing: 2 misses
   flat-timing-case-top: PASS, flat timing stops on both slacks

The IR sum:

.. code-block:: text

   tiles: 8 at 10.5338 mW each, the tile's own figure
   VDD: tile 0.150% + top 1.518%, x1.25 = 2.084% (limit 3.0%) ok
   VSS: tile 0.150% + top 1.060%, x1.25 = 1.512% (limit 3.0%) ok

Masks
-----

``make masks`` compares with release 1.3's streams, as in release 1.4, and lists the same layers: at the tile the 20 base and routing layers up to M6, at the block those and V6 and M7.
The tile's stream has release 1.4's digest, so its masks are release 1.4's.

For the chip team the block's comparison with release 1.4 matters more, and ``make`` has no target for it, since it would need release 1.4's streams in every build.
``505d121`` was built in a scratch clone (``/work/r14``), whose streams came out with release 1.4's digests (the tile ``ff185ff54ba31538``, the block ``a161969ea5cba35c``), and ``scripts/mask_layers.py`` compared its block with the block of build rec17, whose stream equals the release run's, on four threads:

.. code-block:: text

   layer 7/0 differs in 269 shapes
   layer 10/0 differs in 56148 shapes
   ...
   layer 65/0 differs in 26474 shapes
   layer 70/0 differs in 12903 shapes
   layer 88/0 differs in 500943 shapes
   layer 97/0 differs in 3714 shapes
   layer 98/0 differs in 1718 shapes
   22 layers differ

The 22 layers are every base layer and V0 to M7; the well, fin and select layers, V7 to M9, the boundary and the pin and label datatypes are unchanged. Since the tile's stream is release 1.4's, the changed shapes are the top's own cells and wires (``doc/integration.rst``).

Repairs
-------

Register port
~~~~~~~~~~~~~

A core reset just after a register access ran that access a second time.
``rst_n`` cleared the core side's busy and acknowledge levels, while the ``reg_clk`` side still held its request level, which falls two ``reg_clk`` edges after ``reg_req`` falls and needs two more ``clk`` edges through the synchroniser.
A core leaving reset inside that window saw a request with no busy level and sent the finished access to the bus again, so the run bit, ``TOP_CHIP_NUMBER`` and a tile's ``TILE_CUT`` kept their written values after the reset.
In reset the core side now keeps both levels when the access has finished and its request is still seen, and clears them otherwise (``rtl/reg_port.sv``), so a finished access stays served until its request falls and an access cut by the reset is taken again.
An acknowledge from an access finished before the reset reaches ``reg_ack`` at most four ``reg_clk`` edges after the core's acknowledge rose; ``doc/interface.rst`` (Resets) gives that window after ``rst_n`` rises.

``tb/reg_reset_sweep_tb.sv`` sweeps the reset across the fall of ``reg_req`` (0 to 39 ``clk`` cycles, three phases), across a request held two ``reg_clk`` cycles after ``reg_ack``, and across a write still waiting for its acknowledge, on ``TOP_CONTROL`` with the run bit, ``TOP_CHIP_NUMBER`` and ``TILE_CUT`` of tile 2:

.. code-block:: text

   make reg-reset-sweep           reg reset sweep: 3122 checks of 3122 expected, 0 errors
   make reg-reset-sweep-before    reg reset sweep: 3122 checks of 3122 expected, 701 errors
     ERROR: ... fall TOP_CONTROL offset 0 phase 0.13: TOP_CONTROL read 00000001, expected reset value, reg_ack before the reset

On the RTL before the repair the errors covered resets 0 to 16 ``clk`` cycles after the fall of ``reg_req``, 0 to 27 cycles into a held request, and every pending write whose acknowledge rose before the reset; every error was a written value read back after the reset.

Merge
~~~~~

At six engines a tile's record that met the previous crossing's close was lost.
Each tile has one set of record slots, and a kept record held them until its entry closed.
An empty crossing's record reaches the merge 12 cycles before its close, and at L = 14 the tile's next record arrives on the closing cycle, one cycle too soon, so it was counted late and absent.
A record without a valid candidate holds no slots now: each entry notes which tiles' records hold slots, and the close reads and frees only those (``rtl/cand_merge.sv``).
A record with a candidate needs three segment words, so its bank closes later than an empty crossing's, and the tile's next record arrives at least L - 13 cycles after its close, one cycle at six engines; a dropped crossing's record with an entry of its own arrives at least one cycle after it (``doc/specification.rst``, Merge).

``tb/merge_timing_tb.sv`` runs at four, five and six engines from copies of the package, with candidates against the reference model and every output at exactly L + 51 cycles:

.. code-block:: text

   make merge-timing              engines 4, 5, 6: merge timing: 1489 checks, 0 errors
   make merge-timing-before       merge timing: 1489 checks, 262 errors (six engines)
     ERROR: merge timing: pair: crossing 011 sent 0 candidates, expected 8

The first repair (``f175c0d``) gave each tile a second set of slots.
Sign-off's mutant run on it kept a control mutant alive in the new set select (``rtl/cand_merge.sv``, line 205, stuck at 1), which can act only while a record with a candidate waits as the tile's next record is written.
A differential simulation of that merge against one with a single set, records without candidates holding none, on 144,200 random legal crossings per engine count (spacings of 1 to 40 cycles, three to nine words, skews of 0 to 2 cycles, empty crossings, crossings without candidates, lost last flags and dropped crossings), run both in four states and with registers starting at 0, found the two equal at four, five and six engines, with no word refused by the single set; the smallest margins between a close and the tile's next record were 8, 4 and 1 cycles after a fitted record and 1 cycle after a dropped crossing's.
The second set was taken out again (``1eaaa15``), since no legal input needs it and it cost 864 flip-flops, 32 clock gates and about 360 hold buffers; its slots also stayed unwritten longer, and in four states two of the 84 random runs dropped a candidate through their unknown code.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` wrote the worst setup and hold slack of each of its five runs but judged only insertion, skew and the tile-pin arrival.
It now misses on a negative slack in every mode and corner it times.
``make flat-timing-case-top``, a step of ``make signoff``, times the block on ``tests/cases/top_func_slack_missed.sdc``, the functional constraints with 60 ps more uncertainty for setup and hold, and passes only if the script stops on both new misses:

.. code-block:: text

   miss: setup slack -37.6 ps in func mode at slow, 2249 endpoints failing
   miss: hold slack -20.2 ps in func mode at slow, 5409 endpoints failing
   Error: flat_timing.tcl, 397 flat timing: 2 misses

Those lines are from the build of ``71215cd``, and the release run's are under Verdicts; with the miss lines taken out of the script the target failed.

The top's layout
----------------

Both repairs change the top's netlist, so the top is synthesised and laid out anew on the unchanged tiles.
The ECO stage runs without an edit file now, since ``flow/top_eco_change.tcl`` names four buffers of ``505d121``'s layout; it stays in the tree and runs there with ``ECO_CHANGE_TOP=flow/top_eco_change.tcl``.

The first layout with this merge failed its ECO stage: 66 slew misses of 500 to 720 ps against 320 ps on nets of about 300 um from repair buffers in the strip of the central channel to the column, and then ``eco: rebuffer6891 (BUFx24_ASAP7_75t_SL) cannot be sized up``.
The net to ``u_cand_merge.word_data[210]`` went down the channel to y = 97 um and back up the east channel, 324 um for a span of 150 um.
Letting the stage go on past that step overflowed its routing (667 congested edges).
The cause was upstream, on the configuration bus's read path from ``u_cfg_bus.ack_in[5]`` to ``access_rdata[20]``, at -173.1 ps on the global routes and -64.8 ps after repair: the global placer had drawn its AO331 gate over the tiles, legalising had put it in the strip at x = 133 um, and the path crossed between strip and column four times with 97 to 121 ps of wire in each crossing.
About 300 of the top's gates end up in the strip so in every layout of this top (294 in the layout of ``71215cd``, 295 here); only registers and clock gates were moved back to the column.
``ff91ba7`` moves every cell that the placer draws west of the column to its west edge, for the reason the registers were moved; the strip keeps the repair buffers, scan repeaters and spares, which are placed later or fixed.
With it the global routes stood at +23.3 ps and +63.4 ps after repair, and the ECO stage started from +104.8 ps with no slew, load or fanout miss.

A whole ``--record`` run of that commit then failed sign-off's ``frozen`` check of the top on pins and pin order: 784 pins had moved against release 1.3's routed design (``cand_crossing[0] (was M5 266.784 358.796 266.808 358.88, is M3 268.344 358.843 268.362 358.88)`` and 783 more), and 733 had changed their order along their edge.
``place_pins`` kept each group on its edge but ordered the pins by the netlist, which had not changed since release 1.3 until this release.
``615093d`` places the 850 signal pins other than ``clk`` from ``flow/top_pins.txt``, generated by ``scripts/pin_table.py`` from release 1.3's routed DEF, which release 1.4's build reproduces pin for pin; the floorplan stops on a name that is no port, an unknown layer or a port left without a place.
The pins then fix the placement's starting point too, so the layout moved again, and every figure of this release is from that layout.

.. list-table:: The top's layouts of this release, the flow's own figures
   :header-rows: 1

   * - Build
     - Global routes, after repair (ps)
     - ECO stage: setup SS, hold SS, hold FF (ps)
     - Cells added by the ECO stage
     - Routed function cells
     - Hold buffers
   * - ``71215cd``, two sets a tile
     - -36.4, +51.9
     - +59.1, +44.7, +17.3
     - 955
     - 25,603
     - 1,736
   * - ``1eaaa15``, one set, registers moved to the column
     - -173.1, -64.8
     - stopped at the scan tree step
     -
     -
     -
   * - ``ff91ba7``, one set, every cell moved to the column
     - +23.3, +63.4
     - +104.7, +41.7, +15.0
     - 825
     - 22,994
     - 1,540
   * - ``615093d``, and the pins from release 1.3's table
     - +77.3, +70.6
     - +84.2, +39.2, +15.5
     - 760
     - 22,991
     - 1,509

Targets against release 1.4
---------------------------

Release 1.4's figures are its record's (``release_1_4.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Release 1.4
     - Release 1.5
   * - tile setup and hold slack
     - 0 ps or more
     - +29.5 ps (SS), +10.4 ps (FF)
     - the same; the tile's stream has release 1.4's digest
   * - top setup and hold slack, tiles as models
     - 0 ps or more
     - +16.3 ps, +16.5 ps
     - +72.6 ps, +15.3 ps
   * - flat setup and hold slack, worst of both modes
     - 0 ps or more
     - +22.1 ps, +16.1 ps
     - +22.4 ps, +15.5 ps
   * - insertion from the block pin, SS, TT, FF
     - 595 ps
     - 319.1, 247.0, 210.0 ps
     - 322.7, 247.2, 210.0 ps
   * - insertion from a tile pin, SS
     - 350 ps
     - 153.6 ps
     - 153.6 ps
   * - skew in a tile, flat, SS
     - 80 ps
     - 15.2 ps
     - 15.2 ps
   * - block skew, flat, SS
     - 100 ps; at most 20 ps (recovery)
     - 16.8 ps
     - 20.0 ps
   * - tile-pin insertion spread, flat, SS
     - at most 5 ps (recovery)
     - 1.0 ps
     - 0.8 ps
   * - static IR drop, tile, VDD and VSS
     - 0.4%
     - 0.15%, 0.15%
     - 0.15%, 0.15%
   * - static IR drop, top, VDD and VSS
     - 2.0%
     - 1.56%, 1.06%
     - 1.52%, 1.06%
   * - IR drop sum at 1.25 times the power, VDD and VSS
     - 3%
     - 2.143%, 1.512%
     - 2.084%, 1.512%
   * - SLVT share of function cells, tile, top, block
     - 28%
     - 9.3%, 4.9%, 9.0%
     - 9.3%, 9.2%, 9.3%
   * - latency and event interval
     - 72 and 25 cycles
     - 72, 25
     - 72, 25
   * - top's own routed function cells
     - at most 22,000 (recovery)
     - 23,369
     - 22,991, missed
   * - hold buffers at the top, all stages
     - at most 935 (recovery)
     - 1,263
     - 1,509, missed
   * - block power at the workload, TT
     - at most 101.0 mW (recovery)
     - 92.82 mW
     - 93.00 mW
   * - top's own power at the workload, TT
     - at most 8.42 mW (recovery)
     - 8.55 mW
     - 8.72 mW, missed
   * - scan chains on ``clk``, longest against the mean
     - within 5%
     - 1,841 against 1,841.0
     - 1,842 against 1,841.7
   * - mutants caught, all and control, tile and top
     - 85% and 70%
     - 28 of 30, 20 of 20; 30 of 30, 19 of 20
     - the same
   * - coverage of lines and branches, tile and top
     - 90%
     - 100%, 99.4%; 99.8%, 98.8%
     - 100%, 99.4%; 99.5%, 98.6%

Where the top's figures moved:

* Setup with the tiles as models rose from +16.3 to +72.6 ps: release 1.4's worst path was the configuration bus's read path, which sign-off read at -24.8 ps before its ECO edit; with every gate of the top kept in the column, that path stays in the column apart from the tiles' read data.
* The top's function cells fell by 378: the merge gained 24 flip-flops and its logic (synthesis 16,355 against 16,194), while design repair kept 1,492 buffers against 1,963.
* The hold buffers rose by 246: 376 on the ``SI`` pins of the top's and the spare flip-flops against 276, 197 in the merge and 50 at the register port, with the new chains and placement; the segment inputs keep 710.
* The top's own power rose by 0.17 mW: its registers 4.470 mW against 4.390 mW, the clock network 2.532 against 2.456 mW, combinational logic 0.342 against 0.315 mW and repair buffers 1.072 against 1.063 mW; the port buffers fell from 0.161 to 0.140 mW.
* The top's SLVT share rose from 4.9% to 9.2% (2,118 SLVT cells of 22,991), from repair in the new layout; which stages account for it was not counted.

Not run or not shown
--------------------

* No re-stitched builds of this release were made, so the block's skew is known for the release build alone.
* The top's scan patterns were not generated; the scan shift simulation of every chain passed.
* The differential simulation of the two merges, the trial of letting the ECO stage's scan tree step go on, and the placements compared in the table above ran in scratch builds and are not part of the project.
* Glitch power is not counted, as before.
