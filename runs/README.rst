Runs
====

One row for each run that reached a stage worth recording.
Slacks are at SS for setup and at the worst of SS and FF for hold; the commit names the RTL and scripts the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``sizing``
     - ``061db96``
     - tile at 4, 5, 6 engines
     - synthesis
     -
     -
     -
     -
     -
     - 4,866 / 5,729 / 6,550
   * - ``place_5``
     - ``061db96``
     - tile, five engines
     - detailed placement
     - +16.9
     - 0
     -
     -
     -
     - 5,729 (synthesis)
   * - ``place_4``
     - ``7305cd2``
     - tile, four engines
     - detailed placement
     - +9.4
     - 0
     -
     -
     -
     - 4,866 (synthesis)
   * - ``tile_route_1``
     - ``1314af9``
     - tile
     - routed and extracted
     - +32.5
     - 0
     - +12.6
     - 0
     - 0
     - 5,768
   * - ``tile_signoff_1``
     - ``1314af9``
     - tile
     - whole sign-off
     - +37.5
     - 0
     - +12.5
     - 0
     - 0
     - 5,768
   * - ``tile_signoff_2``
     - ``f2d9d5a``
     - tile
     - whole sign-off, PASS
     - +37.5
     - 0
     - +12.5
     - 0
     - 0
     - 5,768
   * - ``top_signoff_1``
     - ``29111d8`` (scripts as then in the working tree)
     - top
     - whole sign-off
     - +68.1
     - 0
     - +10.9
     - 0
     - 0
     - 4,031 (top's own cells)
   * - ``top_signoff_2``
     - ``1c209c9``
     - top
     - whole sign-off, OPEN once the stale row is removed
     - +68.1
     - 0
     - +10.9
     - 0
     - 0
     - 4,031 (top's own cells)
   * - ``clean_signoff``
     - ``1358e5e``
     - tile
     - clean ``make signoff``, SIGNOFF PASS
     - +37.5
     - 0
     - +12.5
     - 0
     - 0
     - 5,768
   * - ``clean_signoff``
     - ``1358e5e``
     - top
     - clean ``make signoff``, SIGNOFF PASS
     - +68.1 (flat +32.5)
     - 0
     - +10.9 (flat +11.5)
     - 0
     - 0
     - 4,031 (top's own cells)
   * - ``release_1_0``
     - ``1b00aa4``
     - tile
     - clean ``make``, ``make handoff``, ``make signoff``, then ``--release``: SIGNOFF PASS
     - +37.2
     - 0
     - +14.8
     - 0
     - 0
     - 5,804
   * - ``release_1_0``
     - ``1b00aa4``
     - top
     - clean ``make``, ``make handoff``, ``make signoff``, then ``--release``: SIGNOFF PASS
     - +56.4 (flat +29.9)
     - 0
     - +15.3 (flat +15.1)
     - 0
     - 0
     - 4,190 (top's own cells)
   * - ``scan_balance``
     - ``9bb9810``
     - top
     - routed from the stitch, flat timing, scan shift, sign-off slack group
     - +72.5 (flat +32.5)
     - 0
     - +15.2 (flat +15.1)
     - 0
     - 0
     - 4,185 (top's own cells)
   * - ``spare_cells`` tile
     - ``c535200``
     - tile
     - whole sign-off, all but ``record`` (power 12.77 mW against 12.442)
     - +30.5
     - 0
     - +14.0
     - 0
     - 0
     - 5,869
   * - ``spare_cells`` A
     - ``c535200``, with flip-flops in the strip
     - top
     - global route; ECO stage stopped on 5 congested gcell edges
     - -44.0
     - -111.4
     - +15.0
     - 0
     -
     -
   * - ``spare_cells`` B
     - ``c535200``
     - top
     - ECO stage, block ``scan_out`` pins missing
     - -61.4
     -
     - +16.2
     - 0
     - 0
     -
   * - ``spare_cells`` C
     - ``2d62d7d``
     - top
     - ECO stage, block ``scan_out`` pins missing
     - -64.4
     -
     - +17.0
     - 0
     - 0
     -
   * - ``spare_cells`` D
     - ``b9192e7``
     - top
     - whole sign-off, FAIL on ``equiv`` and ``rtl`` (tile ``scan_in`` pins)
     - +85.3 (flat +22.8)
     - 0
     - +17.4 (flat +15.0)
     - 0
     - 0
     - 4,199
   * - ``spare_cells`` E
     - ``ad743c6``
     - top
     - structure, equivalence, RTL and slack groups pass
     - +74.8 (flat +22.8)
     - 0
     - +16.1 (flat +15.0)
     - 0
     - 0
     - 4,199
   * - ``release_1_1``
     - ``69901fb``
     - tile
     - clean ``make``, ``make handoff``, ``make signoff``, then ``--release``: SIGNOFF PASS
     - +30.5
     - 0
     - +14.0
     - 0
     - 0
     - 5,869 (66.5 of it spares)
   * - ``release_1_1``
     - ``69901fb``
     - top
     - clean ``make``, ``make handoff``, ``make signoff``, then ``--release``: SIGNOFF PASS
     - +65.4 (flat +22.8)
     - 0
     - +15.4 (flat +15.0)
     - 0
     - 0
     - 4,190 (top's own cells, 60.4 of it spares)
   * - ``release_1_2``
     - ``28ed433``
     - tile
     - clean ``make`` (release 1.1 rebuilt and patched in metal), ``make handoff``, ``make signoff``, then ``--release``: SIGNOFF PASS, ``frozen`` passed
     - +30.5
     - 0
     - +14.0
     - 0
     - 0
     - 5,869 (60.1 of it spares left unused)
   * - ``release_1_2``
     - ``28ed433``
     - top
     - clean ``make``, ``make handoff``, ``make signoff``, then ``--release``: SIGNOFF PASS, ``frozen`` passed
     - +65.7 (flat +22.7)
     - 0
     - +15.4 (flat +15.0)
     - 0
     - 0
     - 4,190 (top's own cells, 60.4 of it spares)
   * - ``release_1_3``
     - ``b1f7481``
     - tile
     - clean ``make`` (release 1.1 rebuilt and patched as in release 1.2), ``make handoff``, ``make signoff``, then ``--release``: SIGNOFF PASS, ``frozen`` passed
     - +30.5
     - 0
     - +14.0
     - 0
     - 0
     - 5,869 (60.1 of it spares left unused)
   * - ``release_1_3``
     - ``b1f7481``
     - top
     - clean ``make`` (the top placed and routed anew), ``make handoff``, ``make signoff``, then ``--release``: SIGNOFF PASS, ``frozen`` passed
     - +54.1 (flat +22.7)
     - 0
     - +15.6 (flat +15.0)
     - 0
     - 0
     - 3,874 (top's own cells, 60.4 of it spares)
   * - ``release_1_4``
     - ``505d121``
     - tile
     - clean ``make`` (the tile built anew from its RTL, release 1.3 rebuilt beside it), ``make handoff``, then ``make signoff`` with ``--release``: SIGNOFF PASS, ``frozen`` passed
     - +29.5
     - 0
     - +10.4
     - 0
     - 0
     - 5,820 (66.5 of it spares, all unused)
   * - ``release_1_4``
     - ``505d121``
     - top
     - clean ``make`` (the top laid out anew on the new tiles), ``make handoff``, then ``make signoff`` with ``--release``: SIGNOFF PASS, ``frozen`` passed
     - +16.3 (flat +22.1)
     - 0
     - +16.5 (flat +16.1)
     - 0
     - 0
     - 3,673 (top's own cells, 60.4 of it spares)
   * - ``release_1_5``
     - ``2b32f3a``
     - tile
     - clean ``make`` (the tile from release 1.4's RTL and flow, its stream with release 1.4's digest), ``make handoff``, then ``make signoff`` with ``--release``: SIGNOFF PASS, ``frozen`` passed
     - +29.5
     - 0
     - +10.4
     - 0
     - 0
     - 5,820 (66.5 of it spares, all unused)
   * - ``release_1_5``
     - ``2b32f3a``
     - top
     - clean ``make`` (the top synthesised and laid out anew with the two repairs), ``make handoff``, then ``make signoff`` with ``--release``: SIGNOFF PASS, ``frozen`` passed
     - +72.6 (flat +22.4)
     - 0
     - +15.3 (flat +15.5)
     - 0
     - 0
     - 3,688 (top's own cells, 60.4 of it spares)

Records
-------

* ``sizing.rst``: the engine count from the first synthesis.
* ``tile_signoff_1.rst``: the tile's first whole sign-off run.
* ``tile_signoff_2.rst``: the tile's second whole run, which passes.
* ``top_signoff_1.rst``: the top's first whole sign-off run.
* ``top_signoff_2.rst``: the top's second whole run, on the passing tile.
* ``power_window.rst``: the power workload measured over the traffic alone.
* ``function.rst``: bench, coverage and mutant runs.
* ``ci_failure_classes.rst``: the four classes of bad input that stop the flow in CI, each seen to fail.
* ``clean_signoff.rst``: both levels from an empty build at one commit, both SIGNOFF PASS, with every own check.
* ``eco_stage.rst``: the ECO stage at both levels, its repairs and the scan enable slew it cured.
* ``liberty_check.rst``: the timing models of the block and the tile against flat timing, and the allowance the integrator must keep.
* ``release_1_0.rst``: release 1.0 from a clean checkout, ``--release`` SIGNOFF PASS at both levels, with every own check and the steps' times.
* ``scan_balance.rst``: the top's ``clk`` flip-flops shared out among the tile chains, so every ``clk`` chain is of one length within one flip-flop, and the clock tree's sensitivity to the stitch.
* ``handoff_constraints.rst``: hand-off constraints that stand alone, and their check in plain OpenSTA against the project's constraints.
* ``spare_cells.rst``: the spare groups of release 1.1, the trials at the top that moved the scan shares behind the tile chains, and the spare check seen to stop a stage.
* ``release_1_1.rst``: release 1.1 from a clean checkout, the new base with spares and balanced chains, each target beside release 1.0's.
* ``metal_patch.rst``: the saturation flag made in metal from the tile's spares on release 1.1's layout, with its taps, the spares used and left, and timing before and after.
* ``block_skew.rst``: the block skew of release 1.1 traced to the top's H-tree and the gated flip-flops of one tile, release 1.4's column delay chain in three stitches, and a third attempt after the release, a buffer every 50 um in the column's tree, in three more.
* ``block_skew_attempt3.patch``: that attempt's changes to the flow, as a patch that applies to ``505d121``; it is not part of the flow.
* ``shift_timing.rst``: shift-mode timing behind the clock gates, the constraint fix and the endpoint check that fails on release 1.1's file.
* ``release_1_2.rst``: release 1.2 from a clean checkout in one whole run, ``frozen`` on release 1.1's base, each target beside release 1.1's.
* ``top_recovery.rst``: the top's added cells and own power split by cause for release 1.2, the plan, the scratch builds that judged each fix, and release 1.3 against release 1.2 with the targets missed.
* ``release_1_3.rst``: release 1.3 from a clean checkout in one whole run, the top placed and routed anew on release 1.2's tiles, ``frozen`` at both levels, each target beside release 1.2's.
* ``tile_power.rst``: the tile's power of release 1.3 split by class, unit, drive, flavour and cause, the plan with its arithmetic, the scratch builds that judged each fix, and release 1.4's tile after them, with the slack spent.
* ``release_1_4.rst``: release 1.4 from a clean checkout in one whole run, both levels built anew from this commit, ``frozen`` at both levels against release 1.3, each target beside release 1.3's.
* ``release_1_5.rst``: release 1.5 from a clean checkout in one whole run, the register port and merge repairs with their tests, the flat timing check that judges slack, and the top laid out anew on release 1.4's tiles, each target beside release 1.4's.
* ``releases.rst``: the release table, each release by its commit.

``signoff.csv`` holds the figures that the sign-off command's ``record`` check compares with; it is written by ``signoff run --record``.
