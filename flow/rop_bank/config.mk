BANK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(BANK_FLOW)/../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = rop_bank
export DESIGN_NICKNAME = rop_bank
export SDC_FILE = $(PROJECT_ROOT)/constraints/rop_bank/rop_bank.sdc
# The hooks read the port budgets after the clock, from the file that sign-off reads.
export FLOW_SDC = $(SDC_FILE) $(PROJECT_ROOT)/constraints/rop_bank/budgets.sdc

# LIBRARIES AND CORNERS
# LVT first, so that tie cells and the clock tree are LVT. Synthesis maps at the slow corner and
# sets each cell's threshold, which the steps keep (SLVT cap).
export ASAP7_USE_VT = LVT SLVT
export SKIP_VT_SWAP = 1
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/step_setup.tcl

# The platform assigns this list with '=', so only an override reaches the steps. DFFHQx4 has no
# scan twin and flops stay LVT. LVT scan flops stay free, so that repair can size them after the swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* \
                                 DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL

# The fakeregfile macros have no layout.
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(BANK_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(BANK_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(BANK_FLOW)/pdn.tcl
export POST_PDN_TCL = $(BANK_FLOW)/floorplan_checks.tcl
export BANK_UTILIZATION = 0.54
export SCAN_ENABLE_PORT = scan_en
# Spare cell groups stand on a square grid of this pitch, placed after the power grid.
export SPARE_PITCH = 17

# PLACEMENT
# The floorplan leaves the cells about 0.60 of the free area once the taps are in. At 0.70
# the placer keeps the execute loop and the window compact and leaves room for repair buffers.
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW)/detail_place_post.tcl
export SCAN_CHAINS = 4

# CLOCK TREE
# BUFx12 trunks on M4 and up. The skew bound keeps the tree from spending skew on data paths,
# because the port registers must stay within 10 ps of each other.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 10 \
                  -root_buf BUFx12_ASAP7_75t_L -tree_buf BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/macro_clocks_off.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
# Hold is repaired to 3 ps, the flow's measured optimism against sign-off (runs/release-1.3-measure.rst:
# at most 2.04 ps over the sign-off's 100 worst hold endpoints at FF on release 1.2). At 15 ps,
# the margin of release 1.2, the input paths kept 5 to 7 hold buffers a bit and 29 ps of hold at
# FF, and those buffers were most of the partition's loss of setup slack.
export HOLD_SLACK_MARGIN = 3

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# GLOBAL ROUTE
# Clock nets keep to M4 and above, whose resistance per micron is close to that of M5, on which
# the clock wire estimates are based.
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/global_route_post.tcl

# REPAIR AFTER ROUTING
# Setup is repaired below REPAIR_SETUP_MARGIN on the extracted layout. An endpoint whose hold falls
# below REPAIR_HOLD_MARGIN at some corner gets delay cells up to REPAIR_HOLD_TARGET, both the flow's
# measured optimism against sign-off (3 ps, as HOLD_SLACK_MARGIN above). REPAIR_HOLD_KNOWN_FAULTS
# names endpoints that need more than three cells and are left as they stand until their clock
# or constraint is mended.
export REPAIR_SETUP_MARGIN = 0
export REPAIR_HOLD_MARGIN = 3
export REPAIR_HOLD_TARGET = 3
export REPAIR_HOLD_KNOWN_FAULTS =
