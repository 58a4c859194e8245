Hand-off constraints
====================

The constraint files of release 1.0 were copies of ``constraints/*.sdc``.
The mode files source ``/opt/signoff/sdc.tcl``, a helper of the sign-off command, and call its ``at_mean_arrival``, which finds on the design in the session the register whose clock arrival is nearest the mean and returns it as the ``-reference_pin`` of the port budgets.
A chip team's timer has neither the file nor the procedure, so it could not read them.

``make handoff`` now writes each hand-off file from the project's file of that name with ``scripts/handoff_sdc.py``.
The reference pins are those that the helper finds in an OpenROAD session on the routed netlist and parasitics at SS, TT and FF together (``scripts/handoff_sdc.tcl``).
The helper's call becomes a list with that pin, ``[all_inputs -no_clocks]`` becomes the ports it names, the clocks are propagated without the flow's ``clock_tree_built`` variable, and ``set_units`` gives ps and fF.
Nothing else is changed, and the script stops at any other use of the helper.
The project's files in ``constraints/`` are unchanged, so the flow and sign-off time exactly what they timed before.

The figures below come from ``make -j2 handoff`` at commit ``40beb68`` in the build of branch ``handoff``, a copy of the release 1.0 build (``runs/release_1_0.rst``), with ``build/handoff``, ``build/handoff_sdc`` and ``build/model_check`` removed first.
It passed in 719 s, and its reports are ``build/handoff/sdc_check_tile.txt`` and ``sdc_check_block.txt``.

Reference pins
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Clock
     - Reference pin
   * - tile
     - func
     - ``clk``
     - ``u_rank.bank_chi2[17][18]$_DFF_P_/CLK``
   * - tile
     - shift
     - ``clk``
     - ``u_fitter.g_engine[2].u_engine.square_low[9]$_DFF_P_/CLK``
   * - block
     - func
     - ``clk``
     - ``u_cand_merge.entry_crossing[1]$_DFFE_PP_/CLK``
   * - block
     - shift
     - ``clk``
     - ``u_seg_ingress.admitted_data[281]$_DFF_P_/CLK``
   * - block
     - func and shift
     - ``reg_clk``
     - ``u_reg_port.u_core_sync.stage2[0]$_DFF_P_/CLK``

The pins were first found in a session of the layout tool, which picked ``u_rank.bank_chi2[15][18]$_DFF_P_/CLK`` for the tile in shift mode as well.
That register is behind a clock gate.
With ``scan_en`` at 1 the gate is open, but OpenSTA and OpenROAD then give its clock pin the falling edge alone, so every input and output delay that referred to it was dropped without a message and no port of the tile was timed.
The check stopped on it (``polecat_tile_shift_ss_plain.txt times no port``), and the pins are now found by OpenROAD, whose helper takes only registers with a rising clock arrival.

Check
-----

Each level, mode and corner is timed in three sessions with the hand-off netlist and parasitics (``scripts/handoff_sdc_check.tcl``):

* flow: the layout tool's timer on the routed database with the project's constraints, the helper sourced and the clock tree built;
* helper: OpenROAD, the sign-off's timer, with the same constraints, read after the parasitics as sign-off reads them;
* plain: OpenSTA 3.1.0 with the hand-off Liberty, netlist and constraint files, in which ``source`` stops the session and any warning or error of the reading fails it.

Each session writes the worst setup and hold slack, the number of failing endpoints, and every port's worst setup and hold slack and budget, the arrival at an input or the required time at an output.
``scripts/handoff_sdc_compare.py`` fails if any figure of the plain session differs from the helper session by more than 2 ps, or if a figure is timed in one of them only.
The two pick their reference pins differently (sign-off at each corner alone, the hand-off file at all three), and the largest difference that this gave was 1.08 ps.
The tolerance of 2 ps is about twice that.

.. code-block:: text

   constraint check: passes, tolerance 2.00 ps for the hand-off file against the project's file in the sign-off's timer

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Figures
     - Hand-off file against OpenROAD, SS / TT / FF (ps)
     - Flow's timer against OpenROAD, SS / TT / FF (ps)
   * - tile
     - func
     - 698
     - 0.17 / 0.22 / 1.08
     - 20.45 / 15.32 / 12.37
   * - tile
     - shift
     - 686
     - 0.08 / 0.10 / 0.10
     - 20.30 / 15.80 / 12.27
   * - block
     - func
     - 2,714
     - 0.91 / 0.12 / 0.75
     - 45.82 / 34.20 / 28.64
   * - block
     - shift
     - 2,710
     - 0.23 / 0.18 / 0.34
     - 45.15 / 34.91 / 29.72

Each entry is the largest difference over every figure of the run.
The worst setup and hold slacks of the plain and helper sessions differed by 0.87 ps at most (the tile's setup at FF), and no endpoint failed in any session.

Timers
------

The flow's timer and OpenROAD differ by up to 46 ps with the same constraints, which is why the hand-off files are judged against OpenROAD.
The difference is in the output delays, which count from the reference pin.
OpenROAD and OpenSTA take the pin's late clock arrival for setup and its early arrival for hold, while the flow's timer takes the early arrival for setup and the late one for hold, with the common path credited.
At the tile's ``cand_last`` at SS the flow's timer puts the setup required time at 387.10 ps and OpenSTA at 407.21 ps.
At the block, whose clock insertion is larger, ``scan_out[27]`` has 84.19 ps of setup slack in the flow's timer and 130.01 ps in OpenROAD.
The arrival at an input port differs by up to 32.5 ps at the block, because the flow's timer counts the driving cell's delay into it and OpenROAD into the port's wire, but the input ports' slacks differ by 2.5 ps at most.

In shift mode OpenSTA and OpenROAD clock 3,304 of the tile's 6,871 registers, those behind a clock gate, on the falling edge alone, and the setup endpoints fall from 13,938 in functional mode to 6,952.
The flow's timer times them.
So 12 port figures of the tile and 4 of the block are timed by the flow's timer alone in shift mode (``scan_in[1]`` setup, for example).
This was seen in sessions of this check, not in the sign-off command's own runs, which this work did not examine.

Failures seen
-------------

The 1.0 file, copied over the hand-off file, stopped the plain session at its ``source`` line:

.. code-block:: text

   constraint check: build/handoff/polecat_tile/polecat_tile.func.sdc stopped: Error: polecat_tile.func.sdc, 22 source /opt/signoff/sdc.tcl: a hand-off constraint file may source nothing

Damaged copies of the tile's functional hand-off file, timed at SS against the same flow and helper reports, failed each time:

.. code-block:: text

   input and output delays 650 ps for 640:  setup budget cand_crossing[11] differs by 10.17 ps from the project's constraints, over the 2.00 ps tolerance
   reference pin cand_last$_SDFF_PP0_/CLK:  setup budget cand_data[28] differs by 5.44 ps from the project's constraints, over the 2.00 ps tolerance
   no reference pin:                         setup budget cand_crossing[11] differs by 149.38 ps from the project's constraints, over the 2.00 ps tolerance
   set_load on port cand_lost:               constraint check: /tmp/h1/bad/typo.sdc gave a message: Warning 366: typo.sdc line 15, port 'cand_lost' not found.
   a session report cut after five lines:    constraint check: /tmp/h1/bad/trunc.txt has no hold_failing

``scripts/handoff_sdc.py`` stopped on a project file that also called ``mean_clock_arrival`` (``still needs the sign-off helper``) and on a written design without a reference pin (``the routed design gives clock clk no reference pin``).

Not checked
-----------

* The files were read by OpenSTA and OpenROAD only. No other timer was available, so names with ``$`` and brackets in ``get_pins``, ``{*}`` and ``set_units`` were not tried elsewhere.
* The reference pins follow this layout. A new layout needs new files, which ``make handoff`` writes from its own routed netlist.
* The sessions read the SPEF of the hand-off views, not a fresh extraction as sign-off makes.
* The drivers file holds no helper call. It is rewritten for ``all_inputs -no_clocks`` alone and checked with each mode.
* The differences between the flow's timer and OpenROAD are listed and not judged.

Revised check
-------------

In the first clean run of release 1.1 (commit ``b42d63c``) the check stopped on the tile:

.. code-block:: text

   func tt: setup slack seg_data[26] differs by 2.16 ps from the project's constraints, over the 2.00 ps tolerance

Every port of the tile moved by the same 2.16 ps, and the project's file gave the same figures in OpenROAD and in OpenSTA, so it was neither the timers nor the rewriting.
It is the reference register: the helper takes the register nearest the mean arrival at TT alone, and the hand-off file the one nearest it over SS, TT and FF, and their late arrivals at TT are 2.15 ps apart (119.87 and 117.72 ps).
The 2 ps tolerance was a guess at that difference, and the new layout exceeded it.

The check now takes both files in OpenSTA, so the timer is the same on both sides, and its helper session writes its constraints back out to find the registers that the helper gave them, then reports the late and early clock arrival of both registers at its corner.
A figure of the plain session may differ from the helper session's by the arrival difference of its side (late for setup, early for hold) and 0.5 ps more, which covers the rounding of the reports and the written values.
In the run of the release 1.1 layout every figure stayed within 0.02 ps of the arrival difference:

.. code-block:: text

   func ss, reference pins: clk 1.80 ps late and 1.62 ps early apart; allowed difference 2.30 ps in setup, 2.12 ps in hold
   func ss, hand-off file against the project's with the helper, both in OpenSTA: worst |difference| 1.81 ps at setup budget cand_crossing[0] (415.49 against 413.68), 698 figures
   func tt, reference pins: clk 2.15 ps late and 2.10 ps early apart; allowed difference 2.65 ps in setup, 2.60 ps in hold
   func tt, hand-off file against the project's with the helper, both in OpenSTA: worst |difference| 2.16 ps at setup slack seg_data[26] (143.64 against 145.80), 698 figures

With the first ``-max 640`` of the tile's functional hand-off file changed to 641 it failed at all three corners:

.. code-block:: text

   func ss: setup slack cfg_addr[0] differs by 2.81 ps from the project's constraints, over the 2.30 ps allowed
   func tt: setup slack seg_data[26] differs by 3.16 ps from the project's constraints, over the 2.65 ps allowed
   func ff: setup budget cfg_addr[0] differs by 2.24 ps from the project's constraints, over the 1.74 ps allowed

The comparison with OpenROAD is no longer made, since the project's file gave the same figures in OpenSTA; the flow's timer is still reported beside them.
