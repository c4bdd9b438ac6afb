# Top level: synthesis against the partition's views, floorplan to placement, pictures

TOP_DIR = $(BUILD)/top
TOP_MACROS := fakeram7_256x32
TOP_SDC := flow/sdc/vsc_top.sdc
TOP_NETLIST = $(TOP_DIR)/synth/vsc_top.v
TOP_THREADS := 4

# The partition's abstract and its slow timing view, from the partition's own flow
SLICE_LEF ?= $(SLICE_DIR)/views/vsc_slice.lef
SLICE_LIB ?= $(SLICE_DIR)/views/vsc_slice_SS.lib
SLICE_LIB_FAST ?= $(SLICE_DIR)/views/vsc_slice_FF.lib
SLICE_GDS ?= $(SLICE_DIR)/final/vsc_slice.gds
TOP_NEEDS ?= views-slice

# The top's layout reads a copy of the partition's abstract whose obstructions end at its
# outline, since the abstract's own stand 23 nm past it, over the clock pin on the north edge.
# The metal that the partition's GDS holds past its outline is added back in its exact shape.
TOP_SLICE_LEF = $(TOP_DIR)/views/vsc_slice.lef
SLICE_PAST_OUTLINE = $(TOP_DIR)/views/vsc_slice_past_outline.json

# The top's own RTL, the partition as a black box, and the clock gate that both levels use
TOP_RTL := $(shell python3 -c "import json; top = json.load(open('design.json'))['files']; \
  part = set(json.load(open('designs/vsc_slice.json'))['files']); \
  print(' '.join(f for f in top if f not in part or f.endswith(('/vsc_clkgate.sv', '/vsc_slice.sv'))))")

.PHONY: abstract-top ir-top synth-top place-top check-top pictures-top cts-top route-top final-top check-final-top gds-top \
  clock-top early-top flow-ci-top

abstract-top: $(TOP_NEEDS) gds-slice
	@mkdir -p $(TOP_DIR)/views
	$(REDO) --stamp $(TOP_DIR)/past_outline.stamp --inputs flow/top/past_outline.py $(SLICE_GDS) $(SLICE_LEF) \
	  --outputs $(SLICE_PAST_OUTLINE) -- $(GDS_RUN) flow/top/past_outline.py -rd gds=$(abspath $(SLICE_GDS)) \
	    -rd lef=$(abspath $(SLICE_LEF)) -rd lyt=$(KIT_DIR)/asap7/KLayout/asap7.lyt -rd out_file=$(abspath $(SLICE_PAST_OUTLINE))
	$(REDO) --stamp $(TOP_DIR)/abstract.stamp --inputs flow/top/clip_abstract.py $(SLICE_LEF) $(SLICE_PAST_OUTLINE) \
	  --outputs $(TOP_SLICE_LEF) -- python3 flow/top/clip_abstract.py $(SLICE_LEF) --macro vsc_slice \
	    --past-outline $(SLICE_PAST_OUTLINE) -o $(TOP_SLICE_LEF)

# $(1) is the RTL, $(2) the folder of the level's build
define top_synthesis
	@mkdir -p $(2)/synth
	$(REDO) --stamp $(2)/synth.stamp --log $(2)/logs/synth.log \
	  --inputs $(1) $(TOP_SDC) tools/synth.tcl $(BUILD)/kit/manifest.json $(SLICE_LIB) $(TOP_SLICE_LEF) \
	  --outputs $(2)/synth/vsc_top.v --settings SYNTH_THREADS=$(TOP_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) -- \
	  env KIT_DIR=$(KIT_DIR) SYNTH_TOP=vsc_top SYNTH_FILES="$(1)" SYNTH_BLACKBOXES=vsc_slice \
	    SYNTH_MACROS="$(TOP_MACROS)" SYNTH_BLOCK_LIBS=$(abspath $(SLICE_LIB)) SYNTH_BLOCK_LEFS=$(abspath $(TOP_SLICE_LEF)) \
	    SYNTH_SDC=$(TOP_SDC) SYNTH_NETLIST=$(2)/synth/vsc_top.v SYNTH_OUT_DIR=$(2)/synth \
	    SYNTH_THREADS=$(TOP_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_RUN)
	python3 flow/common/cell_mix.py $(2)/synth/vsc_top.v --json $(2)/synth/cells.json --max-slvt-pct 32
