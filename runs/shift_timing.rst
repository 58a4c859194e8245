Shift-mode timing behind the clock gates
========================================

Up to release 1.1 the shift constraints of both levels held ``scan_en`` at 1 at the port.
That value also reaches the SE pin of every clock gate, and the kit's ICG cells (``asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib``, cell ``ICGx8DC_ASAP7_75t_L`` for example) give the arc from CLK to GCLK three times:

.. code-block:: text

   timing_type : combinational_fall;  when : "(ENA) + (!ENA * SE)";
   timing_type : combinational_fall;  when : "(!ENA * !SE)";
   (no timing_type, no when)           cell_rise and cell_fall

OpenSTA takes the unconditioned arc as the default of the conditioned ones and disables it when the condition of another arc is held true by case analysis.
With SE at 1 the first condition is true, so only the falling arc is left and the gated registers (3,304 of a tile's 6,871) are clocked on the falling edge alone.
The same happens with ENA held at 1.

The sign-off command reads a copy of each SEQ Liberty file in which the ``when`` of the first arc is removed (10 lines in each file, one for each ICG cell, in ``liberty/`` of its output folder), so the default arc stays enabled.
Its own shift timing therefore clocked every register on the rising edge already.
Plain OpenSTA and OpenROAD with the kit's Liberty, which the hand-off constraint check and an integrator's timer use, lost those registers.

Fix
---

The shift constraints of both levels now hold the SE pin of every scan flip-flop (``SDFH*``) at 1 and leave ``scan_en`` free, so the clock gates' SE and ENA carry no constant and their default arc passes both edges in any timer.
Where a timing model stands alone and holds no flip-flops, the port takes the constant.
The clock gates' setup and hold checks from CLK to SE are disabled in shift mode (``set_disable_timing -from CLK -to SE``), because ``scan_en`` is steady through a shift and the functional mode holds it at 0, so neither mode timed those checks before.

A first form of the change, without the disabled checks, was tried and withdrawn before commit ``e014b3a``.
``scan_en`` then had its own paths to the gates' SE pins, which became 133 timed endpoints in the tile and 35 in the top.
The hand-off model check failed (``model check: u_tile_0/scan_en is timed in build/model_check/block_flat_shift_ss_setup.txt only``), because the tiles' timing models are written from the functional constraints and carry no arc from ``scan_en``.
With the checks disabled, ``scan_en`` reaches no timed endpoint in either mode, and the functional models serve shift mode as before.

Plain OpenSTA
-------------

``make shift-endpoints-tile`` times the routed tile netlist with its SS parasitics in OpenSTA with the kit's Liberty, once with the functional and once with the shift constraints (``scripts/shift_endpoints.tcl``).
``scripts/compare_endpoints.py`` fails unless both modes time the same setup endpoints, each captured on the rising edge.
It runs in ``make signoff``.
With release 1.1's shift file (kept as ``tests/cases/tile_shift_port_held.sdc``) it fails:

.. code-block:: text

   make shift-endpoints-tile SHIFT_SDC=tests/cases/tile_shift_port_held.sdc
   endpoint check: 14035 endpoints in build/endpoints/polecat_tile_func.txt, 7044 in build/endpoints/polecat_tile_shift.txt
   endpoint check: 6991 endpoints of build/endpoints/polecat_tile_func.txt are not timed in build/endpoints/polecat_tile_shift.txt, cand_crossing[10]$_SDFF_PP0_/SI first
   endpoint check: FAIL

   make shift-endpoints-tile
   endpoint check: 14035 endpoints in build/endpoints/polecat_tile_func.txt, 14035 in build/endpoints/polecat_tile_shift.txt
   endpoint check: PASS, the same endpoints, each captured on the rising edge

The hand-off constraint check times each port figure in the flow's timer and in OpenSTA.
With the old files 16 figures of the tile and 40 of the block were timed in one of the two only (``scan_in[2]`` setup slack at the tile, ``scan_out[14]`` at the block).
With the new files none is, and the shift mode gives as many figures as the functional one.

.. list-table::
   :header-rows: 1

   * - Level
     - Shift file
     - Figures (func)
     - Figures (shift)
     - Timed in one timer only (shift)
   * - tile
     - release 1.1
     - 698
     - 682
     - 16
   * - tile
     - release 1.2
     - 698
     - 698
     - 0
   * - block
     - release 1.1
     - 2,714
     - 2,674
     - 40
   * - block
     - release 1.2
     - 2,714
     - 2,714
     - 0

The hand-off model check passes at both levels with the new files, in shift mode within 3.3 ps at the tile pins in the top and 1.6 ps at the tile ports.

Plain OpenSTA at the top
------------------------

``make shift-endpoints-top`` times the top's routed netlist and SPEF in OpenSTA with the kit's Liberty and the tile's SS timing model (``polecat_tile_ss.lib``) for the eight tiles.
One session reads ``polecat_mtp.func.sdc`` and the other ``polecat_mtp.shift.sdc``, each followed by ``polecat_mtp.drivers.sdc``, and ``SHIFT_SDC_TOP`` names another shift file.
The same script and comparison serve both levels.
The check runs in ``make signoff`` after the tile's, and its two sessions took 40 s on release 1.2's build.

An endpoint is a pin at which a setup path ends: a D or SI pin of one of the top's flip-flops, the ENA pin of a clock gate, the RESETN pin of a reset synchroniser, a tile input with a setup arc in the timing model (91 of each tile's pins) or an output port.
A pin can end a path in each of several path groups (its clock's, a crossing's bound, a reset's bound), and it is counted once.
The session stops if any cell but the pinless tap cells has no timing model, because a tile linked as an empty box would drop its pins from both modes alike.

Two endpoints differ between the modes by design.
With ``scan_mode`` at 0 the reset synchronisers' bypass gates are closed, so in functional mode the bounded paths from ``rst_n`` and ``reg_rst_n`` also end at two gate inputs, ``_17593_/A`` and ``_18166_/A1``, which no clock captures.
In shift mode those paths pass the gates and go on to the registers, which are endpoints of both modes.
``checks.mk`` lists the two pins (``SHIFT_ENDPOINTS_FUNC_ONLY_TOP``), and the check fails if either is missing from the functional report or is timed in shift mode, so a new netlist of the top needs its own list.
Any other endpoint that no clock captures fails the check, in either mode.
``tile_rst_n$_DFF_P_/D`` is an endpoint of both modes, though in shift mode only the bounded path from ``rst_n`` through the bypass reaches it.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Functional
     - Shift, release 1.2
     - Shift, release 1.1
   * - flip-flops' D
     - 4,780
     - 4,780
     - 3,084
   * - flip-flops' SI
     - 4,850
     - 4,850
     - 3,057
   * - clock gates' ENA
     - 35
     - 35
     - 35
   * - synchronisers' RESETN
     - 4
     - 4
     - 4
   * - tile inputs
     - 728
     - 728
     - 728
   * - output ports
     - 145
     - 145
     - 135
   * - bypass gate inputs
     - 2
     - 0
     - 0
   * - total
     - 10,544
     - 10,542
     - 7,043

With release 1.1's shift file (kept as ``tests/cases/top_shift_port_held.sdc``) the registers behind the top's clock gates lose their clock, and the check fails.
Ten ``scan_out`` ports are among the endpoints lost, and 18 D pins of ``u_top_regs`` are reached by the bounded reset paths alone, which no clock captures:

.. code-block:: text

   make shift-endpoints-top SHIFT_SDC_TOP=tests/cases/top_shift_port_held.sdc
   endpoint check: 10544 endpoints in build/endpoints/polecat_mtp_func.txt, 7043 in build/endpoints/polecat_mtp_shift.txt
   endpoint check: 3499 endpoints of build/endpoints/polecat_mtp_func.txt are not timed in build/endpoints/polecat_mtp_shift.txt, scan_out[14] first
   endpoint check: 18 endpoints of build/endpoints/polecat_mtp_shift.txt are captured by no clock, u_top_regs.chip_number[0]$_SDFF_PP0_/D first
   endpoint check: FAIL

   make shift-endpoints-top
   endpoint check: 10544 endpoints in build/endpoints/polecat_mtp_func.txt, 10542 in build/endpoints/polecat_mtp_shift.txt
   endpoint check: PASS, the same endpoints but the 2 listed, each captured on the rising edge

The tile's check lists the same endpoints as before the change, 14,035 in each mode.

Sign-off timing
---------------

.. code-block:: text

   signoff run signoff/polecat_tile.toml --only slack,sdc,exceptions,constrained -v --out build/so_tile_shift
   signoff run signoff/polecat_mtp.toml --only slack,sdc,exceptions,constrained -v --out build/so_top_shift

Both runs passed every item; the ``exceptions`` check found a reason for each exception, the disabled arcs among them, and paths that each one matches.
Endpoints are the ``slack`` rows of ``timing/MODE/CORNER/sta.tsv``.
At the tile, shift mode times exactly the functional mode's 14,035 setup endpoints at SS and 14,035 hold endpoints at FF, pin for pin (13,952 registers' pins and 83 outputs), as it did with release 1.1's file.
Shift setup at SS is +3.7576 ns and shift hold at FF +14.0 ps.

