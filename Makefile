# Turquoise-VSC build

include tools/tools.mk
.DEFAULT_GOAL := all

BUILD := build
KIT_DIR = $(abspath $(BUILD)/kit)
REDO := python3 flow/common/redo.py
SYNTH_THREADS := 8
PNR_THREADS := 8
SYNTH_EFFORT := high

.PHONY: all kit check-withdrawn synth-slice place-slice route-slice final-slice check-final-slice gds-slice clock-slice \
  views-slice views-slice-placed pictures pictures-routed early-slice flow-ci handoff
all: flow-ci

# Kit copy without the withdrawn register file
kit:
	python3 flow/kit/setup_kit.py --out $(BUILD)/kit
	python3 flow/kit/macro_power.py --lib-dir $(BUILD)/kit/asap7/lib/NLDM --out $(BUILD)/kit/power \
	  fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32

check-withdrawn:
	python3 flow/kit/check_withdrawn.py $(BUILD)

# Partition
SLICE_DIR = $(BUILD)/slice
SLICE_MACROS := fakeregfile_64x64 fakeregfile_32x46
SLICE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/vsc_slice.json'))['files']))")
SLICE_SDC := flow/sdc/vsc_slice.sdc
SLICE_NETLIST = $(SLICE_DIR)/synth/vsc_slice.v

synth-slice: kit
	@mkdir -p $(SLICE_DIR)/synth
	@$(REDO) --stamp $(SLICE_DIR)/synth.stamp --log $(SLICE_DIR)/logs/synth.log \
	  --inputs $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(BUILD)/kit/manifest.json \
	  --outputs $(SLICE_NETLIST) --settings SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) -- \
	  env KIT_DIR=$(KIT_DIR) SYNTH_TOP=vsc_slice SYNTH_FILES="$(SLICE_RTL)" SYNTH_BLACKBOXES= \
	    SYNTH_MACROS="$(SLICE_MACROS)" SYNTH_SDC=$(SLICE_SDC) SYNTH_NETLIST=$(SLICE_NETLIST) \
	    SYNTH_OUT_DIR=$(SLICE_DIR)/synth SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_RUN)
	python3 flow/common/cell_mix.py $(SLICE_NETLIST) --json $(SLICE_DIR)/synth/cells.json --max-slvt-pct 32

# Layout stages, each reading the database of the one before
SLICE_SCRIPTS := flow/slice/settings.tcl flow/common/libraries.tcl flow/common/open.tcl flow/common/save.tcl flow/common/repair.tcl \
  flow/common/timing.tcl flow/scan/scan_swap.tcl flow/scan/scan_stitch.tcl
SLICE_ENV = FLOW_DIR=$(CURDIR)/flow KIT_DIR=$(KIT_DIR) DESIGN=vsc_slice MACROS="$(SLICE_MACROS)" \
  SDC_FILE=$(abspath $(SLICE_SDC)) NETLIST=$(abspath $(SLICE_NETLIST)) REPORT_DIR=$(abspath $(SLICE_DIR)/reports)

# $(1) is the stage, $(2) what it reads, $(3) further inputs
define slice_stage
	@$(REDO) --stamp $(SLICE_DIR)/$(1).stamp --log $(SLICE_DIR)/logs/$(1).log \
	  --inputs flow/slice/$(1).tcl $(SLICE_SCRIPTS) $(SLICE_SDC) $(2) $(3) \
	  --outputs $(SLICE_DIR)/$(1).odb $(SLICE_DIR)/$(1).def --settings PNR_THREADS=$(PNR_THREADS) -- \
	  env $(SLICE_ENV) STAGE_IN=$(abspath $(2)) STAGE_OUT=$(abspath $(SLICE_DIR)/$(1)) $(PNR_RUN) flow/slice/$(1).tcl
endef

