# TOP LEVEL
BANK_VIEWS ?= build/rop_bank/views
BANK_GDS ?= build/rop_bank/results/asap7/rop_bank/base/6_final.gds
bytom_rop_RTL = rtl/common/rop_pkg.sv \
                rtl/common/rop_reset_sync.sv \
                rtl/common/rop_clock_gate.sv \
                $(sort $(wildcard rtl/top/*.sv))
bytom_rop_SDC = constraints/bytom_rop/func.sdc
bytom_rop_FLOORPLAN_TCL = flow/bytom_rop/outline.tcl \
                          flow/bytom_rop/floorplan.tcl \
                          flow/bytom_rop/pins.tcl \
                          flow/bytom_rop/texture_band.tcl \
                          flow/bytom_rop/walk.tcl \
                          flow/bytom_rop/floorplan_post.tcl \
                          flow/bytom_rop/pdn.tcl \
                          flow/bytom_rop/pdn_post.tcl \
                          flow/bytom_rop/strap_ends.tcl \
                          flow/bytom_rop/bump_sources.tcl \
                          flow/common/stack_pads.tcl \
                          flow/common/spare_cells.tcl \
                          flow/common/scan_swap.tcl \
                          flow/common/checks.tcl \
                          flow/common/step_setup.tcl \
                          tools/pnr_setup.tcl
bytom_rop_PLACE_TCL = flow/bytom_rop/register_place.tcl \
                      flow/bytom_rop/mouth_regions.tcl \
                      flow/bytom_rop/scan_balance.tcl \
                      flow/bytom_rop/texture_band.tcl \
                      flow/bytom_rop/walk.tcl \
                      flow/bytom_rop/register_release.tcl \
                      flow/bytom_rop/port_reach.tcl \
                      flow/bytom_rop/texture_buffers.tcl \
                      flow/bytom_rop/global_place_post.tcl \
                      flow/bytom_rop/detail_place_post.tcl \
                      flow/common/scan_stitch.tcl \
                      flow/common/checks.tcl
bytom_rop_CTS_TCL = flow/bytom_rop/cts_pre.tcl flow/bytom_rop/clock_trunk.tcl flow/bytom_rop/post_cts.tcl \
                    flow/bytom_rop/partition_pins.tcl \
                    flow/bytom_rop/clock_taps.tcl flow/common/scan_reorder.tcl
bytom_rop_GRT_TCL = flow/bytom_rop/global_route_pre.tcl \
                    flow/bytom_rop/global_route_post.tcl \
                    flow/bytom_rop/clock_taps.tcl \
                    flow/bytom_rop/partition_pins.tcl \
                    flow/common/summary.tcl
bytom_rop_DRT_TCL =
bytom_rop_REPAIR_TCL = flow/bytom_rop/post_route_repair.tcl \
                    flow/bytom_rop/clock_taps.tcl \
                    flow/bytom_rop/partition_pins.tcl \
                    flow/common/hold_repair.tcl \
                    flow/common/summary.tcl
bytom_rop_FINAL_TCL = flow/bytom_rop/final_report_pre.tcl \
                      flow/bytom_rop/final_summary.tcl \
                      flow/common/summary.tcl \
                      flow/bytom_rop/picture.tcl
bytom_rop_MODES = func shift
bytom_rop_MODE_SDC_func = constraints/bytom_rop/func.sdc
bytom_rop_MODE_SDC_shift = constraints/bytom_rop/shift.sdc
TOP_MIN_LAYER = $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/bytom_rop/config.mk)
TOP_MAX_LAYER = $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/bytom_rop/config.mk)

include tools/top.mk

.PHONY: check-floorplan-top bump-sources-top

# FLOORPLAN TARGETS
check-floorplan-top: build/bytom_rop/placed.def
	python3 scripts/check_floorplan.py --level top --def $< --config flow/bytom_rop/config.mk \
	  $(foreach lef,$(LEFS) $(BANK_VIEWS)/rop_bank.lef,--lef $(lef))

build/bytom_rop/placed.def: build/bytom_rop/results/asap7/bytom_rop/base/3_place.odb

# POWER SOURCES
# The bumps' feed points for the sign-off power check, generated from the power grid.
flow/bytom_rop/bump_sources.toml: build/bytom_rop/results/asap7/bytom_rop/base/2_floorplan.odb
	cp build/bytom_rop/results/asap7/bytom_rop/base/bump_sources.toml $@

bump-sources-top: flow/bytom_rop/bump_sources.toml

include flow/bytom_rop/eco1.mk
