# TILE-BANK PARTITION
# Package first.
rop_bank_RTL = rtl/common/rop_pkg.sv \
               rtl/common/rop_sram_128x64.sv \
               rtl/common/rop_sram_64x64.sv \
               rtl/common/rop_clock_gate.sv \
               rtl/bank/rop_int_alu.sv \
               rtl/bank/rop_over_channel.sv \
               rtl/bank/rop_blend_alu.sv \
               rtl/bank/rop_combine_alu.sv \
               rtl/bank/rop_bank_input.sv \
               rtl/bank/rop_merge_window.sv \
               rtl/bank/rop_op_log.sv \
               rtl/bank/rop_rmw.sv \
               rtl/bank/rop_return_queue.sv \
               rtl/bank/rop_bank_drain.sv \
               rtl/bank/rop_bank.sv
rop_bank_SDC = constraints/rop_bank/rop_bank.sdc constraints/rop_bank/budgets.sdc
rop_bank_FLOORPLAN_TCL = flow/rop_bank/floorplan.tcl \
                         flow/rop_bank/pins.tcl \
                         flow/rop_bank/macros.tcl \
                         flow/rop_bank/pdn.tcl \
                         flow/rop_bank/floorplan_checks.tcl \
                         flow/common/stack_pads.tcl \
                         flow/common/spare_cells.tcl \
                         flow/common/scan_swap.tcl \
                         flow/common/checks.tcl \
                         flow/common/step_setup.tcl \
                         tools/pnr_setup.tcl
rop_bank_PLACE_TCL = flow/rop_bank/global_place_post.tcl \
                     flow/rop_bank/detail_place_post.tcl \
                     flow/common/scan_stitch.tcl \
                     flow/common/checks.tcl
rop_bank_CTS_TCL = flow/common/macro_clocks_off.tcl \
                   flow/common/post_cts.tcl \
                   flow/common/scan_reorder.tcl \
                   flow/common/stage_summary.tcl \
                   flow/common/summary.tcl
rop_bank_GRT_TCL = flow/rop_bank/global_route_pre.tcl \
                   flow/rop_bank/global_route_post.tcl \
                   flow/common/summary.tcl
rop_bank_DRT_TCL =
rop_bank_REPAIR_TCL = flow/rop_bank/post_route_repair.tcl \
                   flow/common/hold_repair.tcl \
                   flow/common/summary.tcl
rop_bank_MODES = func shift
rop_bank_MODE_SDC_func = constraints/rop_bank/func.sdc constraints/rop_bank/rop_bank.sdc constraints/rop_bank/budgets.sdc
rop_bank_MODE_SDC_shift = constraints/rop_bank/shift.sdc

include tools/flow.mk

$(eval $(call flow_design,rop_bank,bank))

.PHONY: early-bank
early-bank: build/rop_bank/placed.def
	signoff run signoff/rop_bank.toml --early $< --out build/flow-bank/early

build/rop_bank/placed.def: build/rop_bank/results/asap7/rop_bank/base/3_place.odb

# REPAIR HOLD CHECKS
# The partition's post-route repair on its routed layout, with each constraint case of tests/cases/hold_repair
# read after the flow's, must stop with the message that the case names: FLW-0972 for an endpoint
# that more than three delay cells would need, FLW-0974 for scan_en held. Each runs in a layout
# variant of its own, so that the build's own repaired layout stays.
HOLD_CASES = rop_bank_min_delay:0972 rop_bank_scan_held:0974

