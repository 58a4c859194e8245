Polecat-MTP specification
=========================

Polecat-MTP is the track candidate processor of a second-stage muon trigger.
One chip serves eight trigger sectors.
In every 25 ns bunch crossing each sector delivers up to three segments from each of its inner, middle and outer stations.
A tile per sector forms the 27 station combinations (chains) of its crossing, fits each chain with a chi-square against a cut and keeps up to four candidates.
The top collects the 32 candidates of a crossing, removes duplicates at the seven internal sector boundaries and sends the best eight.
The core clock runs at 1.08 GHz (926 ps), so a crossing lasts exactly 27 cycles.

The design has two levels.
The tile (``polecat_tile``) is a hardened partition placed eight times.
The block top (``polecat_mtp``) holds the eight tiles and its own logic.
Ports, registers, word layouts and reset behaviour are given in :doc:`interface`.
The executable form of the arithmetic below is the reference model in ``model/polecat_model.py``.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Instances
     - Sizing parameter
   * - ``polecat_tile``
     - 26,000
     - 8
     - ``NUM_ENGINES`` in ``polecat_pkg`` (4 to 6 accepted)
   * - ``polecat_mtp`` own logic
     - 14,000
     - 1
     - none
   * - block
     - 222,000 placed instances
     -
     -

``NUM_ENGINES`` is set to the engine count whose first synthesis comes nearest 26,000 cells.
The first synthesis of the tile gave these counts (SS corner, 926 ps, before the scan swap).

.. list-table::
   :header-rows: 1

   * - Engines
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Event interval (cycles)
   * - 4
     - 31,339
     - 6,871
     - 4,866
     - 25
   * - 5
     - 37,161
     - 7,677
     - 5,729
     - 21
   * - 6
     - 42,881
     - 8,427
     - 6,550
     - 18

Four engines come nearest, so ``NUM_ENGINES`` is 4.
The tile accepts a sector-event every L + 4 cycles, where L = ceil(81 / ``NUM_ENGINES``), which is 25 cycles at four engines, within the 27 cycles of a crossing.
The planned tile size is corrected to about 31,000 cells.
Most of the tile is the fitting datapath (about 25,000 cells at four engines), whose two-cycle multipliers take six 16 x 16 products a lane.
The top's own logic synthesises to 16,194 cells against the planned 14,000, most of it in the duplicate filter (112 pair comparisons) and the best-eight selection.
After placement, the clock trees, repair and the ECO stage, a tile holds 35,738 function cells and 432 spare cells and the top 28,196 and 436, so the block holds 314,100 function cells, 3,892 spares and 334,144 placed instances with taps, against the planned 222,000 (``runs/release_1_1.rst``).
Release 1.3 places and routes the top anew, with 24,672 function cells and the same 436 spares, so the block holds 311,120 function cells (``runs/release_1_3.rst``).

Tile
----

The tile is a pipeline of five units, all on ``clk``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - segment store
     - ``seg_store``
     - two banks, each holding one crossing: three slots for each station, 40 bits each, slot valid bits, crossing number and record flags
   * - scheduler and crossbar
     - ``chain_sched``, ``chain_xbar``
     - issue the 81 terms of the 27 chains to the engines, merge split chains
   * - momentum unit
     - ``momentum_unit``
     - one lane per engine: sagitta, chord slope, momentum by reciprocal, charge, momentum bin
   * - chi-square engines
     - ``chi2_engine`` (``NUM_ENGINES`` copies)
     - residual, square, weight, one-cycle accumulate-compare
   * - ranking unit
     - ``rank_unit``
     - own copy of an event's 27 results, four rounds of best-chain selection
   * - tile registers
     - ``tile_regs``
     - cut, geometry and momentum constants, inverse-variance table, status and counters

``chain_fitter`` groups the scheduler, crossbar, momentum lanes, engines and the merge of split chains.

Segment store
~~~~~~~~~~~~~

