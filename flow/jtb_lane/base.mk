# Four ECO rounds in the base. After two, run lane-r13 signed off with setup -2.1 ps, hold
# -8.8 ps at FF on the tape SRAMs' write data and 23 loads of one net at 0.57 ns of slew
# from the second round's route, which a third round repairs on the second's routed wires.
# At lane-r15 the third round's route sent another net round the tape SRAMs' pin channels
# (-299.2 ps at SS, 832 ps of slew), which a fourth round repairs in the same way.
ECO_ROUNDS := 4

# Global route legalizes without a pad, as the final revision does. With the tape bank mends
# the stage's symmetric one-site pad left 4 cells unplaced after the hold repair of 1,468
# endpoints (lane-r17, DPL-0036), in the west zone and beside the drain queue.
grt_args := CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0
settings_grt += $(grt_args)
