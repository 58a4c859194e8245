Bench, coverage and mutants
===========================

The bench's runs pass on the RTL in the simulator and in the sign-off command's Verilator build.
The first mutant run (``signoff run signoff/polecat_mtp.toml --only mutants``, commit ``ee82e71``) caught 23 of 30 mutants over all modules and 16 of 20 in control logic, against bars of 26 and 14.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1053 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
           note: survivor 7 (all): rtl/constant_register.sv:18: '!rst_n' inverted, in the logic of u_tile_4.u_regs.g_table[45].u_weight.u_gate.enable
           note: survivor 15 (all): rtl/polecat_pkg.sv:105: bit 19 of 'stage_chi2[i]' stuck at 0 as the condition of 'if (k >= 17) begin'
           note: survivor 28 (all): rtl/rank_unit.sv:34: u_tile_3.u_rank.alive[20] stuck at 1 in '!alive[2]'

The survivors showed what the vectors never reached: table entries left at their reset values, chi-squares of 2^17 and above among the winners, removed chains that could win again, the sticky overflow, and spacings below the event interval checked exactly.
Commit ``2d08a63`` added the ``stop`` and ``datapath`` runs and generated cases for each of these, and the same draw then caught 30 of 30 and 19 of 20.
The one control survivor, the configuration bus's address register loaded on every cycle, cannot be seen at the pins, because the tiles read the address only while a request is active.

The tile's own draw, over the tile's modules with the same bench, caught 25 of 30 (bar 26) and 20 of 20.
Its survivors sit in the fitting datapath, where the candidate word's 6-bit chi-square code hides an error of a few units unless it moves a chain across the cut or changes the order of two chains.

Coverage (``--only coverage``) reached 99.8% of lines and 98.8% of branches.
The four branches left are a counter's saturation, which needs 65,535 events, a fifth word of a tile record, which no tile sends, the split-chain arm of the schedule, which four engines never use, and the scan-mode arm of the reset synchroniser.
