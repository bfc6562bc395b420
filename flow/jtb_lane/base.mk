# Four ECO rounds in the base. After two, run lane-r13 signed off with setup -2.1 ps, hold
# -8.8 ps at FF on the tape SRAMs' write data and 23 loads of one net at 0.57 ns of slew
# from the second round's route, which a third round repairs on the second's routed wires.
# At lane-r15 the third round's route sent another net round the tape SRAMs' pin channels
# (-299.2 ps at SS, 832 ps of slew), which a fourth round repairs in the same way.
ECO_ROUNDS := 4