.PHONY: repair-hold-cases-bank
repair-hold-cases-bank: build/rop_bank/results/asap7/rop_bank/base/5_3_fillcell.odb
	@for entry in $(HOLD_CASES); do \
	  case=$${entry%%:*}; message=FLW-$${entry##*:}; \
	  variant=build/rop_bank/results/asap7/rop_bank/$$case; \
	  rm -rf $$variant && mkdir -p $$variant; \
	  cp build/rop_bank/results/asap7/rop_bank/base/5_3_fillcell.odb build/rop_bank/results/asap7/rop_bank/base/5_1_grt.sdc $$variant/; \
	  if $(rop_bank_FLOW) FLOW_VARIANT=$$case FLOW_SDC="$(abspath $(rop_bank_SDC) tests/cases/hold_repair/$$case.sdc)" \
	    run RUN_SCRIPT=$(abspath flow/rop_bank/post_route_repair.tcl) RUN_LOG_NAME_STEM=5_4_repair > /dev/null 2>&1; then \
	    echo "$$case: the repair passed"; exit 1; \
	  fi; \
	  grep "$$message" build/rop_bank/logs/asap7/rop_bank/$$case/5_4_repair.log \
	    || { echo "$$case: the repair failed without $$message"; exit 1; }; \
	done

# SIGNOFF_ARGS = --record renews the figures in runs/signoff.csv, after a change that moves them.
SIGNOFF_ARGS ?=

.PHONY: signoff-bank
signoff-bank: build/rop_bank/results/asap7/rop_bank/base/6_final.gds
	signoff run signoff/rop_bank.toml $(SIGNOFF_ARGS)

# TOP LEVEL
-include flow/bytom_rop/top.mk

# ECO 1 ON A PATCHED COPY
include eco/eco1.mk

# REFERENCE AND PROTOCOL MODELS
include model/model.mk

# OWN SIMULATIONS
include tools/sim.mk
include tools/checks.mk
include tools/scan.mk
include tools/flat.mk
include tools/handoff.mk
include tools/power.mk
include tools/gating.mk
include tools/bank_return.mk
include tools/compare.mk
include tools/measure.mk

# FLOORPLAN CHECK OF THE PARTITION
.PHONY: check-floorplan-bank
check-floorplan-bank: build/rop_bank/placed.def
	python3 scripts/check_floorplan.py --level partition --def $< --config flow/rop_bank/config.mk \
	  $(foreach lef,$(LEFS),--lef $(lef))

# SPARE CELL TABLES
# Each level's spare cells with their cell and place, from its final layout. The groups are fixed
# at the floorplan, so a placed DEF gives the same table: name it in SPARE_DEF_BANK or SPARE_DEF_TOP,
# and the layout in SPARE_SOURCE, as in SPARE_SOURCE="layout of commit 5765798".
SPARE_DEF_BANK ?= build/rop_bank/results/asap7/rop_bank/base/6_final.def
SPARE_DEF_TOP ?= build/bytom_rop/results/asap7/bytom_rop/base/6_final.def
SPARE_SOURCE ?= the build folder

.PHONY: spare-tables
spare-tables:
	python3 scripts/spare_table.py --def $(SPARE_DEF_BANK) --source "$(SPARE_SOURCE)" \
	  $(foreach lef,$(LEFS),--lef $(lef)) --out doc/spare_cells_rop_bank.tsv
	python3 scripts/spare_table.py --def $(SPARE_DEF_TOP) --source "$(SPARE_SOURCE)" \
	  $(foreach lef,$(LEFS) $(BANK_VIEWS)/rop_bank.lef,--lef $(lef)) --out doc/spare_cells_bytom_rop.tsv

# PIN PLAN
# Written from both final layouts, which are not prerequisites, so that the plan never starts a layout
# run. Name the layouts, as in TOP_LAYOUT="layout F7 of commit 5765798" BANK_LAYOUT="layout 3 of commit 5ce6ad5".
.PHONY: pin-plan
pin-plan:
	python3 scripts/pin_plan.py --top-def build/bytom_rop/results/asap7/bytom_rop/base/6_final.def \
	  --top-source "$(TOP_LAYOUT)" --partition-def build/rop_bank/results/asap7/rop_bank/base/6_final.def \
	  --partition-source "$(BANK_LAYOUT)" --out doc/pin_plan.rst

# VT MIX
# The SLVT share of the logic cells at each level and over the chip, eight partitions and the top.
VT_TOP_DEF ?= build/bytom_rop/results/asap7/bytom_rop/base/6_final.def

.PHONY: vt-mix vt-mix-final
vt-mix: build/rop_bank/results/asap7/rop_bank/base/6_final.gds build/bytom_rop/results/asap7/bytom_rop/base/6_final.gds
	$(MAKE) --no-print-directory vt-mix-final

vt-mix-final:
	python3 scripts/check_vt_mix.py --level rop_bank=build/rop_bank/results/asap7/rop_bank/base/6_final.def*8 \
	  --level bytom_rop=$(VT_TOP_DEF)

# FLAT TIMING EXCERPT
# Read from the reports of the last make flat-timing, which it never reruns. Fails on a missing or
# unreadable report.
FLAT_EXCERPT ?= $(FLAT_DIR)/excerpt.rst

.PHONY: flat-excerpt
flat-excerpt:
	python3 scripts/flat_excerpt.py --dir $(FLAT_DIR) --runs "$(FLAT_RUNS)" --tolerance $(FLAT_TOLERANCE) \
	  --output $(FLAT_EXCERPT)

# TRUNK CAPACITANCE
# Each clock trunk net's whole capacitance per micron in the top's sign-off extraction at SS, held
# to release 1.2's. Reads the files as they stand and never starts a layout or a sign-off run.
TRUNK_SPEF ?= build/signoff/bytom_rop/parasitics/SS.spef
TRUNK_DEF ?= build/bytom_rop/results/asap7/bytom_rop/base/6_final.def
TRUNK_REPORT ?= build/own-checks/trunk_capacitance.txt

.PHONY: trunk-capacitance
trunk-capacitance:
	@mkdir -p $(dir $(TRUNK_REPORT))
	python3 scripts/trunk_capacitance.py --spef $(TRUNK_SPEF) --def $(TRUNK_DEF) \
	  --reference runs/trunk-capacitance-release-1.2.txt --output $(TRUNK_REPORT)

# CLOCK GATES
# No gate enable may reach a port in the same cycle, and after the floorplan every test enable
# comes from scan_en through buffers. gates-synth reads the synthesized netlists as they stand
# and never starts a synthesis.
BANK_FINAL_NETLIST = build/rop_bank/results/asap7/rop_bank/base/6_final.v
TOP_FINAL_NETLIST ?= build/bytom_rop/results/asap7/bytom_rop/base/6_final.v

.PHONY: gates-synth gates gates-final
gates-synth:
	python3 scripts/check_gates.py --netlist build/rop_bank/synth/rop_bank.v --top rop_bank
	python3 scripts/check_gates.py --netlist build/bytom_rop/synth/bytom_rop.v --top bytom_rop

gates: build/rop_bank/results/asap7/rop_bank/base/6_final.gds build/bytom_rop/results/asap7/bytom_rop/base/6_final.gds
	$(MAKE) --no-print-directory gates-final

gates-final:
	python3 scripts/check_gates.py --netlist $(BANK_FINAL_NETLIST) --top rop_bank --joined
	python3 scripts/check_gates.py --netlist $(TOP_FINAL_NETLIST) --top bytom_rop --joined

# REGISTER GROUPS
# The specification's register-group tables, with the clock duty of every group on the sustained
# workload (the sign-off runs' activity) and on the idle bench (make idle-power), and the share
# of each level's flops behind a gate, which must reach GATED_MIN_PERCENT. Run after both.
GATED_MIN_PERCENT ?= 85

.PHONY: gating-tables
GATING_TABLES ?= doc
GATING_TOP_SYNTH ?= build/bytom_rop/synth
GATING_TOP_WORKLOAD ?= build/signoff/bytom_rop/activity/activity.tcl

gating-tables:
	python3 scripts/gating_report.py --netlist build/rop_bank/synth/rop_bank.v \
	  --registers build/rop_bank/synth/registers.tsv --workload build/signoff/rop_bank/activity/activity.tcl \
	  --idle $(POWER_DIR)/activity/u_bank0.tcl --idle-netlist $(BANK_FINAL_NETLIST) \
	  --table doc/register_groups.tsv --level rop_bank --rst $(GATING_TABLES)/register_groups_rop_bank.rst \
	  --json $(POWER_DIR)/gating_rop_bank.json --min-gated $(GATED_MIN_PERCENT)
	python3 scripts/gating_report.py --netlist $(GATING_TOP_SYNTH)/bytom_rop.v \
	  --registers $(GATING_TOP_SYNTH)/registers.tsv --workload $(GATING_TOP_WORKLOAD) \
	  --idle $(POWER_DIR)/activity/bytom_rop.tcl --idle-netlist $(TOP_FINAL_NETLIST) \
	  --table doc/register_groups.tsv --level bytom_rop --rst $(GATING_TABLES)/register_groups_bytom_rop.rst \
	  --json $(POWER_DIR)/gating_bytom_rop.json --min-gated $(GATED_MIN_PERCENT)

# WHOLE-DIE DESIGN RULES
# The flow's deck's rules of M1 to M9 and V1 to V9, and the spacing rules at short edges that the
# deck does not measure (scripts/short_edge_gaps.drc), over the whole of each final GDS, where the
# sign-off command reads sample windows of a large die. DRC_JOBS runs go side by side.
DRC_JOBS ?= 6
DRC_DIR ?= build/own-checks/drc

.PHONY: drc-bank drc-top drc-bank-final drc-top-final
drc-bank: build/rop_bank/results/asap7/rop_bank/base/6_final.gds
	$(MAKE) --no-print-directory drc-bank-final

drc-top: build/bytom_rop/results/asap7/bytom_rop/base/6_final.gds
	$(MAKE) --no-print-directory drc-top-final

drc-bank-final:
	python3 scripts/drc_full.py --gds build/rop_bank/results/asap7/rop_bank/base/6_final.gds \
	  --out $(DRC_DIR)/rop_bank --jobs $(DRC_JOBS)

drc-top-final:
	python3 scripts/drc_full.py --gds build/bytom_rop/results/asap7/bytom_rop/base/6_final.gds \
	  --out $(DRC_DIR)/bytom_rop --jobs $(DRC_JOBS)

# PICTURES OF THE GRID'S DETAILS
# Windows of the final GDS files for the run records (scripts/gds_picture.py): at the top, the
# north end of a narrow M7 strap of the texture band over its last V7 cuts and its M8 strap, and in
# the partition, an M3 pad of a rail via stack with its V2 cuts on the M2 rail and the M3 wires by it.
# Another layout's files and a suffix for the pictures' names can be given, as in
# DRC_PICTURE_SUFFIX=-b7e9b70 DRC_PICTURE_TOP=... DRC_PICTURE_BANK=...
DRC_PICTURE_TOP ?= build/bytom_rop/results/asap7/bytom_rop/base/6_final.gds
DRC_PICTURE_BANK ?= build/rop_bank/results/asap7/rop_bank/base/6_final.gds
DRC_PICTURE_SUFFIX ?=

.PHONY: drc-pictures
drc-pictures:
	klayout -zz -r scripts/gds_picture.py -rd gds=$(DRC_PICTURE_TOP) \
	  -rd out=runs/pictures/top-strap-end$(DRC_PICTURE_SUFFIX).png -rd box=163.0,253.6,163.9,254.4 \
	  -rd layers=80,70,75 -rd size=600
	klayout -zz -r scripts/gds_picture.py -rd gds=$(DRC_PICTURE_BANK) \
	  -rd out=runs/pictures/bank-stack-pad$(DRC_PICTURE_SUFFIX).png -rd box=55.1,101.3,55.75,101.75 \
	  -rd layers=20,30,25 -rd size=600

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash scripts/ci.sh

# WHOLE SIGN-OFF
# Both levels to GDS and the partition's run first, since the top's run reads the partition's.
# The own checks need only the two layouts, so they run beside the top's run, and each of them
# runs even when another fails. The power targets follow the top's run. ECO 1 is then made on the
# base's final top and signed off with its own checks, after the base's run, since two runs of
# the sign-off command at once would not fit in memory. The whole-die design rule checks come
# last, since beside a sign-off run they would not fit either: the top's with 3 runs side by side,
# and beside it the partition's and then ECO 1's, with 3 runs each. V1's enclosure statements run
# flat in tiles with 4 threads each, and one held 12 GB on the top; in the deck's
# hierarchical mode a V1 rule's run on the top holds up to 8 GB, and the top's and ECO 1's side
# by side, 4 runs each, left the machine 2 GB of its 47.

.PHONY: signoff signoff-top
signoff-top: final-top
	signoff run signoff/bytom_rop.toml --out build/signoff/bytom_rop $(SIGNOFF_ARGS)

signoff:
	$(MAKE) signoff-bank final-top scan-bank
	@status=0; \
	$(MAKE) -k -j 6 signoff-top scan-top flat-timing top-skew vt-mix reset-sim gates power-targets trunk-targets \
	  || status=1; \
	$(MAKE) eco1-top synth-eco1 || exit 1; \
	$(MAKE) -k -j 6 signoff-eco1 eco1-scan eco1-flat eco1-skew eco1-vt eco1-reset eco1-gates eco1-power || status=1; \
	$(MAKE) -k -j 2 drc-top-final drc-bank-eco1 DRC_JOBS=3 || status=1; \
	exit $$status

# The partition's whole-die check and then ECO 1's, beside the top's.
.PHONY: drc-bank-eco1
drc-bank-eco1:
	@status=0; $(MAKE) drc-bank-final || status=1; $(MAKE) eco1-drc || status=1; exit $$status

# The trunk check reads the top's sign-off extraction.
.PHONY: trunk-targets
trunk-targets: signoff-top
	$(MAKE) trunk-capacitance

# The idle bench reads the top's sign-off parasitics, and the group tables the bench's activity,
# so they run in turn, and the tables run even when the idle target is missed.
.PHONY: power-targets
power-targets: signoff-top
	@status=0; $(MAKE) idle-power || status=1; $(MAKE) gating-tables || status=1; exit $$status
