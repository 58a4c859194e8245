Interface
=========

This page gives what is seen at the ports and registers of ``polecat_mtp`` and ``polecat_tile``.
Bit numbers count from 0 at the least significant bit.
Cycle numbers count rising edges of the named clock.

Block ports
-----------

All functional ports are registered in the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.08 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``seg_valid``
     - in
     - 8
     - ``clk``
     - bit s marks a word of sector s
   * - ``seg_data``
     - in
     - 512
     - ``clk``
     - bits 64 s + 63 to 64 s hold the segment word of sector s
   * - ``seg_crossing``
     - in
     - 96
     - ``clk``
     - bits 12 s + 11 to 12 s hold the crossing number of sector s
   * - ``cand_valid``
     - out
     - 1
     - ``clk``
     - a candidate word is present, four a crossing on consecutive cycles
   * - ``cand_last``
     - out
     - 1
     - ``clk``
     - the fourth word of a crossing
   * - ``cand_data``
     - out
     - 64
     - ``clk``
     - two candidate words, the better in bits 31:0
   * - ``cand_crossing``
     - out
     - 12
     - ``clk``
     - crossing number of the words
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk``, may stop while ``reg_req`` and ``reg_ack`` are low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request, held until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, held with ``reg_req``
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - word address, held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge, held until after ``reg_req`` falls
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronisers
   * - ``scan_in``
     - in
     - 34
     - ``clk`` or ``reg_clk``
     - bit 4 k + i is chain i of tile k, bit 32 the top's ``clk`` chain, bit 33 its ``reg_clk`` chain
   * - ``scan_out``
     - out
     - 34
     - ``clk`` or ``reg_clk``
     - as ``scan_in``

``cand_data`` and ``cand_crossing`` are free while ``cand_valid`` is low.

Tile ports
----------

Every tile port that the tile reads is registered inside it.
The reserved segment bits 63:43, quality bits 4:0, write data above bit 19 and ``scan_mode`` are not read.

The unread ``scan_mode`` and ``cfg_wdata[31:20]`` are kept on purpose, so that the tile's port list stays the plan's and its configuration bus has the width of the block's own.
The tile needs no ``scan_mode``, because its reset comes registered from the top and the tile has no reset synchroniser to bypass.
Its widest register is 20 bits, so write data above bit 19 has no destination.
Inside the tile these 13 inputs drive no cell, so they add no load and no timing path.
At the top they cost one wire from the top's bus to each of the eight tiles, where global routing uses under 9% of the free tracks on every layer (``runs/clean_signoff.rst``).
Removing them would change the tile's abstract and the plan's port list for no gain in timing or area.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``seg_valid``, ``seg_data``, ``seg_crossing``
     - in
     - 1, 64, 12
     - one sector's segment stream
   * - ``cand_valid``, ``cand_last``
     - out
     - 1 each
     - four words a record, the fourth flagged
   * - ``cand_data``
     - out
     - 32
     - tile candidate word
   * - ``cand_crossing``
     - out
     - 12
     - crossing number of the record
   * - ``cfg_req``
     - in
     - 1
     - one-cycle request pulse
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 12, 32
     - valid with ``cfg_req``
   * - ``cfg_run``
     - in
     - 1
     - the top's run bit, as a level
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle acknowledge pulse, one for each request
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_ack``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the tile's four chains

Only one configuration access is in flight for a tile at a time.
``cfg_run`` is not part of the plan's port list: it lets a tile refuse constant writes while the trigger runs.

Segment word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - position, signed
   * - 31:16
     - angle, signed
   * - 39:32
     - quality, unsigned
   * - 41:40
     - station: 0 inner, 1 middle, 2 outer, 3 no segment
   * - 42
     - last word of the crossing
   * - 63:43
     - reserved, zero

Candidate word
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30:26
     - at the block ports: sector, 8 times the chip number plus the tile number; at a tile's ports: record flags
   * - 25:20
     - chi-square code
   * - 19:12
     - momentum bits 11:4
   * - 11
     - charge, 1 for a negative sagitta
   * - 10:3
     - middle segment position bits 15:8
   * - 2:0
     - middle segment quality bits 7:5

An invalid word has every field zero, except that a tile's words carry the record flags in all four words of the record.

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Meaning
   * - 26
     - the crossing was dropped whole, both banks being occupied
   * - 27
     - the bank closed without the last flag
   * - 28
     - a fourth segment of a station was dropped

