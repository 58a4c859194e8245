Timing models against flat timing
=================================

The figures come from ``make handoff`` in the release 1.0 build of commit ``1b00aa4`` (``runs/release_1_0.rst``); builds of ``55621d5`` and ``76fc814``, whose layouts are the same, gave the same figures.
The check was first run on the build of commit ``1358e5e``, before the ECO stage. Its worst differences were within 0.5 ps of these, apart from the reset ports, whose figure follows the clock insertion.
Each timing model was timed as one cell in a wrapper netlist with the level's own port names, and the same ports were timed on the netlist and SPEF the model was written from.
Setup was compared at SS and hold at FF, each corner and view in a session of its own, with the level's functional constraints and its drivers file.
``make handoff`` runs the comparison as ``model-check`` and writes ``build/handoff/model_check_block.txt`` and ``model_check_tile.txt``.

Three comparisons were made:

* the block model against the flat block, the top's netlist and SPEF with the tile's netlist and SPEF for each of the eight instances, at every block port;
* the tile model in the top against the flat block, at every pin of the eight tiles;
* the tile model against the tile's netlist and SPEF at the tile's own boundary.

A port's slack is the worst over every path that starts or ends there, port-to-port paths included.
In the flat block a tile pin is hierarchical, so its slack is the worst over the leaf pins on the tile side of its net, the loads inside the tile for an input and the loads outside it for an output.
For the first timed input and output of every tile, this slack was compared in the session with a path search through the hierarchical pin, and the session stops if the two differ by more than 0.05 ps.
Sixteen pins were checked in this way at each corner, and all of them agreed.

The model session has no registers whose mean clock arrival could serve as the reference of the port delays.
For this reason, in every view the port delays were taken from the clock edge, and the clocks were propagated after the constraints were read.
The slacks in the tables are therefore not sign-off figures, and only their differences carry meaning.
The exceptions between ``clk`` and ``reg_clk`` act on paths inside the block only, so no port path in either view is subject to them.

Results
-------

.. code-block:: text

   model check: passes, allowance 10.0 ps for an optimistic model
   block ports setup: worst |model - flat| 7.1 ps at scan_out[27] (model -199.7, flat -192.6), most optimistic +4.5 ps at scan_in[26], 679 ports timed
   block ports setup: not judged against the allowance, their worst path being a path delay exception: reg_rst_n (+78.6 ps) rst_n (+282.5 ps)
   block ports hold: worst |model - flat| 4.1 ps at scan_in[26] (model -50.2, flat -46.1), most optimistic +3.7 ps at scan_out[28], 677 ports timed
   tile pins in the top setup: worst |model - flat| 2.8 ps at u_tile_6/cand_data[10] (model 466.9, flat 469.7), most optimistic +1.1 ps at u_tile_4/seg_data[41], 1392 pins timed
   tile pins in the top hold: worst |model - flat| 1.4 ps at u_tile_6/cand_data[8] (model 91.0, flat 89.5), most optimistic +1.4 ps at u_tile_6/cand_data[8], 1392 pins timed
   tile ports setup: worst |model - flat| 1.4 ps at cand_crossing[2] (model -49.7, flat -48.3), most optimistic +0.8 ps at scan_in[1], 174 ports timed
   tile ports hold: worst |model - flat| 1.1 ps at seg_data[9] (model -56.1, flat -54.9), most optimistic +0.9 ps at cand_data[17], 174 ports timed

A positive difference (model minus flat) means that the model is optimistic.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Check
     - Port or pin
     - Model (ps)
     - Flat (ps)
     - Difference (ps)
   * - block
     - setup
     - ``scan_out[27]``
     - -199.7
     - -192.6
     - -7.1
   * - block
     - setup
     - ``scan_in[26]``
     - 426.6
     - 422.2
     - +4.5
   * - block
     - hold
     - ``scan_in[26]``
     - -50.2
     - -46.1
     - -4.1
   * - block
     - hold
     - ``scan_out[28]``
     - 335.5
     - 331.7
     - +3.7
   * - tile in the top
     - setup
     - ``u_tile_6/cand_data[10]``
     - 466.9
     - 469.7
     - -2.8
   * - tile in the top
     - hold
     - ``u_tile_6/cand_data[8]``
     - 91.0
     - 89.5
     - +1.4
   * - tile boundary
     - setup
     - ``cand_crossing[2]``
     - -49.7
     - -48.3
     - -1.4
   * - block, reset port
     - setup
     - ``rst_n``
     - 1129.0
     - 846.5
     - +282.5

The block's largest differences are on ``scan_out``, whose paths run from the tiles' last scan flip-flops through the channel repeaters to the block edge.
The model is pessimistic there by about 7 ps.

Allowance
---------

The check fails if a model is optimistic by more than 10 ps at any port or pin.
This is the setup margin of the layout repairs, about twice the largest optimism measured (4.5 ps at the block, 4.8 ps on the build of ``1358e5e``).
The integrator must keep 10 ps of setup and hold margin on every path through a port of the block model.

The two reset ports are left out of the allowance.
Their constraint is a path delay with the clock latency ignored, while the model's recovery arcs already hold the clock insertion, so the model reads optimistic by that insertion (``rst_n`` by 282.5 ps).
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
A session given a missing Liberty file stopped with ``model check: cannot read`` and the file's name.

Not checked
-----------

The TT models and the shift mode were not compared.
Clock pins were left out, so the models' clock insertion and pulse width tables are not checked directly, although every port arc uses the insertion.
Ports that are untimed in both views (the reserved segment bits, ``scan_en`` and ``scan_mode`` under case analysis) were listed and not compared.
The comparison takes port delays from the clock edge, so it does not check how the sign-off constraints' reference to the mean clock arrival would carry into the integrator's chip constraints.

Times
-----

In the release 1.0 run ``make THREADS=4 handoff`` took 68 s after ``make``, the ten sessions included (206 s in the build of ``55621d5``, on a busier machine). On the ``1358e5e`` build it took 84 s, and 81 s after ``build/handoff`` and the session reports were removed.
Each flat session took 12 to 19 s and 1.4 GB, and every other session took under 5 s.
