Block clock skew in release 1.1
===============================

Flat timing of the release 1.1 layout (commit ``69901fb``) gives a ``clk`` skew over the block of 36.1 ps at SS in functional mode, where release 1.0 gave 18.4 ps.
The layout was not changed. Both netlists and the SS parasitics of the release build were read by ``scripts/flat_timing.tcl`` with the settings of ``make flat-timing-top``, and every sink's clock path was then traced back to the ``clk`` port.

.. code-block:: text

   FLAT_MODE=func FLAT_CORNER=slow TILE_NETLIST=.../polecat_tile/views/polecat_tile.v
   TILE_SPEF=.../polecat_tile/views/polecat_tile_ss.spef TOP_NETLIST=.../polecat_mtp/views/polecat_mtp.v
   TOP_SPEF=.../polecat_mtp/views/polecat_mtp.spef THREADS=3
   (the flat timing script, followed by a trace of each sink's drivers to the port)

   clk_registers 60451
   clk_insertion_ps 315.1 u_tile_2/u_store.g_bank[0].crossing_q[1]$_SDFFE_PP0P_/CLK
   clk_earliest_ps 279.0 u_cand_merge.word_data[124]$_DFF_P_/CLK
   clk_skew_ps 36.1

Arrivals by branch
------------------

.. list-table::
   :header-rows: 1

   * - Branch from the ``clk`` port
     - Registers
     - Arrival at SS (ps)
   * - ``clkbuf_0_clk``, ``clkbuf_1_0_0_clk``, central channel (x 128 to 133 um)
     - 70 of the top
     - 279.0 to 285.8, mean 283.0
   * - ``clkbuf_0_clk``, ``clkbuf_1_1_0_clk``, the column (x 262 to 340 um)
     - 4,645 of the top
     - 286.3 to 300.8, mean 294.8
   * - ``clock_delay_0``, ``clock_delay_1``, ``tile_clock_root``, ``tile_clock_lower`` or ``tile_clock_upper``, ``tile_clock_row_0`` to ``_3``
     - 55,736 in ``u_tile_0`` to ``u_tile_7``
     - 300.8 to 315.1 (tile pins 167.1 to 168.1)

The earliest registers are eight ``u_cand_merge.word_data`` flip-flops (bits 123 to 126 and 155 to 158) behind ``clkbuf_leaf_110_clk``, reached through ``clkbuf_1_0_0_clk``, ``clkbuf_2_0_0_clk``, ``clkbuf_3_0_0_clk``, ``clkbuf_4_1_0_clk``, ``clkbuf_5_1_0_clk`` and ``clkbuf_6_2_0_clk``.
The latest are the ``u_store.g_bank[0]`` flip-flops of ``u_tile_2`` behind the clock gate ``u_store.g_bank[0].u_header_gate.u_icg``, fed by the tile's ``clkbuf_leaf_8_clk`` and ``clkbuf_leaf_1_clk`` from ``tile_clock_row_2`` (``tile_clock_upper``), 13.1 ps after the tile's earliest register.

Cause
-----

The top's H-tree splits at its first level between the 70 flip-flops standing in the central channel and the 4,645 in the column.
The channel half carries the same number of levels with a fraction of the load, so its flip-flops arrive 11.8 ps earlier on average than the column's and 279.0 ps at the earliest.
The delay buffers of the clock tree step match the tile pins to the mean of the column's registers, which the channel flip-flops hardly move, so the tiles stand behind the column and the whole column range (21.8 ps alone) adds to the tiles' own 14.3 ps.
The tree of the top follows the stitch order by chance (``runs/scan_balance.rst``), and the release 1.1 stitch and spare cells gave this split. In release 1.0 the spread of the block was set by the tiles' own skew.
The skew is within the block limit of 100 ps, and no fix was made.

Not checked
-----------

Only SS in functional mode was traced. The release 1.0 tree was not rebuilt, so the claim that release 1.0 had no light channel branch rests on its skew of 18.4 ps alone.

Release 1.3
-----------

Release 1.3 builds the top's clock anew (``top_recovery.rst``).
The registers that placement draws west of the column go to its west edge, so the column's tree has no branch into the central channel.
The trunk to the tile pins is fixed, and only the column's branch takes delay, until its latest register ends with the tiles' latest by the tile's Liberty, first at the clock tree stage and again on the extracted wires in the ECO stage, which added one BUFx2 there.
In flat timing of the release build at SS in functional mode, the block's skew is 15.6 ps: the earliest register is a tile's (281.6 ps), the latest one of the column's (297.2 ps, ``u_top_regs.chip_number[0]``), and the tile pins are reached at 147.5 to 148.2 ps, against 167.2 to 168.2 ps in release 1.2.
At FF it is 18.1 ps and at TT 15.6 ps.

Release 1.4
-----------

Release 1.4 makes the column's delay a chain of two delay stages whose masters are chosen anew, out of six buffer sizes in three flavours, at the clock tree stage and again on the extracted wires of the ECO stage, so that the chain's delay moves in steps under 1 ps.
The trunk to the tile pins takes one BUFx4 in LVT, which leaves the column about 40 ps to take.
The column's registers are centred in the tiles' window, whose late end is the insertion that the tile's Liberty gives at the slew on its pin, with the constraints' late derate, and whose width is the tile's own skew at SS from its clock report (15.2 ps for the new tile, the same as each tile's skew in flat timing).

