Release 1.2
===========

Release 1.2 is commit ``28ed433``, as the release table ``releases.rst`` lists it.
It adds the saturation flag, bit 2 of ``TILE_STATUS`` (``doc/interface.rst``), by a change of the specification, and makes it in metal alone from the tile's spare cells on the layout of release 1.1 (``metal_patch.rst``).
It also holds the scan flip-flops' SE pins in the shift constraints of both levels instead of ``scan_en``, so that OpenSTA with the kit's Liberty times every register in shift mode (``shift_timing.rst``).
It was built in a fresh clone at that commit, with ``build/`` a link to an empty folder outside the checkout and HOME an empty folder, with every layout stage on four threads.
The run started at 00:54 UTC on 2026-12-23 and ended at 02:32, every step in order from the clean clone, and no step failed.
Every result below, the tables, pictures and drop maps included, comes from that run.

.. code-block:: text

   make
   make -j2 handoff
   make signoff
   signoff run signoff/polecat_tile.toml --release
   signoff run signoff/polecat_mtp.toml --release
   make images-tile images-top
   make masks
   make integration-tables RUN="release 1.2, 28ed433"

Two earlier runs of this release stopped at a step and were not taken:

.. list-table::
   :header-rows: 1

   * - Commit
     - Step that failed
     - Mended in
   * - ``e014b3a``
     - ``make images-tile images-top``: ``No rule to make target '/checked'``, since the pictures' rule named the base folder before ``flow/base.mk`` set it
     - ``db4bbb3``
   * - ``40f1c79``
     - ``make integration-tables``: ``unread line 'set_disable_timing -from {CLK} -to {SE} [get_cells {u_cand_merge.g_tile[0].g_place[0].u_slot_gate.u_icg}]'``, since the table script did not yet read the new shift constraints
     - ``28ed433``

Every step before the failing one passed in both, with the verdicts below, and the run at ``40f1c79`` had the same layout, streams and sign-off figures as this one.

Base
----

``make`` extracted ``69901fb`` with ``git archive`` and ran its own flow, which rebuilt release 1.1 (``base: release 1.1 rebuilt from 69901fb122bef44c657cfa3416e9ac48631d52d6, streams as released``).
The tile's GDS and DEF and the block's DEF hash as release 1.1's (``flow/base.sha256``):

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``polecat_tile/final.gds``
     - ``ed7bb64a6960ab332ca6ccfbb423f88dc82fce7f2fd477d6e1ea0c3d241d5e24``
   * - ``polecat_tile/final.def``
     - ``8d9e95d8e4044b3bded910ba9b0b41e458372a0d559abcacad510d3316c255a5``
   * - ``polecat_mtp/final.def``
     - ``d0ed9e66b50124b795121d27b635e707c9d42ad8a9b31dc66ae265aa1503b4be``

The block's GDS of release 1.1 hashed ``27fddff6...`` where it was first rebuilt, ``137262c8...`` in the run at ``e014b3a`` and ``a981b169...`` in this one, because release 1.1's block stream wrote the time of writing into its library and structure headers, while the tile's stream writes none.
Streamed twice from the same DEF here, the two files differed in 1,620 bytes, all inside those time stamps.
The build therefore compares the block's GDS with its time stamps set to zero (``scripts/gds_digest.py``, ``a68293cc...`` in ``flow/base.gds_digest``), and from this release on the block's stream writes no time stamps.

Verdicts
--------

.. code-block:: text

   make signoff (with --record):
   SIGNOFF PASS polecat_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS polecat_mtp: 30 passed; not applicable: antenna, rebuilt, faults, record
   sign-off steps passed: all signoff-tile signoff-top check-base reports-tile cells-top flat-timing-top shift-endpoints-tile ir-sum reset-check scan-check-final-tile scan-check-top

   --release:
   SIGNOFF PASS polecat_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS polecat_mtp: 31 passed; not applicable: antenna, rebuilt, faults