place-slice: synth-slice
	@mkdir -p $(SLICE_DIR)/reports
	$(call slice_stage,1_floorplan,$(SLICE_NETLIST),flow/top/settings.tcl)
	$(call slice_stage,2_macros,$(SLICE_DIR)/1_floorplan.odb)
	$(call slice_stage,3_grid,$(SLICE_DIR)/2_macros.odb)
	$(call slice_stage,4_pins,$(SLICE_DIR)/3_grid.odb,flow/slice/pins.tcl)
	$(call slice_stage,5_scan_swap,$(SLICE_DIR)/4_pins.odb)
	$(call slice_stage,6_global_place,$(SLICE_DIR)/5_scan_swap.odb)
	$(call slice_stage,7_scan_stitch,$(SLICE_DIR)/6_global_place.odb)
	$(call slice_stage,8_place,$(SLICE_DIR)/7_scan_stitch.odb)
	@cat $(SLICE_DIR)/reports/floorplan.txt $(SLICE_DIR)/reports/place_wns.txt $(SLICE_DIR)/reports/place_tns.txt
	python3 flow/common/cell_mix.py $(SLICE_DIR)/8_place.def --json $(SLICE_DIR)/reports/place_cells.json --max-slvt-pct 32

# Clock tree, global and detailed route
route-slice: place-slice
	$(call slice_stage,9_cts,$(SLICE_DIR)/8_place.odb)
	$(call slice_stage,10_groute,$(SLICE_DIR)/9_cts.odb)
	$(call slice_stage,11_droute,$(SLICE_DIR)/10_groute.odb)
	@cat $(SLICE_DIR)/reports/9_cts_timing.txt $(SLICE_DIR)/reports/10_groute_timing.txt

# Repair on extracted wires, final database, DEF, netlist and parasitics
SLICE_FINAL = $(SLICE_DIR)/final
final-slice: route-slice
	@$(REDO) --stamp $(SLICE_FINAL)/final.stamp --log $(SLICE_DIR)/logs/12_final.log \
	  --inputs flow/slice/12_final.tcl $(SLICE_SCRIPTS) $(SLICE_SDC) $(SLICE_DIR)/11_droute.odb \
	  --outputs $(foreach suffix,odb def v spef,$(SLICE_FINAL)/vsc_slice.$(suffix)) --settings PNR_THREADS=$(PNR_THREADS) -- \
	  env $(SLICE_ENV) STAGE_IN=$(abspath $(SLICE_DIR)/11_droute.odb) STAGE_OUT=$(abspath $(SLICE_DIR)/12_final) \
	    FINAL_DIR=$(abspath $(SLICE_FINAL)) $(PNR_RUN) flow/slice/12_final.tcl
	@cat $(SLICE_DIR)/reports/12_final_timing.txt $(SLICE_DIR)/reports/12_final_checks.txt

# Final layout checks for continuous integration. A read-only script counts
# placement faults, illegal macros, supply pins off their nets and signal nets
# without wires, and the gate fails on these, on router violations and on
# negative slack at SS and FF, unless signoff/pending lists the check
# (vsc_slice:placement, macros, grid, routing or slack, with a figure's name as
# an optional item). The gate was seen to fail on a copy of the counts with
# unrouted_nets 3 and on a timing table with a negative hold slack, and the
# script to count each fault of a database with a moved cell, two overlapping
# partitions, a loose supply pin and three nets stripped of their wires.
check-final-slice: final-slice
	@$(REDO) --stamp $(SLICE_FINAL)/checks.stamp --log $(SLICE_DIR)/logs/final_checks.log \
	  --inputs flow/common/final_checks.tcl flow/common/libraries.tcl $(SLICE_FINAL)/vsc_slice.odb \
	  --outputs $(SLICE_DIR)/reports/final_checks.txt -- \
	  env $(SLICE_ENV) STAGE_IN=$(abspath $(SLICE_FINAL)/vsc_slice.odb) $(PNR_RUN) flow/common/final_checks.tcl
	python3 flow/common/final_gate.py --level vsc_slice --corner SS --corner FF $(SLICE_DIR)/reports/final_checks.txt \
	  $(SLICE_DIR)/reports/12_final_checks.txt $(SLICE_DIR)/reports/12_final_timing.txt