A sector sends every crossing as one or more words on consecutive cycles.
An empty crossing is a single word with station code 3 and the last flag.
A word with station code 0, 1 or 2 carries one segment for the inner, middle or outer station.
Segments of one station take slots 0, 1 and 2 in arrival order.

A valid word starts a crossing when no bank is open, when the open bank's crossing number differs from the word's, or after a cycle without ``seg_valid``.
The open bank closes on the first of these events:

* a word with the last flag, which is itself stored;
* a word whose crossing number differs from the bank's, which then starts the next crossing;
* a cycle without ``seg_valid``.

A bank closed by either of the last two events has no last flag, so its record carries the no-last flag and ``TILE_NO_LAST`` counts it.
Closing on the first idle cycle keeps the close at most one cycle after the crossing's last word, so a lost flag never delays the next crossing.
A fourth segment for one station is dropped, the record carries the extra-segment flag and ``TILE_EXTRA_SEGMENTS`` counts it.

A crossing that starts while both banks are occupied is dropped whole.
Its words are discarded, ``TILE_DROPPED_CROSSINGS`` counts it and the tile still sends a record for it, four invalid words with the dropped flag.

After a core reset the store discards words until a crossing starts.
The cycle before the first cycle out of reset counts as a cycle with ``seg_valid``, so the tail of a crossing in flight at the release is never taken as a whole crossing.

A bank is occupied from the word that opens it until the last term of its event has been issued to the engines.
At that point every value that ranking needs from the bank (middle positions, middle qualities, slot valid bits, crossing number and flags) has been copied into the ranking path.
Banks are processed in the order they closed.
A released bank already takes a crossing whose first word reaches the port on the cycle before the release (Tile timing), since the fitter reads the bank no more after the release edge.
After a reset, the first cycle out of reset is the first cycle at which the tile's registered reset is high, and the input port registers have no reset, so a word present in that cycle continues the crossing in flight and is discarded.

Only the fields that are read are stored: position and angle of every slot and quality bits 7:5 of the middle slots.
A dropped crossing's words are discarded until its last flag, a changed crossing number or an idle cycle, even if a bank frees meanwhile.
A dropped crossing gets its record only when no other dropped record is waiting.
A drop whose first word reaches the port up to two cycles before the waiting record's fourth word leaves the tile is only counted, because the ranking of the next fitted event must start as soon as its results are final.
A drop one cycle later gets its own record.

Chains and terms
~~~~~~~~~~~~~~~~

Chain c = 9 i + 3 m + o combines inner slot i, middle slot m and outer slot o.
A chain is valid when all three of its slots hold a segment.
Term t = 3 c + j is the residual of chain c at station j (0 inner, 1 middle, 2 outer).

With L = ceil(81 / ``NUM_ENGINES``), engine e takes terms e L to min(e L + L, 81) - 1, one per cycle on cycles 0 to L - 1 of the event.
A chain whose terms fall on two engines is accumulated in two parts, and the merge adds them.
At five engines L is 17 and chains 5, 11 and 22 are split.
Terms of invalid chains run as bubbles, so the schedule never depends on occupancy.
An invalid chain's result is a chi-square of 2^20 - 1, no pass, momentum 0 and charge 0.
Four cycles of bank switch and schedule restart follow the L busy cycles, so the tile accepts one event every L + 4 cycles (21 at five engines).

Momentum
~~~~~~~~

