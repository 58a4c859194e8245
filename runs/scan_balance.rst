Balanced scan chains
====================

In release 1.0 the top's ``clk`` chain (block bit 32) held all 4,641 of the top's ``clk`` flip-flops, while each tile chain held 1,717 or 1,718, so every pattern shifted 4,641 cycles.
The top's stitch (``flow/top_scan_stitch.tcl``) now puts a share of those flip-flops between each block ``scan_in`` pin and its tile chain, and chain 32 keeps the rest.
No port was added and no pin moved.

The shares fill the shortest chains first, to the highest common length that the top's flip-flops reach, and the remainder raises some chains by one.
The tile chain lengths come from the tile's stitching report of the same build (``build/polecat_tile/reports/scan_chains.txt``, a make prerequisite of the top's stitch), and the top's flip-flops are counted as they are found, so spare flip-flops in either level change the shares without an edit.
Each tile chain's wire crosses the channel in the gap between tile rows nearest its tile pin.
The column's flip-flops, sorted by height, are cut into bands in the order of those gaps, chain 32 taking its band at the height of its scan input pin.
Within a band the chain runs in rows of ``scan_band_width`` towards the gap, the last row westwards, and a BUFx2 beside its last flip-flop drives the wire to the repeater at the column's west edge.
The stitch stops if the longest ``clk`` chain is more than ``scan_balance_pct`` (5%) over the mean.

Run
---

The build is the release 1.0 build with the top rebuilt from its stitch, at commit ``9bb9810``. Commit ``29adc9e`` only adds a note to the settings, and a full ``make`` there gave byte-identical databases, DEF and GDS.
Floorplan, scan swap, power grid and global placement reran because the top's settings changed, and gave the same databases as release 1.0.

.. code-block:: text

   make                                   (top from the floorplan, 117 s)
   make flat-timing-top scan-check-top cells-top check-top
   signoff run signoff/polecat_mtp.toml --only slack --out build/signoff/scan_slack -j 4
   python3 scripts/integration_tables.py --build build --run "scan balancing build of commit 9bb9810 (runs/scan_balance.rst)" --tables scan

Stitching report (``build/polecat_mtp/reports/scan_chains.txt``), first and last lines:

