export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(JTB_RTL_FILES)
export VERILOG_DEFINES = $(JTB_DEFINES)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_REPEATABLE_BUILD = 1

# the SRAM views
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan
export FOOTPRINT_TCL = $(JTB_ROOT)/flow/$(DESIGN_NAME)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(JTB_ROOT)/flow/lib/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(JTB_ROOT)/flow/lib/macros_fixed.tcl
export PDN_TCL = $(JTB_ROOT)/flow/$(DESIGN_NAME)/pdn.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(JTB_ROOT)/flow/lib/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(JTB_ROOT)/flow/lib/global_connect.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(JTB_ROOT)/flow/$(DESIGN_NAME)/clock.tcl
export POST_CTS_TCL = $(JTB_ROOT)/flow/$(DESIGN_NAME)/eco.tcl
export JTB_SDC = $(SDC_FILE)

export SKIP_REPORT_METRICS = 1
