Lane final r3: the tape SRAM clock leaf and the tape bank's clock gates
======================================================================

Run lane-final-r1 left the final lane with two faults that no ECO round could mend: the tree
stage hung tape SRAM 1 on a gated clock leaf, and the tape bank's two clock gates missed
their setup check. Run lane-final-r2 took the first fix only and was stopped after its global
route, which showed the second. Run lane-final-r3 has both.

SRAM clock leaf
---------------

``flow/lib/sram_clocks.tcl`` picked each SRAM's leaf by the pattern ``clknet_leaf_*_clk``,
which the tape bank's gated leaf ``clknet_leaf_22_u_tape_bank.u_current.gated_clk`` also
matches. The leaf number is now matched as digits, and each candidate leaf is traced back
through the tree's buffers and inverters to its root, so that a leaf behind a clock gate is
never taken. The same trace names the root in the ECO round. On the tree stage databases of
both revisions, with every SRAM's clock pin taken off and hung again by the new procedure::

  lane-r10 (base)        same 6, differ 0
  lane-final-r1          DIFF u_tape_bank.g_sram[1] clknet_leaf_22_u_tape_bank.u_current.gated_clk -> clknet_leaf_19_clk_regs
                         same 5, differ 1

The tree stage of lane-final-r2 then hung tape SRAM 1 on ``clknet_leaf_19_clk_regs``.

Tape bank clock gates
---------------------

The global route of lane-final-r2 repaired setup down to the two gates and stopped there::

  final | 39 | 373 | 98 | 1 | 50 | +0.0% | -62.715 | -3711.1 | -109.1 | 2 | u_tape_bank.u_current.u_gate.u_cell/ENA

The gates take their clock on the short ``clk`` branch (137 ps at SS on lane-final-r1's
extracted wires), and the registers behind them are clocked 144 ps later. The worst path
runs from the current group's own field ``u_current.data_out[98]`` through 25 cells (735 ps)
to the gate's enable, which must settle 56 ps before the gate's clock. Since launch and gate
share the branch, a buffer ahead of the gate moves both and gains nothing on this path. The
final revision's count test (``current.count != '0`` in ``place``) lengthens
``current_free``, which the base's gates meet.

In the final revision the two gates now open on the shallow part of each load, and the
registers hold through a mux on ``current_free``: the current group loads when the skid or
the input has a group and keeps its value while the group is not free, and the skid group
loads on every accepted group and keeps its value when that group goes straight on. The deep
path then ends at a register's data pin behind the gate, clocked 144 ps after the gate. The
base revision keeps its gates. Both revisions pass the bench at the lane (through the top)
and at the top.

The change is written in the two instances' own port expressions. Even so the base's
synthesized netlist changes (48,142 cells against lane-r10's 48,195), since Yosys maps the
same logic differently when the text around it moves. The base lane must therefore be built
again at this commit before its sign-off stands for it.

Results
-------

Global route of lane-final-r3 (setup repair, then hold repair)::

  final | 12 | 469 | 154 | 17 | 35 | +0.1% | 0.000 | -932.8 | 0.0 | 0 | scan_lockup_4_entry/D
  final | 0 | 269 | 0 | +0.2% | 10.002 | 0.000 | u_input.g_entry[1].entry_data[9]$_DFF_P_/SI

Detailed route at eight threads converges slowly, against lane-final-r1's seven passes
(30,456, 5,840, 5,240, 330, 46, 6 and 0 markers)::

  passes 0 to 5     35,753  10,194  9,645  3,399  2,402  2,127
  passes 6 to 11     1,636   1,256  1,026  1,009    739    683
  passes 12 to 19      606     510    486    447    443  1,932    715    543

Of the 739 markers in the router's report of its tenth pass, 729 lay in x 10 to 30 um, y 10
to 30 um and x 0 to 10 um, y 80 to 90 um, the south-west and north-west corners of the west zone that
the tree stage's one-sided pad had opened at lane-final-r1, now with the final netlist's
hold-mux cells placed again. Passes take about six minutes, with 1.5 of the eight threads
busy.

Counted on the global route's database, cells (fillers and taps left out) cover 79% of the
window x 10 to 30 um, y 10 to 30 um (2,187 cells, 314.4 um2), most of them the compactor's
rank logic (``ranked_char``, ``ranked_offset``, ``ranked_kind``) and ``held_data`` registers,
70% of x 0 to 10 um, y 80 to 90 um (the input port's entries and 73 HB4xp67 hold cells), and
29% of a window at the core's middle (x 40 to 60 um, y 40 to 60 um). The next run needs the
compactor spread over more of the west zone, by a lower placement density there or a wider
zone.

What was not run
----------------

The detailed route was stopped after pass 19, with 543 violations, to free its 20 GB for the
base lane's ECO stage (run lane-r11) and CI. The final stage, the ECO stage,
the views and the sign-off of lane-final-r3 were not run, so the pending rows keep
lane-final-r1's figures. The hold-mux change was checked by the bench at both levels in both
revisions and by CI (commit d4193c1), not by equiv or gatesim on a netlist of this run.
