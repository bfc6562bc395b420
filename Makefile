LEVEL ?= jtb_lane
VARIANT ?= base

# one thread count per stage, so that every stage repeats exactly; detailed
# routing, which is most of the run time, takes eight at the lane and twelve at the
# top (an hour at top-r11, where eight took twice as long at top-r12)
NUM_CORES := 4
ROUTE_CORES := $(if $(filter jtb_top,$(LEVEL)),12,8)

ROOT := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
BUILD := $(ROOT)/build/$(LEVEL)-$(VARIANT)
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/$(LEVEL)/$(VARIANT)
LOGS := $(BUILD)/logs/asap7/$(LEVEL)/$(VARIANT)
REPORTS := $(BUILD)/reports
# the top is placed against the placed lane's views, whose clock is ideal like its own,
# and from the tree on against the routed lane's, whose clock pin carries the lane's tree
LANE_VIEWS_PLACED := $(ROOT)/build/jtb_lane-$(VARIANT)/views-placed
LANE_VIEWS := $(ROOT)/build/jtb_lane-$(VARIANT)/views
placed_stage = $(filter 1_% 2_% 3_%,$(STAGE))
views_of_level := $(if $(filter jtb_top,$(LEVEL)),$(if $(placed_stage),$(LANE_VIEWS_PLACED),$(LANE_VIEWS)))

ifeq ($(filter $(LEVEL),jtb_lane jtb_top),)
$(error LEVEL must be jtb_lane or jtb_top)
endif
ifeq ($(filter $(VARIANT),base final),)
$(error VARIANT must be base or final)
endif

# sources
RTL_ROOT ?= $(ROOT)
RTL_COMMON_DIR ?= $(RTL_ROOT)/rtl/common
RTL_LANE_DIR ?= $(RTL_ROOT)/rtl/lane
RTL_TOP_DIR ?= $(RTL_ROOT)/rtl/top

