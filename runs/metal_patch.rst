Metal-only patch of release 1.2
===============================

Release 1.2 adds bit 2 of ``TILE_STATUS``, the saturation flag (``doc/interface.rst``), to the routed tile of release 1.1 with the tile's spare cells alone.
``make`` rebuilds release 1.1 from its commit (``flow/base.mk``), stops unless the tile's GDS and DEF and the block's DEF hash as released, and then runs ``flow/patch_status.tcl`` on the base tile's routed database.
The block's layout is taken over unchanged, and its GDS is streamed again with the patched tile.

Method
------

The stage finds every signal it reads by query.
The registers keep their RTL names, so the flip-flops of ``reset_n``, ``cfg_req_q``, ``cfg_write_q``, ``cfg_addr_q[11:0]``, ``cfg_wdata_q[2]`` and each engine's ``overflow`` and ``sum_valid`` are found by name, and each signal's sense is taken from the pin that drives its net (the scan flip-flops have QN alone).
The result writes are the enable nets of the 27 result clock gates (``u_fitter.g_result[N].u_result_gate.u_icg/ENA``), of which 13 are distinct nets.
The flag is a spare scan flip-flop, already on the clock tree and in its scan chain, so only its D pin is moved off the tie.
Its read is one more term in the data net of ``u_regs.cfg_rdata[2]``, whose old value for ``TILE_STATUS`` was 0.

Each gate is the nearest free spare of its type to the centre of its input pins.
A spare's inputs are moved from its tie net to the new nets, and unused inputs stay on the tie.
Used spares lose their spare marking, so the stage's spare check follows only those still free.
Only the changed nets lose their wires and are routed again, and the stage fails on any cell added, removed, resized or moved, on any router marker and on any timing or electrical miss.

The first version decoded the status address and then the clear behind it, 11 gate levels from an address register to the flag, and missed setup by 21.1 ps at SS.
The clear now has a decode tree of its own, four levels deep, and the read keeps the status decode.

Result
------

Figures from ``build/polecat_tile/reports/patch.txt`` of the release 1.2 run (``runs/release_1_2.rst``); setup and hold are the layout tool's, on the extracted wires.

.. code-block:: text

   patch: 0 instances added, 0 removed, 0 resized, 0 moved, 137 nets rerouted, 0 router markers

              setup SS    hold SS    hold FF   slew    cap fanout   scan
   before         22.8       36.5       15.0      0      0      0      0
   after          20.8       36.5       15.0      0      0      0      0

68 spares from 15 of the 24 groups were used: one SDFHx1 (``spare_17_sdfh_8``, the flag), 24 NAND2x1, 24 NOR2x1, 11 INVx2, 7 AOI22x1 and one OAI22x1.

.. list-table::
   :header-rows: 1

   * - Spare type
     - Used
     - Left of 24 groups' cells
   * - SDFHx1
     - 1
     - 95 of 96
   * - NAND2x1
     - 24
     - 24 of 48
   * - NOR2x1
     - 24
     - 24 of 48
   * - INVx2
     - 11
     - 37 of 48
   * - AOI22x1
     - 7
     - 17 of 24
   * - OAI22x1
     - 1
     - 23 of 24
   * - BUFx2, XOR2, XNOR2, TIELO
     - 0
     - all

The tile's LEF written from the patched layout is byte for byte the base's.
The layers that differ between the base and patched GDS are M2 to M6 and V1 to V5 (``make masks``, ``doc/integration.rst``); M1 and every base layer are unchanged.
