# corners from the clock tree on, passed as CORNERS by the Makefile; the SRAM
# views are typical only and serve both
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# repair after the tree
export HOLD_SLACK_MARGIN = 10
