Top recovery
============

The top of release 1.2 is release 1.1's layout, unchanged by the metal patch.
Of its 28,196 function cells (every cell but fill, taps, the tiles and the 436 spare cells), 16,161 come from synthesis, which gave 16,194, and 12,035 were added by the layout flow.
At TT over the workload's traffic window the top draws 9.90 mW of its own beside its eight tiles, 9% of the block's 112.10 mW.

Release 1.2 top, measured
-------------------------

``make top-split`` names each function cell of the routed top by the stage database it first appears in and by its name, traces each added cell to the driver and the sinks of the net it serves (``scripts/top_cell_split.tcl``), and splits the cells by cause and the top's power by class (``scripts/top_split.py``).
The top's stage databases of this release exist only in the base's build, so they are named with ``TOP_SPLIT_DB_DIR``:

.. code-block:: text

   make top-split TOP_SPLIT_DB_DIR='$(BASE_TOP)' TOP_POWER_TSV=build/signoff/polecat_mtp/power/instances.tsv

It read ``build/base/build/polecat_mtp/{floorplan,scan,power_grid,spares,global_place,scan_stitch,placed,clock_tree,post_cts,global_route,route,eco,final}.odb``, the synthesis summary ``build/base/build/polecat_mtp/synth/reports/synth_summary.txt`` and the power table of every instance from the sign-off run of commit ``28ed433``, and wrote ``build/polecat_mtp/reports/top_split.txt`` in about 12 s.

.. list-table:: Added cells by cause
   :header-rows: 1

   * - Cause
     - Stage
     - Cells
     - Power (mW)
   * - clock trunk to the tile pins
     - clock tree
     - 7
     - 0.141
   * - column's clock tree, ``clk``
     - clock tree
     - 182
     - 2.910
   * - column's clock tree behind the clock gates
     - clock tree
     - 62
     - 0.049
   * - column's clock tree, ``reg_clk``
     - clock tree
     - 7
     - 0.011
   * - clock delay buffers
     - clock tree
     - 2
     - 0.005
   * - timing-driven global placement
     - global placement
     - 2,062
     - 0.583
   * - scan repeaters
     - scan stitch
     - 147
     - 0.007
   * - port buffers
     - placement
     - 509
     - 0.130
   * - tie cells
     - placement 169, clock tree 130
     - 299
     - 0.000
   * - design repair
     - placement 1,516, post-CTS 281, global route 3,264
     - 5,061
     - 0.867
   * - setup repair
     - post-CTS
     - 890
     - 0.108
   * - hold buffers
     - post-CTS 1,091, global route 774, ECO 942
     - 2,807
     - 0.196
   * - total
     -
     - 12,035
     - 5.005

.. list-table:: Hold buffers by endpoint
   :header-rows: 1

   * - Endpoint
     - Post-CTS
     - Global route
     - ECO
     - Total
   * - scan ``SI`` pins
     - 424
     - 125
     - 681
     - 1,230
   * - segment inputs
     - 664
     - 327
     - 23
     - 1,014
   * - tile boundary
     -
     - 298
     - 7
     - 305
   * - ``u_cand_merge`` registers
     -
     - 21
     - 140
     - 161
   * - scan ``SI`` pins of spare flip-flops
     - 3
     - 2
     - 45
     - 50
   * - ``u_seg_ingress`` registers
     -
     -
     - 26
     - 26
   * - register port
     -
     -
     - 19
     - 19
   * - other
     -
     - 1
     - 1
     - 2
   * - total
     - 1,091
     - 774
     - 942
     - 2,807