Three builds of the same content, the top stitched with bands of 4 um (as released), 8 um and 12 um, on the new tile (scratch builds s7, w8 and w12), in flat timing at SS in functional mode (``make flat-timing-top``):

.. list-table::
   :header-rows: 1

   * - Band width
     - Block skew (ps)
     - Tile pins (ps)
     - ECO stage: column and tiles on the extracted wires (ps)
   * - 4 um (s7)
     - 16.8 (17.2 at FF)
     - spread 1.0
     - column 305.2 to 318.5, tiles 304.0 to 320.4
   * - 8 um (w8)
     - 16.2
     - spread 0.9
     - column 305.3 to 318.7, tiles 304.3 to 320.6
   * - 12 um (w12)
     - 31.8
     - spread 0.8
     - column 303.8 to 325.4, tiles 305.9 to 322.1

In the 12 um build the centring worked (the column's centre 0.6 ps from the tiles'), but the column's own registers spread over 21.6 ps at the ECO stage and over more in the routed result: the latest register, ``u_cand_merge.buffer[338]``, ends at 336.2 ps behind the clock gate ``u_cand_merge.u_buffer_gate``, whose path from the port runs through ``clkbuf_1_0_0_clk`` and ``clkbuf_2_0_0_clk`` with 60.8 and 53.5 ps of slew at their loads on the final extraction, 19 and 13 ps of wire delay on those two nets alone.
So the goal of 20 ps holds for two stitches out of three, and the third misses by the column's own tree, not by the balance.

A tighter bound on the top's tree (``clock_max_skew`` 8 ps in place of 20) was tried on all three widths (scratch builds t4, t8 and t12): at 4 um the column's tree came out so late that the fastest chain left it 9.7 ps behind the tiles' centre and the ECO stage stopped on a scan tree driver it could not size up, and at 12 um the ECO stage's global route overflowed 54 edges. Only the 8 um build finished, with 16.5 ps of block skew in flat timing at SS, against 16.2 ps with the bound of 20 ps, and 514 cells added by its ECO stage against 696. The bound stays at 20 ps.
A third attempt, taken after the release, bounds the way between two cells of the column's tree.

A buffer every 50 um
--------------------

