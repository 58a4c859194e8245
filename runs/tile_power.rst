Tile power
==========

The tile of release 1.3 is release 1.1's layout with its status bit patched in metal.
Of its 35,738 function cells (every cell but fill, taps and the 432 spare cells), 31,158 come from synthesis, which gave 31,339, and 4,580 were added by the layout flow.
At TT over the workload's window the tile draws 12.774 mW, of which the registers and the clock tree take 71%.

Release 1.3's tile, measured
----------------------------

``make tile-split`` names each instance of the routed tile by the stage database it first appears in, its master and the nets of its pins, and walks the clock network from the clock port (``scripts/tile_cell_split.tcl``).
``scripts/tile_split.py`` then splits sign-off's power table of every instance by class, unit, drive strength, threshold flavour and cause, and ranks the registers as clock gating candidates from sign-off's activity annotation.
The stage databases of this release exist only in the base's build, and the database that sign-off read is the patched one, so both are named:

.. code-block:: text

   make tile-split BUILD=SCRATCH \
     TILE_SPLIT_DIR=RELEASE/base/build/polecat_tile \
     TILE_SPLIT_FINAL=RELEASE/polecat_tile/final.odb \
     TILE_POWER_TSV=RELEASE/signoff/polecat_tile/power/instances.tsv \
     TILE_ACTIVITY=RELEASE/signoff/polecat_tile/activity/activity.tcl \
     TILE_POWER_REPORT=RELEASE/signoff/polecat_tile/report.json

RELEASE stands for the build folder of release 1.3's release run and SCRATCH for a scratch build folder. It wrote ``polecat_tile/reports/tile_split.txt`` there in about 4 s.
Every figure below is from the release 1.3 run of ``b1f7481``, sign-off power table of the workload window at TT (1,484 ns, clock at 1.08 GHz).
The script checks that the classes add up to the table's sum in each column and to the sign-off report's 12.774 mW within 0.1%.
Its clock network (201 buffers, 2.805 mW) and clock gates (133, 0.155 mW) add up to the report's clock power of 2.960 mW, and its registers (6.300 mW) with the spare cells (0.125 mW, all of it the spare flip-flops') to the report's sequential power of 6.426 mW.

.. list-table:: Tile power by class (mW)
   :header-rows: 1

   * - Class
     - Instances
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - registers
     - 6,871
     - 5.719
     - 0.570
     - 0.011
     - 6.300
     - 49.3%
   * - clock network (buffers)
     - 201
     - 0.902
     - 1.891
     - 0.011
     - 2.805
     - 22.0%
   * - clock gates
     - 133
     - 0.135
     - 0.017
     - 0.003
     - 0.155
     - 1.2%
   * - combinational logic
     - 24,152
     - 1.206
     - 1.672
     - 0.025
     - 2.903
     - 22.7%
   * - repair cells (placement, setup repair)
     - 1,451
     - 0.053
     - 0.298
     - 0.007
     - 0.358
     - 2.8%
   * - hold buffers
     - 2,732
     - 0.076
     - 0.024
     - 0.000
     - 0.100
     - 0.8%
   * - port and scan buffers
     - 178
     - 0.006
     - 0.020
     - 0.000
     - 0.027
     - 0.2%
   * - spare cells
     - 432
     - 0.125
     - 0.000
     - 0.000
     - 0.125
     - 1.0%
   * - tie cells, fill and taps
     - 96,310
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - total
     - 132,460
     - 8.224
     - 4.492
     - 0.058
     - 12.774
     - 100%

Registers and logic are given to units by name.
The 24,154 cells that synthesis left without hierarchy in their names (``_NNNNN_``) and the added cells take the unit of the cells their outputs drive, nearest first (23,962 of the synthesized gates), and failing that the unit of their drivers (190).
Ten hold buffers reach no named cell either way and are listed as unattributed (0.000 mW).