.. list-table:: Repair buffers by net (placement is timing-driven global placement, setup is setup repair)
   :header-rows: 1

   * - Net
     - Placement
     - Design repair at placement
     - Post-CTS
     - Global route
     - Setup
     - Total
     - Power (mW)
   * - ``seg_data`` into the tiles
     - 507
     - 227
     -
     - 416
     - 33
     - 1,183
     - 0.790
   * - ``u_cand_merge``
     - 375
     - 26
     - 5
     - 747
     - 23
     - 1,176
     - 0.146
   * - column gates of no module
     - 271
     - 19
     - 58
     - 446
     - 73
     - 867
     - 0.039
   * - ``u_cfg_bus``
     - 79
     - 173
     - 154
     - 294
     - 164
     - 864
     - 0.010
   * - ``cfg_rdata`` from the tiles
     - 4
     - 293
     - 38
     - 97
     - 218
     - 650
     - 0.002
   * - ``cand_data`` from the tiles
     - 207
     - 119
     - 2
     - 256
     - 52
     - 636
     - 0.099
   * - ``seg_data`` from the ports
     - 140
     - 10
     - 4
     - 279
     - 51
     - 484
     - 0.240
   * - ``cfg_wdata`` into the tiles
     - 49
     - 136
     - 3
     - 132
     - 12
     - 332
     - 0.003
   * - ``scan_en`` tree
     - 8
     - 178
     -
     - 18
     - 120
     - 324
     - 0.000
   * - ``u_seg_ingress``
     - 33
     - 52
     - 2
     - 199
     - 4
     - 290
     - 0.043
   * - ``seg_crossing`` into the tiles
     - 98
     - 87
     -
     - 58
     - 30
     - 273
     - 0.039
   * - tile scan wires in the strip
     - 108
     - 23
     -
     - 42
     - 32
     - 205
     - 0.005
   * - ``cand_crossing`` from the tiles
     - 52
     - 52
     -
     - 73
     - 21
     - 198
     - 0.097
   * - 21 other nets
     - 131
     - 121
     - 15
     - 207
     - 57
     - 531
     - 0.046
   * - total
     - 2,062
     - 1,516
     - 281
     - 3,264
     - 890
     - 8,013
     - 1.558

.. list-table:: Top's power by class, TT, traffic window (mW)
   :header-rows: 1

   * - Class
     - Instances
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - clock network (tree buffers and clock gates)
     - 295
     - 1.496
     - 1.638
     - 0.015
     - 3.148
     - 31.8%
   * - registers
     - 4,782
     - 4.310
     - 0.134
     - 0.009
     - 4.452
     - 45.0%
   * - combinational logic
     - 11,342
     - 0.115
     - 0.178
     - 0.025
     - 0.318
     - 3.2%
   * - hold buffers
     - 2,807
     - 0.153
     - 0.042
     - 0.000
     - 0.196
     - 2.0%
   * - repair buffers
     - 8,013
     - 0.486
     - 1.036
     - 0.036
     - 1.558
     - 15.7%
   * - port buffers
     - 509
     - 0.045
     - 0.085
     - 0.000
     - 0.130
     - 1.3%
   * - scan repeaters
     - 147
     - 0.001
     - 0.002
     - 0.005
     - 0.007
     - 0.1%
   * - spare cells
     - 436
     - 0.095
     - 0.000
     - 0.000
     - 0.095
     - 1.0%
   * - tie cells, fill and taps
     - 1,094,757
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - total
     - 1,123,088
     - 6.700
     - 3.113
     - 0.090
     - 9.904
     - 100%

The script checks that the classes add up to the table's sum in each column, with the eight tiles left out (their rows hold 0 W, since their power is taken in the tile's run).

The registers and the clock network draw 77% of the top's power.
Of the registers' 4.45 mW, 4.31 mW is internal power while their outputs switch 0.13 mW, so it goes mostly with the clock.
The column's ``clk`` tree of 182 buffers (181 BUFx12f SLVT, the only cell given to the tree builder, and a BUFx16f root) draws 2.91 mW and clocks 3,036 pins: 2,929 of the 4,782 flip-flops, the 72 spare flip-flops and the 35 clock gates.
The 1,714 flip-flops behind the gates and the 139 on ``reg_clk`` take trees of 62 and 7 buffers.
The spare flip-flops' clocking is the spare cells' 0.095 mW.

Timing-driven global placement ran the design repair inside the placer with ideal clocks, which added 341 um2 (12%) of buffers, and 2,062 of them are kept in the routed top.
882 of them sit on ``seg_data`` into the tiles and in ``u_cand_merge``.

