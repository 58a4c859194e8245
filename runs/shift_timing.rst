Shift-mode timing behind the clock gates
========================================

The shift constraints of both levels held ``scan_en`` at 1 at the port.
That value also reaches the SE pin of every clock gate, and the kit's ICG cells (``asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib``, cell ``ICGx8DC_ASAP7_75t_L`` for example) give the arc from CLK to GCLK three times:

.. code-block:: text

   timing_type : combinational_fall;  when : "(ENA) + (!ENA * SE)";
   timing_type : combinational_fall;  when : "(!ENA * !SE)";
   (no timing_type, no when)           cell_rise and cell_fall

OpenSTA takes the unconditioned arc as the default of the conditioned ones and disables it when the condition of another arc is held true by case analysis.
With SE at 1 the first condition is true, so only the falling arc is left and the gated registers (3,304 of a tile's 6,871) are clocked on the falling edge alone.
The same happens with ENA held at 1.

The sign-off command does not see this.
It reads a copy of each SEQ Liberty file in which the ``when`` of the first arc is removed (10 lines in each file, one for each ICG cell, in ``liberty/`` of its output folder), so the default arc stays enabled.
Its own timing therefore clocked every register on the rising edge in shift mode already, and only plain OpenSTA and OpenROAD with the kit's Liberty (the hand-off check and the project's flat timing) lost them.

Constraint change, tried and withdrawn
--------------------------------------

A change to the shift constraints of both levels held the SE pin of every scan flip-flop (``SDFH*``) at 1 and left ``scan_en`` free, so the clock gates' SE and ENA carried no constant and their default arc passed both edges in any timer.
The sign-off figures below come from that trial on the base layout.
``scan_en`` then had its own paths to the gates' SE pins in shift mode, and these became timed endpoints.

The hand-off model check (``make handoff``) then failed: ``model check: u_tile_0/scan_en is timed in build/model_check/block_flat_shift_ss_setup.txt only``.
The tile's timing models are written from the functional constraints, where ``scan_en`` is held at 0, so they carry no arc from ``scan_en`` to the gates, and the flat timing of the block now timed one.
A shift-mode timing model of the tile would close that gap, and it was not written for this release.
The change was withdrawn, and release 1.2 keeps release 1.1's shift constraints.
Sign-off's shift timing covers every register with them, as the "before" rows show, while plain OpenSTA and OpenROAD with the kit's Liberty, which the project's flat timing and the hand-off constraint check use, still clock the gated registers on the falling edge alone in shift mode.

Sign-off timing
---------------

The base layout of release 1.1 was timed with links to its files in the build folder:

.. code-block:: text

   signoff run signoff/polecat_tile.toml --only slack -v --out build/so_tile_before
   signoff run signoff/polecat_mtp.toml --only slack -v --out build/so_top_before
   signoff run signoff/polecat_tile.toml --only slack,sdc,exceptions,constrained -v --out build/so_tile_after

Endpoints are the ``slack`` rows of ``timing/MODE/CORNER/sta.tsv``.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Mode
     - Setup endpoints (SS)
     - Hold endpoints (FF)
     - Output endpoints
     - Setup slack SS (ns)
     - Hold slack FF (ns)
   * - tile
     - before
     - func
     - 13,951
     - 13,951
     - 83
     - 0.0305
     - 0.0140
   * - tile
     - before
     - shift
     - 13,951
     - 13,951
     - 83
     - 3.7626
     - 0.0140
   * - tile
     - after
     - func
     - 13,951
     - 13,951
     - 83
     - 0.0305
     - 0.0140
   * - tile
     - after
     - shift
     - 14,084
     - 14,084
     - 83
     - 2.8975
     - 0.0140
   * - top
     - before
     - func
     - 10,476
     - 10,390
     - 145
     - 0.0654
     - 0.0154
   * - top
     - before
     - shift
     - 10,795
     - 10,389
     - 145
     - 5.5194
     - 0.0154
   * - top
     - after
     - func
     - 10,476
     - 10,390
     - 145
     - 0.0654
     - 0.0154
   * - top
     - after
     - shift
     - 10,830
     - 10,424
     - 145
     - 5.2073
     - 0.0154

In the tile the functional constraints are unchanged, and so are their figures.
After the change the tile's shift mode times the functional mode's 13,951 endpoints and the SE pins of its 133 clock gates, which ``scan_en`` now reaches.
The tile's ``sdc``, ``exceptions`` and ``constrained`` checks pass on the new file (20, 3 and 19 items).
The worst shift setup path is that enable, with ample margin:

.. code-block:: text

   pass setup/shift/SS: 2.8975 ns (at least 0), scan_en to u_regs.g_curvature[2].u_curvature.u_gate.u_icg/SE
   pass hold/shift/FF: 0.014005 ns (at least 0), seg_crossing[2] to seg_crossing_q[2]$_DFF_P_/D

At the top, before the change, shift mode timed 319 setup endpoints more than functional mode and one hold endpoint fewer.
The extra ones are D pins of registers with a synchronous reset in ``u_reg_port`` and ``u_top_regs`` and ``u_cand_merge.word_place``, and the missing hold endpoint is ``tile_rst_n$_DFF_P_/D``.
Both follow from ``scan_mode`` at 1, which passes the reset pins round the synchronisers to these registers under the bounded reset paths of the shift constraints.
This reading was not traced path by path.
After the change the top's shift mode adds the SE pins of its 35 clock gates to both counts, and its worst shift setup path is ``scan_en`` to ``u_cand_merge.u_buffer_gate.u_icg/SE`` (5.2073 ns). The top's run is ``signoff run signoff/polecat_mtp.toml --only slack -v --out build/so_top_after``.

Not checked
-----------

* The flat timing of both levels (``make flat-timing-top``) and the hand-off constraint check were not run with the trial files, and no plain OpenSTA session was run with them.
* No shift path missed in any run here.