The positions p_I, p_M and p_O of the chain's three segments are signed 16-bit values.
F is ``TILE_FRACTION`` (unsigned, 16 fraction bits), S is ``TILE_SLOPE_SCALE`` and K is ``TILE_MOMENTUM_SCALE`` (both unsigned 16 bits).
Shifts of signed values are arithmetic (floor), and clamp16 limits a value to -32768 to 32767.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - chord span d
     - p_O - p_I (17 bits)
   * - chord at the middle station
     - p_I + ((d * F) >>> 16)
   * - sagitta s
     - p_M - chord, limited to -32767 to 32767
   * - chord slope
     - clamp16((d * S) >>> 16)
   * - charge
     - 1 when s < 0, else 0
   * - a
     - abs(s), 0 to 32767
   * - momentum for a = 0
     - 4095
   * - n
     - leading zeros of a in 15 bits (0 to 14)
   * - reciprocal index
     - bits 13:9 of (a << n), 15 bits wide
   * - R
     - floor(2^22 / (65 + 2 index)), 33026 to 64527
   * - momentum for a > 0
     - min(4095, (K * R) >> (26 - n))
   * - momentum bin
     - momentum bits 11:8

Chi-square
~~~~~~~~~~

For term (c, j), theta is the angle of the chain's station-j segment (signed 16 bits), C_j is ``TILE_CURVATURE_j`` (signed 16 bits) and W is table entry 16 j + bin (unsigned 16 bits).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - predicted angle
     - clamp16(slope + ((C_j * s) >>> 12))
   * - residual r
     - clamp16(theta - predicted angle)
   * - square
     - min(65535, (r * r) >> 14)
   * - term
     - (square * W) >> 12, below 2^20
   * - chain sum T
     - T_0 + T_1 + T_2
   * - chi-square
     - min(2^20 - 1, T)
   * - pass
     - chain valid and T not above ``TILE_CUT``

The engine's accumulator is 20 bits wide and saturates, with a sticky overflow bit, so a chain whose sum overflowed never passes.
The compare runs beside the add on the carry-save form of accumulator, term and negated cut, so the accumulate-compare fits one cycle at the slow corner.
For a split chain the merge adds the two partial sums and compares the total with the cut.
A valid chain whose sum overflowed sets the tile's sticky saturation flag (bit 2 of ``TILE_STATUS``) as its result is written, from the accumulator, or from the merged total for a split chain, which four engines never give.
Only a write of 1 to that bit or the core reset clears it, and a set on the cycle of a clear wins.

Ranking
~~~~~~~

When the last result of an event is final the ranking unit copies all 27 results (chi-square, pass, momentum, charge) into a bank of its own, so the engines can start the next event.
Four rounds follow, two cycles each.
A round takes the passing chain with the smallest chi-square, ties going to the lower chain number, and sends its candidate word as the round ends.
It then removes every chain that shares an inner, middle or outer slot with the winner.
A round that finds no chain sends an invalid word.
So a tile's record is always four words, best first.

The candidate word holds the chain's chi-square code, momentum bits 11:4, charge, bits 15:8 of the middle segment's position and bits 7:5 of its quality (layout in :doc:`interface`).
The chi-square code is an order-preserving 6-bit compression.
Values below 4 keep their value.
For a value whose highest set bit is k (2 to 16) the code is 4 (k - 1) plus bits k-1:k-2 of the value.
Values of 2^17 and above give 63.

Records leave the tile in the order their crossings started, one word as each ranking round ends, so the four words of a record are two cycles apart.
A dropped crossing's record carries the dropped flag alone, and its fourth word leaves nine cycles after the fourth word of the record before it.

Tile timing
~~~~~~~~~~~

Cycles below count rising edges of ``clk`` at the tile's ports, with L = ceil(81 / ``NUM_ENGINES``).

