Integration notes
=================

Polecat-MTP is delivered as one hardened block, ``polecat_mtp``, with its eight ``polecat_tile`` partitions inside.
The chip integrator receives the block GDS, its LEF and Liberty views, the netlist, the SPEF of each level and the constraints by mode.
``make`` builds both levels to GDS and every view below from the RTL and the scripts in this repository.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Path after ``make``
     - Notes
   * - tile GDS, DEF and database
     - ``build/polecat_tile/final.gds``, ``final.def``, ``final.odb``
     - routed on M1 to M6, power pins on the M6 straps
   * - tile abstract
     - ``build/polecat_tile/views/polecat_tile.lef``
     -
   * - tile timing models
     - ``build/polecat_tile/views/polecat_tile_{ss,tt,ff}.lib``
     - each corner written in a session of its own, from the functional constraints without driving cells
   * - tile netlist and parasitics
     - ``build/polecat_tile/views/polecat_tile.v``, ``polecat_tile_{ss,tt,ff}.spef``
     -
   * - block GDS, DEF and database
     - ``build/polecat_mtp/final.gds``, ``final.def``, ``final.odb``
     - signals on M1 to M7, M8 and M9 power only
   * - block abstract
     - ``build/polecat_mtp/views/polecat_mtp.lef``
     -
   * - block timing models
     - ``build/polecat_mtp/views/polecat_mtp_{ss,tt,ff}.lib``
     - each corner in a session of its own, over the tile models of that corner, from the functional constraints without driving cells
   * - block netlist and parasitics
     - ``build/polecat_mtp/views/polecat_mtp.v``, ``polecat_mtp.spef``
     - the top's own wires, with the tiles as instances, one extraction for every corner
   * - block constraints
     - ``constraints/polecat_mtp.func.sdc``, ``polecat_mtp.shift.sdc``, ``polecat_mtp.drivers.sdc``
     - in ps and fF

The block's models hold its port arcs alone.
The constraints' exceptions between ``clk`` and ``reg_clk`` are left out of them, which is harmless because they act only on paths inside the block.

Clocks and resets
-----------------

``clk`` (926 ps) enters on the west edge at the middle channel.
``reg_clk`` (10 ns) is asynchronous to it and enters on the east edge with the register port.
Both resets are asynchronous, active low, and are synchronised inside the block, so the integrator needs no reset sequencing between them.
The insertion delay from the ``clk`` pin to the registers is held within 595 ps, which the receivers and the output framer are matched to.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``seg_valid``, ``seg_data``, ``seg_crossing``
     - ``clk``
     - input delay up to 380 ps
   * - ``cand_valid``, ``cand_last``, ``cand_data``, ``cand_crossing``
     - ``clk``
     - output delay up to 425 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input delay up to 5 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output delay up to 5 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` or ``reg_clk`` in shift
     - 4 ns at 10 ns shift clocks

Port delays count from the mean clock arrival at the block's port registers.

Power
-----

Supply enters only from the package's bump array at a 50 um pitch, VDD and VSS alternating in a checkerboard.
M9 (vertical) and M8 (horizontal) straps run under the bumps, M7 straps cross the tiles and land on their M6 straps.
The static drop limit is 3% per rail at 1.25 times the full-occupancy power, shared as 0.5% in the tiles and 2.5% in the top grid.

Bring-up
--------

After both resets the trigger is stopped and every register holds its default.
A typical start is:

#. write the constants of every tile (broadcast region 15 for values common to all tiles, regions 1 to 8 for per-tile values) and the top's chip number and duplicate windows;
#. read back ``TOP_STATUS`` and each ``TILE_STATUS`` to see that no write was refused;
#. write 1 to ``TOP_CONTROL``; crossings whose first word arrives after ``reg_ack`` has risen for that write are processed.

To change constants, write 0 to ``TOP_CONTROL``, wait until bit 2 of ``TOP_STATUS`` (a crossing in flight) reads 0, write the constants and set the run bit again.
A constant written while running is acknowledged and not applied, and sets bit 0 of the status register of the unit written.

Scan
----

Each tile has four chains on ``clk``, and the top has one on ``clk`` and one on ``reg_clk``.
``scan_mode`` bypasses the reset synchronisers and ``scan_en`` opens every clock gate.
The kit's scan flip-flops have only an inverted output, so a chain inverts at each stage, and the tester's expected data alternates in polarity along a chain.
