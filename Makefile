# Turquoise-VSC build

include tools/tools.mk
.DEFAULT_GOAL := all

BUILD := build
KIT_DIR = $(abspath $(BUILD)/kit)
REDO := python3 flow/common/redo.py
SYNTH_THREADS := 8
PNR_THREADS := 8
SYNTH_EFFORT := high

.PHONY: all kit check-withdrawn synth-slice place-slice views-slice pictures early-slice flow-ci
all: flow-ci

# Kit copy without the withdrawn register file
kit:
	python3 flow/kit/setup_kit.py --out $(BUILD)/kit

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
SLICE_SCRIPTS := flow/slice/settings.tcl flow/common/libraries.tcl flow/common/open.tcl flow/common/save.tcl \
  flow/scan/scan_swap.tcl flow/scan/scan_stitch.tcl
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
	$(call slice_stage,4_pins,$(SLICE_DIR)/3_grid.odb)
	$(call slice_stage,5_scan_swap,$(SLICE_DIR)/4_pins.odb)
	$(call slice_stage,6_global_place,$(SLICE_DIR)/5_scan_swap.odb)
	$(call slice_stage,7_scan_stitch,$(SLICE_DIR)/6_global_place.odb)
	$(call slice_stage,8_place,$(SLICE_DIR)/7_scan_stitch.odb)
	@cat $(SLICE_DIR)/reports/floorplan.txt $(SLICE_DIR)/reports/place_wns.txt $(SLICE_DIR)/reports/place_tns.txt
	python3 flow/common/cell_mix.py $(SLICE_DIR)/8_place.def --json $(SLICE_DIR)/reports/place_cells.json --max-slvt-pct 32

# Abstract and slow timing view for the top, from the placed partition for now
SLICE_VIEWS = $(SLICE_DIR)/views
views-slice: place-slice
	@$(REDO) --stamp $(SLICE_VIEWS)/views.stamp --log $(SLICE_DIR)/logs/views.log \
	  --inputs flow/slice/views.tcl $(SLICE_SCRIPTS) $(SLICE_SDC) $(SLICE_DIR)/8_place.odb \
	  --outputs $(SLICE_VIEWS)/vsc_slice.lef $(SLICE_VIEWS)/vsc_slice_SS.lib --settings PNR_THREADS=$(PNR_THREADS) -- \
	  env $(SLICE_ENV) STAGE_IN=$(abspath $(SLICE_DIR)/8_place.odb) VIEW_DIR=$(abspath $(SLICE_VIEWS)) \
	    $(PNR_RUN) flow/slice/views.tcl

# Pictures of the placed partition
PICTURE_DIR = $(BUILD)/pictures
pictures: place-slice
	@$(REDO) --stamp $(PICTURE_DIR)/vsc_slice_placed.stamp --inputs flow/common/picture.tcl $(SLICE_DIR)/8_place.def \
	  --outputs $(PICTURE_DIR)/vsc_slice_placed.png -- \
	  env KIT_DIR=$(KIT_DIR) MACROS="$(SLICE_MACROS)" PICTURE_DEF=$(SLICE_DIR)/8_place.def \
	    PICTURE_PNG=$(PICTURE_DIR)/vsc_slice_placed.png $(VIEWER_RUN) flow/common/picture.tcl

# Sign-off's early checks on the placed partition
early-slice: place-slice
	signoff run signoff/vsc_slice.toml --early $(SLICE_DIR)/8_place.def

flow-ci: kit place-slice views-slice pictures check-withdrawn

-include flow/top.mk

# Project checks and continuous integration
-include checks/checks.mk

.PHONY: ci
ci:
	python3 scripts/ci.py