Design repair kept 1,516 buffers at placement, where the stage's log counts 643 slew violations, 7 capacitance violations and 1,011 long wires.
At global route the log counts only 14 slew violations and 1,177 long wires, but 3,668 nets running into or over the tiles that the repair gave sharper edges, and it inserted 2,976 buffers in 2,702 nets.
The setup repair behind it inserted 288 more, which carry design-repair names at this stage, so the split counts all 3,264 as design repair.
The buffers on ``seg_data`` into the tiles draw 0.79 mW, half the repair buffers' power, because that bus switches with the traffic.
The configuration bus and the ``scan_en`` and ``scan_mode`` trees hold 2,373 repair buffers, which draw 0.016 mW of leakage alone in this window.

Setup repair after the clock tree started from -342.2 ps at SS (TNS -11,375 ps) and ended at +4.4 ps with 852 buffers and 38 remapped gates.

The 1,014 hold buffers on segment inputs serve 312 input bits, about three a bit.
The ports' minimum input delay of 0 ps counts from the ``clk`` register nearest the mean arrival, which the clock reaches 173.6 ps after the pin at FF, while the port registers at the south end of the column are reached about 30 ps later (203.7 ps at ``u_seg_ingress.port_data[0]``).
With 10 ps hold uncertainty, about 6 ps hold time and the repair's 15 ps margin, each input then needs about 45 ps beyond its port buffer, three BUFx4 of about 17 ps each.
In OpenSTA on the routed netlist and parasitics at FF, ``seg_data[0]`` keeps 52.2 ps of hold slack with its five hold buffers.

A scan hop wires one flip-flop's output to the next one's ``SI`` pin, so it has only the clock-to-output delay (about 30 ps at FF) against the uncertainty, the hold time, the margin and the skew between the two.
1,128 of the top's ``SI`` pins carry a hold buffer.

The ECO stage found 13.2 ps of hold at FF on the routed top, under its 15 ps margin, and added 942 hold buffers to reach 16.1 ps (``build/base/build/polecat_mtp/reports/eco.txt``), 726 of them on scan hops.

On the tile boundary, 298 of the 305 hold buffers were added at global route, on ``cand_crossing`` (133), ``cand_data`` (109) and ``cand_last`` (2) from the tiles into ``u_cand_merge`` and on ``cfg_rdata`` (61) into ``u_cfg_bus``.
In OpenSTA with release 1.2's tile view at FF, ``u_tile_4/cand_crossing[7]`` reaches ``u_cand_merge.word_crossing[55]`` with 76.7 ps of hold slack, of which its four hold buffers give 53.5 ps, so this path would meet the margin without them.
What the global-route stage timed on these paths is not known from this data.

130 of the tie cells were placed at placement and drive nothing in the routed top, since the clock-tree stage tied the same 130 tile ``seg_data`` pins with new cells.
They count among the function cells.

The causes given for the hold buffers rest on the three paths above, timed in OpenSTA with release 1.2's views, and were not checked in the layout flow's own timing at the stages that added them.
The split goes by instance name, so a cell that a later stage renames counts from the stage that gave it its new name.

Plan
----

Each large class above has one cause that the layout flow left to chance, and the plan takes each at its cause.
The tiles, the constraints, the margins and the top's RTL stay as in release 1.2.

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
   * - design repair at global route (3,264)
     - The router's repair buffers every net into or over the tiles for a sharper edge than any limit asks, on estimated wires.
     - No design repair on global routes. The ECO stage repairs the limits that the extracted wires break, sizing drivers up before it buffers anything.
   * - ``scan_en`` and ``scan_mode`` trees (324)
     - Held by case analysis, they are repaired only on request, and their tile pins were left to the global-route repair.
     - A designed tree for each: a buffer at the pin, a repeater at the column's west edge and one in the strip, which drives the eight tile pins.
   * - hold buffers (2,807)
     - BUFx2 and BUFx4 of about 17 ps each at FF pad every path, and hold repair on global routes padded 300 tile-boundary paths that the extracted wires leave clear.
     - The kit's HB3 and HB4 delay cells alone for hold repair, and no hold repair on global routes.
   * - scan ``SI`` hold (1,280)
     - Two flip-flops in a row of a chain often sit on leaves that part high in the column's deep tree, so the derates of both branches add.
     - A tree whose sinks all lie in the column, and scan order by leaf. The chains must keep release 1.2's order (below), so only the tree can change.
   * - clock tree and delay buffers
     - The column's tree also served 70 flip-flops in the strip, and the delay buffers that matched the tiles to the column's mean went ahead of the trunk, so the tile pins moved with every stitch.
     - Registers that placement draws west of the column go to its west edge. The trunk to the tile pins is built by construction with one fixed delay stage, and only the column's branch takes delay, until its latest register ends with the tiles' latest, first on estimates and again in the ECO stage on the extracted wires.
   * - tie cells (130 without a load)
     - The clock tree step ties the tile pins anew and leaves placement's tie cells behind.
     - They are removed after the tree.
   * - segment-input hold (1,014)
     - The 0 ps minimum input delay counts from the register nearest the mean arrival, with no credit for the common clock path, while the port registers sat 30 ps later at FF on a deeper branch.
     - See below.