.. list-table::
   :header-rows: 1

   * - Interval
     - Cycles
     - At four engines
   * - bank close (closing word or first idle cycle at the port) to event start
     - 2
     - 2
   * - event start to bank release
     - L + 2
     - 23
   * - event start to the first port cycle at which a new crossing gets the released bank
     - L + 1
     - 22
   * - event start to the last result
     - L + 13
     - 34
   * - event start to the next event start, at the least
     - L + 4
     - 25
   * - bank close to the record's fourth word at the output port
     - L + 24
     - 45
   * - first of nine words to the record's fourth word
     - L + 32
     - 53
   * - configuration request to ``cfg_ack``
     - 3
     - 3

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - segment ingress
     - ``seg_ingress``
     - port registers for the eight segment streams, admission of whole crossings by the run bit, equal pipelines to the tiles
   * - register port
     - ``reg_port``
     - request/acknowledge port on ``reg_clk``, four-phase handshake into ``clk``, busy level back into ``reg_clk``
   * - configuration bus
     - ``cfg_bus``
     - one access at a time to a tile, to all tiles (broadcast write) or to the top registers
   * - candidate merge
     - ``cand_merge``
     - aligns the eight tile records of a crossing, removes duplicates, compacts, merges the best eight, frames four output words
   * - top registers
     - ``top_regs``
     - run bit, chip number, duplicate windows, status and counters
   * - wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - ICG cell, two-flop synchroniser and reset synchroniser

Admission
~~~~~~~~~

Every sector sends every crossing, and its first word reaches the block ports at most two cycles after the crossing's first word on any sector.
Three inputs are forbidden: two different new crossing numbers on one cycle, a crossing number that repeats while its merge entry is open, and words of a crossing after its last flag or after an idle cycle.
Their outcome is free, and the block keeps running.

The run bit is applied at the ingress to whole crossings, identically for all sectors.
When the first word of a new crossing number arrives on any sector, the ingress records whether the run bit is set, and every sector's words of that crossing are forwarded to the tiles or discarded together.
A number that matches neither the current nor the previous crossing is new.
So clearing the run bit never cuts a crossing, and every crossing already admitted is processed and sent.
A crossing whose first word reaches the block ports after ``reg_ack`` has risen for the write that sets the run bit is admitted.
While stopped, no words reach the tiles and no candidate words are sent.

Constants (cut, fraction, scales, curvatures, table, chip number, duplicate windows) are written only while stopped and idle, and each unit judges this by its own status.
A tile refuses a write to its constants while the run bit or its busy bit (``TILE_STATUS`` bit 1) is set.
The top refuses a write to the chip number or the duplicate windows while the run bit or its in-flight bit (``TOP_STATUS`` bit 2) is set.
A refused write is acknowledged and not applied, and it sets the sticky error bit of the unit written.
So every crossing of a run sees one set of constants in every tile.
Reads are always allowed.

Merge
~~~~~

Each admitted crossing opens an entry in the merge when its first word reaches the ingress.
The entry closes at a fixed deadline, ``MERGE_DEADLINE`` = L + 40 cycles after the edge that takes that first word into the ingress port register.
The worst legal record comes from a sector that starts two cycles late, sends nine words and loses its last flag, so its bank closes on the idle cycle 11 cycles after the crossing's first word at the block ports, and it reaches the merge one cycle before the deadline.
A record is present when its tile's bank closes (closing word or first idle cycle at the block ports) up to 12 cycles after the crossing's first word there and its event starts without waiting for the fitter, and absent when the bank closes later.
At the deadline edge the merge's input register can still take a record's fourth word, and that record is present.
The merge has max(3, floor((2L + 44) / (L + 4))) entries, 3 at four engines and 4 at six.
An entry is free again for a crossing whose first word is taken in the cycle after the entry's deadline.
Entries open at least nine cycles apart, and a crossing admitted sooner, or while every entry is busy, opens none: its records count late and nothing is sent for it.
A record must be exactly four words ending with ``cand_last`` to count present.
A record with a valid candidate holds its tile's slots in the merge until its entry closes.
A record without one, such as a dropped crossing's, holds none, so the tile's next record is taken on any cycle while it waits for its entry to close.
At every engine count from 4 to 6 a tile's next record reaches the merge at least one cycle after the close of an entry whose record holds the slots (a fitted record at least L - 13 cycles after it), because a record with a candidate needs three segment words and so closes its bank later than an empty crossing.
A record still arriving at the deadline is absent there and late when its fourth word arrives.
A crossing whose tiles are all absent is still sent, as four zero words.
A tile whose record is not complete by then is marked absent and its words are ignored.
A record that arrives for a crossing that is not open is dropped and counted in ``TOP_LATE_RECORDS``.
So one late tile never shifts the following crossings.