endef

synth-top: kit abstract-top
	$(call top_synthesis,$(TOP_RTL),$(TOP_DIR))

# Layout stages, each reading the database of the one before
TOP_SCRIPTS := flow/top/settings.tcl flow/top/open.tcl flow/common/libraries.tcl flow/common/save.tcl \
  flow/scan/scan_swap.tcl flow/scan/scan_stitch.tcl
TOP_ENV = FLOW_DIR=$(CURDIR)/flow KIT_DIR=$(KIT_DIR) DESIGN=vsc_top MACROS="$(TOP_MACROS)" \
  SDC_FILE=$(abspath $(TOP_SDC)) NETLIST=$(abspath $(TOP_NETLIST)) REPORT_DIR=$(abspath $(TOP_DIR)/reports) \
  SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) SLICE_LIB=$(abspath $(SLICE_LIB)) SLICE_LIB_FAST=$(abspath $(SLICE_LIB_FAST)) \
  FINAL_DIR=$(abspath $(TOP_DIR)/final)

# $(1) is the stage, $(2) what it reads
define top_stage
	$(REDO) --stamp $(TOP_DIR)/$(1).stamp --log $(TOP_DIR)/logs/$(1).log \
	  --inputs flow/top/$(1).tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_SLICE_LEF) $(SLICE_LIB) $(2) \
	  --outputs $(TOP_DIR)/$(1).odb $(TOP_DIR)/$(1).def --settings PNR_THREADS=$(PNR_THREADS) -- \
	  env $(TOP_ENV) STAGE_IN=$(abspath $(2)) STAGE_OUT=$(abspath $(TOP_DIR)/$(1)) $(PNR_RUN) flow/top/$(1).tcl
endef

place-top: private PNR_THREADS := $(TOP_THREADS)
place-top: synth-top
	@mkdir -p $(TOP_DIR)/reports
	$(call top_stage,1_floorplan,$(TOP_NETLIST))
	$(call top_stage,2_grid,$(TOP_DIR)/1_floorplan.odb)
	$(call top_stage,3_pins,$(TOP_DIR)/2_grid.odb)
	$(call top_stage,4_scan_swap,$(TOP_DIR)/3_pins.odb)
	$(call top_stage,5_global_place,$(TOP_DIR)/4_scan_swap.odb)
	$(call top_stage,6_scan_stitch,$(TOP_DIR)/5_global_place.odb)
	$(call top_stage,7_place,$(TOP_DIR)/6_scan_stitch.odb)
	@cat $(TOP_DIR)/reports/floorplan.txt $(TOP_DIR)/reports/place_wns.txt $(TOP_DIR)/reports/place_tns.txt
	python3 flow/common/cell_mix.py $(TOP_DIR)/7_place.def --json $(TOP_DIR)/reports/place_cells.json --max-slvt-pct 32

# Clock tree and routing, timed at the slow and the fast corner
TOP_LATE_SCRIPTS := $(TOP_SCRIPTS) flow/top/open_corners.tcl flow/top/clock_groups.tcl

# $(1) is the stage, $(2) what it reads
define top_late_stage
	$(REDO) --stamp $(TOP_DIR)/$(1).stamp --log $(TOP_DIR)/logs/$(1).log \
	  --inputs flow/top/$(1).tcl $(TOP_LATE_SCRIPTS) $(TOP_SDC) $(TOP_SLICE_LEF) $(SLICE_LIB) $(SLICE_LIB_FAST) $(2) \
	  --outputs $(TOP_DIR)/$(1).odb $(TOP_DIR)/$(1).def --settings PNR_THREADS=$(PNR_THREADS) -- \
	  env $(TOP_ENV) STAGE_IN=$(abspath $(2)) STAGE_OUT=$(abspath $(TOP_DIR)/$(1)) $(PNR_RUN) flow/top/$(1).tcl
endef

cts-top: private PNR_THREADS := $(TOP_THREADS)
cts-top: place-top
	$(call top_late_stage,8_cts,$(TOP_DIR)/7_place.odb)
	@cat $(TOP_DIR)/reports/clock_balance.txt $(TOP_DIR)/reports/cts_wns.txt $(TOP_DIR)/reports/cts_tns.txt \
	  $(TOP_DIR)/reports/cts_hold.txt