# each folder's files.f gives its compile order, from the repository root
listed = $(if $(wildcard $(1)/files.f),$(addprefix $(RTL_ROOT)/,$(shell cat $(1)/files.f)),$(2))
common_rtl := $(RTL_COMMON_DIR)/jtb_pkg.sv $(filter-out %/jtb_pkg.sv,$(sort $(wildcard $(RTL_COMMON_DIR)/*.sv)))
lane_rtl := $(call listed,$(RTL_LANE_DIR),$(common_rtl) $(sort $(wildcard $(RTL_LANE_DIR)/*.sv)))
top_rtl := $(call listed,$(RTL_TOP_DIR),$(lane_rtl) $(sort $(wildcard $(RTL_TOP_DIR)/*.sv)))
rtl_files_jtb_lane := $(lane_rtl)
# the top sees the lane as the Liberty cell of its placed view, not as RTL
rtl_files_jtb_top := $(filter-out $(RTL_LANE_DIR)/%,$(top_rtl))
rtl_files := $(rtl_files_$(LEVEL))

defines_base :=
defines_final := -DJTB_FINAL
defines := $(defines_$(VARIANT))

# DFFHQx4 has no scan twin, so synthesis maps to DFFHQN and the flow swaps in SDFH
dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# from the clock tree on, hold repair may take the delay cells (HB*xp67), which give
# about twice a BUFx2's delay in 1.4 times its area; every other *xp* cell stays barred
xp_cells := $(sort $(shell zcat -f $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_2*.lib* 2>/dev/null | \
  sed -n 's/^ *cell (\([A-Za-z0-9]*xp[0-9]*\)_ASAP7_75t_R).*/\1/p'))
ifeq ($(filter HB4xp67,$(xp_cells)),)
$(error no *xp* cells found in the kit's Liberty files under $(FLOW_HOME))
endif
dont_use_tree := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(filter-out HB%,$(xp_cells))) SDF* ICG* DFFHQx4*

sdc := $(ROOT)/constraints/$(LEVEL).sdc

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(BUILD) \
  FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  JTB_ROOT=$(ROOT) \
  JTB_LANE_VIEWS=$(LANE_VIEWS_PLACED) \
  JTB_LANE_GDS=$(ROOT)/build/jtb_lane-$(VARIANT)/final.gds \
  JTB_RTL_FILES="$(rtl_files)" \
  JTB_DEFINES="$(defines)" \
  JTB_SDC=$(sdc) \
  JTB_SCAN_CHAINS=$(BUILD)/scan_chains.txt \
  JTB_SCAN_FREE=1 \
  DONT_USE_CELLS="$(dont_use)"

# from the clock tree on, every stage times both sign-off corners
corners := slow fast
ORFS_CORNERS = $(ORFS) CORNERS="$(corners)" DONT_USE_CELLS="$(dont_use_tree)" JTB_LANE_VIEWS=$(LANE_VIEWS)

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: all synth floorplan globalplace place cts grt route final eco report views image grt-trial \
  ci-place ci-checks check-floorplan check-floorplan-bad outline clean FORCE
all: place

# stage inputs, by content: a stage runs again when the checksum of its inputs
# and settings changes, whatever the file dates
inputs_synth = $(rtl_files) $(ROOT)/flow/common.mk
settings_synth = $(LEVEL) $(VARIANT) $(defines) $(dont_use) $(notdir $(rtl_files))
inputs_floorplan = $(STAMPS)/synth.done $(sdc) $(ROOT)/flow/lib/floorplan.tcl \
  $(ROOT)/flow/lib/scan_swap.tcl $(ROOT)/flow/lib/macros_fixed.tcl \
  $(ROOT)/flow/$(LEVEL)/config.mk $(ROOT)/flow/$(LEVEL)/floorplan.tcl $(ROOT)/flow/$(LEVEL)/pdn.tcl
settings_floorplan = $(dont_use)
inputs_globalplace = $(STAMPS)/floorplan.done $(ROOT)/flow/lib/global_connect.tcl \
  $(ROOT)/flow/lib/scan_stitch.tcl
settings_globalplace = $(NUM_CORES)
inputs_place = $(STAMPS)/globalplace.done $(ROOT)/flow/lib/place_repair.tcl
settings_place = $(NUM_CORES)
inputs_cts = $(STAMPS)/place.done $(ROOT)/flow/lib/clock_tree.mk $(ROOT)/flow/$(LEVEL)/clock.tcl \
  $(ROOT)/flow/$(LEVEL)/eco.tcl $(ROOT)/flow/lib/sram_clocks.tcl $(ROOT)/flow/lib/hold_cells.tcl \
  $(ROOT)/flow/lib/names_unique.tcl
settings_cts = $(NUM_CORES) $(corners) $(dont_use_tree)
# setup repair after the top's tree, in a session of its own (flow/jtb_top/setup_repair.tcl)
SETUP_ITERATIONS := 200
inputs_grt = $(STAMPS)/cts.done $(ROOT)/flow/lib/route.mk $(ROOT)/flow/lib/fastroute.tcl \
  $(ROOT)/flow/lib/global_connect.tcl
settings_grt = $(NUM_CORES) $(corners)
inputs_route = $(STAMPS)/grt.done
settings_route = $(strip $(ROUTE_CORES) $(ROUTE_END_ITERATION))
# The top's detailed route stops after its 30th pass and writes what it has, so that the
# markers left can be seen and repaired: top-r12's route stalled at 112 to 115 markers over
# its 24th to 26th passes, at 2 to 7 minutes a pass, all but 2 of them in one channel.
# Every fifth pass writes its markers to the reports folder.
ROUTE_END_ITERATION := $(if $(filter jtb_top,$(LEVEL)),30)
inputs_final = $(STAMPS)/route.done
settings_final = $(NUM_CORES) $(corners)
inputs_eco = $(STAMPS)/final.done $(sdc) $(ROOT)/flow/lib/eco_routed.tcl $(ROOT)/flow/lib/eco_route.tcl \
  $(ROOT)/flow/lib/eco_extract.tcl \
  $(ROOT)/flow/lib/eco_edits.tcl $(ROOT)/scripts/def_end_stubs.py $(ROOT)/flow/lib/setup_procs.tcl \
  $(ROOT)/flow/lib/hold_cells.tcl \
  $(ROOT)/flow/lib/sram_clocks.tcl $(ROOT)/flow/lib/fastroute.tcl $(ROOT)/flow/lib/global_connect.tcl
settings_eco = $(ROUTE_CORES) $(corners) $(dont_use_tree) $(ECO_ROUNDS) $(ECO_TARGETED_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_SLEW_MARGIN) \
  $(if $(filter jtb_top,$(LEVEL)),$(TOP_ECO_THREADS) $(TOP_ECO_HOLD))
# a lane ECO round runs again only when its input database, scripts or settings change, so
# that a further round starts from the last one's database
inputs_eco += $(ROOT)/flow/lib/eco_targeted.tcl
inputs_eco_round = $(filter-out $(STAMPS)/final.done $(ROOT)/flow/lib/eco_targeted.tcl,$(inputs_eco))
settings_eco_round = $(ROUTE_CORES) $(corners) $(dont_use_tree) $(ECO_SETUP_MARGIN) $(ECO_SLEW_MARGIN)

# the top reads the lane's ports at synthesis, and its views when the floorplan
# stage loads the netlist into a database
ifeq ($(LEVEL),jtb_top)
inputs_floorplan += $(LANE_VIEWS_PLACED)/jtb_lane.lef $(LANE_VIEWS_PLACED)/jtb_lane_slow.lib \
  $(LANE_VIEWS_PLACED)/jtb_lane_fast.lib
inputs_cts += $(LANE_VIEWS)/jtb_lane.lef $(LANE_VIEWS)/jtb_lane_slow.lib $(LANE_VIEWS)/jtb_lane_fast.lib \
  $(ROOT)/flow/lib/clock_branches.tcl $(ROOT)/flow/jtb_top/setup_repair.tcl $(ROOT)/flow/lib/setup.tcl \
  $(ROOT)/flow/lib/setup_procs.tcl $(ROOT)/flow/lib/global_connect.tcl
settings_cts += $(SETUP_ITERATIONS)
inputs_grt += $(ROOT)/flow/jtb_top/route_repair.tcl $(ROOT)/flow/lib/clock_branches.tcl $(ROOT)/flow/lib/clock_gate_enables.tcl \
  $(ROOT)/flow/lib/hold_bulk.tcl $(ROOT)/flow/lib/names_unique.tcl $(LANE_VIEWS)/jtb_lane_slow.lib
inputs_eco += $(ROOT)/flow/jtb_top/hold_eco.tcl $(LANE_VIEWS)/jtb_lane_slow.lib $(LANE_VIEWS)/jtb_lane_fast.lib
endif

# a revision's own settings, where it has any
-include $(ROOT)/flow/$(LEVEL)/$(VARIANT).mk

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@(cat $(inputs_$*); echo '$(settings_$*)') | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done
$(STAMPS)/globalplace.sum: $(STAMPS)/floorplan.done
$(STAMPS)/place.sum: $(STAMPS)/globalplace.done
$(STAMPS)/cts.sum: $(STAMPS)/place.done
$(STAMPS)/grt.sum: $(STAMPS)/cts.done
$(STAMPS)/route.sum: $(STAMPS)/grt.done
$(STAMPS)/final.sum: $(STAMPS)/route.done
$(STAMPS)/eco.sum: $(STAMPS)/final.done

# synthesis
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	@test -n "$(lane_rtl)" || (echo "no RTL under $(RTL_LANE_DIR)"; exit 1)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $< $@

# floorplan, macros, taps and grid
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	$(ORFS) do-1_synth
	cp $(sdc) $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	cp $< $@

# global placement
$(STAMPS)/globalplace.done: $(STAMPS)/globalplace.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

# repair, detailed placement and setup repair
$(STAMPS)/place.done: $(STAMPS)/place.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.odb $(BUILD)/placed.odb
	cp $< $@

# clock tree, with the SRAM clocks hung on it and repair against the built tree
$(STAMPS)/cts.done: $(STAMPS)/cts.sum
	$(ORFS_CORNERS) do-cts
ifeq ($(LEVEL),jtb_top)
	cd $(ROOT) && JTB_ROOT=$(ROOT) JTB_ODB=$(RESULTS)/4_1_cts.odb JTB_ODB_OUT=$(RESULTS)/4_cts.odb \
	  JTB_SDC=$(sdc) JTB_LANE_VIEWS=$(LANE_VIEWS) JTB_DONT_USE="$(dont_use_tree)" \
	  JTB_SETUP_ITERATIONS=$(SETUP_ITERATIONS) \
	  $(OPENROAD) $(ROOT)/flow/jtb_top/setup_repair.tcl > $(LOGS)/4_2_setup_repair.log 2>&1 || \
	  (tail -20 $(LOGS)/4_2_setup_repair.log; exit 1)
	@grep "setup repair:" $(LOGS)/4_2_setup_repair.log
endif
	cp $< $@

# global route; overflow stops the stage
$(STAMPS)/grt.done: $(STAMPS)/grt.sum
	$(ORFS_CORNERS) $(grt_args) do-5_1_grt
	cp $< $@

# detailed route and filler cells
$(STAMPS)/route.done: $(STAMPS)/route.sum
	$(ORFS_CORNERS) NUM_CORES=$(ROUTE_CORES) \
	  $(if $(ROUTE_END_ITERATION),DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# final database and layout, where the sign-off configuration reads them
$(STAMPS)/final.done: $(STAMPS)/final.sum
	$(ORFS_CORNERS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $< $@

# repair of the routed database against its own extracted wires, then the final database
# and layout once more. The lane repairs in rounds, each extracted, repaired and routed in
# sessions of their own, and every round's databases stay in the eco folder. The
# top takes delay cells at its hold endpoints and routes only the changed nets, in one
# session at the flow's thread count, since a full route of the top takes over an hour.
ECO_VARIANT := $(VARIANT)_eco
RESULTS_ECO := $(BUILD)/results/asap7/$(LEVEL)/$(ECO_VARIANT)
# Three repair rounds, each routing only the nets that it changed: lane-final-r4's first
# round left 23 slew pins and -4.8 ps of hold, which the second repaired on the first's routed
# wires, and lane-r18's final lane signed off after two with setup -16.9 ps on two endpoints
# and two slew pins, which the third repairs. The fourth round is a targeted one
# (flow/lib/eco_targeted.tcl): it moves clock leaf buffers that lie far from their registers,
# sizes up flops on slow nets and gives setup misses with hold to spare a later clock, which
# the repair rounds do not do. After three rounds lane-r18 still read clock-pin slew of 96 and
# 103 ps at TT on the record store's close queue, and the base lane -7.0 ps of setup at the
# tape bank's current row and 498 ps of slew behind a scan flop. A fifth repair round follows
# it on its routed wires.
ECO_ROUNDS ?= 5
ECO_TARGETED_ROUNDS := 4
# margins against sign-off's own extraction: lane-r8 missed setup by 35 ps and slew by
# 41 ps on the tape SRAMs' write data, whose routes detour through the pin channels;
# the setup margin is also the target of the SRAMs' clock skew
ECO_SETUP_MARGIN := 25
ECO_SLEW_MARGIN := 20
# The top's session routes at eight threads (about 23 GB, 27 GB at twelve), and a lane's
# route (20 GB) waits for it. Its delay cells stay off until their route is shown to finish.
TOP_ECO_THREADS := 8
TOP_ECO_HOLD := 0
ORFS_ECO = $(ORFS_CORNERS) $(eco_args) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) JTB_ECO_DIR=$(BUILD)/eco \
  JTB_ECO_ROUNDS=$(ECO_ROUNDS)
$(STAMPS)/eco.done: $(STAMPS)/eco.sum
	@mkdir -p $(RESULTS_ECO) $(BUILD)/eco
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc $(RESULTS_ECO)/
ifeq ($(LEVEL),jtb_top)
	$(ORFS_CORNERS) FLOW_VARIANT=$(ECO_VARIANT) JTB_ECO_DIR=$(BUILD)/eco RUN_LOG_NAME_STEM=eco_hold \
	  JTB_ECO_HOLD=$(TOP_ECO_HOLD) JTB_ECO_THREADS=$(TOP_ECO_THREADS) \
	  RUN_SCRIPT=$(ROOT)/flow/jtb_top/hold_eco.tcl JTB_ECO_INPUT=$(RESULTS)/6_final.odb \
	  JTB_ECO_OUTPUT=$(RESULTS_ECO)/6_1_fill.odb run
else
	input=$(RESULTS)/6_final.odb; \
	for round in $$(seq $(ECO_ROUNDS)); do \
	  script=eco_routed.tcl; targeted=; \
	  case " $(ECO_TARGETED_ROUNDS) " in *" $$round "*) script=eco_targeted.tcl; targeted=$(ROOT)/flow/lib/eco_targeted.tcl;; esac; \
	  sum=$$( (sha256sum < $$input; cat $(inputs_eco_round) $$targeted; echo '$(settings_eco_round)' $$round) | sha256sum); \
	  if [ -f $(BUILD)/eco/round_$$round.odb ] && [ "$$(cat $(BUILD)/eco/round_$$round.sum 2>/dev/null)" = "$$sum" ]; then \
	    echo "eco: round $$round's inputs unchanged, its database kept"; \
	    input=$(BUILD)/eco/round_$$round.odb; \
	    continue; \
	  fi; \
	  rm -f $(BUILD)/eco/round_$$round.sum; \
	  $(ORFS_ECO) RUN_LOG_NAME_STEM=eco_extract_$$round RUN_SCRIPT=$(ROOT)/flow/lib/eco_extract.tcl \
	    JTB_ECO_INPUT=$$input JTB_ECO_SPEF=$(BUILD)/eco/round_$$round.spef run || exit 1; \
	  $(ORFS_ECO) RUN_LOG_NAME_STEM=eco_repair_$$round RUN_SCRIPT=$(ROOT)/flow/lib/$$script \
	    JTB_ECO_INPUT=$$input JTB_ECO_OUTPUT=$(BUILD)/eco/round_$${round}_placed.odb JTB_ECO_ROUND=$$round \
	    JTB_ECO_SPEF=$(BUILD)/eco/round_$$round.spef \
	    SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) SLEW_MARGIN=$(ECO_SLEW_MARGIN) run || exit 1; \
	  $(ORFS_ECO) RUN_LOG_NAME_STEM=eco_route_$$round RUN_SCRIPT=$(ROOT)/flow/lib/eco_route.tcl \
	    JTB_ECO_INPUT=$(BUILD)/eco/round_$${round}_placed.odb JTB_ECO_OUTPUT=$(BUILD)/eco/round_$$round.odb \
	    JTB_ECO_ROUND=$$round run || exit 1; \
	  echo "$$sum" > $(BUILD)/eco/round_$$round.sum; \
	  input=$(BUILD)/eco/round_$$round.odb; \
	done; \
	cp $$input $(RESULTS_ECO)/6_1_fill.odb
endif
	$(ORFS_CORNERS) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report
	python3 $(ROOT)/scripts/def_end_stubs.py $(RESULTS_ECO)/6_final.def
	$(ORFS_CORNERS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	cp $(RESULTS_ECO)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS_ECO)/6_final.gds $(BUILD)/final.gds
	cp $< $@

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
globalplace: $(STAMPS)/globalplace.done
place: $(STAMPS)/place.done
	$(MAKE) --no-print-directory report STAGE=3_place
cts: $(STAMPS)/cts.done
	$(MAKE) --no-print-directory report STAGE=4_cts
	$(MAKE) --no-print-directory report STAGE=4_cts REPORT_CORNER=fast
grt: $(STAMPS)/grt.done
	$(MAKE) --no-print-directory report STAGE=5_1_grt
	$(MAKE) --no-print-directory report STAGE=5_1_grt REPORT_CORNER=fast
route: $(STAMPS)/route.done
	$(MAKE) --no-print-directory report STAGE=5_route
	$(MAKE) --no-print-directory report STAGE=5_route REPORT_CORNER=fast
final: $(STAMPS)/final.done
	$(MAKE) --no-print-directory report STAGE=6_final
	$(MAKE) --no-print-directory report STAGE=6_final REPORT_CORNER=fast
eco: $(STAMPS)/eco.done
	$(MAKE) --no-print-directory report STAGE=eco
	$(MAKE) --no-print-directory report STAGE=eco REPORT_CORNER=fast

# figures of a stage's database, timed with the committed constraints at one
# corner (slow unless REPORT_CORNER is given); the final stage's DEF is the flow's own
STAGE ?= 3_place
REPORT_CORNER ?= slow
report_name = $(STAGE)$(if $(filter-out slow,$(REPORT_CORNER)),-$(REPORT_CORNER))
stage_odb = $(if $(filter eco,$(STAGE)),$(RESULTS_ECO)/6_final.odb,$(RESULTS)/$(STAGE).odb)
report:
	@mkdir -p $(REPORTS)
	cd $(ROOT) && JTB_ROOT=$(ROOT) JTB_ODB=$(stage_odb) JTB_SDC=$(sdc) JTB_CORNER=$(REPORT_CORNER) \
	  JTB_LEVEL=$(LEVEL) JTB_LANE_VIEWS=$(views_of_level) JTB_FIGURES=$(REPORTS)/$(report_name).figures \
	  $(if $(filter 6_final eco,$(STAGE)),,JTB_DEF=$(RESULTS)/$(STAGE).def) \
	  $(OPENROAD) $(ROOT)/flow/lib/report.tcl 2>&1 | tee $(REPORTS)/$(report_name).log
	@cat $(REPORTS)/$(report_name).figures

# a global-route trial of a stage's database (two congestion iterations) and its overflow
# map; the layers are the level's, the clock's lowest layer the platform's
max_layer_jtb_lane = M6
max_layer_jtb_top = M7
grt-trial:
	@mkdir -p $(REPORTS)/grt-trial-$(STAGE)
	cd $(ROOT) && JTB_ROOT=$(ROOT) JTB_ODB=$(stage_odb) JTB_LANE_VIEWS=$(views_of_level) \
	  JTB_OUT=$(REPORTS)/grt-trial-$(STAGE) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(max_layer_$(LEVEL)) \
	  MIN_CLK_ROUTING_LAYER=M4 $(OPENROAD) $(ROOT)/flow/lib/grt_trial.tcl > $(REPORTS)/grt-trial-$(STAGE)/log 2>&1
	grep -A 11 'Final congestion report' $(REPORTS)/grt-trial-$(STAGE)/log
	python3 $(ROOT)/scripts/congestion_map.py $(REPORTS)/grt-trial-$(STAGE)/congestion.rpt

# the ECO stage's database is the level's final one, so its picture keeps that name
image_file = $(ROOT)/runs/img/$(LEVEL)-$(VARIANT)-$(if $(filter eco,$(STAGE)),6_final,$(STAGE)).png
image:
	@mkdir -p $(ROOT)/runs/img
	cd $(ROOT) && JTB_ROOT=$(ROOT) JTB_ODB=$(stage_odb) JTB_LANE_VIEWS=$(views_of_level) \
	  JTB_IMAGE=$(image_file) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(ROOT)/flow/lib/image.tcl > $(REPORTS)/image.log 2>&1
	convert $(image_file) -resize 50% -colors 64 $(image_file)
	@ls -l $(image_file)

# views of a level: an abstract LEF and one Liberty file per corner, each corner in a
# session of its own, in the functional mode with both clocks. The lane's serve the top,
# from the placed (CI), tree or final database; the top's are the hand-off views, from its
# final database with the routed lane's views loaded for the four lanes.
views_after_3_place = $(STAMPS)/place.done
views_after_4_cts = $(STAMPS)/cts.done
views_after_6_final = $(STAMPS)/final.done
views_after_eco = $(STAMPS)/eco.done
views_stages_jtb_lane = 3_place 4_cts 6_final eco
views_stages_jtb_top = 6_final eco
views_stage = $(filter $(STAGE),$(views_stages_$(LEVEL)))
# views of the lane after its tree let the top's tree start before the lane is routed
views_dir_jtb_lane = $(if $(placed_stage),$(LANE_VIEWS_PLACED),$(if $(filter 4_cts,$(STAGE)),$(LANE_VIEWS)-cts,$(LANE_VIEWS)))
views_dir_jtb_top = $(BUILD)/views
views_dir = $(views_dir_$(LEVEL))
views_lane_files = $(if $(filter jtb_top,$(LEVEL)),$(LANE_VIEWS)/jtb_lane.lef \
  $(foreach corner,slow fast typical,$(LANE_VIEWS)/jtb_lane_$(corner).lib))
views: $(views_lane_files) $(views_after_$(views_stage))
	@test -n "$(views_stage)" || (echo "views of $(LEVEL) are written from STAGE $(views_stages_$(LEVEL))"; exit 1)
	@mkdir -p $(views_dir)
	for corner in slow fast typical; do \
	  cd $(ROOT) && JTB_ROOT=$(ROOT) JTB_ODB=$(stage_odb) JTB_SDC=$(sdc) JTB_CORNER=$$corner \
	    JTB_VIEWS_DIR=$(views_dir) JTB_VIEWS=1 $(if $(views_lane_files),JTB_LANE_VIEWS=$(LANE_VIEWS)) \
	    $(OPENROAD) $(ROOT)/flow/lib/views.tcl > $(views_dir)/$$corner.log 2>&1 || \
	    { tail -n 5 $(views_dir)/$$corner.log; exit 1; }; \
	done
	@ls -l $(views_dir)

# CI: the lane through global placement, then the constraint and floorplan checks
ci-place:
	$(MAKE) --no-print-directory LEVEL=jtb_lane globalplace
	$(MAKE) --no-print-directory LEVEL=jtb_lane ci-checks STAGE=3_3_place_gp

ci-checks:
	@mkdir -p $(REPORTS)
	cd $(ROOT) && JTB_ROOT=$(ROOT) JTB_ODB=$(RESULTS)/$(STAGE).odb JTB_SDC=$(sdc) \
	  JTB_LANE_VIEWS=$(views_of_level) \
	  $(OPENROAD) $(ROOT)/flow/lib/ci_checks.tcl > $(REPORTS)/ci_checks.log 2>&1; \
	  status=$$?; cat $(REPORTS)/ci_checks.log | grep -E "^(check|CHECK)" ; \
	  if grep -E "\[WARNING STA-[0-9]+\].*(not found|no match)" $(REPORTS)/ci_checks.log; then \
	    echo "ci-checks: a constraint matches nothing"; exit 1; fi; \
	  exit $$status

# flat timing of the routed top with the routed lane's netlist and wires in each copy, at
# both corners in both modes, one session each
FLAT := $(ROOT)/build/flat-$(VARIANT)
# the lane's final netlist and wires are those of its ECO stage
LANE_RESULTS := $(ROOT)/build/jtb_lane-$(VARIANT)/results/asap7/jtb_lane/$(VARIANT)_eco
TOP_RESULTS := $(ROOT)/build/jtb_top-$(VARIANT)/results/asap7/jtb_top/$(VARIANT)
# Every session runs before the verdict, so that a failing run still reports each mode and
# corner. Figures of an earlier run are removed first, so that a session that stops leaves
# no figures to be read as its own.
.PHONY: flat-timing flat-timing-bad
flat-timing:
	@mkdir -p $(FLAT)
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  rm -f $(FLAT)/$$mode-$$corner.figures; \
	  echo "flat timing: $$mode $$corner"; \
	  (cd $(ROOT) && JTB_ROOT=$(ROOT) JTB_CORNER=$$corner SIGNOFF_MODE=$$mode JTB_FLAT_OUT=$(FLAT)/$$mode-$$corner \
	    JTB_LANE_NETLIST=$(LANE_RESULTS)/6_final.v JTB_LANE_SPEF=$(LANE_RESULTS)/6_final.spef \
	    JTB_TOP_NETLIST=$(TOP_RESULTS)/6_final.v JTB_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	    JTB_SDC=$(ROOT)/constraints/jtb_top.sdc \
	    sta -no_init -threads $(NUM_CORES) -exit $(ROOT)/scripts/flat_timing.tcl) > $(FLAT)/$$mode-$$corner.log 2>&1 || \
	    { tail -n 5 $(FLAT)/$$mode-$$corner.log; status=1; }; \
	  if grep -m 3 "Warning 1652" $(FLAT)/$$mode-$$corner.log; then \
	    echo "flat timing: a SPEF names pins that the netlists lack"; status=1; fi; \
	done; done; \
	python3 $(ROOT)/scripts/check_flat_timing.py $(FLAT) || status=1; \
	exit $$status

# the flat timing verdict on figures that must pass, and on sets with a negative setup or
# hold slack, a missing file, a missing line or a value that is not a number, each of which
# must fail with its own message
flat_timing_cases := $(ROOT)/tests/cases/flat_timing
flat-timing-bad:
	@mkdir -p $(ROOT)/build/flat_timing_bad
	python3 $(ROOT)/scripts/check_flat_timing.py $(flat_timing_cases)/pass
	@for case in setup hold missing_file missing_line unparsed; do \
	  log=$(ROOT)/build/flat_timing_bad/$$case.log; \
	  if python3 $(ROOT)/scripts/check_flat_timing.py $(flat_timing_cases)/$$case > $$log 2>&1; then \
	    cat $$log; echo "flat timing: case $$case passed"; exit 1; fi; \
	  if ! grep -qF -f $(flat_timing_cases)/$$case/expected $$log; then \
	    cat $$log; echo "flat timing: case $$case failed without the expected message"; exit 1; fi; \
	  echo "flat timing: case $$case failed as expected: $$(cat $(flat_timing_cases)/$$case/expected)"; \
	done

# the top's supply feed points for sign-off, from its power grid
.PHONY: bump-sources
bump-sources:
	cd $(ROOT) && JTB_ODB=$(ROOT)/build/jtb_top-$(VARIANT)/results/asap7/jtb_top/$(VARIANT)/2_4_floorplan_pdn.odb \
	  JTB_POWER_TOML=$(ROOT)/signoff/jtb_top_power.toml $(OPENROAD) $(ROOT)/scripts/bump_sources.tcl

# floorplan and scan targets of a placed database
check-floorplan:
	python3 $(ROOT)/scripts/check_floorplan.py --level $(LEVEL) --variant $(VARIANT) \
	  --def $(RESULTS)/$(STAGE).def --config $(ROOT)/flow/$(LEVEL)/config.mk --pending $(ROOT)/signoff/pending \
	  $(if $(wildcard $(BUILD)/scan_chains.txt),--chains $(BUILD)/scan_chains.txt) \
	  $(if $(filter jtb_top,$(LEVEL)),--lef $(views_of_level)/jtb_lane.lef)

# the check must fail on a lane whose floorplan breaks the targets
check-floorplan-bad:
	! python3 $(ROOT)/scripts/check_floorplan.py --level jtb_lane --variant base \
	  --def $(ROOT)/tests/cases/floorplan/bad_lane.def --config $(ROOT)/flow/jtb_lane/config.mk

# the final revision's placed outline and pins against the base revision's, and the
# check on a lane whose outline and pins differ
.PHONY: compare-revisions compare-revisions-bad
compare-revisions:
	python3 $(ROOT)/scripts/compare_revisions.py \
	  --base $(ROOT)/build/$(LEVEL)-base/results/asap7/$(LEVEL)/base/$(STAGE).def \
	  --final $(ROOT)/build/$(LEVEL)-final/results/asap7/$(LEVEL)/final/$(STAGE).def

compare-revisions-bad:
	! python3 $(ROOT)/scripts/compare_revisions.py \
	  --base $(ROOT)/build/jtb_lane-base/results/asap7/jtb_lane/base/3_place.def \
	  --final $(ROOT)/tests/cases/floorplan/bad_lane.def

# four-state reset simulation of one level in Icarus Verilog, and its check on a
# lane whose summary queue count has no reset
.PHONY: reset-sim reset-sim-bad
reset-sim:
	python3 $(ROOT)/scripts/reset_sim.py --level $(LEVEL) --variant $(VARIANT) --out $(BUILD)/reset_sim

reset-sim-bad:
	python3 $(ROOT)/scripts/reset_sim.py --level jtb_lane --variant base --out $(ROOT)/build/reset_sim_bad \
	  --replace jtb_summary=$(ROOT)/tests/cases/reset/jtb_summary_noreset.sv --expect-unknown summary_valid

# the write queue alone in Icarus: an evicted beat, then more than 32,768 one-beat bursts
# under random stalls, with the eviction order flag checked against the responses
.PHONY: writer-sim
writer_sim_files := rtl/common/jtb_pkg.sv rtl/common/jtb_clock_gate.sv sim/asap7_icg.sv \
  rtl/top/jtb_axi_writer.sv tb/jtb_axi_writer_tb.sv
writer-sim:
	@mkdir -p $(ROOT)/build/writer_sim
	cd $(ROOT) && iverilog -g2012 -gsupported-assertions -s jtb_axi_writer_tb \
	  -o build/writer_sim/jtb_axi_writer_tb.vvp $(writer_sim_files) > build/writer_sim/compile.log 2>&1
	cd $(ROOT) && vvp -n build/writer_sim/jtb_axi_writer_tb.vvp > build/writer_sim/run.log 2>&1
	@grep -E '^(PASS|FAIL|ERROR)' $(ROOT)/build/writer_sim/run.log | tail -n 3
	@grep -q '^PASS writer' $(ROOT)/build/writer_sim/run.log

clean:
	rm -rf $(BUILD)

# scan shift through every chain of a stage's database, the top with the lane's final
# database inside it, and the check on a lane with two scan inputs swapped and on a
# chain file without chains
SCAN_LANE_DB ?= $(ROOT)/build/jtb_lane-$(VARIANT)/final.odb
.PHONY: scan-flush scan-flush-bad
scan-flush:
	python3 $(ROOT)/scripts/scan_flush.py --db $(stage_odb) --chains $(BUILD)/scan_chains.txt \
	  --clock clk --clock ring_clk --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  $(if $(filter jtb_top,$(LEVEL)),--child-db $(SCAN_LANE_DB) --child-chains $(ROOT)/build/jtb_lane-$(VARIANT)/scan_chains.txt) \
	  $(if $(filter jtb_top,$(LEVEL)),--timeout 5400) --out $(BUILD)/scan_flush

scan-flush-bad:
	python3 $(ROOT)/scripts/scan_flush.py --db $(ROOT)/build/jtb_lane-base/results/asap7/jtb_lane/base/3_place.odb \
	  --chains $(ROOT)/build/jtb_lane-base/scan_chains.txt --clock clk --clock ring_clk \
	  --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --break swap --break-chain 3 --out $(ROOT)/build/scan_flush_bad
	! python3 $(ROOT)/scripts/scan_flush.py --db $(ROOT)/build/jtb_lane-base/results/asap7/jtb_lane/base/3_place.odb \
	  --chains $(ROOT)/tests/cases/scan/no_chains.txt --clock clk --clock ring_clk --out $(ROOT)/build/scan_flush_empty

# one revision from a clean checkout: both levels to their layout, the lane through its
# ECO stage, the lane's views, the project's own scripts and the sign-off command at both
# levels; every step runs, and the target fails if any of them failed
SIGNOFF_OUT := $(ROOT)/build/signoff-$(VARIANT)
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	for step in "LEVEL=jtb_lane eco" "LEVEL=jtb_lane views STAGE=3_place" "LEVEL=jtb_lane views STAGE=eco" \
	    "LEVEL=jtb_top final" "LEVEL=jtb_top views STAGE=6_final" "LEVEL=jtb_top check-floorplan STAGE=3_place" \
	    "flat-timing" \
	    "LEVEL=jtb_lane scan-flush STAGE=eco" "LEVEL=jtb_top scan-flush STAGE=6_final" \
	    "LEVEL=jtb_lane reset-sim" "LEVEL=jtb_top reset-sim"; do \
	  echo "=== make $$step"; \
	  $(MAKE) --no-print-directory VARIANT=$(VARIANT) $$step || { echo "FAILED: make $$step"; status=1; }; \
	done; \
	for level in jtb_lane jtb_top; do \
	  echo "=== signoff $$level"; \
	  signoff run signoff/$$level.toml -D variant=$(VARIANT) --out $(SIGNOFF_OUT)/$$level -j $(NUM_CORES) \
	    || { echo "FAILED: signoff $$level"; status=1; }; \
	done; \
	exit $$status