At the close the merge removes duplicates.
Candidates a of tile k and b of tile k + 1 (k = 0 to 6) are duplicates when both are valid, a's position code is at least 127 - PW and b's is at most PW - 128 (both signed), and their momentum codes differ by at most MW.
PW and MW are the position and momentum windows of ``TOP_DUPLICATE_WINDOW``.
The candidate with the larger chi-square code is dropped, and on equal codes the one of tile k + 1.
All pairs are judged together on the lists as received, and a candidate that loses any pair is dropped.
Each tile's list is then compacted, keeping its order, and the best eight of the eight sorted lists are taken by chi-square code, ties going to the lower tile number and then to the earlier list place.

The fourth output word leaves 11 cycles after the deadline (duplicates 2 cycles, one pick of the best eight a cycle, output register), so the latency from a crossing's first segment word to its last candidate word is L + 51 cycles, 72 at four engines.
The merge sends four 64-bit words on consecutive cycles, best candidates first, two a word with the better in the low half, and flags the fourth with ``cand_last``.
Places after the last candidate are zero words.
The sector field of each candidate is 8 times the chip number plus the tile number.
The boundary between the last sector of one chip and the first of the next is left to the next trigger stage.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 926 ps
     - tiles and top datapath
   * - ``reg_clk``
     - 10 ns
     - register port front end, asynchronous to ``clk``

Uncertainty is 28 ps for setup and 10 ps for hold.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.
The modes are ``func`` and ``shift``.
In ``shift`` both clock pins run at 10 ns, ``scan_en`` and ``scan_mode`` are 1 and only shift paths are timed.
Capture runs at the shift clocks with ``scan_en`` 0 and ``scan_mode`` 1, and is not timed as a mode of its own.

Each reset asserts asynchronously and is released through a ``reset_sync`` of its own domain.
The top releases the tiles' ``rst_n`` from a registered copy of its synchronised core reset, so all tiles leave reset on the same cycle.
Every functional flip-flop has a synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous one.
The reset synchronisers are the only asynchronous-reset flip-flops and stay off the scan chains.
In test mode (``scan_mode`` 1) each synchroniser passes its reset pin straight through.
Because the functional flip-flops reset synchronously, the clocks must run while a reset is low: ``rst_n`` must stay low for at least four rising edges of ``clk`` and ``reg_rst_n`` for at least two of ``reg_clk``. The core reset reaches the tiles' flip-flops on the third edge.
Clock gates are ICG cells behind ``clock_gate`` with the test enable tied to ``scan_en``.
The store banks, the ranking bank, the result array, the table and the configuration registers are gated.

Scan
----

Every flip-flop but the reset synchronisers is a scan flip-flop.
Each tile has four chains on ``clk``.
The top has two chains of its own, one on ``clk`` and one on ``reg_clk``.
Block scan bit 4 k + i is chain i of tile k, bit 32 is the top's ``clk`` chain and bit 33 its ``reg_clk`` chain.
The top's ``clk`` flip-flops are shared out so that the 33 ``clk`` chains are of equal length within one flip-flop.
A share of them follows each tile chain, between the tile's ``scan_out`` pin and the block's, and chain 32 keeps the rest.
The block's ``scan_in`` pins reach the tiles as in the RTL, so that in functional mode every tile input is proved equal to the RTL's, and the block's ``scan_out`` pins are driven from the top's flip-flops, so the tile's scan output is not timed through the channel against the block's port budget.
The longest ``clk`` chain must be within 5% of their mean length.
Chains are stitched by location after the first global placement, and until then the RTL ties every ``scan_out`` low.

Floorplan
---------