# GDS: the cells' layouts merged into the routed DEF; the register files have
# none and stay black boxes
SLICE_LEFS = $(KIT_DIR)/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_DIR)/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(SLICE_MACROS),$(KIT_DIR)/asap7/lef/$(macro).lef)
CELL_GDS = $(foreach vt,L R SL,$(KIT_DIR)/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds-slice: final-slice
	@$(REDO) --stamp $(SLICE_FINAL)/gds.stamp --log $(SLICE_DIR)/logs/gds.log \
	  --inputs flow/common/gds_merge.py $(SLICE_FINAL)/vsc_slice.def $(BUILD)/kit/manifest.json \
	  --outputs $(SLICE_FINAL)/vsc_slice.gds -- \
	  $(GDS_RUN) flow/common/gds_merge.py -rd design_def=$(abspath $(SLICE_FINAL)/vsc_slice.def) \
	    -rd lyt=$(KIT_DIR)/asap7/KLayout/asap7.lyt -rd lefs="$(SLICE_LEFS)" -rd gds="$(CELL_GDS)" \
	    -rd allow_empty='fakeregfile_.*' -rd out=$(abspath $(SLICE_FINAL)/vsc_slice.gds)

# Clock latency, skew and slew at each corner, after the tree and on the
# routed partition's parasitics
CORNERS := SS TT FF
CLOCK_REPORTS = $(SLICE_DIR)/reports/clock
clock-slice: final-slice
	@mkdir -p $(CLOCK_REPORTS)
	@$(foreach corner,$(CORNERS),$(REDO) --stamp $(CLOCK_REPORTS)/9_cts_$(corner).stamp \
	  --inputs flow/slice/clock_report.tcl $(SLICE_SCRIPTS) $(SLICE_SDC) $(SLICE_DIR)/9_cts.odb \
	  --outputs $(CLOCK_REPORTS)/9_cts_$(corner).txt -- \
	  env $(SLICE_ENV) LIB_CORNER=$(corner) CLOCK_STAGE=9_cts STAGE_IN=$(abspath $(SLICE_DIR)/9_cts.odb) \
	    CLOCK_REPORT=$(abspath $(CLOCK_REPORTS)/9_cts_$(corner).txt) $(PNR_RUN) flow/slice/clock_report.tcl >/dev/null &&) true
	@$(foreach corner,$(CORNERS),$(REDO) --stamp $(CLOCK_REPORTS)/final_$(corner).stamp \
	  --inputs flow/slice/clock_report.tcl $(SLICE_SCRIPTS) $(SLICE_SDC) $(SLICE_FINAL)/vsc_slice.odb \
	  --outputs $(CLOCK_REPORTS)/final_$(corner).txt -- \
	  env $(SLICE_ENV) LIB_CORNER=$(corner) CLOCK_STAGE=final STAGE_IN=$(abspath $(SLICE_FINAL)/vsc_slice.odb) \
	    SPEF_FILE=$(abspath $(SLICE_FINAL)/vsc_slice.spef) \
	    CLOCK_REPORT=$(abspath $(CLOCK_REPORTS)/final_$(corner).txt) $(PNR_RUN) flow/slice/clock_report.tcl >/dev/null &&) true
	@cat $(foreach stage,9_cts final,$(foreach corner,$(CORNERS),$(CLOCK_REPORTS)/$(stage)_$(corner).txt)) \
	  > $(SLICE_DIR)/reports/clock.txt
	@cat $(SLICE_DIR)/reports/clock.txt

# Abstract and timing views for the top, one session a corner, since with
# several corners loaded every view gets the slow clock-to-output. They come
# from the routed partition and its parasitics; views-slice-placed writes them
# from the placed partition under the same names, for an early start.
SLICE_VIEWS = $(SLICE_DIR)/views
views-slice: final-slice
	@mkdir -p $(SLICE_VIEWS)
	@$(foreach corner,$(CORNERS),$(REDO) --stamp $(SLICE_VIEWS)/routed_$(corner).stamp --log $(SLICE_DIR)/logs/views_$(corner).log \
	  --inputs flow/slice/views.tcl $(SLICE_SCRIPTS) $(SLICE_SDC) $(SLICE_FINAL)/vsc_slice.odb $(SLICE_FINAL)/vsc_slice.spef \
	  --outputs $(SLICE_VIEWS)/vsc_slice_$(corner).lib $(SLICE_VIEWS)/vsc_slice.lef \
	  --settings PNR_THREADS=$(PNR_THREADS) -- \
	  env $(SLICE_ENV) LIB_CORNER=$(corner) $(if $(filter SS,$(corner)),VIEW_LEF=1) \
	    STAGE_IN=$(abspath $(SLICE_FINAL)/vsc_slice.odb) SPEF_FILE=$(abspath $(SLICE_FINAL)/vsc_slice.spef) \
	    VIEW_DIR=$(abspath $(SLICE_VIEWS)) $(PNR_RUN) flow/slice/views.tcl &&) true
	@rm -f $(SLICE_VIEWS)/placed_*.stamp

views-slice-placed: place-slice
	@mkdir -p $(SLICE_VIEWS)
	@$(foreach corner,$(CORNERS),$(REDO) --stamp $(SLICE_VIEWS)/placed_$(corner).stamp --log $(SLICE_DIR)/logs/views_$(corner).log \
	  --inputs flow/slice/views.tcl $(SLICE_SCRIPTS) $(SLICE_SDC) $(SLICE_DIR)/8_place.odb \
	  --outputs $(SLICE_VIEWS)/vsc_slice_$(corner).lib $(SLICE_VIEWS)/vsc_slice.lef \
	  --settings PNR_THREADS=$(PNR_THREADS) -- \
	  env $(SLICE_ENV) LIB_CORNER=$(corner) $(if $(filter SS,$(corner)),VIEW_LEF=1) \
	    STAGE_IN=$(abspath $(SLICE_DIR)/8_place.odb) \
	    VIEW_DIR=$(abspath $(SLICE_VIEWS)) $(PNR_RUN) flow/slice/views.tcl &&) true
	@rm -f $(SLICE_VIEWS)/routed_*.stamp

# Pictures of the placed and the routed partition
PICTURE_DIR = $(BUILD)/pictures
pictures: place-slice
	@$(REDO) --stamp $(PICTURE_DIR)/vsc_slice_placed.stamp --inputs flow/common/picture.tcl flow/common/picture_views.tcl $(SLICE_DIR)/8_place.def \
	  --outputs $(PICTURE_DIR)/vsc_slice_placed.png -- \
	  env KIT_DIR=$(KIT_DIR) MACROS="$(SLICE_MACROS)" PICTURE_DEF=$(SLICE_DIR)/8_place.def \
	    PICTURE_PNG=$(PICTURE_DIR)/vsc_slice_placed.png $(VIEWER_RUN) flow/common/picture.tcl

pictures-routed: final-slice
	@$(REDO) --stamp $(PICTURE_DIR)/vsc_slice_routed.stamp --inputs flow/common/picture.tcl flow/common/picture_views.tcl $(SLICE_FINAL)/vsc_slice.def \
	  --outputs $(PICTURE_DIR)/vsc_slice_routed.png -- \
	  env KIT_DIR=$(KIT_DIR) MACROS="$(SLICE_MACROS)" PICTURE_DEF=$(SLICE_FINAL)/vsc_slice.def \
	    PICTURE_PNG=$(PICTURE_DIR)/vsc_slice_routed.png $(VIEWER_RUN) flow/common/picture.tcl

# Sign-off's early checks on the placed partition
early-slice: place-slice
	signoff run signoff/vsc_slice.toml --early $(SLICE_DIR)/8_place.def

include tools/equiv.mk

# The partition at full size through detailed routing, the checks of its final
# layout, its final DEF and GDS, the early checks and the equivalence of the
# final netlist with the RTL
flow-ci: kit place-slice check-slice route-slice final-slice check-final-slice gds-slice clock-slice views-slice \
  pictures pictures-routed check-withdrawn early-slice equiv-slice

# Floorplan, pins, layers and chains of the placed partition against their targets
.PHONY: check-slice
check-slice: place-slice
	python3 flow/check_floorplan.py $(SLICE_DIR)/8_place.def --level vsc_slice --settings flow/slice/settings.tcl \
	  --lef $(SLICE_LEFS)

-include flow/top.mk
include flow/handoff.mk

# Project checks and continuous integration
-include checks/checks.mk

.PHONY: ci signoff doc-images
ci:
	python3 scripts/ci.py

# Both levels from a clean checkout to GDS and their hand-off views, then sign-off: the
# partition first, since the top's run asks for its pass, then the top, then the own
# checks of the top. Each sign-off run records its figures in runs/signoff.csv.
signoff: flow-ci gds-top handoff
	status=0; \
	signoff run signoff/vsc_slice.toml -j 8 --record || status=1; \
	signoff run signoff/vsc_top.toml -j 8 --record || status=1; \
	$(MAKE) -k checks-signoff check-handoff check-top check-final-top equiv-top || status=1; \
	exit $$status

# Small pictures for the documents, from the routed layouts
doc-images: pictures-routed pictures-top-routed
	convert $(PICTURE_DIR)/vsc_top_routed.png -resize 800x doc/images/vsc_top.png
	convert $(PICTURE_DIR)/vsc_slice_routed.png -resize 800x doc/images/vsc_slice.png

# Power of a signed-off level by unit and by group, from its sign-off folder. The
# second power session reads the files and libraries of the sign-off power check.
POWER_DIR := $(BUILD)/power
SIGNOFF_POWER_LIBS = $(shell sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(SIGNOFF_POWER_DIR)/power/power.tcl)

.PHONY: power-breakdown-slice power-breakdown-top
power-breakdown-slice: SIGNOFF_POWER_DIR ?= $(BUILD)/signoff/vsc_slice
power-breakdown-slice: POWER_LEVEL := vsc_slice
power-breakdown-top: SIGNOFF_POWER_DIR ?= $(BUILD)/signoff/vsc_top
power-breakdown-top: SIGNOFF_SLICE_DIR ?= $(BUILD)/signoff/vsc_slice
power-breakdown-top: POWER_LEVEL := vsc_top
power-breakdown-top: POWER_MACROS = --macro vsc_slice=$(SIGNOFF_SLICE_DIR)/report.json

power-breakdown-slice power-breakdown-top:
	mkdir -p $(POWER_DIR)/$(POWER_LEVEL)
	cd $(POWER_DIR)/$(POWER_LEVEL) && env POWER_LIBS='$(SIGNOFF_POWER_LIBS)' \
	  POWER_ODB=$(abspath $(SIGNOFF_POWER_DIR))/layout/final.odb \
	  POWER_SPEF=$(abspath $(SIGNOFF_POWER_DIR))/parasitics/TT.spef \
	  POWER_SDC=$(abspath $(SIGNOFF_POWER_DIR))/power/ports.sdc \
	  POWER_ACTIVITY=$(abspath $(SIGNOFF_POWER_DIR))/activity/activity.tcl \
	  POWER_SPLIT=$(abspath $(POWER_DIR)/$(POWER_LEVEL))/split.tsv \
	  openroad -no_splash -exit -threads 1 $(abspath flow/common/power_split.tcl) > split.log
	python3 flow/common/power_breakdown.py $(SIGNOFF_POWER_DIR)/power/instances.tsv $(SIGNOFF_POWER_DIR)/layout/final.v \
	  --liberty $(SIGNOFF_POWER_LIBS) --limits signoff/$(POWER_LEVEL).limits.toml $(POWER_MACROS) \
	  --split $(POWER_DIR)/$(POWER_LEVEL)/split.tsv --report $(SIGNOFF_POWER_DIR)/report.json \
	  --activity $(SIGNOFF_POWER_DIR)/activity/activity.tcl > $(POWER_DIR)/$(POWER_LEVEL)/breakdown.txt
	cat $(POWER_DIR)/$(POWER_LEVEL)/breakdown.txt
