.. ============================================================================
   21_power_recovery_trial.rst : power recovery trial on release 1.3
   ============================================================================

=========================================
Run 21: release 1.3, power recovery trial
=========================================

1. Result
=========

The repair step's power recovery was tried on release 1.3's tree stage
database of run 20 (commit 7868649), as the further lever of Specification
section 15.6, without changing the release. The trial
(``scripts/recover_power_trial.tcl``, run by the layout tool with
``LAYOUT_DIR=build/lp/layout``) loads SS and TT, the flow constraints and the
workload activity of the tree stage's netlist (``make lp-power-estimate``),
estimates parasitics from placement, and runs ``repair_timing
-recover_power 100 -setup_margin 15`` and ``detailed_placement``. It writes
its database and report under build/lp/recover_trial, and leaves the
release's stages alone. The recovery saves 0.03 mW and breaks hold at FF,
so it is not applied, and the release goes on without it.

2. Figures
==========

The figures below are at TT with 3 mW added for each SRAM and wires
estimated from placement.

================================  ======  ======  =======
Figure                            Before  After   Change
================================  ======  ======  =======
Total, mW                         57.45   57.42   -0.03
SRAMs by Liberty, mW              15.53   15.53   0
Clock network, mW                 5.00    5.00    0
Other sequential, mW              6.82    6.81    -0.01
Combinational, mW                 6.10    6.08    -0.02
Worst setup slack, SS             +28.1   +33.7   +5.6 ps
Worst hold slack, FF              +6.8    -4.0    -10.8 ps
================================  ======  ======  =======

The recovery resized 1,498 cells (592 to a smaller cell, 106 to a larger,
800 threshold swaps) and rebuilt 11 small cones (14 cells added, 24
removed). A recovery share of 50% gave the same database as 100%. The FF
hold figure comes from a separate timing of the result at FF, since the
trial's session loads SS and TT only: 21 hold delay cells (HB1xp67) became
BUFx2 cells, and the path to ``u_datapath.g_bank[6].u_bank.u_ram/addr_in[2]``
lost its margin.

3. Notes
========

- The trial's baseline, 57.45 mW, is the same estimate in the layout tool's
  timer, with SS and TT loaded. The project's estimate runs in OpenROAD and
  gave 57.28 mW on the same database; the layout tool reads the SRAM group
  0.19 mW higher. The power gate before routing uses OpenROAD, whose figure
  was calibrated against the sign-off on release 1.1 (run 20, section 5).
- Almost every path of the block already sits near its smallest cells, so
  the standard cells' 17.6 mW leave little to downsize. The bank gates'
  5.9 mW are the one lever that moved the figure.
- Neither routing nor the sign-off was run on the recovered database.
