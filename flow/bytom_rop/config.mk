TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = bytom_rop
export DESIGN_NICKNAME = bytom_rop
export SDC_FILE = $(PROJECT_ROOT)/constraints/bytom_rop/func.sdc
export FLOW_SDC = $(SDC_FILE)

# LIBRARIES AND CORNERS
# The partitions come as the views of their own layout. The SRAMs stay inside them, so the top
# reads no SRAM view.
export BANK_VIEWS ?= $(PROJECT_ROOT)/build/rop_bank/views
export ASAP7_USE_VT = LVT SLVT
export SKIP_VT_SWAP = 1
export CORNER = WC
export ADDITIONAL_LEFS = $(BANK_VIEWS)/rop_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/rop_bank_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/rop_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/rop_bank_fast.lib
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/step_setup.tcl

# The platform assigns this list with '=', so only an override reaches the steps. DFFHQx4 has no
# scan twin. Scan flops stay free, so that repair can size them after the swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_post.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_post.tcl
export END_REGION = 20
export PARTITION_CHANNEL = 10
export SPINE_HEIGHT = 42
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# The macro placer's halo becomes a soft blockage around each partition even when it places
# nothing, and the platform's 10 um would empty half the spine.
export MACRO_PLACE_HALO = 1.08 1.08
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = 4
# Spare cell groups stand on a square grid of this pitch, placed after the power grid.
export SPARE_PITCH = 17

# PLACEMENT
# The rows are about a quarter full. A low target density spreads the writeback and load logic
# along the east end region instead of packing it at the spine's east end, where 0.50 overflowed
# the global route.
export PLACE_DENSITY = 0.35
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/register_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/detail_place_post.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# cts_pre.tcl builds the trunk and its four taps and lists the taps' nets for the tree builder,
# which builds one tree under each tap. In each, a partition's clock pin is balanced by the
# insertion delay in its Liberty, less the latency that cts_pre.tcl asks of the pin. The skew
# bound keeps the builder from spending skew on data paths, because the mouth registers must stay
# close to the partitions' boundary registers. CTS_TOOL_ARGS holds the tree builder's own options
# for building that latency, which tools/ supplies.
export CTS_ARGS = -repair_clock_nets -max_skew 10 $(CTS_TOOL_ARGS) \
                  -root_buf BUFx12_ASAP7_75t_L -tree_buf BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# Hold is repaired to 3 ps, the flow's measured optimism against sign-off (runs/release-1.3-measure.rst:
# at most 2.87 ps over the sign-off's 100 worst hold endpoints at FF on release 1.2).
export HOLD_SLACK_MARGIN = 3

# GLOBAL ROUTE
# Clock nets keep to M4 and above, as in the partition, whose resistance per micron is close to
# that of M5, on which the clock wire estimates are based. On M2 and M3 the mouth's leaf wires ran
# 10 to 20 ps slower than estimated against the partitions' pins, and more so at SS than at FF.
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_post.tcl

# REPAIR AFTER ROUTING
# Setup is repaired below REPAIR_SETUP_MARGIN on the extracted layout. An endpoint whose hold falls
# below REPAIR_HOLD_MARGIN at some corner gets delay cells up to REPAIR_HOLD_TARGET. Both are the
# flow's measured optimism against sign-off (up to 2.87 ps on release 1.3), and 2 ps more that the
# load_data inputs lost between this step and the final extraction on release 1.4's first layout,
# where they stood at +2.1 ps in the flow and -0.6 ps in sign-off. REPAIR_HOLD_KNOWN_FAULTS names
# endpoints that need more than three cells and are left as they stand until their clock or
# constraint is mended.
export REPAIR_SETUP_MARGIN = 10
export REPAIR_HOLD_MARGIN = 5
export REPAIR_HOLD_TARGET = 5
export REPAIR_HOLD_KNOWN_FAULTS =
# A register that captures from a partition output is held at each corner within flat timing's
# tolerance of the partition's own slack at that port, less a margin for the views' model.
export FLAT_TOLERANCE_PS = 25
export CROSSING_HOLD_MARGIN_PS = 5

# FINISH
# The partition comes as its own GDS. The SRAMs inside it have no layout.
export BANK_GDS ?= $(PROJECT_ROOT)/build/rop_bank/results/asap7/rop_bank/base/6_final.gds
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report_pre.tcl
