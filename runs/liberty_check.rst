Timing models against flat timing
=================================

The figures come from ``make -j2 handoff`` at commit ``40beb68`` in the build of branch ``handoff``, a copy of the release 1.0 build whose layouts and views were not rebuilt (``runs/release_1_0.rst``).
The SS setup and FF hold figures of functional mode are those of the release 1.0 run to the last digit.
The check was first run on the build of commit ``1358e5e``, before the ECO stage. Its worst differences were within 0.5 ps of the release figures, apart from the reset ports, whose figure follows the clock insertion.
Each timing model was timed as one cell in a wrapper netlist with the level's own port names, and the same ports were timed on the netlist and SPEF the model was written from.
Each view, mode, corner and check was timed in a session of its own, with the level's constraints of that mode and its drivers file:

* functional mode, setup at SS and hold at FF;
* functional mode, setup and hold at TT, against the TT models and the TT parasitics;
* shift mode, setup at SS and hold at FF, against the same SS and FF models.

``make handoff`` runs the comparison as ``model-check`` and writes ``build/handoff/model_check_block.txt`` and ``model_check_tile.txt``.
This record is written by hand from those two files.

Three comparisons were made:

* the block model against the flat block, the top's netlist and SPEF with the tile's netlist and SPEF for each of the eight instances, at every block port;
* the tile model in the top against the flat block, at every pin of the eight tiles;
* the tile model against the tile's netlist and SPEF at the tile's own boundary.

A port's slack is the worst over every path that starts or ends there, port-to-port paths included.
In the flat block a tile pin is hierarchical, so its slack is the worst over the leaf pins on the tile side of its net, the loads inside the tile for an input and the loads outside it for an output.
For the first timed input and output of every tile, this slack was compared in the session with a path search through the hierarchical pin, and the session stops if the two differ by more than 0.05 ps.
Sixteen pins were checked in this way in each of the six flat sessions, and all of them agreed.

The model session has no registers whose mean clock arrival could serve as the reference of the port delays.
For this reason, in every view the port delays were taken from the clock edge, and the clocks were propagated after the constraints were read.
The slacks in the tables are therefore not sign-off figures, and only their differences carry meaning.
The exceptions between ``clk`` and ``reg_clk`` act on paths inside the block only, so no port path in either view is subject to them.

Results
-------

.. code-block:: text

   model check: passes, allowance 10.0 ps for an optimistic model
   block ports setup: worst |model - flat| 7.1 ps at scan_out[27] (model -199.7, flat -192.6), most optimistic +4.5 ps at scan_in[26], 679 ports timed
   block ports hold: worst |model - flat| 4.1 ps at scan_in[26] (model -50.2, flat -46.1), most optimistic +3.7 ps at scan_out[28], 677 ports timed
   block ports at TT setup: worst |model - flat| 6.3 ps at scan_out[10] (model -9.7, flat -3.4), most optimistic +4.1 ps at scan_in[26], 679 ports timed
   block ports at TT hold: worst |model - flat| 5.0 ps at scan_in[26] (model -43.1, flat -38.1), most optimistic +4.4 ps at scan_out[6], 677 ports timed
   block ports in shift mode setup: worst |model - flat| 7.1 ps at scan_out[27] (model 5299.3, flat 5306.4), most optimistic +4.5 ps at scan_in[26], 679 ports timed
   block ports in shift mode hold: worst |model - flat| 4.1 ps at scan_in[26] (model -50.2, flat -46.1), most optimistic +3.7 ps at scan_out[28], 677 ports timed

   model check: passes, allowance 10.0 ps for an optimistic model
   tile pins in the top setup: worst |model - flat| 2.8 ps at u_tile_6/cand_data[10] (model 466.9, flat 469.7), most optimistic +1.1 ps at u_tile_4/seg_data[41], 1392 pins timed
   tile pins in the top hold: worst |model - flat| 1.4 ps at u_tile_6/cand_data[8] (model 91.0, flat 89.5), most optimistic +1.4 ps at u_tile_6/cand_data[8], 1392 pins timed
   tile pins in the top at TT setup: worst |model - flat| 2.8 ps at u_tile_6/cand_data[11] (model 632.1, flat 634.8), most optimistic +1.1 ps at u_tile_4/seg_data[41], 1392 pins timed
   tile pins in the top at TT hold: worst |model - flat| 1.9 ps at u_tile_6/cand_data[9] (model 143.1, flat 141.2), most optimistic +1.9 ps at u_tile_6/cand_data[9], 1392 pins timed
   tile ports at TT setup: worst |model - flat| 1.4 ps at cand_data[27] (model 32.0, flat 33.4), most optimistic +0.9 ps at seg_data[15], 174 ports timed
   tile ports at TT hold: worst |model - flat| 1.2 ps at seg_data[7] (model -50.8, flat -49.6), most optimistic +0.9 ps at cfg_rdata[11], 174 ports timed

