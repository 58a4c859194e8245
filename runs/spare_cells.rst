Spare cells and the top's scan shares
=====================================

Release 1.1 adds spare groups to both levels (``doc/specification.rst``, Spare cells) and shares the top's ``clk`` flip-flops among the tile chains (``scan_balance.rst``).
The trials below were run in one build, each from the stage that changed, and judged on the ECO stage's first line, flat timing and, where it got that far, the top's sign-off groups.
The figures of the final layout are those of ``release_1_1.rst``.

Tile
----

The tile took its 24 groups at the first attempt.
Its ECO stage started at +22.7 ps setup at SS and ended at +22.8 ps setup and +15.0 ps hold at FF, against +37.2 ps and +14.8 ps in release 1.0, and its whole sign-off passed every group but ``record``, whose power figure had risen from 12.442 to 12.77 mW (2.6%, the record allows 2%).
The 96 spare flip-flops are sinks of the tree, which grew from 12,000 to 12,493 um of wire; the rise in power was not broken down further.
The worst setup path (``u_engine.square_high`` to ``u_engine.square`` of a fitting engine) is 14.4 ps worse than release 1.0's worst, since the fixed groups move the placement around them.

Top
---

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Column tree latency (ps)
     - Setup at SS after the ECO stage (ps)
     - Outcome
   * - release 1.0
     -
     - 318.1 to 332.8
     - +56.4 (sign-off)
     -
   * - A
     - spares with flip-flops in the strip
     - 337.5 to 346.7
     - -44.0 after global route
     - ECO stage stopped on 5 congested gcell edges by the strip
   * - B
     - the strip's groups without flip-flops
     - 332.1 to 348.9
     - -61.4
     - block ``scan_out`` pins miss
   * - C
     - B with the shares ahead of the tile chains
     - 311.7 to 328.3
     - -64.4
     - block ``scan_out`` pins miss
   * - D
     - C with one flip-flop of the top behind each tile chain
     - 264.3 to 293.1
     - +85.5
     - equivalence fails on the tiles' ``scan_in`` pins
   * - E
     - the whole share behind each tile chain
     - 282.3 to 307.5
     - +74.8
     - structure, equivalence, RTL and slack groups pass

In trial A the column's tree reached 130 um west for the strip's 32 flip-flops, its wire grew from 9,932 to 10,543 um and its latency by about 19 ps, which the tile pins then followed.
The strip's groups hold gates alone since trial B.

Trials B and C failed on the same paths, from a tile's ``scan_out`` pin to the block's, timed in functional mode against the block's output budget:

.. code-block:: text

   u_tile_4/clk                    195.8
   u_tile_4/scan_out[1]     334.5  530.3   (293.7 in release 1.0, scan_out[3] of u_tile_3)
   12 buffers to scan_out[17] 317.5  847.8   (278.9 in release 1.0, 5 buffers)
   required                        783.2
   slack                           -64.5

Inside the tile, chain 1 now ends on a flip-flop with six functional loads, whose output is 41 ps slower than 1.0's chain ends, and the top's repair then built the wire to the pin from a dozen buffers.
Ending each tile chain on a flip-flop of the top beside the scan pins (trial D) takes both out of the port budget, and setup after the ECO stage came to +85.5 ps.
The top's equivalence and RTL checks then failed: ``32 of 1056 macro inputs differ``, every tile ``scan_in`` pin, because the shares ahead of the tiles feed them from the top's flip-flops, and ``[[inserted]]`` lists ports of the block, not pins of its tiles (``u_tile_*/scan_in*`` ``matches no port of the final netlist``).
In trial E the whole share follows the tile chain, so the tiles' scan inputs keep the RTL's wiring, and the block's ``scan_out`` pins are still driven by the top's flip-flops.
The top's ``structure``, ``equiv``, ``rtl`` and ``slack`` groups passed, with the same ``[[inserted]]`` entry as in 1.0.

Check of the spares
-------------------

Every stage checks the spares before it writes its database.
``make eco-tile ECO_CHANGE_TILE=tests/cases/eco_spare_swapped.tcl`` swaps one spare NAND for a NOR of the same width, and the stage stopped:

.. code-block:: text

   Error: eco.tcl, 107 spares: 2 problems, first: spare spare_00_nand2_4 is {NOR2x1_ASAP7_75t_R 11178 10260 R0}, was {NAND2x1_ASAP7_75t_R 11178 10260 R0}

The second problem is the lost ``dont_touch`` of the same cell.
