Release 1.1
===========

Release 1.1 is commit ``69901fb``, as the release table ``releases.rst`` lists it.
It is a new base from the frozen RTL: spare cell groups at both levels (``spare_cells.rst``), the top's ``clk`` flip-flops shared among the tile chains so that every ``clk`` chain has one length (``scan_balance.rst``), hand-off constraints that stand alone (``handoff_constraints.rst``), the top's IR analysis taking the tile's power from the tile's own run, and the timing-model check at TT and in shift mode (``liberty_check.rst``).
It was built in a fresh clone at that commit, with ``build/`` a link to an empty folder outside the checkout and HOME an empty temporary folder, with every layout stage on four threads and each sign-off command on eight.
The run started at 04:35 UTC on 2026-12-22.

.. code-block:: text

   make THREADS=4
   make -j2 THREADS=4 handoff
   make THREADS=4 signoff
   signoff run signoff/polecat_tile.toml -j 8 --release --out build/signoff/release_polecat_tile
   signoff run signoff/polecat_mtp.toml -j 8 --release --out build/signoff/release_polecat_mtp
   make images-tile images-top
   make integration-tables RUN="release 1.1 build of commit 69901fb"

A first run at ``b42d63c`` stopped in ``make handoff``, whose constraint check found every port of the tile 2.16 ps apart from the project's constraints at TT, against a 2 ps tolerance.
The difference was that of the two reference registers' clock arrivals, and ``69901fb`` judges the check beyond it (``handoff_constraints.rst``).
The same commit takes the spares out of the netlist that CI proves equal to the RTL, where they had left the proof without an answer.
Its ``make`` and the tile's whole sign-off had passed, and the run was stopped in the top's sign-off.

Verdicts
--------

.. code-block:: text

   make signoff (with --record):
   SIGNOFF PASS polecat_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS polecat_mtp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   sign-off steps passed: all signoff-tile signoff-top check-tile check-top reports-tile cells-top flat-timing-top ir-sum reset-check scan-check-tile scan-check-top

   --release:
   SIGNOFF PASS polecat_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS polecat_mtp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Under ``--release`` nothing was open at either level, and ``signoff/pending`` is empty.
The checks that read N/A have nothing to judge, as in release 1.0: nothing is frozen yet (the next release freezes this base), the tile holds no macro, the kit has no antenna rules, no view is listed for rebuilding, no fault is listed, and ``record`` writes rather than compares under ``make signoff``.
No ``[[allow]]`` or ``[[inserted]]`` entry was added for the spares or the scan shares.
``--record`` rewrote twelve figures of ``runs/signoff.csv`` (setup and hold slack, cell area, power, wire length and timed endpoints of both levels), and the ``--release`` runs compared the build with them.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``make``
     - passed
     - 287
   * - ``make -j2 handoff``: the hand-off folder, the constraint check and the timing-model check
     - passed, ``constraint check: passes`` at both levels, ``model check: passes, allowance 10.0 ps for an optimistic model``
     - 747
   * - ``make signoff``
     - passed
     - 2,923
   * - of which ``signoff-tile``
     - SIGNOFF PASS
     - 1,017
   * - of which ``signoff-top``
     - SIGNOFF PASS
     - 1,884
   * - ``signoff run`` of the tile with ``--release``
     - SIGNOFF PASS
     - 929
   * - ``signoff run`` of the top with ``--release``
     - SIGNOFF PASS
     - 1,873
   * - ``make images-tile images-top``
     - passed
     - 20
   * - ``make integration-tables``
     - stopped: the scan table's parser did not read the stitch report's new ``behind`` field
     - 10

CI (``bash .ci/run`` in a fresh clone at ``69901fb`` with an empty HOME) passed 12 of 12 steps, 976 s in the steps.

The last step stopped on its own input check:

.. code-block:: text

   integration tables: build/polecat_mtp/reports/scan_chains.txt: unread line 'chain 0 clock clk length 1832 own 91 wire_um 88 head u_seg_ingress.port_data\[11\]$_DFF_P_ tail u_seg_ingress.port_data\[306\]$_DFF_P_ through u_tile_0/0 1741 behind 91'

