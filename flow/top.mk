# Top level: synthesis against the partition's views, floorplan to placement, pictures

TOP_DIR = $(BUILD)/top
TOP_MACROS := fakeram7_256x32
TOP_SDC := flow/sdc/vsc_top.sdc
TOP_NETLIST = $(TOP_DIR)/synth/vsc_top.v
TOP_THREADS := 4

# The partition's abstract and its slow timing view, from the partition's own flow
SLICE_LEF ?= $(SLICE_DIR)/views/vsc_slice.lef
SLICE_LIB ?= $(SLICE_DIR)/views/vsc_slice_SS.lib
TOP_NEEDS ?= views-slice

# The top's own RTL, the partition as a black box, and the clock gate that both levels use
TOP_RTL := $(shell python3 -c "import json; top = json.load(open('design.json'))['files']; \
  part = set(json.load(open('designs/vsc_slice.json'))['files']); \
  print(' '.join(f for f in top if f not in part or f.endswith(('/vsc_clkgate.sv', '/vsc_slice.sv'))))")

.PHONY: synth-top place-top check-top pictures-top

synth-top: kit $(TOP_NEEDS)
	@mkdir -p $(TOP_DIR)/synth
	$(REDO) --stamp $(TOP_DIR)/synth.stamp --log $(TOP_DIR)/logs/synth.log \
	  --inputs $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(BUILD)/kit/manifest.json $(SLICE_LIB) $(SLICE_LEF) \
	  --outputs $(TOP_NETLIST) --settings SYNTH_THREADS=$(TOP_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) -- \
	  env KIT_DIR=$(KIT_DIR) SYNTH_TOP=vsc_top SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=vsc_slice \
	    SYNTH_MACROS="$(TOP_MACROS)" SYNTH_BLOCK_LIBS=$(abspath $(SLICE_LIB)) SYNTH_BLOCK_LEFS=$(abspath $(SLICE_LEF)) \
	    SYNTH_SDC=$(TOP_SDC) SYNTH_NETLIST=$(TOP_NETLIST) SYNTH_OUT_DIR=$(TOP_DIR)/synth \
	    SYNTH_THREADS=$(TOP_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_RUN)
	python3 flow/common/cell_mix.py $(TOP_NETLIST) --json $(TOP_DIR)/synth/cells.json --max-slvt-pct 32

# Layout stages, each reading the database of the one before
TOP_SCRIPTS := flow/top/settings.tcl flow/top/open.tcl flow/common/libraries.tcl flow/common/save.tcl \
  flow/scan/scan_swap.tcl flow/scan/scan_stitch.tcl
TOP_ENV = FLOW_DIR=$(CURDIR)/flow KIT_DIR=$(KIT_DIR) DESIGN=vsc_top MACROS="$(TOP_MACROS)" \
  SDC_FILE=$(abspath $(TOP_SDC)) NETLIST=$(abspath $(TOP_NETLIST)) REPORT_DIR=$(abspath $(TOP_DIR)/reports) \
  SLICE_LEF=$(abspath $(SLICE_LEF)) SLICE_LIB=$(abspath $(SLICE_LIB))

# $(1) is the stage, $(2) what it reads
define top_stage
	$(REDO) --stamp $(TOP_DIR)/$(1).stamp --log $(TOP_DIR)/logs/$(1).log \
	  --inputs flow/top/$(1).tcl $(TOP_SCRIPTS) $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB) $(2) \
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

# Floorplan, pins, layers and chains of the placed top against their targets
check-top: place-top
	python3 flow/check_floorplan.py $(TOP_DIR)/7_place.def --level vsc_top --settings flow/top/settings.tcl \
	  --lef $(KIT_DIR)/asap7/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,$(KIT_DIR)/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(TOP_MACROS),$(KIT_DIR)/asap7/lef/$(macro).lef) $(SLICE_LEF)

pictures-top: place-top
	$(REDO) --stamp $(PICTURE_DIR)/vsc_top_placed.stamp --inputs flow/top/picture.tcl $(TOP_DIR)/7_place.def $(SLICE_LEF) \
	  --outputs $(PICTURE_DIR)/vsc_top_placed.png -- \
	  env KIT_DIR=$(KIT_DIR) MACROS="$(TOP_MACROS)" SLICE_LEF=$(abspath $(SLICE_LEF)) \
	    PICTURE_DEF=$(TOP_DIR)/7_place.def PICTURE_PNG=$(PICTURE_DIR)/vsc_top_placed.png $(VIEWER_RUN) flow/top/picture.tcl
