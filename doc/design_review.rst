Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of cases was raised against it later.
Each row gives the failing case, its severity, the fix taken into the specification (or the reason for none) and the test or run that covers it.
Bench runs are those of ``tb/polecat_mtp_tb.sv``, selected by ``+test=NAME``.
Whether each run passes at a given commit is recorded in ``runs/`` and in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one set of 27 chain results and events 21 cycles apart, the next event's first merges land while rounds 3 and 4 of the current ranking still read, so a round can send a chain of the next crossing.
     - serious
     - The ranking unit copies the 27 results into its own bank when the last result is final.
     - bench ``rate`` at the event interval of 25 cycles and closer, every word compared; ranking bank counted at first synthesis
   * - R2
     - Dropping only chains that share two segments loses the second of two parallel muons behind three ghost chains of lower chi-square.
     - serious
     - Every chain that shares any segment with the round's winner is removed.
     - bench ``directed`` (two muons with three ghosts)
   * - R3
     - Removing a duplicate from the middle of a tile's list leaves a hole, so the best-eight merge sends seven candidates or sends them out of order.
     - serious
     - Each tile's list is compacted after duplicate removal, before the best-eight merge.
     - bench ``directed`` (duplicate in mid-list)
   * - R4
     - Two copies of one muon with equal chi-square codes: "drop the larger" drops neither or both.
     - minor
     - On equal codes the candidate of the higher-numbered sector is dropped.
     - bench ``directed`` (equal-code duplicate)
   * - R5
     - Writes held until the engines are between events hang the port at full occupancy, and a broadcast write can land before a crossing in one tile and after it in another.
     - serious
     - Constants are written only while stopped; a write while running is acknowledged, not applied, and sets a sticky error bit; while stopped no segments are processed and no candidates sent.
     - bench ``registers`` (write while running, broadcast); bench ``stop`` (stop, reload, start)
   * - R6
     - A merge time-out counted from the first record drops a legal sector that starts later, and the late record then joins the next crossing, so the tile stays one crossing behind.
     - serious
     - Sectors send at least one word a crossing, on consecutive cycles, within two cycles of each other; records align by crossing number; a crossing closes at a fixed deadline from its first word; a record for a crossing not open is dropped and counted.
     - bench ``sectors`` (skewed, silent and late sectors); latency bound on every crossing
   * - R7
     - A store that closes only on the last flag joins two crossings when a flag is lost, and after a reset in mid-crossing takes the tail as a whole crossing.
     - serious
     - The bank also closes on a changed crossing number, and the record is flagged; after a reset words are discarded until a crossing starts.
     - bench ``errors`` (lost last flag, number change); bench ``core_reset`` (reset in mid-traffic)
   * - R8
     - After a ``reg_clk`` reset alone, a late acknowledge of the cut access completes the next access, which then runs after being acknowledged.
     - serious
     - The core holds a busy level, synchronised into ``reg_clk``, from taking a request until it drops its acknowledge; the port takes no request while busy is high; the core-side read data register has no reset.
     - bench ``reg_reset`` (reset during a slow access, new access in the first accepted cycle). The busy level itself cannot be seen at the pins: the core ends a tile access within a few ``clk`` cycles, long before the ``reg_clk`` side leaves reset, so no run fails if the port ignores it.
   * - R9
     - The engine count nearest 26,000 cells could be four, which gives 25 cycles against a throughput goal of 21.
     - serious
     - The throughput target is ceil(81 / ``NUM_ENGINES``) + 4 for the count chosen at the first synthesis.
     - bench ``rate`` (``FIGURE event_interval_cycles``); sizing counts in ``runs/``
   * - R10
     - The latency spare rested on seven engine stages, no sagitta ahead of the first term and serial tile output; recounted the path is 66 of 72 cycles.
     - serious
     - Budget recounted with two-cycle multipliers, sagitta first, each word sent as its round ends and a sector skew of two cycles.
     - bench ``workload`` (``FIGURE latency_cycles``); 72-cycle bound checked on every legal crossing of every run
   * - R11
     - A clock pin on the east edge is about 324 um from the farthest tile pin, about 330 ps of wire against 245 ps for the top tree.
     - serious
     - The ``clk`` pin is on the west edge at the middle channel (about 220 um), with the trunk on M6 and M7, and the tile tree aims at 60 ps of skew.
     - top floorplan script (pin place); insertion and skew script on flat timing after the clock tree
   * - R12
     - An IR split of 0.8% tile and 1.6% top, with one feed point a bump, reads about 2.7% in the top grid.
     - serious
     - Split 0.5% tile and 2.5% top at 1.25 times the workload power (0.4% and 2.0% at the workload's own power); feed points along the M9 straps under each pad.
     - sign-off ``ir`` at both levels; own sum of the two drops per rail
   * - R13
     - The cell ceiling at twice the estimate lets a count three times the estimate pass; insertion and skew are not locked.
     - minor
     - None: the ceiling is a ceiling and the size is tracked against 26,000 and 14,000 in the documents. Insertion and skew are judged by the project's own script on flat timing.
     - cell counts at each synthesis in ``runs/``; insertion and skew script
   * - R14
     - The one-cycle accumulate-compare has about 730 ps at SS after uncertainty and OCV, and add, saturate and compare in series need about 740 ps.
     - note
     - The compare runs beside the add on the carry-save form of accumulator, term and negated cut.
     - placed timing of the accumulate path at SS
   * - R15
     - The first tile estimate of 99 x 66 um leaves room for too few flip-flops.
     - minor
     - The outline follows the first synthesis (about 110 x 74 um estimated).
     - sizing synthesis and floorplan script
   * - S1
     - Two store banks held until ranking ends stay occupied for 48 cycles, which allows one event every 24 cycles against the goal of 21.
     - serious
     - A store bank is freed once its last term has been issued; ranking takes middle positions, qualities and the record context with the event.
     - bench ``rate``, with no lost crossing at 25 cycles (L + 4 at four engines)
   * - S2
     - Clearing the run bit in mid-crossing discards the rest of the crossing, leaves a stale open bank and cuts an output frame, and the old fragment is then fitted with new constants.
     - serious
     - The run bit is applied at the ingress to whole crossings, identically for all sectors; crossings already admitted are processed and sent; constant writes are refused until the pipeline is empty. Tiles get the run bit as ``cfg_run``.
     - bench ``stop`` (the run bit cleared between a crossing's first and last word, then reload and start)
   * - S3
     - A lost last flag keeps the bank open until the next crossing 27 cycles later, so its flagged record misses the deadline and the next crossings are delayed or dropped.
     - serious
     - An open bank also closes on the first cycle without ``seg_valid``, and the merge deadline allows for that cycle.
     - bench ``errors`` (lost last flag followed by ordinary crossings, all sent)
   * - N1
     - A write to a top register returned the register's old value as read data, where the interface gives zero; the RTL simulation hid it and the mutant flow's reading of the RTL showed it.
     - minor
     - The top registers' read data register loads zero on a write.
     - bench ``registers``; every run checks the read data of its writes
   * - N2
     - The power workload averaged over the bench's register set-up, which is most of the run, so the power and the IR drop stood for a fraction of full occupancy.
     - serious
     - The workload run marks its traffic, and both levels take power over that window alone.
     - sign-off ``power`` and ``ir`` at both levels (``runs/power_window.rst``)
   * - N3
     - The tiles' clock pins and scan wires lie in the central channel, up to 370 um from the top's column, with no row to hold a clock buffer or a repeater.
     - serious
     - A strip of rows 6.48 um wide runs down the middle of the central channel for the tiles' clock tree and the scan repeaters.
     - top floorplan check; sign-off ``slack``, ``clocks`` and ``electrical`` of the top
   * - N4
     - In functional mode a chain's last flip-flop can be a bank register without reset, so a ``scan_out`` pin of the stitched netlist stays unknown after reset. The RTL ties ``scan_out`` low, so the four-state reset check of the RTL cannot see it.
     - minor
     - None yet: ``scan_out`` is not a functional output. Ending each chain on a register with a reset, or gating ``scan_out`` with ``scan_en``, would remove it.
     - not covered; found by a scratch run of the reset check on the placed tile netlist
   * - N5
     - Each crossing closes at its fixed merge deadline, so the latency is exactly 72 cycles on every crossing, with no margin against the limit.
     - note
     - None: the deadline is set by the latest legal record. Closing a crossing as soon as all eight records are in would give 69 cycles on ordinary traffic.
     - bench ``workload`` and every run's bound check
   * - N6
     - The README's figures came from three runs at three commits, and the insertion from the block pin read 297 ps in the README and about 311 ps in the top's first record.
     - minor
     - Every figure in the README's table now comes from one clean ``make signoff`` at one commit, named once. The 311 ps was the clock tree stage's estimate (placement parasitics to the tile pins plus the tile model's insertion), and 297 ps is flat timing on extracted parasitics, which is the figure judged.
     - ``runs/clean_signoff.rst``
   * - N7
     - The top's SLVT share was given after synthesis only, while the limit applies to the final layout, where the clock trunk, the strip's repeaters and the repair buffers are SLVT.
     - minor
     - The cell report runs on both routed levels and gives each level's final share and the block's: 8.9% in the tile, 12.3% in the top and 9.2% over the block in release 1.1, of the function cells without the spares (10.5%, 9.1% and 10.4% in release 1.0), against 28%.
     - ``make reports-tile cells-top``, in ``make signoff``; ``runs/release_1_0.rst``, ``runs/release_1_1.rst``
   * - N8
     - The block's placed instances were not given against the specification's 222,000.
     - minor
     - The top's cell report adds the block's totals from the tile's own report: 314,100 function cells and 3,892 spares, 334,144 with taps and 2,182,768 with fill in release 1.1 (314,270, 330,422 and 2,196,475 in release 1.0). The excess over the plan comes from the larger tile at four engines and the top's repair buffers.
     - ``make cells-top``; ``runs/release_1_0.rst``, ``runs/release_1_1.rst``
   * - N9
     - The worst paths were described in one sentence.
     - minor
     - Flat timing lists the five worst setup paths at SS and the five worst hold paths at FF in each mode, with start, end, slack, clock skew, data delay split into cells and wires, the largest stage and whether the path crosses a tile's edge.
     - ``make flat-timing-top``; ``runs/clean_signoff.rst``, ``runs/release_1_0.rst``
   * - N10
     - The flow that CI runs through placement had no explicit check for an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.
     - serious
     - The stages read the constraints so that an unmatched object stops them, the placed tile's timing report stops on an unconstrained endpoint, and both floorplan checks judge every hardened block's placement and every instance's supply pins. Each was seen to fail on a bad input.
     - CI steps ``flow`` and ``floorplan-check``; ``make check-top``; ``runs/ci_failure_classes.rst``
   * - N11
     - The tile keeps inputs that no logic reads (``scan_mode``, ``cfg_wdata[31:20]``), and the top routes them to all eight tiles.
     - note
     - None: they keep the plan's tile port list and the block's bus width, drive no cell in the tile and cost one lightly used wire a tile each. The reason is given in ``doc/interface.rst``.
     - sign-off ``design`` of the tile (unread inputs listed under ``[[allow]]``)
   * - N12
     - The hand-off constraint files sourced a helper of the sign-off tool by an absolute path on this machine, so a chip team's timer could not read them.
     - serious
     - ``make handoff`` writes each level's hand-off constraints from the project's, with each clock's reference pin for the port budgets written out (found on the routed netlist at SS, TT and FF) and the inputs that ``all_inputs -no_clocks`` names listed, so they source nothing.
     - ``make handoff``: plain OpenSTA reads each file with the hand-off netlist and nothing to source, stopping on any message, and every port's slack and budget agrees with the project's constraints within 2 ps; the 1.0 file stops at its ``source`` line (``runs/handoff_constraints.rst``)
   * - N13
     - The top's power and IR analysis drew each tile at 12.42 mW, typed into its sign-off file from a tile run before the ECO stage, while the release 1.0 tile draws 12.44 mW, so the top's drop did not follow the tile.
     - minor
     - The top's sign-off file gives no ``macro_mw``, so the sign-off command takes each tile's power from the tile's own run of the same layout and says so in a note. The IR sum and the integration tables stop unless the top drew every tile at the tile report's figure.
     - ``make signoff`` (top's power note), ``make ir-sum``; ``tests/test_ir_sum.py`` in CI; ``runs/release_1_1.rst``
   * - N14
     - The README said release 1.0 was tagged, and the repository carries no tags.
     - minor
     - Releases are named by commit in ``runs/releases.rst``, and no document claims a tag.
     - ``runs/releases.rst``
   * - N15
     - The timing-model check compared SS setup and FF hold in functional mode only.
     - minor
     - The check also compares setup and hold at TT in functional mode, and setup at SS and hold at FF with the shift constraints, under the same 10 ps allowance. Shift mode is compared against the functional-mode models, since the models are written from the functional constraints.
     - ``make handoff`` (``model-check``); ``runs/liberty_check.rst``
   * - N16
     - In shift mode ``scan_en`` was held at 1 at the port, which also holds each clock gate's SE. The kit's ICG Liberty then leaves only a falling GCLK arc in OpenSTA, so plain OpenSTA and OpenROAD clocked the 3,304 gated registers of a tile on the falling edge alone.
     - minor
     - The shift constraints of both levels hold the SE pin of every scan flip-flop instead of ``scan_en``, and disable the clock gates' checks from CLK to SE, since ``scan_en`` is steady through a shift and neither mode timed them before. Plain OpenSTA then times the tile's 14,035 functional setup endpoints in shift mode, each on the rising edge, against 7,044 with the old file, and the hand-off check times every port figure in both of its timers. Sign-off's own shift timing, which rewrites that Liberty arc, covered every register before and after, at the functional mode's endpoints; shift setup at SS and hold at FF pass at both levels. A first form without the disabled checks failed the hand-off model check and was withdrawn.
     - ``make shift-endpoints-tile`` (fails on ``tests/cases/tile_shift_port_held.sdc``); ``runs/shift_timing.rst``
   * - N17
     - Block clock skew rose from 18.4 to 36.1 ps at SS (flat) in release 1.1 and was not traced.
     - minor
     - The earliest registers (279.0 ps) were 70 of the top's flip-flops in the central channel on the light ``clkbuf_1_0_0_clk`` half of the top's H-tree, and the latest (315.1 ps) clock-gated flip-flops of ``u_tile_2``, whose pins were matched to the column's mean. Release 1.3 keeps the top's registers out of the strip, fixes the trunk to the tile pins and delays the column's branch alone until its latest register ends with the tiles' latest, at the clock tree stage and again on the extracted wires in the ECO stage. The block's skew is 15.6 ps at SS in flat timing, the tiles' own 12.9 ps and the column's registers inside the tiles' range.
     - ``runs/block_skew.rst``; ``make flat-timing-top``; ``runs/top_recovery.rst``, ``runs/release_1_3.rst``
   * - N18
     - Release 1.1's run stopped at its last step, and its integration tables were written afterwards by a mended script, so the release was not one whole run.
     - minor
     - Release 1.2's run is whole: from a fresh clone at ``28ed433`` every step passed in order and every result comes from it. Two earlier runs of the release stopped, at ``e014b3a`` on the pictures' Makefile rule and at ``40f1c79`` on the table script, which did not read the new shift constraints; each was mended and the release run again from the start.
     - ``runs/release_1_2.rst``
   * - N19
     - The saturation flag keeps a set that meets a clear on one cycle, but the bench reads it only at the block's ports, where a set that wins cannot be told from a clear that lands one cycle later.
     - minor
     - None in the design. The bench sweeps a clear across a set one cycle at a time and sees a single change from clear to set. The unit test of ``tile_regs`` alone drives a set and a clear on one cycle, from a clear flag and from a set one, and reads the flag set; it fails on a copy of the module in which the clear wins.
     - bench ``saturated`` (sweep); ``tb/unit/tile_regs_unit_tb.sv`` and its mutant (``make unit-tile-regs``, ``make unit-tile-regs-mutant``); the equivalence and RTL checks of sign-off, which compare the patched flag with the RTL register
   * - N20
     - The shift endpoint check runs at the tile only, though the top's shift constraints changed too.
     - minor
     - The check also runs at the top, which plain OpenSTA times with the tiles' timing models. Shift mode times 10,542 of the functional mode's 10,544 endpoints, each on the rising edge, against 7,043 with release 1.1's file. The other two are inputs of the reset synchronisers' bypass gates, where the bounded reset paths end only while ``scan_mode`` is 0. They are listed by name, and the check fails if the list no longer matches.
     - ``make shift-endpoints-top`` (fails on ``tests/cases/top_shift_port_held.sdc``); ``runs/shift_timing.rst``
   * - N21
     - The insertion to the tile pins is what the clock tree step makes of the stitch: 151 to 263 ps over eleven stitches of one placement, against the flow's own 245 ps limit.
     - minor
     - The trunk to the tile pins is built by construction, a BUFx16f root in the strip at the middle channel behind one fixed BUFx2 delay stage, a BUFx16f for each half of the rows and a BUFx12f for each row of pins, and no balancing step puts a cell on it. The column's branch alone takes delay. Stitched anew by place with bands of 8 and 12 um in two scratch builds of the release commit, the tile pins came at 148.8 to 149.6 ps and 146.4 to 147.2 ps at SS in flat timing, against 147.5 to 148.2 ps in the release run, each within 1.4 ps of its release figure, and within 0.1 ps of it at the clock tree stage. The eight pins lie within 0.7 ps of each other in the release. The block's skew in the two re-stitched builds was 24.9 and 31.0 ps, over the 20 ps goal that the release meets, since the ECO stage's balance moves the column in steps of one delay cell and the column's own registers spread further on the extracted wires there; that stays listed in the README.
     - ``flow/top_clock_tree.tcl`` (stops if a pin is over the limit or the pins spread over 5 ps); ``runs/scan_balance.rst``, ``runs/top_recovery.rst``
   * - N22
     - A mutant of ``rtl/cfg_bus.sv`` with ``access_valid`` stuck at 1 survived ``make signoff``'s run at the top in release 1.3: no bench run tells a bus that loads its address register on every cycle from one that loads it only on an access.
     - minor
     - None in the design. A unit test at ``cfg_bus``'s own ports drives every region's reads and writes, checks routing, fields, acknowledge timing and read data, and changes the access fields under a tile read, which the mutant then passes on to the tile. It passes on the RTL (1,231 checks) and fails on the mutant at that check, and both runs are CI steps.
     - ``tb/unit/cfg_bus_unit_tb.sv`` (``make unit-cfg-bus``, ``make unit-cfg-bus-mutant``)
   * - N23
     - The block's skew of 15.6 ps in release 1.3 was met by the release's layout and not by construction: stitched anew with bands of 8 and 12 um, the same flow gave 24.9 and 31.0 ps, since the ECO stage moved the column in steps of one delay cell.
     - minor
     - The column's delay is a chain of two stages whose masters are chosen anew from 18 buffers at the clock tree stage and on the extracted wires, in steps under 1 ps, and the column is centred in the tiles' window, whose width is read from the tile's clock report. Stitched with bands of 4, 8 and 12 um on the new tile, the block's skew at SS in flat timing was 16.8, 16.2 and 31.8 ps and the tile pins spread 1.0, 0.9 and 0.8 ps. The balance held in all three; the 12 um build misses the 20 ps goal by its column's own tree, whose upper nets reach 54 to 61 ps of slew on the extracted wires, and that stays listed in the README. With a buffer at least every 50 um in the column's tree (``runs/block_skew_attempt3.patch``), scratch builds of the release commit gave 18.0, 16.3 and 16.0 ps at 4, 8 and 12 um. That change is not in the release, since it costs hold buffers and leaves a scan hop across a tile that its repeater step does not mend.
     - ``runs/block_skew.rst``; ``make flat-timing-top``; ``runs/release_1_4.rst``
   * - N24
     - The top's scan chains of release 1.3, kept from release 1.2 for its scan patterns, ran 20.8 mm against 13.2 mm, and 1,380 ``SI`` pins took a hold buffer.
     - minor
     - The top's chains are stitched by place again and then reordered leaf by leaf after the clock tree (``flow/top_scan_restitch.tcl``), since the tiles and the block's patterns are new. By the stitch's own measure the chains run 8.8 mm after the stitch by place; the reorder, which keeps every chain's members, ends and length, lengthens them to 12.8 mm by its own measure (9.3 mm before it by that measure), and 4,386 of the 4,816 hops stay within one clock leaf, against 3,032. 276 ``SI`` pins take a hold buffer (230 of the top's flip-flops, 46 of spare ones).
     - ``reports/scan_chains.txt`` and ``reports/scan_restitch.txt`` of the top; ``make top-split``; ``make scan-check-top``; ``runs/release_1_4.rst``