The stitch report gained the count of the top's flip-flops behind each tile when the shares moved there, and the table script had not been taught it.
The next commit reads the field, checks that every one of a tile chain's shares stands behind the tile (a report edited to 90 behind of 91 stops it), and writes the chain as the tile's chain, then the top's.
A second whole run from a fresh clone did not fit in this session, so the tables and drop maps of ``doc/integration_tables_*.rst`` and ``runs/*_ir.png`` were written by that script from this run's build, and their first line says so.
No input of the layouts, the sign-off or the own checks changed.

Targets beside release 1.0
--------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
   * - tile setup slack, SS (sign-off)
     - 0 ps
     - +37.2 ps
     - +30.5 ps
   * - tile hold slack, SS, TT, FF (sign-off)
     - 0 ps
     - +36.0, +22.9, +14.8 ps
     - +35.9, +23.2, +14.0 ps
   * - top setup slack, SS, tiles as models (sign-off)
     - 0 ps
     - +56.4 ps
     - +65.4 ps
   * - top hold slack, SS, TT, FF (sign-off)
     - 0 ps
     - +45.1, +27.2, +15.3 ps
     - +40.0, +25.1, +15.4 ps
   * - block setup SS, hold FF (flat)
     - 0 ps
     - +29.9, +15.1 ps
     - +22.8, +15.0 ps
   * - block shift setup SS, hold FF (flat)
     - 0 ps
     - +5,528.9, +15.1 ps
     - +5,539.4, +15.0 ps
   * - insertion from the block pin, SS, TT, FF (flat)
     - 595 ps
     - 328.6, 259.5, 224.6 ps
     - 315.1, 245.0, 209.6 ps
   * - insertion from a tile pin, SS (flat)
     - 350 ps
     - 144.2 ps
     - 147.0 ps
   * - skew in a tile, over the block, SS (flat)
     - 80 ps, 100 ps
     - 15.3, 18.4 ps
     - 13.1, 36.1 ps
   * - static IR drop, tile, VDD and VSS
     - 0.4%
     - 0.188%, 0.164%
     - 0.147%, 0.133%
   * - static IR drop, top, VDD and VSS
     - 2.0%
     - 1.468%, 1.250%
     - 1.749%, 1.285%
   * - both drops added at 1.25 times the power, VDD and VSS
     - 3%
     - 2.071%, 1.768%
     - 2.370%, 1.773%
   * - power at the workload, TT, tile and block
     -
     - 12.44, 108.9 mW
     - 12.77, 112.06 mW
   * - SLVT share of the function cells, tile, top, block
     - 28%
     - 10.5%, 9.1%, 10.4%
     - 8.9%, 12.3%, 9.2%
   * - tile cells routed, function and spares
     - 52,000
     - 35,662
     - 35,738 and 432
   * - top's own cells routed, function and spares
     - 28,000
     - 28,974
     - 28,196 and 436
   * - block cells, function and spares; with taps; with fill
     -
     - 314,270; 330,422; 2,196,475
     - 314,100 and 3,892; 334,144; 2,182,768
   * - spare area, tile and top
     - about 1 to 2%
     -
     - 66.5 um2 (1.13%), 60.4 um2 (1.44%)
   * - farthest tile cell from a spare group
     - about 15 um
     -
     - 11.4 um
   * - longest ``clk`` chain against the mean
     - 5%
     - 4,641 against 1,806.6 (157%)
     - 1,832 against 1,831.8 (0.01%)
   * - timing models' worst optimism, block and tile in the top
     - 10 ps
     - 4.5, 1.4 ps
     - 4.9, 1.9 ps

Figures worse than release 1.0:

* Tile setup, 6.7 ps less. The worst path is still inside a fitting engine (``u_engine.square_high`` to ``u_engine.square``); the 24 fixed spare groups move the placement around them, and the path came out longer.
* Tile hold at FF, 0.8 ps less, and the top's hold at SS and TT, 5.1 and 2.1 ps less. The tile's ECO stage ended at +15.0 ps at FF by its own extraction, and sign-off's extraction gives +14.0 ps.
* Block setup in flat timing, 7.1 ps less, which is the tile's own path seen with the block's clock (its skew is -42.2 ps against the path).
* Insertion from a tile pin, 2.8 ps more, since the 96 spare flip-flops are sinks of the tile's tree (12,493 um of clock wire against 12,000).
* Skew over the block, 17.7 ps more: the registers' insertion spans 279.0 to 315.1 ps at SS. The top's clock tree follows the scan stitch by chance (``scan_balance.rst``), and this spread was not traced further; the limit is 100 ps.
* Top IR drop on VDD, 0.28 points more. The worst node moved from inside ``u_tile_6`` to a hold buffer at the column's south-west corner (262.1, 4.05 um), with 616 hold buffers and 251 port input buffers within the 30 x 25 um corner around it, and the block draws 3.2 mW more, 2.6 mW of it in the tiles.
* Power, 0.33 mW more a tile (2.6%); the spare flip-flops and their clock wire add to it, which was not broken down further.
* The top's SLVT share, 3.2 points more, from its repairs; the limit is 28%.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-tile``, ``check-top``
     - passed; the tile's spare check, ``spare groups 24, farthest cell 11.4 um from one``; the top ``6076 checks, 0 failed``
   * - ``reports-tile``, ``cells-top``
     - passed; the spares on lines of their own
   * - ``flat-timing-top``
     - passed, figures above
   * - ``ir-sum``
     - ``tiles: 8 at 12.7700 mW each, the tile's own figure``; VDD 0.147% + 1.749%, x1.25 = 2.370%; VSS 0.133% + 1.285%, x1.25 = 1.773%
   * - ``reset-check``
     - ``RESET CHECK PASS`` with long and with minimum-length resets
   * - ``scan-check-tile``, ``scan-check-top``
     - ``SCAN CHECK PASS``, the tile's 4 chains (1,741 or 1,742) and the block's 34 (33 of 1,831 or 1,832 on ``clk``, 137 on ``reg_clk``)
   * - constraint check in ``make handoff``
     - passed; every figure within 0.02 ps of the reference registers' arrival difference (at most 2.15 ps in the tile, 1.21 ps in the block)
   * - model check in ``make handoff``
     - passed; the block's model at most 4.9 ps optimistic, the tile's at most 1.9 ps in the top and 1.0 ps at its own boundary, at SS, TT and FF and in shift mode

Not run or not judged: glitch power, antenna rules (none in the kit), the shift-mode timing of the registers behind clock gates in OpenSTA (README, open items), and a rebuild of release 1.0 from its commit in this session.
