Failure classes of the placement flow
=====================================

The flow that continuous integration runs through placement stops on four classes of bad input.
Each class was shown to fail once on a bad input that was made in a scratch area and never committed, and the committed design was then run again and passed.
The tile's layouts from that last run (floorplan to placed database, DEF included) are bit-identical to those of the run before the checks were added.

Checks
------

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Step in CI
   * - unconstrained endpoint
     - ``flow/report_timing.tcl`` lists the unconstrained endpoints of the placed tile in functional mode and stops if there is one.
     - ``flow`` (``make ci-flow``)
   * - constraint that matches nothing
     - ``read_sdc_checked`` in ``scripts/design_checks.tcl`` reads each SDC file for ``flow/open.tcl`` and stops on any warning of an empty object query (not found, does nothing, names nothing, no clock).
       The warnings are still printed to the log.
     - ``flow`` (``make ci-flow``), from the floorplan stage on
   * - illegal macro
     - ``macro_problems`` checks every block instance for FIRM or LOCKED status, a place inside the core, an allowed orientation and no overlap with another macro or its halo.
       In the tile it also checks the site grid and the row boundaries.
     - ``floorplan-check`` (``make check-tile``), and ``make check-top`` outside CI
   * - unconnected supply
     - ``supply_problems`` checks that every power pin is on VDD and every ground pin on VSS, and that ``check_power_grid`` finds each grid in one piece.
     - ``floorplan-check`` (``make check-tile``), and ``make check-top`` outside CI

Bad inputs and failures
-----------------------

The constraint cases ran the whole flow from a scratch copy of the repository with one constraint file changed.
The layout cases ran the check scripts on scratch copies of the placed tile and of the placed top, changed in one place each.

.. list-table::
   :header-rows: 1

   * - Class
     - Bad input
     - Failing lines
   * - 1
     - ``polecat_tile.func.sdc`` with both output delays applied to ``cand_*``, ``cfg_ack`` and ``cfg_rdata*`` instead of ``all_outputs``, so the scan outputs have none
     - ``Warning: There are 4 unconstrained endpoints.``
       ``scan_out[0]`` to ``scan_out[3]``
       ``4 unconstrained endpoints in functional mode, listed above``
   * - 2
     - ``polecat_tile.func.sdc`` with an added ``set_case_analysis 0 [get_ports scan_enable]``, a port that does not exist
     - ``[WARNING STA-0366] port 'scan_enable' not found. Near it: scan_en.``
       ``constraints in constraints/polecat_tile.func.sdc match nothing, first of 1: [WARNING STA-0366] port 'scan_enable' not found.``
   * - 2, top
     - ``polecat_mtp.func.sdc`` with an added output delay on ``reg_data*``, read through ``read_sdc_checked`` after the top's netlist
     - ``[WARNING STA-0366] port 'reg_data*' not found.``
       ``constraints in .../polecat_mtp.missing.sdc match nothing, first of 1: [WARNING STA-0366] port 'reg_data*' not found.``
   * - 3, tile
     - placed tile with a 10 x 5.4 um block instance added at (40.013, 30.1) um, PLACED, R0
     - ``miss: macro u_scratch_macro is PLACED, not FIRM or LOCKED``
       ``miss: macro u_scratch_macro is placed R0, the settings allow none``
       ``miss: macro u_scratch_macro at x 40.013 um is off the site grid``
       ``miss: macro u_scratch_macro at y 30.1 um is off the row boundaries``
   * - 3, top
     - placed top with ``u_tile_1`` moved 20 um down onto ``u_tile_0``
     - ``FAIL: macro u_tile_0 overlaps u_tile_1 or its halo``
       ``FAIL: 92 pins of u_tile_1 lie off the routing tracks``
   * - 3, top
     - placed top with ``u_tile_1`` turned to R180 in its own box
     - ``FAIL: macro u_tile_1 is placed R180, the settings allow R0 MY``
   * - 3, top
     - placed top with ``u_tile_1`` moved by 0.013 um in x and 0.1 um in y
     - ``FAIL: 215 pins of u_tile_1 lie off the routing tracks``
       ``FAIL: tiles stand in 3 columns, not 2``
   * - 4, tile
     - placed tile with the VDD pin of ``_34809_`` disconnected
     - ``miss: 1 supply pins off VDD and VSS: _34809_/VDD on nothing``
   * - 4, tile
     - placed tile without the VDD vias from M2 up to M5
     - ``[WARNING PSM-9098] Cut off from the main part of net VDD: 139 part(s) with 33685 cell and 0 block pins.``
       ``[ERROR PSM-0069] Check connectivity failed on VDD.``
       ``miss: the VDD grid is not in one piece (PSM-0069, see above)``
   * - 4, top
     - placed top with the VDD pin of ``u_tile_5`` disconnected
     - ``FAIL: 1 supply pins off VDD and VSS: u_tile_5/VDD on nothing``

Note that ``check_power_grid`` does not see a supply pin that is disconnected from its net while its shapes still touch the rail.
The pin check covers that case.
Synthesis accepted the SDC with the missing port without a message, so the floorplan stage is the first to stop on it.

Results on the committed design
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Placed tile
     - Placed top
   * - unconstrained endpoints
     - 0
     - not run
   * - constraints that match nothing
     - 0, at every stage
     - 0, in a test read of the top's netlist, and at every stage of the clean run (``clean_signoff.rst``)
   * - block instances
     - 0
     - 8, no problem
   * - supply pins off VDD and VSS
     - 0 of 67370
     - 0
   * - grid in one piece
     - VDD and VSS
     - VDD and VSS

Not caught in CI
----------------

The tile contains no macros, so the macro check bites in CI only once a macro appears in the tile.
The top's macros and supplies are checked by ``make check-top``, which needs the routed tile's abstract and is not part of CI.

The top's stages, its timing views and the flat timing read their constraints through the same ``read_sdc_checked``, so an empty object query stops them too, but only outside CI.
The unconstrained-endpoint check runs on the placed tile alone.

The top's tiles stand in channels without rows, and the floorplan aligns their pins to the routing tracks rather than their origins to the site grid.
The tiles of the committed top lie 147.78 sites and 29.16 rows from the core's origin.
The site and row check therefore applies to the tile alone, and at the top an offset tile is caught by the check of its pins on the tracks.

The stage stamps of both levels list ``scripts/design_checks.tcl``, so a change to it runs the stages again.
