# ECO rounds in the base. Lane-r13 and lane-r15 needed a third and a fourth, since each
# round's route sent a changed net round the tape SRAMs' pin channels (lane-r15's third: -299.2
# ps at SS, 832 ps of slew) or left hold at the SRAMs' write data (lane-r13's second: -8.8 ps),
# which the next round repaired on those wires. Lane-r18's first round left 532 router
# markers at rerouted clock nets, which its second route cleared, and after two rounds the flow
# read setup -5.4 ps at SS and hold -1.0 ps at FF, so it takes a third.
ECO_ROUNDS := 3

# Global route legalizes without a pad, as the final revision does. With the tape bank mends
# the stage's symmetric one-site pad left 4 cells unplaced after the hold repair of 1,468
# endpoints (lane-r17, DPL-0036), in the west zone and beside the drain queue.
grt_args := CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0
settings_grt += $(grt_args)

# the ECO rounds then legalize without a pad too, since their placement check fails on every
# cell that global route placed closer (4,103 at lane-r18's first round, DPL-0011)
eco_args := CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0
settings_eco += $(eco_args)
settings_eco_round += $(eco_args)
