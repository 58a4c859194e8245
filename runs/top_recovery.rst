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

.. plan and results follow