The column is 60 um wide and 358 um tall, so the tree builder's upper nets run upright over most of its height: in the 12 um build at the clock tree stage ``clknet_2_0_0_clk`` spans 172.5 um between its two loads, and three more nets span 60 to 73 um, each driven by one BUFx12f on M6.
Wire delay grows with the square of a net's length, so the same estimate error costs these nets the most, and which registers sit behind them changes with the stitch.
Split into pieces of at most 50 um, a net of 172 um keeps about (50/172)^2, or a twelfth, of its wire delay, under 2 ps of the 19 ps seen.
The attempt passes ``-distance_between_buffers 50`` to the tree builder (``block_skew_attempt3.patch``, which applies to ``505d121``).

The first builds with it stopped at the top's ECO stage, at 4 and 12 um alike: ``eco: load_slew15517 (BUFx24_ASAP7_75t_L) cannot be sized up``.
The new tree moves the clock leaves and with them the chains' hops, and three hops from the column to the strip, 163 to 171 um of wire across a tile with one load each, read 324 to 333 ps of slew against the 320 ps limit with the test constants lifted.
Sizing the driver does not help a wire that long, so the patch also gives such a driver a repeater halfway to its loads when the largest buffer still misses, and lets the sizing climb the whole ladder of buffers.
The midpoint lies over a tile, so legalising puts the repeater beside the tile, at one end of the hop.

Three builds of ``505d121`` with the patch, each with its own band width and ``ECO_CHANGE_TOP=``, on the tile of the release run (scratch builds k4, k8 and k12), in flat timing at SS in functional mode:

.. list-table::
   :header-rows: 1

   * - Band width
     - Block skew (ps)
     - Tile pins (ps)
     - Column at the tree stage (ps)
     - ECO stage: column and tiles on the extracted wires (ps)
     - Hold buffers of the ECO stage
     - Flat setup, SS (ps)
   * - 4 um (k4)
     - 18.0 (16.8 in s7)
     - spread 1.0
     - 330.2 to 341.5, spread 11.3 (11.8)
     - column 305.2 to 320.1, tiles 304.4 to 320.9
     - 684 (594)
     - +22.4
   * - 8 um (k8)
     - 16.3 (16.2 in w8)
     - spread 1.0
     - 330.8 to 340.8, spread 10.0 (10.7)
     - column 306.6 to 318.5, tiles 305.0 to 321.4
     - 800 (696)
     - +4.4
   * - 12 um (k12)
     - 16.0 (31.8 in w12)
     - spread 0.8
     - 334.2 to 343.5, spread 9.3 (18.8)
     - column 306.1 to 318.1, tiles 304.1 to 320.2
     - 857 (762)
     - +22.4

With the bound the block's skew stays under 20 ps in all three builds, and the 12 um stitch, which missed by 11.8 ps before, now comes out best: the tree builder's own skew there fell from 17.9 to 8.9 ps (``CTS-0901``).
The tree takes 135 to 426 um more wire (in k4, 11 more buffers than in s7), and the tree builder's latency rises by 19 to 36 ps, which the column's delay chain gives back: the insertion in flat timing is 318.6 to 319.2 ps, against 319.1 ps in s7.
Sign-off's ``--only timing`` of k4 passed without the ECO change (setup +36.0 ps, hold +16.6 ps, ``electrical`` 13 of 13).

The attempt is not in release 1.4, for three reasons:

* Each build took 90 to 104 more hold buffers at its ECO stage, on a goal that the release already misses (1,263 against 935).
* The repeater step is not finished. In k8 legalising put the repeaters at the ends of the hop, so that each new repeater's input saw the whole wire again, and over three rounds six of them were added on the hop from ``u_cfg_bus.access_rdata[2]``, five at the column's end and one at the strip's. The wire across the tile still took 215 ps and read 401 ps of slew against 320 ps at the end, and the register's path back to its own input kept +4.4 ps of setup in flat timing, the block's worst.
* Taking it in means a new layout of the top and a new release run.

A scan hop that crosses a tile needs its driver and a route on the upper layers chosen together, or a stitch that keeps hops off the tiles. That is the next step for this fix.
