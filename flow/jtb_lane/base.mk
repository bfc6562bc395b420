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