The tile's core area follows from its synthesised cell area at 57% utilisation, in a 1.5:1 rectangle wider than tall.
At four engines the cells take 4,866 um2, so the core is 113.724 x 75.060 um (278 rows of 2,106 sites) and the die, with a 1.08 um margin for the pins, is 115.884 x 77.220 um.
This outline was fixed at RTL freeze and is written into the tile's settings as figures, so a later netlist change does not move the tile's abstract or the top's placement.
The floorplan reports the starting utilisation and stops when it lies more than one point from 57%.
Segment pins sit on the south edge and candidate pins on the north edge (both on M5), and clock, reset, configuration and scan pins on the east edge (M4 and M6).
Signals use M1 to M6, and the tile's power pins are its M6 straps.

The block is a square that holds the tiles in two columns of four rows.
Rows and columns are 10 um apart, with 10 um margins at the die edge, so the side is 4 x 77.220 + 3 x 10 + 2 x 10 = 358.88 um.
The west column is placed R0 and the east column MY, so that every tile's east edge faces the central vertical channel, where the clock trunk, reset and configuration bus run.
Tile k stands in the west column for k below 4, filling upwards, and in the east column for the rest, filling downwards, so neighbouring sectors stand next to each other.
The top's own logic is a column along the east edge, one 10 um channel east of the tiles, from the south edge to the north edge: segment pins and the ingress at its south end, candidate pins and the merge at its north end, and the register port and scan pins on the east edge in its middle.
The ``clk`` pin is on the west edge at the middle channel, the point nearest the centre of the tile array.
Channels carry wires, with one exception: a strip of rows 6.48 um wide runs down the middle of the central channel.
The eight tile clock pins and the 64 tile scan wires lie in that channel, up to 370 um from the column, so the strip holds the tiles' clock tree, the scan repeaters and their repair buffers, and global placement keeps every other cell out of it.
The M7 straps are set so that one VDD and one VSS strap cross the strip.

Spare cells
-----------

Both levels carry groups of spare cells, so that a late functional fix can be made in the metal layers alone.
A group holds two halves in two neighbouring rows, each with its own tie cell.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Use in a fix
   * - ``SDFHx1``
     - 4
     - a new state bit, such as a sticky status bit, or a signal delayed by a cycle
   * - ``INVx2``
     - 2
     - an inverted condition or a polarity fix
   * - ``BUFx2``
     - 2
     - a repeater, or delay on a short path
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - an added term in an enable, a set or a clear
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a two-way select (with an inverter, a multiplexer), or a set and hold term of a sticky bit
   * - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - an inverted bit, or one more bit of an equality compare, joined to the old result with a NAND or NOR
   * - ``TIELOx1``
     - 2
     - holds every input of its half low

All are RVT cells.
A sticky status bit takes one flip-flop, a NOR and an inverter to hold the bit or set it on its event, and a NAND or NOR for its clear.
A compare widened by one bit takes an XNOR and a NAND or NOR.
Larger fixes can take cells from neighbouring groups.

The groups are placed, fixed, after the taps and before global placement, each on the free sites nearest its grid point.
The tile has a 6 x 4 grid over its core, one group in every 18.96 x 18.77 um cell, so no point of the core is more than 13.3 um from a group's centre.
The top has a 3 x 6 grid over the column and eight groups down the strip.
The strip's groups hold the gates only: in a trial with flip-flops there, the column's clock tree was drawn 130 um west to reach them, and its latency rose by 19 ps, which every tile pin then had to follow.
A tile holds 24 groups of 18 cells (432 in all), and the top 26 groups (18 x 18 + 8 x 14 = 436 cells).