Segment inputs
~~~~~~~~~~~~~~

A port register's hold check at FF sets its clock arrival, late-derated, against the reference register's, early-derated, plus 10 ps of uncertainty, the flip-flop's hold time of about 6 ps and the flow's 15 ps margin.
With both registers on the column's tree at about 190 ps, the derates alone take 19 ps, and the port buffer gives about 17 ps of the path.
Each bit then needs about 33 ps of delay cells with the port register at the mean, and 9 ps more for each 9 ps it lies behind it.

A clock branch for the port registers, 45 ps earlier at SS (about 30 ps at FF), would meet hold with no cell.
The registers that the port registers feed would then need that delay instead, since the port data pass to them through little logic, so the sum over the two stages stays.
Such a branch would also take the block's skew from under 20 ps to about 60 ps, against the 20 ps target, and sign-off's port-skew check allows the port registers 46.3 ps from the mean at SS.
The port registers therefore stay on the column's tree, and the HB4 delay cell, about 37 ps at FF on the footprint of a BUFx4, gives each bit its delay in one or two cells.
Setup keeps its budget: the path from a segment pin to its port register has about 500 ps of slack at SS over the 380 ps input delay.

Scan chains
~~~~~~~~~~~

The stitch of release 1.2 ordered the chains by place, so a new placement would give new chains, and the block's scan patterns would change with them.
The top's stitch now traces release 1.2's chains in its routed top and keeps their order and membership (``make`` writes ``build/polecat_mtp/reports/release_1_2_scan_order.txt``).
The frozen check then keeps the top's logic as well as its ports.

Attempts
--------

Each fix was judged in scratch builds of the top from the working copy, each run again from the stage that changed, on four threads, against a build of release 1.2's own flow on release 1.2's tiles.
The figures are the function cells and hold buffers of the routed top after the ECO stage (``make top-split`` counts) and the ECO stage's own timing on the extracted wires.
None of these builds was committed, and power was measured only where the table says so.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Function cells
     - Hold buffers
     - Outcome
   * - e0
     - release 1.2's flow on release 1.2's tiles
     - 29,227
     - 3,420
     - setup +52.0 ps, hold +15.2 ps at FF
   * - x4
     - e0 with HB3 and HB4 free in every repair after the tree
     - 28,230
     - 2,869
     - segment inputs 1,011 to 587 buffers; with HB1 and HB2 free as well, setup repair put a delay cell on a scan tree and the ECO stage stopped
   * - x2
     - e0 without timing-driven global placement
     - 28,049
     - 3,495
     - 1,178 cells fewer, segment input hold up by 425
   * - c1
     - registers out of the strip, trunk fixed by construction
     - 28,991
     - 2,669
     - column's registers 282.8 to 298.0 ps at the tree stage, no light branch
   * - c3
     - c1 with HB3 and HB4 in hold repair alone
     - 28,607
     - 2,373
     -
   * - c6
     - c3 without design repair on global routes
     - 23,390 before the ECO stage
     -
     - the ECO stage found ``scan_mode`` 800 ps slow at the tile pins, and its design repair congested the strip
   * - c7
     - c6 with designed ``scan_en`` and ``scan_mode`` trees
     - 24,451
     - 2,039
     - setup +34.8 ps, hold +15.6 ps at FF
   * - c8
     - c7 with scan order by leaf after the tree
     - 23,540
     - 1,414
     - ``SI`` hold 1,002 to 214 buffers; links between leaves 1,885 to 462
   * - c11
     - c8 with delay cells alone and no hold repair on global routes
     - 23,302
     - 1,036
     - the least hold; tile-boundary hold 278 to 129
   * - c12
     - c11 without timing-driven global placement
     - 22,704
     - 1,173
     - the fewest cells
   * - c16
     - c13 (c11 with dead tie cells removed) on release 1.2's chains
     - 24,684
     - 2,455
     - ``SI`` hold 1,373
   * - c17
     - c16 with leaves that follow the chains, each leaf within two flip-flops of its load
     - 23,970
     - 1,908
     - ``SI`` hold 866, the column's registers 14.8 ps apart at the tree stage
   * - c15, c18
     - c17 with four and eight flip-flops a leaf
     -
     -
     - setup repair after the tree ended at -104.1 and -96.9 ps
   * - c20a
     - c16 with setup repair that keeps the logic, and the ECO stage's clock balance
     - 24,672
     - 2,442
     - the release's flow
   * - c20b
     - c20a with the leaves of c17
     -
     -
     - the ECO stage's design repair congested the strip
   * - c21
     - c20a without timing-driven global placement
     - 23,716
     - 2,190
     - scan wire 51 mm against 21 mm, since release 1.2's chains follow release 1.2's placement