The lines of the tile's ports at SS and FF and of the tile pins in shift mode are left out above; their figures are in the table.
A positive difference (model minus flat) means that the model is optimistic.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Mode and corner
     - Worst setup difference (ps)
     - Worst hold difference (ps)
     - Most optimistic (ps)
   * - block
     - func, SS setup and FF hold
     - -7.1 at ``scan_out[27]``
     - -4.1 at ``scan_in[26]``
     - +4.5 setup at ``scan_in[26]``
   * - block
     - func, TT
     - -6.3 at ``scan_out[10]``
     - -5.0 at ``scan_in[26]``
     - +4.4 hold at ``scan_out[6]``
   * - block
     - shift, SS setup and FF hold
     - -7.1 at ``scan_out[27]``
     - -4.1 at ``scan_in[26]``
     - +4.5 setup at ``scan_in[26]``
   * - tile in the top
     - func, SS setup and FF hold
     - -2.8 at ``u_tile_6/cand_data[10]``
     - +1.4 at ``u_tile_6/cand_data[8]``
     - +1.4 hold
   * - tile in the top
     - func, TT
     - -2.8 at ``u_tile_6/cand_data[11]``
     - +1.9 at ``u_tile_6/cand_data[9]``
     - +1.9 hold
   * - tile in the top
     - shift, SS setup and FF hold
     - -2.8 at ``u_tile_6/cand_data[10]``
     - +1.4 at ``u_tile_6/cand_data[8]``
     - +1.4 hold
   * - tile boundary
     - func, SS setup and FF hold
     - -1.4 at ``cand_crossing[2]``
     - -1.1 at ``seg_data[9]``
     - +0.9 hold at ``cand_data[17]``
   * - tile boundary
     - func, TT
     - -1.4 at ``cand_data[27]``
     - -1.2 at ``seg_data[7]``
     - +0.9 setup and hold
   * - tile boundary
     - shift, SS setup and FF hold
     - -1.4 at ``cand_crossing[2]``
     - -1.1 at ``seg_data[9]``
     - +0.9 hold at ``cand_data[17]``

The block's largest differences are on ``scan_out``, whose paths run from the tiles' last scan flip-flops through the channel repeaters to the block edge.
The model is pessimistic there by about 7 ps at SS and 6 ps at TT.
At TT the largest optimism is 4.4 ps (hold at ``scan_out[6]``), within the allowance like every other figure.

In shift mode the differences are those of functional mode.
The models hold the same port arcs in both modes, and shift mode moves only the clock period and the port budgets, which enter both views alike.
The same ports are timed in both modes (679 for setup and 677 for hold at the block), so ``scan_en`` and ``scan_mode`` at 1 bring no port path that the models lack.
The hold figures of the two modes are equal, because every minimum port delay is 0 ps in both and hold does not depend on the period.

Allowance
---------

The check fails if a model is optimistic by more than 10 ps at any port or pin.
This is the setup margin of the layout repairs, about twice the largest optimism measured (4.5 ps at the block, 4.8 ps on the build of ``1358e5e``).
The integrator must keep 10 ps of setup and hold margin on every path through a port of the block model.

The two reset ports are left out of the allowance.
Their constraint is a path delay with the clock latency ignored, while the model's recovery arcs already hold the clock insertion, so the model reads optimistic by that insertion (``rst_n`` by 282.5 ps at SS and 227.2 ps at TT).
In shift mode the difference is larger (``rst_n`` by 985.4 ps, ``reg_rst_n`` by 451.6 ps), because there the reset passes each synchroniser's bypass to every flip-flop of its domain, while the model keeps the functional arcs to the synchronisers.
The integrator must time the reset inputs against the block's own constraints, not against the model.

Failures seen
-------------

The comparison was run on damaged copies of the session reports, and it stopped with a message each time:

.. code-block:: text

   model check: .../block_flat_ss.txt counts 849 ports and lists 848
   model check: .../block_flat_ss.txt has no ports count, so it ended early
   model check: cand_valid is timed in .../block_model_ss.txt only
   model check: .../block_flat_ss.txt line 5 has no slack: port cand_valid output 1.2.3 check
   model check: .../empty.txt is empty
   model check: cannot read .../missing.txt: No such file or directory
   block ports setup: the model is 4.8 ps optimistic at scan_in[18], over the 4.0 ps allowance

The last line came from the real reports of the ``1358e5e`` build with the allowance lowered to 4 ps.
With the TT and shift reports, the comparison stopped when given a shift-mode model report against a functional flat report, and a TT report against an SS one:

.. code-block:: text

   model check: .../block_model_shift_ss_setup.txt and .../block_flat_func_ss_setup.txt differ in mode
   model check: .../block_model_func_tt_setup.txt and .../block_flat_func_ss_setup.txt differ in corner
   block ports at TT setup: the model is 4.1 ps optimistic at scan_in[26], over the 4.0 ps allowance
   block ports at TT hold: the model is 4.4 ps optimistic at scan_out[6], over the 4.0 ps allowance

The last two lines came from the real TT reports with the allowance lowered to 4 ps.
A session given a missing Liberty file stopped with ``model check: cannot read`` and the file's name.

Not checked
-----------

The shift mode was compared with the models of functional mode, since no model is written for shift mode.
The reset ports' figures in shift mode are listed but not judged, as in functional mode.
Clock pins were left out, so the models' clock insertion and pulse width tables are not checked directly, although every port arc uses the insertion.
Ports that are untimed in both views (the reserved segment bits, ``scan_en`` and ``scan_mode`` under case analysis) were listed and not compared.
The comparison takes port delays from the clock edge, so it does not check the reference to the mean clock arrival. The hand-off constraint files, which carry that reference, are checked on their own (``runs/handoff_constraints.rst``).

Times
-----

In the run at ``40beb68``, ``make -j2 handoff`` took 719 s with ``build/handoff``, ``build/handoff_sdc`` and ``build/model_check`` removed first, the constraint check's 40 sessions included (``runs/handoff_constraints.rst``).
The 30 sessions of the model check took 60 s together: 6 to 7 s for each flat session and 2 s or less for every other one.
In the release 1.0 run, with the ten sessions of SS and FF alone, ``make THREADS=4 handoff`` took 68 s after ``make``.
