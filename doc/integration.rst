Integration notes
=================

Polecat-MTP is delivered as one hardened block, ``polecat_mtp``, with its eight ``polecat_tile`` partitions inside.
The chip integrator receives the block GDS, its LEF and Liberty views, the netlist, the SPEF of each level and the constraints by mode.
``make`` builds both levels to GDS and every view below from the RTL and the scripts in this repository.
These notes describe release 1.5, commit ``2b32f3a`` (``runs/release_1_5.rst``), and their generated tables come from that release's build; ``runs/releases.rst`` lists every release by its commit.

Changes from release 1.4
------------------------

Release 1.5 repairs two faults of the top's logic and lays out the top anew on release 1.4's tiles (``runs/release_1_5.rst``).

* Register port: an access acknowledged before ``rst_n`` falls is no longer executed again after the reset. A ``reg_ack`` that rises during a core reset or within four ``reg_clk`` cycles after it may still belong to an access finished before the reset, whose write the reset has undone (``doc/interface.rst``, Resets), so software that writes a register just before a core reset must write it again after the reset.
* Merge: a tile's record without a candidate no longer holds the tile's record slots until its crossing closes. At the delivered four engines no output changes; at six engines crossings at the tile's event interval are no longer lost (``doc/specification.rst``, Merge).
* The tile is unchanged: its GDS, abstract, timing models, netlist and parasitics are release 1.4's, and its stream has release 1.4's digest.
* New GDS of the block: the top's own cells and wires are placed and routed anew, while the tile copies are release 1.4's (table below).
* The same LEF pins: the block keeps release 1.3's outline and every pin's layer, shape and place (``make lef-pins``, ``frozen``); the pins now come from a table of release 1.3's places (``flow/top_pins.txt``).
* New Liberty, netlist and SPEF of the block, and new clock insertions (tables below).
* New scan patterns for the top's chains, which are stitched anew through the top's new flip-flops; the tiles' chains are unchanged. The chains keep their ports, their count and their balance.
* The constraints of both modes are unchanged, and so are the power grid, the bump feed points and the ports.

The block's layers that differ from release 1.4's GDS (the flat XOR of ``scripts/mask_layers.py``, run on this release's build against a rebuild of ``505d121`` whose streams have release 1.4's digests, ``runs/release_1_5.rst``, Masks):

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS number
     - Changed
   * - Gate, GCut, Active, LIG, LISD, SDT, SLVT, LVT, and V0 to M7
     - 7, 10, 11, 16 to 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 88, 97, 98
     - yes, in the top's own cells and wires only; the tile copies are unchanged
   * - well, fin, Nselect, Pselect, V7, M8, V8, M9, the boundary, and the pin and label shapes (datatypes 2 and 251)
     - 1, 2, 12, 13, 75, 80, 85, 90, 100, 235 and those datatypes
     - no

Take the block's GDS as a new mask set up to M7, with the tile's masks as in release 1.4.

Changes in release 1.4
----------------------

Release 1.4 builds the tile anew from its RTL, with clock gates added for power, and lays out the top anew on the new tiles (``runs/tile_power.rst``, ``runs/release_1_4.rst``).

* New GDS at both levels: every cell of the tile and of the top is placed anew, so the whole mask set changes (tables below).
* The same LEF pins: the tile's and the block's abstracts keep release 1.3's outline and every pin's layer, shape and place (``make lef-pins``), and sign-off's ``frozen`` check keeps ports, pin shapes, pin order and outline at both levels against release 1.3's routed designs. The chip's floorplan does not move.
* New Liberty and SPEF at both levels: the tile draws less power and its timing arcs change; the block's clock reaches the tile pins and the registers at new insertions (tables below).
* New scan patterns: the tile's four chains and the top's 34 are stitched anew, by place and then leaf by leaf along the clock tree, so the block's scan patterns of release 1.3 no longer apply. The chains keep their ports, their count and their balance (each within 5% of the mean), and the scan shift through every chain passes (``make scan-check-top``).
* The constraints of both modes are unchanged, and so are the power grid, the bump feed points and the ports.
* The logic is equal to the RTL by sign-off's ``equiv`` and ``rtl`` checks; the tile's RTL gained clock gates, which change no function at the ports.