Scan order by leaf (c8) and the leaves that follow the chains (c17) met most of the ``SI`` hold, but the first changes the chains and the second failed in two of four builds, so neither is in the flow.
Without timing-driven global placement (c12, c21) the top needs fewer cells, but the placement then strays from release 1.2's, and the kept chains run 2.5 times as long.

Release 1.3 against release 1.2
-------------------------------

The figures come from the release run of ``runs/release_1_3.rst``, with the same workload, corners and constraints as release 1.2's.
The cell and power splits are ``make top-split`` on that build, with sign-off's power table of its run.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2
     - Release 1.3
     - Goal
     - Met
   * - top's own routed function cells
     - 28,196
     - 24,672 (-12.5%)
     - at most 22,000
     - no
   * - hold buffers at the top, all stages
     - 2,807
     - 2,442 (-13.0%)
     - at most 935
     - no
   * - top's own power at the workload, TT
     - 9.90 mW
     - 8.79 mW (-11.2%)
     - at most 8.42 mW
     - no
   * - block skew, flat, SS
     - 36.3 ps
     - 15.6 ps
     - at most 20 ps
     - yes
   * - spread of the eight tile-pin insertions, flat, SS
     - 1.0 ps
     - 0.7 ps, by construction
     - at most 5 ps
     - yes
   * - top static IR drop, VDD, workload power
     - 1.75%
     - 1.51%, worst node inside ``u_tile_6``; the worst of the top's own cells drops 1.47%, at a port input buffer in the column's south-west corner, with 171 hold buffers in the 30 x 25 um around it against 616
     - at most 1.6%, worst node not at a buffer cluster
     - yes, the hotspot of hold buffers reduced, not moved

.. list-table:: Added cells by cause
   :header-rows: 1

   * - Cause
     - Release 1.2
     - Release 1.3
   * - clock trunk to the tile pins
     - 7
     - 8
   * - column's clock tree (``clk``, behind the gates, ``reg_clk``)
     - 182, 62, 7
     - 107, 50, 5
   * - clock delay buffers
     - 2
     - 2
   * - timing-driven global placement
     - 2,062
     - 2,191
   * - scan repeaters
     - 147
     - 154
   * - ``scan_en`` and ``scan_mode`` buffers of the designed trees
     -
     - 6
   * - port buffers
     - 509
     - 509
   * - tie cells
     - 299
     - 170
   * - design repair (placement, after the tree, global route)
     - 5,061 (1,516, 281, 3,264)
     - 2,002 (1,666, 336, 0)
   * - setup repair
     - 890
     - 835
   * - hold buffers
     - 2,807
     - 2,442
   * - total
     - 12,035
     - 8,481

.. list-table:: Hold buffers by endpoint
   :header-rows: 1

   * - Endpoint
     - Release 1.2
     - Release 1.3
   * - scan ``SI``, spare flip-flops apart
     - 1,230 and 50
     - 1,331 and 49
   * - segment inputs
     - 1,014
     - 644
   * - tile boundary
     - 305
     - 154
   * - ``u_cand_merge``
     - 161
     - 186
   * - register port
     - 19
     - 49
   * - ``u_seg_ingress`` and other
     - 28
     - 29

