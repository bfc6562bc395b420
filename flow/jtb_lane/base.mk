# Four ECO rounds in the base. After two, run lane-r13 signed off with setup -2.1 ps, hold
# -8.8 ps at FF on the tape SRAMs' write data and 23 loads of one net at 0.57 ns of slew
# from the second round's route, which a third round repairs on the second's routed wires.
# At lane-r15 the third round's route sent another net round the tape SRAMs' pin channels
# (-299.2 ps at SS, 832 ps of slew), which a fourth round repairs in the same way.
ECO_ROUNDS := 4

# Global route takes 60 congestion passes and legalizes without a pad, as the final revision
# does. With the tape bank mends, lane-r17's base lane kept an overflow of 4 on M5 over tape
# SRAM 3 after the stock 30 passes (GRT-0116), its congestion reports falling from 144 kB at
# pass 5 to 1.8 kB at pass 30. With 60 it routed, and the stage's symmetric one-site pad then
# left 4 cells unplaced after the hold repair of 1,468 endpoints (DPL-0036), in the west zone
# and beside the drain queue.
grt_args := CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0 \
  GLOBAL_ROUTE_ARGS="-congestion_iterations 60 -congestion_report_iter_step 5 -verbose"
settings_grt += $(grt_args)