Register port
-------------

The port uses a four-phase level handshake on ``reg_clk``.
The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all four until ``reg_ack`` rises.
``reg_rdata`` is valid while ``reg_ack`` is high.
The host then lowers ``reg_req``, and ``reg_ack`` falls after it.
A new request may be raised once ``reg_ack`` is low.
Every access is acknowledged, including writes that are refused or that go to an unmapped address.

.. list-table::
   :header-rows: 1

   * - Address bits 15:12
     - Region
   * - 0
     - top registers
   * - 1 to 8
     - tile 0 to 7, offset in bits 11:0
   * - 15
     - broadcast: a write goes to every tile, a read returns zero
   * - 9 to 14
     - unmapped: reads return zero, writes do nothing

A broadcast write is applied by all tiles on the same cycle and acknowledged once every tile has acknowledged it.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``TOP_CONTROL``
     - RW
     - 0
     - 0: run
   * - 0x001
     - ``TOP_CHIP_NUMBER``
     - RW, constant
     - 0
     - 1:0: chip number, the top two bits of the sector field
   * - 0x002
     - ``TOP_DUPLICATE_WINDOW``
     - RW, constant
     - 0x0804
     - 7:0: position window PW; 15:8: momentum window MW
   * - 0x010
     - ``TOP_STATUS``
     - R, W1C
     - 0
     - 0: constant write refused (sticky, write 1 to clear); 1: run; 2: a crossing is in flight
   * - 0x011
     - ``TOP_CROSSINGS``
     - R
     - 0
     - 15:0: crossings sent
   * - 0x012
     - ``TOP_LATE_RECORDS``
     - R
     - 0
     - 15:0: records dropped because their crossing was not open
   * - 0x013
     - ``TOP_ABSENT_RECORDS``
     - R
     - 0
     - 15:0: tile records missing at a deadline
   * - 0x014
     - ``TOP_DUPLICATES``
     - R
     - 0
     - 15:0: candidates removed as duplicates
   * - 0x015
     - ``TOP_FLAGGED_RECORDS``
     - R
     - 0
     - 15:0: tile records that carried any flag
   * - 0x0FF
     - ``TOP_IDENTITY``
     - R
     - 0x504D0100
     - 31:0: design identity
   * - others
     -
     -
     -
     - read zero, writes do nothing

Tile registers
--------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``TILE_CUT``
     - RW, constant
     - 0x04000
     - 19:0: chi-square cut
   * - 0x001
     - ``TILE_FRACTION``
     - RW, constant
     - 0x8000
     - 15:0: chord interpolation fraction F
   * - 0x002
     - ``TILE_SLOPE_SCALE``
     - RW, constant
     - 0x2000
     - 15:0: chord slope scale S
   * - 0x003
     - ``TILE_MOMENTUM_SCALE``
     - RW, constant
     - 0x4000
     - 15:0: momentum scale K
   * - 0x004 to 0x006
     - ``TILE_CURVATURE_0`` to ``_2``
     - RW, constant
     - 0
     - 15:0: curvature coefficient C_j, signed
   * - 0x010
     - ``TILE_STATUS``
     - R, W1C
     - 0
     - 0: constant write refused (sticky, write 1 to clear, accepted while running); 1: busy; 2: saturated (sticky, write 1 to clear, accepted while running)
   * - 0x011
     - ``TILE_EVENTS``
     - R
     - 0
     - 15:0: records sent
   * - 0x012
     - ``TILE_DROPPED_CROSSINGS``
     - R
     - 0
     - 15:0: crossings dropped whole
   * - 0x013
     - ``TILE_NO_LAST``
     - R
     - 0
     - 15:0: banks closed without the last flag
   * - 0x014
     - ``TILE_EXTRA_SEGMENTS``
     - R
     - 0
     - 15:0: fourth segments dropped
   * - 0x100 to 0x12F
     - ``TILE_TABLE``
     - RW, constant
     - 0x0100
     - 15:0: inverse variance W for station j and momentum bin b at 0x100 + 16 j + b
   * - others
     -
     -
     -
     - read zero, writes do nothing