Outputs stay open.
The flip-flops are clocked by ``clk``, so they are sinks of each level's clock tree, and they are stitched into the scan chains like every other flip-flop, with D held low.
A flip-flop taken into use is then already clocked, balanced and on a chain, and the chain keeps its length.
Gates, tie cells and tie nets are ``dont_touch``.
The flip-flops cannot be, because the scan stitch and the tree builder connect their ``SE``, ``SI`` and ``CLK`` pins, and the layout database refuses a new connection to a ``dont_touch`` cell.
Instead every spare carries a property with its master, place and orientation, and each stage checks all spares before it writes its database: same master, place and orientation, placed FIRM, gates still ``dont_touch``, inputs on a spare tie, gates' outputs open and none missing (``scripts/design_checks.tcl``).
An ECO change that swaps one spare's master (``tests/cases/eco_spare_swapped.tcl``) stops the ECO stage there.

The proof of the placed tile's equivalence with the RTL in CI takes a functional copy of the netlist without the spares, each spare flip-flop's place in its chain bridged: with them it ended without an answer, since the 96 flip-flops that the RTL lacks left the pairing of registers without a start.
Sign-off's own equivalence and RTL checks take the final netlists with the spares.

The cell reports give the spares on lines of their own.
Their SLVT share is that of the function's cells without the spares, and their utilisation includes the spares.

Power grid
----------

The tile grid is M1 and M2 rails under M5 and M6 straps.
The M6 straps (0.288 um at a 5.4 um pitch) are the tile's supply pins.
The M5 straps (0.12 um at a 1.8 um pitch) stand at a third of the kit's usual pitch, because the drop from a rail to the next M5 strap sets most of the tile's drop, and each VDD and VSS pair still leaves 30 of the 37 M5 tracks of a pitch to signals.

The top carries M7 straps (0.544 um at a 10.24 um pitch) across the tiles, landing on the tiles' M6 straps, and M8 (horizontal) and M9 (vertical) straps of 1.6 um over the whole die, each rail at a 10 um pitch and the two rails 5 um apart, so that two straps of each rail run under every pad.
The bumps form a 7 x 7 array at a 50 um pitch, VDD where the column and row numbers add to an even number, with pads taken as 16 um.
Sign-off feeds each rail at four points on each of the two M9 straps under every pad of that rail, 392 points in all.
The limit of 3% per rail at 1.25 times the full-occupancy power is shared as 0.5% in the tile and 2.5% in the top, which is 0.4% and 2.0% at the workload's own power.
The workload's power is taken over its traffic alone (``traffic_start_ns`` to ``traffic_end_ns``), without the register set-up ahead of it.

Clock tree
----------

The tile's tree is built from its ``clk`` pin with a bounded skew, on wires estimated at M5's resistance, and the port registers sit within a few picoseconds of the mean arrival.
The top's tree runs from the west-edge pin along the middle channel to the central channel and reaches the eight tile pins within a fraction of a picosecond of each other.
The top's own registers are delayed to the tiles' internal insertion, as the tiles' Liberty gives it, so block-level skew stays that of one tile plus the spread of the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - insertion from the block pin to any register
     - 595 ps
   * - insertion from a tile pin to the tile's registers
     - 350 ps
   * - top tree to the tile pins
     - 245 ps
   * - skew within a tile
     - 80 ps, aiming at 60 ps
   * - skew over the block
     - 100 ps

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Split
   * - latency
     - 72 cycles, first segment word in to last candidate word out
     - nine words 8, sector skew 2, idle close 1, ingress 3, tile port 1, store 1, fitting and copy L + 13 (34), ranking 8, tile output 1, merge input 1, spare 1, duplicates 2, best eight and framing 8, output register 1: L + 51, which is 72 at four engines
   * - throughput
     - one sector-event every L + 4 cycles (25 at four engines)
     - against 27 cycles a crossing
   * - clock insertion
     - 595 ps from the block pin, 350 ps from a tile pin
     - 245 ps for the top tree to the tile pins
   * - skew
     - 80 ps in a tile, 100 ps over the block
     - the tile's tree aims at 60 ps
   * - SLVT
     - 28% of cells
     - each level
   * - ports
     - segments 380 ps in, candidates 425 ps out, register port 5 ns in and out
     - tile ports registered on both sides