route-top: private PNR_THREADS := $(TOP_THREADS)
route-top: cts-top
	$(call top_late_stage,9_global_route,$(TOP_DIR)/8_cts.odb)
	$(call top_late_stage,10_detailed_route,$(TOP_DIR)/9_global_route.odb)

# Final database, DEF and netlist for sign-off, with their reports
final-top: private PNR_THREADS := $(TOP_THREADS)
final-top: route-top
	$(REDO) --stamp $(TOP_DIR)/final.stamp --log $(TOP_DIR)/logs/11_final.log \
	  --inputs flow/top/11_final.tcl $(TOP_LATE_SCRIPTS) $(TOP_SDC) $(TOP_SLICE_LEF) $(SLICE_LIB) $(SLICE_LIB_FAST) \
	    $(TOP_DIR)/10_detailed_route.odb \
	  --outputs $(TOP_DIR)/final/vsc_top.odb $(TOP_DIR)/final/vsc_top.def $(TOP_DIR)/final/vsc_top.v \
	  --settings PNR_THREADS=$(PNR_THREADS) -- \
	  env $(TOP_ENV) STAGE_IN=$(abspath $(TOP_DIR)/10_detailed_route.odb) $(PNR_RUN) flow/top/11_final.tcl
	@cat $(TOP_DIR)/reports/final_summary.txt

# Clock arrival at the partitions' clock pins and the port registers, on the final
# database with extracted wires at the slow corner. Like the project checks, it reads the
# final database as it stands and leaves the layout stages alone.
# $(1) is the folder of the final database, $(2) the folder of the level's build, $(3) the
# layout tool's environment
define top_clock
	$(REDO) --stamp $(2)/clock_final.stamp --log $(2)/logs/clock_final.log \
	  --inputs flow/top/clock_report.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(SLICE_LIB) $(1)/vsc_top.odb \
	  --outputs $(2)/reports/clock_final.txt -- \
	  env $(3) STAGE_IN=$(abspath $(1)/vsc_top.odb) \
	    CLOCK_REPORT=$(abspath $(2)/reports/clock_final.txt) $(PNR_RUN) flow/top/clock_report.tcl
	@cat $(2)/reports/clock_final.txt
endef

clock-top: private PNR_THREADS := $(TOP_THREADS)
clock-top:
	$(call top_clock,$(TOP_DIR)/final,$(TOP_DIR),$(TOP_ENV))

# Static IR drop of the top grid, fed at the bumps, with each partition drawing the power that
# its sign-off measured on the workload at the typical corner
SLICE_LIB_TYPICAL ?= $(SLICE_DIR)/views/vsc_slice_TT.lib
SLICE_POWER_MW ?= 145
ir-top: private PNR_THREADS := $(TOP_THREADS)
ir-top: final-top
	$(REDO) --stamp $(TOP_DIR)/ir.stamp --log $(TOP_DIR)/logs/ir_estimate.log \
	  --inputs flow/top/ir_estimate.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(SLICE_LIB_TYPICAL) $(TOP_DIR)/final/vsc_top.odb \
	    $(TOP_DIR)/reports/bumps.toml \
	  --outputs $(TOP_DIR)/reports/ir_estimate.txt --settings SLICE_POWER_MW=$(SLICE_POWER_MW) -- \
	  env $(TOP_ENV) SLICE_LIB_TYPICAL=$(abspath $(SLICE_LIB_TYPICAL)) SLICE_POWER_MW=$(SLICE_POWER_MW) \
	    BUMPS_FILE=$(abspath $(TOP_DIR)/reports/bumps.toml) STAGE_IN=$(abspath $(TOP_DIR)/final/vsc_top.odb) \
	    $(PNR_RUN) flow/top/ir_estimate.tcl
	@cat $(TOP_DIR)/reports/ir_estimate.txt

