Integration notes
=================

Polecat-MTP is delivered as one hardened block, ``polecat_mtp``, with its eight ``polecat_tile`` partitions inside.
The chip integrator receives the block GDS, its LEF and Liberty views, the netlist, the SPEF of each level and the constraints by mode.
``make`` builds both levels to GDS and every view below from the RTL and the scripts in this repository.

Views
-----

``make handoff`` copies the views of both levels into ``build/handoff/polecat_tile/`` and ``build/handoff/polecat_mtp/``, each with a ``MANIFEST.rst`` that gives every file's content and sha256.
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
     - SS (setup) and FF (hold) against the tile netlist and SPEF, at the tile's boundary and at every pin of the eight tiles in the top, in ``model_check_tile.txt``. TT is not compared.
   * - tile netlist and parasitics
     - ``polecat_tile/polecat_tile.v``, ``polecat_tile_{ss,tt,ff}.spef``
     -
     - flat timing of both levels at SS and FF
   * - tile constraints
     - ``polecat_tile/polecat_tile.{func,shift,drivers}.sdc``
     - in ps and fF
     - sign-off timing in modes func and shift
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
     - SS (setup) and FF (hold) against flat timing of both levels at every block port, in ``model_check_block.txt``. TT is not compared.
   * - block netlist and parasitics
     - ``polecat_mtp/polecat_mtp.v``, ``polecat_mtp_{ss,tt,ff}.spef``
     - the top's own wires, with the tiles as instances. ASAP7 has one set of extraction rules, so the three files hold the same parasitics
     - flat timing of both levels at SS and FF
   * - block constraints
     - ``polecat_mtp/polecat_mtp.{func,shift,drivers}.sdc``
     - in ps and fF
     - sign-off timing in modes func and shift

The block's models hold its port arcs alone.
The constraints' exceptions between ``clk`` and ``reg_clk`` are left out of them, which is harmless because they act only on paths inside the block.
The block model can be optimistic by up to 10 ps at a port, so the integrator must keep 10 ps of setup and hold margin on every path through the block's ports.
The reset inputs ``rst_n`` and ``reg_rst_n`` must be timed against the block's own constraints, because their recovery arcs in the model hold the clock insertion that the constraints ignore.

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
