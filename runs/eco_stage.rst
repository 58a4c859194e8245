ECO stage
=========

Both levels now pass an ECO stage between detailed routing and fill (``flow/eco.tcl``, ``flow/top_eco.tcl``, ``scripts/eco_steps.tcl``).
It reads the routed database, extracts its wires, times them at SS and FF, and repairs what misses in a copy, ``eco.odb``.
Setup is repaired below the flow's 10 ps margin and hold below its 15 ps margin at SS or FF.
Slew, load and fanout are repaired only where a limit is broken, since on extracted wires they are no longer estimates.
The scan enable and test mode trees are judged with their constants lifted, because sign-off judges their slew in every mode, and the drivers of their failing nets are sized up a step at a time.
New and resized cells are placed with every other cell fixed, the wires of each net whose pins changed are removed, and the router runs again with the detailed routing stage's settings.
The stage stops on a router marker, an antenna violation, or a slack that ends negative and worse than the routed database's.

Results
-------

The figures come from the ECO stage of the release 1.0 build (``runs/release_1_0.rst``), in the flow's own timing on the extracted wires, with the tiles as timing models at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Changes
     - Router markers
   * - tile, routed
     - 32.5
     - 29.8
     - 12.5
     -
     -
   * - tile, after the ECO
     - 32.5
     - 36.2
     - 15.1
     - 485 hold buffers added, 69 cells resized, 1,110 nets routed again
     - 0
   * - top, routed
     - 29.9
     - 35.3
     - 7.6
     - 41 scan enable pins over the 320 ps slew limit with the constants lifted
     -
   * - top, after the ECO
     - 29.9
     - 46.8
     - 15.6
     - 926 hold buffers added, 82 cells resized, 2,029 nets routed again
     - 0

Each level needed one round. In the release 1.0 run the stage took 8 s on the tile and 10 s on the top, on four threads; an earlier build of the same design took 25 s and 35 s on a busier machine.
``build/LEVEL/reports/eco.txt`` lists every instance added or resized and every net routed again.

Cause and fix
-------------

The first version ran every repair with the flow's margins.
At the top, design repair with a 10% slew margin then buffered about 80 channel nets whose real routes came out longer than estimated, and setup fell from 29.9 to -22.8 ps after one round and to 5.2 ps after a second.
Each repair now runs only where its check misses, and the top keeps its 29.9 ps of setup.
Hold repair also takes the setup margin, so it inserts no buffer that would leave setup below 10 ps.

A quick sign-off of the top built so (``--only slack,electrical,clocks,routing``) then failed the electrical check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 904 s
   fail slew/func/SS: 41 pins over; worst load_slew10294/A 0.3461 ns (at most 0.32), u_cand_merge.duplicates[3]$_SDFF_PP0_/SE 0.3461 ns (at most 0.32)

The flow times with ``scan_en`` and ``scan_mode`` held at 0, so it counted no slew on their trees, where a BUFx2 drove 38 scan enable pins and two buffers.
With the constants lifted, design repair fixed the 41 pins but also buffered long nets into the tiles, and setup fell by 83 ps.
The stage now counts the misses of those trees with the constants lifted and sizes up only the drivers of the failing nets.
One BUFx2 became a BUFx3 and cleared all 41 pins, with setup unchanged.

Other runs
----------

* Run again on its own output (the tile's ``eco.odb`` taken as ``route.odb`` in a scratch build), the stage printed ``eco: nothing to repair``, placed and routed nothing, and wrote the database unchanged.
* With ``ECO_CHANGE_TILE=tests/cases/eco_upsize.tcl`` the report lists ``resized input1148 BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R`` among 70 resized cells, and routing ended with 0 markers.
* A change script that names a missing instance stopped the stage with ``[ERROR STA-0125] there is no instance 'no_such_buffer'``, make exited 2, and no ``eco.odb`` was left.

Not exercised
-------------

* The recovery from a router stop on a pin without an access point (remove those nets' wires too and route again) is written but has not been triggered.
* The nets counted as routed again are found by comparing each net's wire length, shape count and bounding box, together with the nets whose wires were removed. No other check counts them.
* The figures of the first round are taken before a change script's edits, so a change alone that makes a check miss is repaired only in a second round, which runs only on an outright failure.