The tile's layers that differ from release 1.3's GDS (``make masks``, release run of ``505d121``), named by the kit's layer map:

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS number
     - Changed
   * - Gate, GCut, Active, LIG, LISD, SDT, SLVT, LVT
     - 7, 10, 11, 16, 17, 88, 97, 98
     - yes, since every cell is placed anew
   * - V0, M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
     - 18, 19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60
     - yes
   * - well, fin, Nselect, Pselect, the boundary, and the pin and label shapes (datatypes 2 and 251 of M1, M2, M4, M5 and M6, and 1/251, 3/251, 235/0)
     - 1, 2, 12, 13, 100 and those datatypes
     - no; the tile draws nothing from V6 up

The block's layers that differ from release 1.3's GDS (``make masks`` of ``b631ffc`` on the release run's build of ``505d121``, ``runs/release_1_4.rst``, Masks):

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS number
     - Changed
   * - every layer that the tile changes (table above)
     - 7, 10, 11, 16 to 21, 25, 30, 35, 40, 45, 50, 55, 60, 88, 97, 98
     - yes, in every tile copy and in the top's own cells and wires
   * - V6, M7
     - 65, 70
     - yes, the top's own wires
   * - well, fin, Nselect, Pselect, V7, M8, V8, M9, the boundary, and the pin and label shapes (datatypes 2 and 251)
     - 1, 2, 12, 13, 75, 80, 85, 90, 100, 235 and those datatypes
     - no; the grid above M7 and the bump straps are as in release 1.3

Take the block's GDS as a new full mask set up to M7.

Changes in release 1.3
----------------------

Release 1.3 changes the block's own layout alone, for power and area (``runs/top_recovery.rst``).

* The tiles are release 1.2's: their GDS, LEF, Liberty views, netlist and SPEF are the same, and ``make masks`` checks that the tile's stream is release 1.2's.
* The top is placed and routed anew. Its ports, pins, outline, power grid, bump feed points and logic are release 1.2's, and so are its 34 scan chains, in order and length, so the block's scan patterns stand. Only 19 registers' gates differ in form where release 1.1's timing repair had rebuilt them, and equivalence with the RTL is proven.
* The block's GDS changes in the top's layers, base layers included, since every cell of the top is placed anew (table below).
* The block's LEF is the same abstract of the same outline and pins. Its Liberty views change in their timing: the clock reaches the tile pins 147.5 to 148.2 ps after the clock pin at SS, against 167.2 to 168.2 ps, and the block's registers 281.6 to 297.2 ps after it, against 279.0 to 315.3 ps.
* The constraints of both levels are unchanged.

The block's layers that differ from release 1.2's GDS (``make masks``, which first checks that the tile's stream is release 1.2's and that release 1.2's block stream comes out as released), named by the kit's layer map:

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS number
     - Changed
   * - Gate, GCut, Active, LIG, LISD, SDT, SLVT, LVT
     - 7, 10, 11, 16, 17, 88, 97, 98
     - yes, since the top's cells are placed anew
   * - V0, M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
     - 18, 19, 21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70
     - yes
   * - well, fin, Nselect, Pselect, V7, M8, V8, M9 and the boundary
     - 1, 2, 12, 13, 75, 80, 85, 90, 100
     - no

The tiles' copies inside the block are release 1.2's, so every difference lies in the top's own cells, fill and wiring.

Changes in release 1.2
----------------------

Release 1.2 adds one register bit and changes metal and via layers alone.

* ``TILE_STATUS`` bit 2 of every tile is a sticky flag that a chain's saturated chi-square sets (``doc/interface.rst``). Software that wrote 0 to the reserved bits of ``TILE_STATUS`` is unaffected, since only a 1 in bit 2 clears the flag.
* The tile's base layers, cells, placement, pins, clock tree and outline are release 1.1's. The flag and its read are built from the tile's spare cells and joined by new wires on M2 to M6 (``runs/metal_patch.rst``).
* The block's own layout is release 1.1's, byte for byte in its DEF. Only the tiles' copies inside the block GDS change.
* The tile's LEF is unchanged. Its Liberty views, netlist and SPEF, and the block's Liberty views, netlist and SPEF, are written again from the patched layout.
* The shift constraints of both levels hold the scan flip-flops' SE pins instead of ``scan_en``, and disable the clock gates' checks from CLK to SE, so that OpenSTA with the kit's Liberty times the registers behind the clock gates in shift mode (Constraints, below). The functional constraints are unchanged.

The masks that change, from the comparison of release 1.1's and 1.2's GDS at both levels (``make masks``), are these, named by the kit's layer map:

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS number
     - Changed
   * - M2, M3, M4, M5, M6
     - 20, 30, 40, 50, 60
     - yes
   * - V1, V2, V3, V4, V5
     - 21, 25, 35, 45, 55
     - yes
   * - M1, M7 to M9, V0, V6 to V8 and every base layer
     -
     - no

Views
-----

``make handoff`` copies the views of both levels into ``build/handoff/polecat_tile/`` and ``build/handoff/polecat_mtp/``, writes their constraint files there, and adds a ``MANIFEST.rst`` to each folder that gives every file's content, sha256 and check.
The reports of the checks stand in ``build/handoff/`` beside the two folders.
The DEF and database of each level stay in ``build/polecat_tile/`` and ``build/polecat_mtp/``.

.. list-table::
   :header-rows: 1

   * - View
     - Path under ``build/handoff/``
     - Notes
     - Checked against
   * - tile GDS
     - ``polecat_tile/polecat_tile.gds``
     - routed on M1 to M6, power pins on the M6 straps
     - design rule and LVS checks of sign-off
   * - tile abstract
     - ``polecat_tile/polecat_tile.lef``
     -
     - the top's placement and routing over it
   * - tile timing models
     - ``polecat_tile/polecat_tile_{ss,tt,ff}.lib``
     - each corner written in a session of its own, from the functional constraints without driving cells
     - against the tile netlist and SPEF, at the tile's boundary and at every pin of the eight tiles in the top, in ``model_check_tile.txt``: setup at SS and TT and hold at TT and FF in functional mode, setup at SS and hold at FF in shift mode
   * - tile netlist and parasitics
     - ``polecat_tile/polecat_tile.v``, ``polecat_tile_{ss,tt,ff}.spef``
     -
     - flat timing of both levels at SS and FF
   * - tile constraints
     - ``polecat_tile/polecat_tile.{func,shift,drivers}.sdc``
     - one file for each mode and the drivers file, in ps and fF, sourcing nothing (see below)
     - read alone by plain OpenSTA and timed against the project's constraints at SS, TT and FF, in ``sdc_check_tile.txt``
   * - block GDS
     - ``polecat_mtp/polecat_mtp.gds``
     - signals on M1 to M7, M8 and M9 power only
     - design rule and LVS checks of sign-off
   * - block abstract
     - ``polecat_mtp/polecat_mtp.lef``
     -
     - not checked
   * - block timing models
     - ``polecat_mtp/polecat_mtp_{ss,tt,ff}.lib``
     - each corner in a session of its own, over the tile models of that corner, from the functional constraints without driving cells
     - against flat timing of both levels at every block port, in ``model_check_block.txt``: setup at SS and TT and hold at TT and FF in functional mode, setup at SS and hold at FF in shift mode
   * - block netlist and parasitics
     - ``polecat_mtp/polecat_mtp.v``, ``polecat_mtp_{ss,tt,ff}.spef``
     - the top's own wires, with the tiles as instances. ASAP7 has one set of extraction rules, so the three files hold the same parasitics
     - flat timing of both levels at SS and FF
   * - block constraints
     - ``polecat_mtp/polecat_mtp.{func,shift,drivers}.sdc``
     - one file for each mode and the drivers file, in ps and fF, sourcing nothing (see below)
     - read alone by plain OpenSTA and timed against the project's constraints at SS, TT and FF, in ``sdc_check_block.txt``

The block's models hold its port arcs alone.
The constraints' exceptions between ``clk`` and ``reg_clk`` are left out of them, which is harmless because they act only on paths inside the block.
The block model can be optimistic by up to 10 ps at a port, so the integrator must keep 10 ps of setup and hold margin on every path through the block's ports.
The reset inputs ``rst_n`` and ``reg_rst_n`` must be timed against the block's own constraints, because their recovery arcs in the model hold the clock insertion that the constraints ignore.
The models were written in functional mode. In shift mode they were compared with the shift constraints and differ from flat timing by the same amounts as in functional mode (``runs/liberty_check.rst``).

Constraints
~~~~~~~~~~~

Each level's constraints come as one file for each mode and a drivers file, which is read after the mode's file.
The clocks are propagated, so the files are meant for the routed netlist and its parasitics.
The port budgets of each clock count from one reference register's clock pin (``-reference_pin``): the register whose clock arrival is nearest the mean over all the clock's registers at SS, TT and FF together.
The pin was found on the routed netlist and parasitics of this build, so the files hold for this layout only.

The project's own files in ``constraints/`` find that register anew in every session with a helper of the sign-off command, which no other timer has.
``make handoff`` writes the hand-off files from them with ``scripts/handoff_sdc.py``: the reference pins are written out, the ports that ``all_inputs -no_clocks`` names are listed, and the units are set.
The files source nothing and depend on no variable of a session.
They hold SDC commands and plain Tcl (``set``, ``list``, ``for``, ``lappend`` and argument expansion with ``{*}``).

Each file was read with the hand-off netlist, Liberty and SPEF in a plain OpenSTA session, in which ``source`` stops the session and any warning of the reading fails the check.
Its timing was then compared at SS, TT and FF with that of the project's files and the helper, also in OpenSTA and read after the parasitics as sign-off reads them.
The helper picks its reference register at each corner alone, and the hand-off file one for all three corners, so every budget of a side moves by the difference of the two registers' clock arrivals at that corner (late for setup, early for hold), which the check measures: up to 2.15 ps in the tile and 1.21 ps in the block.
The worst setup and hold slack and every port's slack and budget (the arrival at an input, the required time at an output) must agree within 0.5 ps beyond that difference, and agreed within 0.02 ps beyond it.
``runs/handoff_constraints.rst`` gives the figures, a delay changed by 1 ps fails the check, and the files as copied in release 1.0 fail it at their ``source`` line.

Timers differ in how they take a reference pin for an output delay.
OpenSTA and OpenROAD take the pin's late clock arrival for setup and its early arrival for hold, while the timer of the layout flow takes the early arrival for setup and the late one for hold, with the common clock path credited.
With the same constraints, the layout flow's timer gives the block's outputs up to 46 ps less slack at SS than OpenROAD, and the tile's outputs up to 20 ps less, while the input ports' slacks agree within 2.5 ps.
The integrator must check which way the chip's timer counts before taking the output budgets at the margin.

In shift mode the constraints hold the SE pin of every scan flip-flop at 1, not ``scan_en`` at the port, and leave out the clock gates' setup and hold checks on SE, since ``scan_en`` is steady through a shift.
The kit's ICG Liberty conditions the rising GCLK arc on SE, so OpenSTA passes only the falling edge through a clock gate whose SE is held at 1.
With ``scan_en`` held at the port, as in release 1.1, plain OpenSTA timed 7,044 of the tile's 14,035 setup endpoints in shift mode, and with the present files it times all of them, each on the rising edge (``make shift-endpoints-tile``).
A rewrite of the shift files must keep this form.

Clocks
------

``clk`` (926 ps) enters on the west edge at the middle channel.
``reg_clk`` (10 ns) is asynchronous to it and enters on the east edge with the register port.
The insertion delay from the ``clk`` pin to any register is held within 595 ps, and the receivers and the output framer are matched to it.

Clock insertion
~~~~~~~~~~~~~~~

The figures below come from flat timing of the routed block, both levels' netlists and parasitics read together, in functional mode at each corner.
Insertion is the late rising arrival at each register's clock pin, derates included, counted from the block's clock pin.
Clock gates are not counted as registers.

.. include:: integration_tables_clocks.rst

The mean is the figure to use when the chip's tree is balanced to the block, because the port budgets below count from the mean arrival at the port registers.

Reset
-----

Both resets are active low.
Each asserts asynchronously, through its own ``reset_sync``, and is released synchronously after two edges of its own clock.
``rst_n`` resets the core on ``clk`` and ``reg_rst_n`` resets the ``reg_clk`` side of the register port.
The top passes the synchronised core reset to the tiles through one register, so all tiles leave reset on the same edge.
No order is needed between the two resets, and either can be asserted alone (:doc:`interface` gives what each clears).

Every functional flip-flop has a synchronous reset, so the clocks must run while a reset is low.
The integrator must hold ``rst_n`` low for at least four rising edges of ``clk`` and ``reg_rst_n`` low for at least two rising edges of ``reg_clk``.
The reset reaches the tiles' flip-flops on the third edge, through the register that feeds the tiles and the tile's own reset register, and the fourth edge is margin.
``make reset-check`` simulates the RTL in four states twice: with long resets, and with ``rst_n`` held for exactly four rising edges of ``clk`` and ``reg_rst_n`` for exactly two of ``reg_clk`` (``tests/cases/reset_min_length.args``); in both the outputs are known from the first edge of each reset on.
Scratch runs of the same check with one to three edges passed as well, because each ``reset_sync`` asserts at once and holds its output low for two edges after its pin rises; the check judges the outputs only, not every flip-flop's state, so it does not show how much margin the minimum has.
During reset ``scan_en`` and ``scan_mode`` must be held at 0.
A request held high through the reset is taken once the reset ends.
The segment inputs need no care, because the run bit is clear after reset and no crossing is admitted until it is set.

In test mode (``scan_mode`` at 1) each ``reset_sync`` passes its reset pin straight through, so the tester drives both resets directly.
The synchronisers' flip-flops are the only ones with an asynchronous reset and they are not on any scan chain.

Port budgets
------------

All functional ports are registered in the top.
Input and output delays count from the mean clock arrival at the block's port registers.
The table gives the constraints as sign-off reads them at SS, with the driving cells and loads that sign-off puts on the ports.
In shift mode every port takes 4 ns of the 10 ns shift cycle on each side.

.. include:: integration_tables_ports.rst

Pin map
-------

Signal pins sit on M3 to M6 at the die edge.
Segment pins are on the south edge, candidate pins on the north edge and the register, scan, reset and test pins on the east edge in its middle.
The bits of a bus are spread over two layers as the pin placer chose, so the LEF gives the layer of each pin.

.. include:: integration_tables_pins.rst

Power
-----

Supply enters only from the package's bump array, VDD and VSS alternating in a checkerboard.
M9 (vertical) and M8 (horizontal) straps cover the die at a 10 um pitch, VDD and VSS alternating, so that every pad lands on two straps of its own rail.
M7 straps cross the tiles and land on the tiles' M6 straps.
The static drop limit is 3% per rail at 1.25 times the full-occupancy power, shared as 0.5% in the tiles and 2.5% in the top grid.

Static IR drop
~~~~~~~~~~~~~~

Each level is analysed on its own, with ideal supplies at its feed points.
The tile is fed at its M6 supply pins and the top at points on the M9 straps under the bump pads of each rail.

.. include:: integration_tables_power.rst

Drop maps
~~~~~~~~~

Each picture shows the worst static drop of each rail in every bin of the die, from the node voltages of the sign-off analysis.
VSS is drawn as the rise above ground.
In the top's map each tile is a single node, through which the top's analysis draws the tile's power, so the tile areas are otherwise empty.
Both pictures are drawn by ``scripts/integration_tables.py`` with the tables above.

.. figure:: ../runs/polecat_tile_ir.png

   Static drop of the tile, VDD and VSS

.. figure:: ../runs/polecat_mtp_ir.png

   Static drop of the top, VDD and VSS, with the tiles as single nodes

Bumps
-----

The bump array is centred on the die.
Each pad must contact only the two M9 straps of its own rail, because straps of the other rail also run under it.
Sign-off feeds each rail at points spaced along those straps within the pad.

.. include:: integration_tables_bumps.rst

Bring-up
--------

After both resets the trigger is stopped and every register holds its default.
A typical start is:

#. write the constants of every tile (broadcast region 15 for values common to all tiles, regions 1 to 8 for per-tile values) and the top's chip number and duplicate windows;
#. read back ``TOP_STATUS`` and each ``TILE_STATUS`` to see that no write was refused;
#. write 1 to ``TOP_CONTROL``; crossings whose first word arrives after ``reg_ack`` has risen for that write are processed.

To change constants, write 0 to ``TOP_CONTROL``, wait until bit 2 of ``TOP_STATUS`` (a crossing in flight) reads 0, write the constants and set the run bit again.
Bit 2 is enough for the tiles too.
A tile can still be busy when it falls, but it finishes within 80 cycles of ``clk``, and the next register access takes at least nine cycles of ``reg_clk`` (97 of ``clk``) to reach a tile.
A constant written while running is acknowledged and not applied, and sets bit 0 of the status register of the unit written.

Scan
----

Each tile has four chains on ``clk``, and the top has one on ``clk`` and one on ``reg_clk``.
Block scan bit 4 k + i is chain i of tile k, bit 32 is the top's ``clk`` chain and bit 33 its ``reg_clk`` chain.
Each tile chain runs from its block ``scan_in`` pin through repeaters in the channels to the tile, and from the tile through a share of the top's ``clk`` flip-flops to its block ``scan_out`` pin, so that every ``clk`` chain has the same length within one flip-flop.
``scan_en`` opens every clock gate and ``scan_mode`` bypasses the reset synchronisers.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` at 926 ps, ``reg_clk`` at 10 ns
   * - shift
     - 1
     - 1
     - both at 10 ns
   * - capture
     - 0
     - 1
     - both at 10 ns

The kit's scan flip-flops have only an inverted output, so a chain inverts at each stage, and the tester's expected data alternates in polarity along a chain.
The inversion count of a chain includes the inverting repeaters, so an odd count means that the data leaves a chain inverted.

.. include:: integration_tables_scan.rst

Spare cells
-----------

Both levels carry groups of spare cells for a later fix in the metal layers (``doc/specification.rst``, Spare cells): 24 groups in each tile and 26 in the top, 3,892 cells over the block.
They are in the GDS and the netlists, with their inputs tied low through their own tie cells and their outputs open.
The spare flip-flops are sinks of ``clk`` and stages of the scan chains, so their place in a chain is counted in the chain lengths above, and in a capture cycle each takes 0.
A fix made with them changes only the metal layers and vias of the block, and the block's views are then handed off again.

What rests on estimates
-----------------------

* The top's power and IR drop take each tile as one load at the power of the tile's own sign-off run of the same layout, because the tile's Liberty carries no power. The sign-off command takes that figure itself, and the IR sum stops unless the top drew every tile at it.
* The activity comes from a simulation without cell delays, so glitch power is left out of both levels.
* The workload's power is taken over the traffic window of one bench run at full occupancy, at TT. The limit holds at 1.25 times it, and no other workload or corner is analysed.
* The IR drop is static. Dynamic drop and the package's resistance and inductance are not analysed, and every feed point is an ideal supply.
* The top's IR analysis sees each tile as a single node, so the drop inside a tile is the tile's own analysis, added to the top's worst drop.
* The feed points assume a 16 um pad for the bumps. The package's real bump and pad sizes must be checked against the feed points.
* Clock insertion and port budgets come from the block's own extraction. The chip's tree and the package are outside them.