At the top, sign-off times each tile by its timing model, so the top's counts hold the top's own registers.
Shift mode has 10,795 setup rows at SS against the functional mode's 10,476, and 10,534 hold rows at FF against 10,535, the same counts as with release 1.1's file.
By pin, the shift mode lacks two setup endpoints of the functional mode, ``_17593_/A`` and ``_18166_/A1``, which only ``rst_n`` and ``reg_rst_n`` reach under their ``set_max_delay`` bounds, and one hold endpoint, ``tile_rst_n$_DFF_P_/D``.
It lists 402 endpoints twice, against 81 in functional mode, because ``scan_mode`` at 1 takes the resets round the synchronisers, so the D pins of registers with a synchronous reset get a bounded path from the reset port beside their clocked path.
Shift setup at SS is +5.5197 ns and shift hold at FF +15.4 ps.

Flat timing
-----------

The project's flat timing of both levels (``make flat-timing-top``) runs in the layout flow's timer, which clocked the gated registers on the rising edge with either file.
Its figures are the same with release 1.1's shift file (the make signoff of a release run at ``4c98e98``, stopped after that step) and with the new one (this build):

.. list-table::
   :header-rows: 1

   * - Run
     - Registers on clk
     - Setup slack
     - Hold slack
     - Failing endpoints
   * - shift, SS
     - 60,451
     - +5,539.4 ps
     - +36.5 ps
     - 0
   * - shift, FF
     - 60,451
     - +5,729.7 ps
     - +15.0 ps
     - 0
   * - func, SS
     - 60,451
     - +22.7 ps
     - +36.5 ps
     - 0

Earlier records said that the flat timing lost the gated registers in shift mode; it did not, and only OpenSTA and OpenROAD with the kit's Liberty did.

Not checked
-----------

* The top's endpoint check sees each tile through its timing model, which is written from the functional constraints. OpenSTA with the kit's Liberty was not run on the flat block in shift mode; the tile's own check and the hand-off model check, which compares the models with the tile's netlist in shift mode, stand for it.
* Both endpoint checks compare setup endpoints at SS. Hold endpoints in OpenSTA were not compared.
* No shift path missed in any run here, so none was mended in the patch.