# GDS with the cells' layouts and the partition's, once the partition has one. Until then the
# partition stands as its abstract, and the merge says so.
TOP_GDS_LEFS = $(KIT_DIR)/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_DIR)/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(TOP_MACROS),$(KIT_DIR)/asap7/lef/$(macro).lef) $(abspath $(TOP_SLICE_LEF))
TOP_GDS_LAYOUTS = $(foreach vt,L R SL,$(KIT_DIR)/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(wildcard $(abspath $(SLICE_GDS)))
# $(1) is the folder of the final database, $(2) the folder of the level's build
define top_gds
	$(REDO) --stamp $(2)/gds.stamp --log $(2)/logs/gds.log \
	  --inputs flow/top/gds.py $(1)/vsc_top.def $(TOP_SLICE_LEF) $(wildcard $(SLICE_GDS)) \
	  --outputs $(1)/vsc_top.gds -- \
	  klayout -zz -r flow/top/gds.py -rd design=vsc_top -rd def_file=$(abspath $(1)/vsc_top.def) \
	    -rd lyt=$(KIT_DIR)/asap7/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" -rd layouts="$(TOP_GDS_LAYOUTS)" \
	    -rd out_file=$(abspath $(1)/vsc_top.gds)
	@grep "^gds:" $(2)/logs/gds.log
endef

gds-top: final-top
	$(call top_gds,$(TOP_DIR)/final,$(TOP_DIR))

# Sign-off's early checks on the placed top
early-top: place-top
	signoff run signoff/vsc_top.toml --early $(TOP_DIR)/7_place.def -j $(TOP_THREADS)

# The top's part of continuous integration: floorplan targets, early checks, and the flow
# through detailed routing with the checks of its final layout, and the equivalence of
# its final netlist with the RTL
flow-ci-top: check-top early-top final-top check-final-top equiv-top

# The partition's final layout checks on the top (see check-final-slice), with keys
# vsc_top:CHECK. The top's summary gives the router's violations, the wiring check's
# faults and the worst setup and hold slack over the slow and the fast corner.
# $(1) is the folder of the final database, $(2) the folder of the level's build, $(3) the
# level's name in the pending list and $(4) the layout tool's environment
define top_final_checks
	$(REDO) --stamp $(2)/final_checks.stamp --log $(2)/logs/final_checks.log \
	  --inputs flow/common/final_checks.tcl flow/common/libraries.tcl $(SLICE_LIB) $(1)/vsc_top.odb \
	  --outputs $(2)/reports/final_checks.txt -- \
	  env $(4) STAGE_IN=$(abspath $(1)/vsc_top.odb) $(PNR_RUN) flow/common/final_checks.tcl
	python3 flow/common/final_gate.py --level $(3) $(2)/reports/final_checks.txt \
	  $(2)/reports/final_summary.txt
endef

check-final-top: private PNR_THREADS := $(TOP_THREADS)
check-final-top: final-top
	$(call top_final_checks,$(TOP_DIR)/final,$(TOP_DIR),vsc_top,$(TOP_ENV))

# Floorplan, pins, layers and chains of the placed top against their targets
check-top: place-top
	python3 flow/check_floorplan.py $(TOP_DIR)/7_place.def --level vsc_top --settings flow/top/settings.tcl \
	  --lef $(KIT_DIR)/asap7/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,$(KIT_DIR)/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(TOP_MACROS),$(KIT_DIR)/asap7/lef/$(macro).lef) $(TOP_SLICE_LEF)

.PHONY: pictures-top-routed
pictures-top-routed: final-top
	$(REDO) --stamp $(PICTURE_DIR)/vsc_top_routed.stamp --inputs flow/top/picture.tcl flow/common/picture_views.tcl $(TOP_DIR)/final/vsc_top.def $(TOP_SLICE_LEF) \
	  --outputs $(PICTURE_DIR)/vsc_top_routed.png -- \
	  env KIT_DIR=$(KIT_DIR) MACROS="$(TOP_MACROS)" SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
	    PICTURE_DEF=$(TOP_DIR)/final/vsc_top.def PICTURE_PNG=$(PICTURE_DIR)/vsc_top_routed.png $(VIEWER_RUN) flow/top/picture.tcl

pictures-top: place-top
	$(REDO) --stamp $(PICTURE_DIR)/vsc_top_placed.stamp --inputs flow/top/picture.tcl flow/common/picture_views.tcl $(TOP_DIR)/7_place.def $(TOP_SLICE_LEF) \
	  --outputs $(PICTURE_DIR)/vsc_top_placed.png -- \
	  env KIT_DIR=$(KIT_DIR) MACROS="$(TOP_MACROS)" SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
	    PICTURE_DEF=$(TOP_DIR)/7_place.def PICTURE_PNG=$(PICTURE_DIR)/vsc_top_placed.png $(VIEWER_RUN) flow/top/picture.tcl