.. code-block:: text

   chain 0 clock clk length 1807 own 90 wire_um 91 head u_seg_ingress.port_data\[317\]$_DFF_P_ ... through u_tile_0/0 1717
   chain 31 clock clk length 1806 own 88 wire_um 336 head ... through u_tile_7/3 1718
   chain 32 clock clk length 1806 own 1806 wire_um 5773 head ...
   chain 33 clock reg_clk length 137 own 137 wire_um 282 head ...
   clk chains 33 mean 1806.3 longest 1807 shortest 1806 over_mean_pct 0.04

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Balanced
   * - longest ``clk`` chain (shift cycles per pattern)
     - 4,641
     - 1,807
   * - tile chains (top's share + tile)
     - 0 + 1,717 or 1,718
     - 88 to 90 + 1,717 or 1,718, 1,806 or 1,807 in all
   * - chain 32, chain 33 (``reg_clk``)
     - 4,641, 137
     - 1,806, 137
   * - longest ``clk`` chain over the mean of 1,806.3
     - 156.9%
     - 0.04%
   * - wire between the top's ``clk`` flip-flops (stitch estimate)
     - 14,058 um
     - 12,861 um (5,773 in chain 32, 7,088 in the shares)
   * - top's routed cells, cell area
     - 28,974, 4,189.8 um2
     - 28,399, 4,184.8 um2
   * - top ECO stage, buffers added
     - 926
     - 1,016
   * - sign-off slack, setup SS, func and shift (ps)
     - +56.4, +5,510.4
     - +72.5, +5,599.3
   * - sign-off slack, hold SS and FF, func and shift (ps)
     - +45.1, +15.3
     - +42.7, +15.2
   * - flat, setup SS, func and shift (ps)
     - +29.9, +5,528.9
     - +32.5, +5,578.0
   * - flat, hold SS and FF, both modes (ps)
     - +36.2, +15.1
     - +36.2, +15.1
   * - flat, setup FF and TT, func (ps)
     - +226.0, +155.5
     - +250.2, +193.2
   * - flat insertion from the block pin, SS, TT, FF (ps)
     - 328.6, 259.5, 224.6
     - 296.0, 230.0, 198.0
   * - flat skew over the block, SS, TT, FF (ps)
     - 18.4, 21.5, 24.0
     - 28.8, 19.9, 18.4
   * - tile clock pins at SS (flat)
     - 181.6 to 182.6 ps
     - 150.9 to 151.8 ps

The sign-off slack group passed 42 of 42 items with the tiles as timing models (``figures: period_ns=0.926 setup_slack_ns=0.07254 hold_slack_ns=0.015188``).
The worst shift-mode hold is 15.2 ps at FF, between two of the top's flip-flops (``u_seg_ingress.port_crossing[20]`` to ``port_crossing[88]``), and the worst shift-mode setup 5.599 ns at SS.
The floorplan check of the top passed (``6076 checks, 0 failed``), and the signal pins of the final DEF stand exactly where the floorplan put them.
``make scan-check-top`` passed: the trace found 4,778 of 4,778 of the top's scan flip-flops on the 34 chains, and the simulation shifted 1,871 or 1,872 bits through each ``clk`` chain and 3,541 through chain 33 with none wrong.

Clock tree
----------

The first version took each share in rows of 4 um, as chain 32 had been.
The clock tree stage then stopped:

.. code-block:: text

   Error: top_clock_tree.tcl, 215 the tiles' clock pins are reached after 262.8 ps, over 245 ps

The sinks had not moved, but the column's tree came out with 291 buffers, 15 to 16 levels and a latency of 371.8 to 380.7 ps, where release 1.0 had 211, 12 to 15 and 318.1 to 332.8 ps, and the delay buffers that match the tiles to the column put the tile pins later.
The tree's latency follows the stitch order by chance.
Over eleven stitches of the same placement, the release 1.0 stitch with rows of 3.5, 4, 4.5 and 5 um and the balanced one with seven row widths from 2 to 8 um, the tile pins came between 151 and 263 ps, and the release 1.0 stitch with 4.5 um rows also missed the limit (247.8 ps).
The tree builder's ``-no_timing`` gave 169 to 216 ps on seven of these, so it narrows the spread without removing it, and it was not taken.
The shares are taken in rows of 8 um, which gave the least wire of the widths tried (7,088 um against 7,935 um at 4 um) and a tree of 276.7 to 295.5 ps, with the tile pins at 169.3 ps.
Chain 32 and the ``reg_clk`` chain keep their rows of 4 um, so chain 33 is stitched exactly as before.
The clock tree step has no margin against this: another change to the top's netlist, such as the spare flip-flops, can push the tile pins over 245 ps again, and the step should be made steadier on its own.

Failing inputs
--------------

* A tile report whose chain 1 is 3,000 long stopped the stitch: ``longest clk chain of 3000 flip-flops is 41.70% over the mean of 2117.1, more than 5.0%``. A report with a line ``chain one length 1718`` stopped it with ``unread line``.
* The routed netlist with the inputs of the tail buffers of chains 5 and 7 swapped failed ``make scan-check-top`` (``SCAN_CHECK_TOP_NETLIST``): chains 5 and 7 had 910 of 1,871 bits wrong, ``SCAN CHECK FAIL``, and make exited 2.
* The trace stopped on a stitching report that gives chain 0 91 of the top's flip-flops (``chain 0 passes 90 flip-flops of the block in the netlist, 91``), and on a database with chain 32's last flip-flop moved behind ``u_tile_0`` chain 0 (``chain 0 passes 1 flip-flops behind u_tile_0``).
* ``scripts/integration_tables.py --tables scan`` stopped on a trace that gives chain 3 88 of the top's flip-flops where the stitch gave 89, and wrote no table.

Not run
-------

No whole sign-off run was made, only the slack group, so the top's power, IR, DRC, LVS, electrical and clock checks have not seen this layout.
``make handoff`` and the timing-model check were not run, so ``build/handoff`` still holds the release 1.0 views of the top.
Only the scan table of the integration notes was written.
Written from this build, the clock table would change (insertion at SS 296.0 ps against 328.6 ps, skew 28.8 ps against 18.4 ps), the pin and port tables would not, and the power and bump tables need a whole sign-off of the top.

Later change
------------

With the spare cells of release 1.1 the shares moved behind the tile chains (``spare_cells.rst``, trials C to E).
Ahead of the tiles they fed the tiles' ``scan_in`` pins from the top's flip-flops, and the top's equivalence and RTL checks then failed on all 32 of those pins, which ``[[inserted]]`` cannot list.
Each share now runs from the tile's ``scan_out`` pin, in the same bands by height but from the gap outwards, and the buffer beside its last flip-flop drives the block's ``scan_out`` pin.
The trace now allows flip-flops of the block on either side of a tile and compares the count behind each tile with the stitch report: with that report edited to give chain 0 999 flip-flops behind ``u_tile_0``, it stopped with ``chain 0 passes 91 flip-flops behind its tile in the netlist, 999``.
The failing input above with a flip-flop moved behind ``u_tile_0`` no longer applies.

Release 1.3
-----------

Release 1.3 keeps release 1.2's chains, traced in its routed top, so the shares and lengths above stand.
The tile pins no longer follow the stitch: the trunk to them is fixed by construction, and the column's branch alone is delayed (``top_recovery.rst``).
Stitched anew by place from the release commit, with bands of 8 and 12 um in place of 4, in two scratch builds from fresh clones (``scan_column_width`` of ``flow/top_settings.tcl`` set to 8 and 12, then ``make SCAN_ORDER_REFERENCE= ECO_CHANGE_TOP= all flat-timing-top``; with the ECO change left in, both stopped at the ECO stage with ``eco change: no BUFx3_ASAP7_75t_R named load_slew5215 in this layout``, since it names two cells of the release's layout), the tile pins were reached at 148.8 to 149.6 ps and 146.4 to 147.2 ps at SS in flat timing, against 147.5 to 148.2 ps in the release run, each pin within 1.4 ps of its figure there, and the eight pins within 0.8 ps of each other. At the clock tree stage they came at 165.2 to 165.5 ps and 165.2 to 165.4 ps, against 165.1 to 165.4 ps.
The block's skew in those two builds was 24.9 and 31.0 ps at SS, against 15.6 ps in the release.
In the 12 um build, traced with the flat timing script's sink arrivals dumped in the scratch copy, the column's 4,715 registers ran from 263.2 to 281.0 ps and the tiles' to 294.2 ps: the earliest were the spare flip-flops of groups 15 to 17 and ``u_cand_merge``'s candidate output registers at the column's north end.
Three things add up there. The ECO stage's balance, in the layout flow's timer with the tile's Liberty, read the column's latest register 7.3 ps ahead of the tiles' latest and added no delay cell, since every cell of its list (``clock_delay_cells``, all of about 10 ps and more) left the column further from the tiles than that; flat timing then put the column's latest 13.2 ps ahead of the tiles' latest rather than 7.3; and the column's own registers spread over 17.8 ps on the extracted wires, against 12.3 ps at the clock tree stage.
In the release, the same balance read 8.8 ps and one BUFx2 brought it to 6.7 ps late, so the column's latest register is the block's latest and its earliest lies after the tiles' earliest.
The 20 ps goal on the block's skew is therefore met by the release's layout, not by construction; a delay in finer steps than one buffer stage, and the column's own spread on extracted wires, are what a later release would need.