.. list-table:: Registers and logic by unit (mW)
   :header-rows: 1

   * - Unit
     - Registers
     - Power
     - Logic
     - Power
     - Added cells
     - Power
     - Total
     - Share
   * - store (``u_store``)
     - 670
     - 0.133
     - 220
     - 0.037
     - 580
     - 0.019
     - 0.189
     - 1.5%
   * - scheduler and crossbar (``u_fitter.u_sched``, ``u_fitter.u_xbar``)
     - 192
     - 0.359
     - 240
     - 0.047
     - 60
     - 0.007
     - 0.413
     - 3.2%
   * - momentum lanes (``u_fitter.g_engine[*].u_lane``)
     - 1,420
     - 2.110
     - 9,292
     - 0.624
     - 725
     - 0.132
     - 2.866
     - 22.4%
   * - engine 0 (``u_fitter.g_engine[0].u_engine``)
     - 363
     - 0.701
     - 2,668
     - 0.527
     - 198
     - 0.076
     - 1.304
     - 10.2%
   * - engine 1
     - 363
     - 0.723
     - 2,534
     - 0.531
     - 176
     - 0.043
     - 1.297
     - 10.2%
   * - engine 2
     - 363
     - 0.719
     - 2,532
     - 0.552
     - 149
     - 0.049
     - 1.320
     - 10.3%
   * - engine 3
     - 363
     - 0.696
     - 2,533
     - 0.498
     - 174
     - 0.057
     - 1.251
     - 9.8%
   * - result array (``u_fitter.g_result[*]``)
     - 810
     - 0.145
     - 120
     - 0.040
     - 448
     - 0.025
     - 0.209
     - 1.6%
   * - ranking (``u_rank``)
     - 1,044
     - 0.312
     - 2,793
     - 0.037
     - 991
     - 0.014
     - 0.363
     - 2.8%
   * - registers (``u_regs``)
     - 982
     - 0.129
     - 936
     - 0.002
     - 299
     - 0.011
     - 0.142
     - 1.1%
   * - queue, ingress and other
     - 301
     - 0.272
     - 284
     - 0.008
     - 551
     - 0.054
     - 0.334
     - 2.6%
   * - unattributed
     -
     -
     -
     -
     - 10
     - 0.000
     - 0.000
     - 0.0%

The clock tree, the clock gates and the spare cells are outside the unit split, so the units add up to 9.688 mW.
The four momentum lanes and the four engines draw 8.038 mW, 63% of the tile.

.. list-table:: Function cells by drive strength
   :header-rows: 1

   * - Drive
     - Cells
     - Power (mW)
     - Share
   * - x1
     - 25,263
     - 8.162
     - 63.9%
   * - x2
     - 9,142
     - 1.330
     - 10.4%
   * - x2p67 to x8
     - 1,112
     - 0.353
     - 2.8%
   * - x12 (clock buffers)
     - 198
     - 2.779
     - 21.8%
   * - x16 (clock root and trunk)
     - 3
     - 0.026
     - 0.2%

All but 139 of the 6,871 registers are SDFHx1, so x1 holds nearly all of the register power.

.. list-table:: Function cells by threshold flavour (power in mW)
   :header-rows: 1

   * - Class
     - RVT
     - Power
     - LVT
     - Power
     - SLVT
     - Power
   * - registers
     - 6,195
     - 5.061
     - 397
     - 0.695
     - 279
     - 0.544
   * - clock network
     -
     -
     -
     -
     - 201
     - 2.805
   * - clock gates
     - 2
     - 0.001
     - 110
     - 0.120
     - 21
     - 0.034
   * - combinational logic
     - 14,291
     - 1.370
     - 7,802
     - 1.141
     - 2,059
     - 0.392
   * - repair cells
     - 748
     - 0.054
     - 122
     - 0.043
     - 581
     - 0.261
   * - hold buffers
     - 2,732
     - 0.100
     -
     -
     -
     -
   * - port and scan buffers
     - 84
     - 0.014
     - 70
     - 0.011
     - 24
     - 0.002
   * - all function cells
     - 24,052
     - 6.601
     - 8,501
     - 2.011
     - 3,165
     - 4.037

The tile's leakage is 0.058 mW, 0.5% of its power, so the flavours matter here for speed and not for leakage.
Of the 31,158 synthesized cells still in the routed tile, the scan swap turned all 6,871 flip-flops into scan flip-flops, and the layout flow resized 731 cells and changed the flavour of 5,898 more.

.. list-table:: Cells added by the layout flow, by cause and stage
   :header-rows: 1

   * - Cause
     - Stage
     - Cells
     - Power (mW)
   * - clock tree
     - clock tree
     - 201
     - 2.805
   * - timing-driven global placement
     - global placement
     - 666
     - 0.253
   * - design repair
     - placement
     - 160
     - 0.000
   * - port buffers
     - placement
     - 174
     - 0.027
   * - tie cells
     - placement
     - 18
     - 0.000
   * - scan buffers
     - scan stitch
     - 4
     - 0.000
   * - setup repair (511 buffers, 114 remapped gates)
     - post-CTS
     - 625
     - 0.105
   * - hold buffers
     - post-CTS 1,801, global route 431, ECO 500
     - 2,732
     - 0.100
   * - total
     -
     - 4,580
     - 3.290