Counters saturate at 0xFFFF and clear only at a core reset.
``TILE_EVENTS`` counts every record sent, dropped crossings' included, at its fourth word.
``TILE_EXTRA_SEGMENTS`` counts every segment of a stored crossing beyond the third of its station.
``TILE_DROPPED_CROSSINGS`` counts every drop, including one whose record was not sent.
``TOP_FLAGGED_RECORDS`` counts every record received with a flag, whether present or late.
``TOP_DUPLICATES`` counts each removed candidate once, even when it loses two pairs.
A write returns zero read data, and a write to a read-only or unmapped offset does nothing and sets no error.
``TOP_STATUS`` bit 2 is set while words of an admitted crossing pass from the ingress to the tiles, while any merge entry is busy and while the merge picks and frames a crossing's candidate words.
``TILE_STATUS`` bit 1 is set while a bank is occupied, an event is being fitted or ranked, a dropped crossing's record waits, or a record word is in the tile's output registers.
A constant is applied only while the run bit is clear and the unit is idle (no admitted crossing in flight at the top, tile status busy clear).
Otherwise the write is acknowledged, not applied, and sets bit 0 of the unit's status register.
Unused bits read zero.

Saturation flag
~~~~~~~~~~~~~~~

Bit 2 of ``TILE_STATUS`` is set on the cycle that the tile writes the result of a valid chain whose chi-square sum overflowed its 20 bits.
Such a chain never passes, whatever the cut, so the flag tells software that the weights or the cut hide candidates rather than reject them.
The event comes from an engine's accumulator.
A chain split across two engines would set it from the merged total, but with four engines no chain is split.
Chains that are not valid, and crossings dropped whole, never set it.

.. list-table::
   :header-rows: 1

   * - Event
     - Bit 2 afterwards
   * - write with bit 2 set, to the tile or to the broadcast region, stopped or running
     - clear in every tile written
   * - write with bit 2 clear, including a write of 1 to bit 0 only
     - unchanged
   * - saturating result and clear on the same cycle
     - set
   * - ``rst_n`` alone
     - clear, and a register access taken in the first cycle after the reset ends reads 0
   * - ``reg_rst_n`` alone
     - unchanged, and the access in the first accepted cycle after the reset reads it as it was

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write of 1 to a status error bit on the cycle that a refused write sets it
     - the bit stays set
   * - write of 1 to ``TILE_STATUS`` bit 2 on the cycle that a saturating result sets it
     - the bit stays set
   * - a counter event on the cycle that the counter is read
     - the read returns the value before the event
   * - run bit written on the cycle that a crossing's first word reaches the ingress
     - the crossing sees the run bit before the write
   * - broadcast write
     - applied by all tiles on one cycle, each under its own refusal rule
   * - two requests on the register port
     - cannot meet, since the handshake allows one access at a time
   * - tile record and closing deadline on one cycle
     - a record whose fourth word arrives on the deadline cycle is counted present

Resets
------

Each reset asserts at once and is released through a two-flop synchroniser of its own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_n``
     - clears the ingress, the merge, the top registers, the tiles' stores, pipelines and registers, and the core side of the register port, where an access already finished keeps its acknowledge; ``cand_valid`` stays low; the run bit clears, so no crossing is admitted until it is set again; an access whose ``reg_ack`` rose before the reset is never executed again, even while ``reg_req`` is still high; a request still waiting for ``reg_ack`` is taken after the reset ends and acknowledged once; a ``reg_ack`` that rises during the reset or on one of the first four ``reg_clk`` edges after ``rst_n`` rises may belong to an access finished before the reset, whose write the reset has undone, and a later one belongs to an access executed after the reset; the core-side read data register keeps its value
   * - ``reg_rst_n``
     - returns the ``reg_clk`` side of the register port to idle and lowers ``reg_ack``; the core side sees the request fall, finishes any access in flight and lowers its busy level; an access cut by the reset may or may not take effect

First cycles after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from the first edge of the clock after the reset pin rises, as edge 0.

.. list-table::
   :header-rows: 1

   * - Port
     - First acceptance
   * - segment ports after ``rst_n``
     - the first crossing whose first word is sampled after ``reg_ack`` has risen for the write that sets the run bit
   * - register port after ``rst_n``
     - a request held high is taken by the core at ``clk`` edge 2 and then acknowledged
   * - register port after ``reg_rst_n``
     - ``reg_req`` is first sampled at ``reg_clk`` edge 2 and the request taken at edge 3, provided the core's busy level has been seen low
   * - tile logic after ``rst_n``
     - tiles leave reset at ``clk`` edge 4, all on the same edge