.. list-table:: Top's own power by class, TT, traffic window (mW)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.3
   * - registers
     - 4.452
     - 4.529
   * - clock network
     - 3.148
     - 2.459
   * - repair buffers
     - 1.558
     - 1.116
   * - combinational logic
     - 0.318
     - 0.336
   * - hold buffers
     - 0.196
     - 0.087
   * - port buffers
     - 0.130
     - 0.161
   * - spare cells and scan repeaters
     - 0.102
     - 0.103
   * - total (leakage within it)
     - 9.904 (0.090)
     - 8.789 (0.080)

Where the figures moved
~~~~~~~~~~~~~~~~~~~~~~~

Design repair fell by 3,059 cells, since nothing repairs the global routes and the ECO stage found two slew misses on the extracted wires, mended by sizing.
The tie cells fell by 129, the ones that the tree step had left without a load.
The clock network draws 0.69 mW less: the column's tree needs 107 buffers with no branch into the strip, against 182, and 8,853 um of wire by the tree builder's estimate, against 10,113 um.
Hold buffers fell on the segment inputs (delay cells of about 37 ps at FF in place of 17 ps buffers) and on the tile boundary (no padding on global routes), but rose on the scan hops.
Release 1.2's chains follow release 1.2's placement, and with the new tree 2,401 of the 4,816 hops from one flip-flop to the next lie between two leaves, against 1,838 in release 1.2, so the ECO stage, on the extracted wires, padded 875 ``SI`` pins.
The registers draw 0.08 mW more, since the kept chains run 20.8 mm against 13.2 mm in release 1.2 and load the flip-flops' outputs.
The top's VDD drop fell from 1.75% to 1.51%, and its worst node is now the load point of ``u_tile_6``. The column's south-west corner, where release 1.2's worst node sat among 616 hold buffers and 251 port input buffers in 30 x 25 um, holds 171 hold buffers and 158 port input buffers there now, and the worst of the top's own cells, a port input buffer at (262.1, 4.05 um), drops 1.47%. The hotspot is reduced where it was, by fewer delay cells on the segment inputs, not moved elsewhere; the port buffers and port registers stay by the segment pins.
The block's skew and the tile-pin spread come from the clock distribution (``block_skew.rst``, ``scan_balance.rst``), and the skew's goal is met in the release's layout but was missed in two re-stitched scratch builds (24.9 and 31.0 ps), for the reasons traced in ``scan_balance.rst``.

Targets missed
~~~~~~~~~~~~~~

Three targets stay missed after the attempts above, each with its best figure in a build that keeps the chains and passes sign-off, and the figure that limits it.

* Function cells: 24,672, against 22,000. Attempts: delay cells for hold (x4, 28,230), no design repair on global routes with designed test trees (c7, 24,451), no timing-driven global placement (c12 22,704 and c21 23,716). What limits it: 2,191 buffers of timing-driven placement and 1,666 of design repair at placement, mostly on the channel buses into and out of the tiles and the configuration bus, 2,442 hold buffers, and 509 port buffers; without timing-driven placement the kept chains run 51 mm and the top draws 9.08 mW (c21).
* Hold buffers: 2,442, against 935. Attempts: delay cells (x4, 2,869), no hold repair on global routes (c11, 1,036 with scan order by leaf), scan order by leaf (c8, ``SI`` 214), leaves that follow the chains (c17, 1,908). What limits it: 1,380 ``SI`` pins on chains that keep release 1.2's order, and 644 segment inputs, whose need is set by the 0 ps input delay against the mean register, the derates and the margin (Plan, above).
* Power: 8.79 mW, against 8.42. Attempts: the recovery with scan order by leaf (the first build of the recovery, 8.85 mW), the release's flow (8.79 mW), without timing-driven global placement (c21, 9.08 mW), and a tree of BUFx6f, BUFx8 and BUFx12f in place of BUFx12f alone (c26, 8.97 mW). What limits it: the registers' own 4.53 mW, which go with the clock, the column's 4,800 clock pins in the clock network's 1.45 mW of switching, and the segment bus into the tiles, whose repeaters draw 0.6 mW because it switches with the traffic.
