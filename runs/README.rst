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
* ``scan_balance.rst``: the top's ``clk`` flip-flops shared out ahead of the tile chains, so every ``clk`` chain is 1,806 or 1,807 long, and the clock tree's sensitivity to the stitch.

``signoff.csv`` holds the figures that the sign-off command's ``record`` check compares with; it is written by ``signoff run --record``.