Synthesis gave 31,339 cells, and 181 of them were replaced by the repairs, so the routed tile holds 4,399 more function cells than synthesis gave.
Apart from the clock tree, the added cells draw 0.485 mW, 3.8% of the tile.

A register holds on a cycle when its output does not toggle, so its holding fraction is one less the toggles per cycle of its ``QN`` pin (the pin's toggle rate over 1.08 GHz).
A group's clock power is its flip-flops' internal power plus their share of the clock buffers above them, each buffer's power split evenly over the registers it clocks.
Its clock pin power counts only the share of the leaf buffer that drives the flip-flop, since a gate in front of a group stops the leaf and not the trunk.
The saving is the sum over the group of the fraction of clocked cycles on which the register holds, times its clock pin power.
For an ungated register this fraction is the holding fraction, and for a gated one it is taken over the cycles its gate lets through.
Groups are by register name with the bit indices stripped, and the four engines are merged (the report also lists them one engine at a time).

.. list-table:: Gating candidates, top 20 groups (mW)
   :header-rows: 1

   * - Register
     - Unit
     - Count
     - Holding
     - Gated
     - Clock pin
     - Clock
     - Saving
   * - ``u_fitter.g_engine[*].u_lane.slope_high``
     - momentum
     - 100
     - 0.875
     - no
     - 0.187
     - 0.199
     - 0.164
   * - ``u_fitter.g_engine[*].u_lane.chord_high``
     - momentum
     - 100
     - 0.862
     - no
     - 0.189
     - 0.201
     - 0.163
   * - ``u_fitter.g_engine[*].u_lane.scale_high``
     - momentum
     - 96
     - 0.882
     - no
     - 0.181
     - 0.191
     - 0.159
   * - ``u_fitter.g_engine[*].u_engine.term_high``
     - engines
     - 96
     - 0.723
     - no
     - 0.204
     - 0.213
     - 0.144
   * - ``u_fitter.g_engine[*].u_lane.slope_low``
     - momentum
     - 72
     - 1.000
     - no
     - 0.131
     - 0.140
     - 0.131
   * - ``u_fitter.g_engine[*].u_engine.bend_high``
     - engines
     - 96
     - 0.612
     - no
     - 0.215
     - 0.225
     - 0.131
   * - ``u_fitter.g_engine[*].u_lane.chord_low``
     - momentum
     - 72
     - 1.000
     - no
     - 0.131
     - 0.140
     - 0.131
   * - ``u_fitter.g_engine[*].u_engine.square_high``
     - engines
     - 88
     - 0.624
     - no
     - 0.199
     - 0.208
     - 0.124
   * - ``u_fitter.g_engine[*].u_engine.bend_low``
     - engines
     - 68
     - 1.000
     - no
     - 0.122
     - 0.129
     - 0.122
   * - ``u_fitter.g_engine[*].u_engine.sum``
     - engines
     - 80
     - 0.720
     - no
     - 0.172
     - 0.180
     - 0.122
   * - ``u_fitter.g_engine[*].u_engine.weight``
     - engines
     - 64
     - 0.928
     - no
     - 0.132
     - 0.138
     - 0.121
   * - ``u_fitter.g_engine[*].u_engine.term``
     - engines
     - 80
     - 0.722
     - no
     - 0.169
     - 0.177
     - 0.120
   * - ``u_fitter.g_engine[*].u_lane.span``
     - momentum
     - 68
     - 0.849
     - no
     - 0.139
     - 0.146
     - 0.118
   * - ``u_fitter.g_engine[*].u_lane.scale_low``
     - momentum
     - 64
     - 1.000
     - no
     - 0.115
     - 0.122
     - 0.115
   * - ``u_regs.counter``
     - regs
     - 64
     - 0.999
     - no
     - 0.114
     - 0.121
     - 0.114
   * - ``u_fitter.g_engine[*].u_lane.reciprocal_value``
     - momentum
     - 64
     - 0.859
     - no
     - 0.129
     - 0.136
     - 0.111
   * - ``u_fitter.g_engine[*].u_engine.curvature_term``
     - engines
     - 64
     - 0.813
     - no
     - 0.143
     - 0.150
     - 0.110
   * - ``u_fitter.g_engine[*].u_lane.middle_offset_chord``
     - momentum
     - 68
     - 0.916
     - no
     - 0.120
     - 0.127
     - 0.110
   * - ``u_fitter.g_engine[*].u_lane.chord_offset``
     - momentum
     - 68
     - 0.851
     - no
     - 0.129
     - 0.137
     - 0.110
   * - ``u_rank.stage_chi2``
     - ranking
     - 60
     - 0.993
     - no
     - 0.110
     - 0.118
     - 0.110

The 2,872 registers of the four momentum lanes and the four engines are all clocked on every cycle, and they hold on 80% of them on average (lanes 0.896, engines 0.704).
Their clock pin power is 5.814 mW, their clock power with the whole tree above them 6.124 mW, and their saving by the measure above 4.556 mW.
The 72 ``slope_low``, 72 ``chord_low``, 68 ``bend_low`` and 64 ``scale_low`` flip-flops never toggle in the window (holding 1.000).
The 3,304 registers behind the 133 clock gates (result array, store, ranking banks, ``u_regs`` tables and queue contexts) save 0.19 mW more by this measure, all registers together 5.934 mW.

.. list-table:: Clock tree
   :header-rows: 1

   * - Item
     - Value
   * - buffers
     - 198 BUFx12f SLVT (2.779 mW), 3 BUFx16f SLVT root and trunk (0.026 mW)
   * - clock gates
     - 133 ICG cells, 0.155 mW
   * - levels (a gate counts as a level)
     - 1, 5, 11, 32 and 152 buffers at levels 1 to 5, drawing 0.023, 0.066, 0.214, 0.747 and 1.754 mW
   * - leaf drivers from the clock port
     - 98, driving 3,796 clock pins (1 to 57, mean 38.7)
   * - leaf drivers behind the gates
     - 81, driving 1,564 clock pins (2 to 57, mean 19.3)
   * - wire, M2 to M6 (um)
     - 760.9, 3,128.9, 3,761.7, 3,686.8 and 1,535.1, in all 12,873 um, 8.0% of the tile's 160,143 um
   * - wire of the leaf nets (um)
     - 6,934
   * - power, buffers and gates
     - 2.960 mW, 23.2% of the tile (internal 1.037, switching 1.908, leakage 0.014)

The tree builder is given BUFx12f alone (with BUFx16f at the root), so every leaf is a BUFx12f however few pins it drives.
Of the 98 leaves from the clock port, 71 drive 3,663 pins for 1.717 mW (0.47 uW a pin), and 27 drive 133 pins, ten or fewer each, for 0.681 mW (5.1 uW a pin).
The leaves behind the gates run only when their gate is open and draw 0.038 mW together.
The buffers' switching power of 1.891 mW is the charge of the clock wire and the clock pins, which toggle on every cycle.

The unit split rests on names and on the nets that each unnamed cell drives, so a gate that feeds two units counts with the one that more of its nearest loads belong to.
A holding register may still be clocked because its enable is not known early enough, so the savings are bounds, and an inserted gate draws power of its own.
The flip-flops' internal power also holds the part that their ``D`` pins switch, which a gate does not remove.
Neither of these was measured.

Causes
------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - What would cut it
   * - engine and lane registers, 2,872, 4.449 mW internal
     - No clock gate in front of them, so all are clocked on every cycle while they hold on 80% of cycles.
     - Gating their clocks on the cycles that they hold saves at most 4.556 mW, 36% of the tile (each register's holding fraction times its clock pin power, summed, where the mean 0.799 times the 5.814 mW would give 4.645 mW). The 276 flip-flops that never toggle account for 0.499 mW of it.
   * - clock tree leaves, 152 buffers at level 5, 1.754 mW
     - BUFx12f is the only leaf cell, and 27 leaves from the port drive ten pins or fewer.
     - Clustering those 133 pins onto full leaves at 0.47 uW a pin would draw 133 x 0.47 uW = 0.06 mW instead of 0.681 mW, a saving of about 0.62 mW. A smaller leaf buffer cuts the internal power of 0.902 mW in proportion to its size, which the liberty files would give.
   * - combinational logic of the lanes and engines, 19,559 cells, 2.732 mW
     - Their data paths switch with the data, 1.672 mW switching over the whole tile.
     - Gated registers also stop the logic behind them from switching on held cycles, which is not in the estimates above.
   * - registers outside the lanes and engines, 3,999 including 3,304 gated, 1.351 mW
     - The gated ones hold on 99% of their clocked cycles, so their power is small already.
     - The ungated ones (``u_rank`` 186, scheduler 192, ``u_regs`` 98 and the tile's port registers) would save at most 1.188 mW together (5.744 mW for every ungated register less the lanes' and engines' 4.556 mW).

Plan
----

Release 1.4 rebuilds the tile from its RTL with the current flow, so every class above is made anew and each fix below is judged against a new base: the current flow and RTL before any change of this release, built in the checkout's own build folder (s0 below), which drew 13.038 mW at TT with +37.7 ps of setup slack at SS and +14.6 ps of hold slack (``signoff run --only power`` and ``--only timing``, each in its own ``--out``).
Each row gives the cause from the split above, the fix, the saving that the split's arithmetic allows and the cost in slack.

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
     - Expected saving
     - Cost
   * - momentum lane registers, 1,420
     - Clocked on every cycle, holding on 89.6% of them; 2.11 mW of clock power.
     - Nine stage clock gates in each lane, opened by a load token that the scheduler starts with a chain's first lookup and each stage passes on (``rtl/momentum_unit.sv``, ``rtl/chain_sched.sv``).
     - At most 0.896 x 2.11 = 1.89 mW, less the gates' own power and the flip-flops' internal power from their ``D`` pins, which a gate does not remove; the lanes' clock pin share alone is 0.70 x 2.11, so about 0.8 to 1.5 mW.
     - One gate's setup on the token path, inside the lane, and a few ps of extra insertion behind each gate.
   * - other holding registers, 3,999 of which 695 ungated
     - The tile's port registers, the ranking's stage, alive mask and word, the store's crossing, the queue's dropped number and the register file's counters and read data load under a known condition but are clocked on every cycle.
     - Eleven gates whose enables are the RTL's own load conditions.
     - At most 1.188 mW by the split; the groups gated hold about 455 flip-flops, so about half of it.
     - Each enable is a registered or shallow signal; placement showed -15.9 ps at two endpoints, repaired after the clock tree.
   * - hold buffers, 2,732
     - BUFx2 and BUFx4 of about 17 ps each pad every short path, hold repair on global route estimates adds cells that the extracted wires do not need, and scan hops that cross between leaves need a cell in 54% of cases against 6% within a leaf (scratch build s4).
     - The kit's HB3 and HB4 delay cells alone for hold repair, design and hold repair only on the extracted wires, and the tile's chains stitched again leaf by leaf after the clock tree (``flow/scan_restitch.tcl``).
     - 0.1 mW of power at most; the aim is the cells: about 430 fewer from the global route stage and half the scan hold cells.
     - The longer chain wire (scan hops within a leaf go back and forth) draws power only in shift.
   * - clock tree leaves, 152 BUFx12f
     - The tree builder is given BUFx12f alone, and 27 leaves drive ten pins or fewer.
     - A tree with other buffer lists and flavours.
     - 0.62 mW at most from clustering, and a share of the leaves' 0.902 mW internal power from smaller or slower buffers.
     - Insertion and skew, which the tile's limits bound.
   * - drive strength and threshold
     - 57.9% of the power is in x1 cells, nearly all the flip-flops; SLVT cells are 8.8% of the function cells.
     - Not taken: the flip-flops are already x1, and the SLVT share is the setup repair's, where the slack is spent.
     - none planned
     - none

Attempts
--------

Every build is a scratch build of the working tree on four threads, measured with ``signoff run signoff/polecat_tile.toml --only power`` (and ``--only timing``) in its own ``--out``.

.. list-table::
   :header-rows: 1

   * - Build
     - Change against the one before
     - Tile power (mW)
     - Setup, hold at SS (ps)
     - Taken
   * - s0
     - new base: current flow and RTL, no change of this release
     - 13.038
     - +37.7, +14.6
     - base
   * - s1
     - lane clock gates
     - 12.232
     - not measured
     - yes
   * - s2
     - s1 with the clock tree's buffers in RVT
     - 12.504
     - not measured
     - no: 0.272 mW more than s1; the cause was not traced
   * - s3
     - s1 with the clock tree's buffers in LVT
     - 12.213
     - not measured
     - no: 0.019 mW, within the run-to-run change of the tree; tree variants tried by hand on the placed tile (buffer lists and leaf sizes) differed by 4% or less in clock power
   * - s5
     - s1 with hold repair by delay cells alone and no design or hold repair on global routes
     - 11.087
     - not measured
     - yes
   * - s6
     - s5 with the chains stitched again leaf by leaf
     - 11.068
     - +35.6, +13.6
     - yes: 2,757 cells added by layout, 986 hold cells (444 on ``SI``) against 2,119
   * - s7
     - s6 with the eleven gates of other holding registers
     - 10.534
     - +29.5, +10.4
     - yes

Release 1.4's tile
------------------

The same split of the tile that release 1.4 builds, from ``make tile-split`` with the power table and activity of ``signoff run signoff/polecat_tile.toml --only power,timing`` on scratch build s7, whose tile is built from the same RTL and flow as the release commit.
The classes add up to sign-off's 10.534 mW. ``make tile-split`` in the release run of ``505d121`` (``release_1_4.rst``) wrote a report equal to this one line for line.

.. list-table:: Tile power by class (mW), release 1.3 and release 1.4
   :header-rows: 1

   * - Class
     - 1.3 instances
     - 1.3 mW
     - 1.4 instances
     - 1.4 mW
     - Change
   * - registers
     - 6,871
     - 6.300
     - 6,909
     - 4.532
     - -1.768
   * - clock network (buffers)
     - 201
     - 2.805
     - 241
     - 2.385
     - -0.420
   * - clock gates
     - 133
     - 0.155
     - 180
     - 0.344
     - +0.189
   * - combinational logic
     - 24,152
     - 2.903
     - 24,224
     - 2.787
     - -0.116
   * - repair cells
     - 1,451
     - 0.358
     - 1,370
     - 0.290
     - -0.068
   * - hold buffers
     - 2,732
     - 0.100
     - 1,165
     - 0.040
     - -0.060
   * - port and scan buffers
     - 178
     - 0.027
     - 173
     - 0.031
     - +0.004
   * - spare cells
     - 432
     - 0.125
     - 432
     - 0.125
     - 0
   * - total
     - 
     - 12.774
     - 
     - 10.534
     - -2.240 (-17.5%)

By unit, the momentum lanes went from their 2.11 mW of clock power alone to 1.516 mW in all, registers, logic and added cells, and each engine draws 1.22 to 1.30 mW.
The engines' 1,452 registers are still ungated: the split ranks their groups highest among the candidates left (``term_high``, ``bend_high``, ``sum`` and ``bend_low``, 0.13 to 0.15 mW each by its measure, 2.70 mW for all ungated registers together), which is where a later release would look.

The clock network has 241 buffers in six levels (231 BUFx12f and 10 BUFx16f), 227 leaf drivers, 145 of them behind the 180 gates, and 14,812 um of wire, 8.8% of the tile's.
It draws 2.385 mW, 22.6% of the tile, and with the gates 25.9%.
Gating split the clock into more subtrees, so 73 leaves now drive ten pins or fewer; the leaves behind the gates run only while their gate is open.

Cells added by the layout flow:

.. code-block:: text

   function cells: synthesis 31,484, routed 34,294, of them 31,315 from synthesis (169 replaced by repairs)
   routed less synthesised: 2,810 (release 1.3: 4,399)

   added cells by cause     global_place  scan_stitch  placed  clock_tree  post_cts  global_route  eco  total
   clock tree                                                         241                                 241
   timing-driven placement           736                                                                  736
   design repair                                          173                     7             1         181
   setup repair                                                                 453                       453
   port buffers                                           169                                             169
   scan buffers                                     4                                                       4
   tie cells                                               30                                              30
   hold buffers                                                                 713             8  444   1165
   total                             736            4     372         241      1173             9  444   2979

The tile's four chains hold 1,751, 1,751, 1,751 and 1,752 flip-flops after the stitch by leaf (``reports/scan_restitch.txt``): 6,537 of their 7,001 hops stay within one clock leaf, against 3,119 in the stitch by place alone, and their wire grows from 12,321 um to 18,312 um, which toggles only in shift.

Slack spent
-----------

At the tile, the new base had +37.7 ps of setup slack at SS and +14.6 ps of hold slack; scratch build s7 has +29.5 ps and +10.4 ps, so the recovery spent 8.2 ps of setup slack and 4.2 ps of hold slack. It spent no margin: the constraints' uncertainty and derates and the flow's repair margins (10 ps setup, 15 ps hold) are as in release 1.3.
Release 1.3's tile had +30.5 ps and +14.0 ps (``README.rst``, release 1.3).
The flat figures of the block are in ``runs/release_1_4.rst``.