``frozen`` passed at both levels, and ``signoff/pending`` is empty.
The tile's starts from release 1.1's routed DEF and keeps its ports, clock tree, placement, base layers, pins, pin order and outline (7 of 7 items).
Its figures: 0 cells added, 0 removed, 0 resized, 0 moved, 137 nets rerouted.
The top's starts from release 1.1's block netlist and keeps its ports, netlist, logic and clock tree (4 of 4 items).
The command refuses release 1.1's block DEF as the top's start ("frozen.start is the final layout itself"), because the block's DEF of this release is the same file byte for byte, so the top's layout kinds rest on that identity, which ``make`` and ``check-base`` compare.
Equivalence with the resynthesised RTL and the RTL check passed at both levels with the spares in the netlist.
The bench's ``saturated`` test passed on the RTL at both levels, and the tile's gate-level simulation ran it with the other eleven tests on the synthesised and the patched netlist (``gatesim`` 24 of 24 items passed: twelve tests, each on the synthesised and the patched netlist, from three random starts and from all ones).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``make``: base rebuilt and checked, tile patched, views and GDS of both levels
     - passed; ``patch: 68 spares used, 137 nets rerouted, 0 router markers``
     - 423
   * - ``make -j2 handoff``
     - passed, ``constraint check: passes`` at both levels, ``model check: passes, allowance 10.0 ps for an optimistic model``
     - 713
   * - ``make signoff``
     - passed, every step, the shift endpoint check with 14,035 of 14,035 endpoints
     - 2,839
   * - ``--release``, tile
     - SIGNOFF PASS
     - 721
   * - ``--release``, top
     - SIGNOFF PASS
     - 1,086
   * - ``make images-tile images-top``
     - passed
     - 16
   * - ``make masks``
     - passed, 10 layers differ at each level
     - 79
   * - ``make integration-tables``
     - passed, 6 tables and both drop maps
     - 9

Spares and masks
----------------

The patch used 68 spares from 15 of the tile's 24 groups, which leaves 364 of 432 in each tile, with every BUFx2, XOR2, XNOR2 and TIELO and 95 of the 96 flip-flops still free (``metal_patch.rst``).
The layers that differ between release 1.1's and 1.2's GDS, tile and block alike, are M2 to M6 and V1 to V5; M1, the upper metals and every base layer are unchanged (``make masks``).
The block's differences are eight times the tile's, one patched copy in each tile.

Targets against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Release 1.2
   * - tile setup slack, SS
     - +30.5 ps
     - +30.5 ps
   * - tile hold slack, FF
     - +14.0 ps
     - +14.0 ps
   * - top setup and hold slack, tiles as models
     - +65.4 ps, +15.4 ps
     - +65.7 ps, +15.4 ps
   * - flat setup and hold slack
     - +22.8 ps, +15.0 ps
     - +22.7 ps, +15.0 ps
   * - insertion from the block pin, SS, TT, FF
     - 315.1, 245.0, 209.6 ps
     - 315.3, 245.2, 209.7 ps
   * - insertion from a tile pin, SS
     - 147.0 ps
     - 147.1 ps
   * - skew in a tile, over the block
     - 13.1 ps, 36.1 ps
     - 13.0 ps, 36.3 ps
   * - IR drop sum at 1.25 times the power, VDD and VSS
     - 2.370%, 1.773%
     - 2.370%, 1.774%
   * - power at the workload, TT, tile and block
     - 12.77 mW, 112.06 mW
     - 12.77 mW, 112.10 mW
   * - SLVT share of function cells, tile, top, block
     - 8.9%, 12.3%, 9.2%
     - 8.8%, 12.3%, 9.1%
   * - tile function cells and spares
     - 35,738 and 432
     - 35,806 and 364
   * - mutants caught, tile and top
     - 28 of 30, 30 of 30
     - 29 of 30, 30 of 30
   * - coverage of lines and branches, top
     - 99.8%, 98.8%
     - 99.8%, 98.8%

The tile's slacks did not move, because its worst paths are the engines' squares, which the patch did not touch; the flag's own D pin has +50.5 ps at SS.
The block's insertion and skew rose by 0.1 to 0.2 ps, because the tile's clock wires now run beside the patch's new wires, whose coupling the tile's SPEF carries; the tile pins moved from 167.1 to 168.1 ps to 167.2 to 168.2 ps.
Power rose by 0.04 mW at the block, the patch's gates and wires.
The SLVT shares fell because the 68 spares now in use, all RVT, count as function cells.
The mutant figures come from new random draws over the new RTL.

The shift constraints changed no figure above.
With them, OpenSTA with the kit's Liberty times the tile's 14,035 functional setup endpoints in shift mode, against 7,044 with release 1.1's file, and sign-off's shift mode times the functional mode's endpoints at the tile as before; shift setup at SS is +3.758 ns at the tile and +5.520 ns at the top, and shift hold at FF +14.0 and +15.4 ps (``shift_timing.rst``).

Not run or not shown
--------------------

* CI ran at ``28ed433`` in a separate fresh clone with an empty HOME: 14 of 14 steps passed (1,022 s). CI places the current RTL through detailed placement and proves it against the RTL; it does not build the patched layout.
* The block's GDS hash of release 1.1 as first released (``27fddff6...``) could not be compared, for the reason given under Base.
* The top's ``frozen`` check starts from release 1.1's netlist, not its layout, for the reason given under Verdicts.
