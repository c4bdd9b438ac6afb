# Hand-off views of both levels, from their final databases, into build/handoff/LEVEL/

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SLICE = $(HANDOFF_DIR)/vsc_slice
HANDOFF_TOP = $(HANDOFF_DIR)/vsc_top
HANDOFF_THREADS := 4
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
HANDOFF_MODES := func shift

# The final databases, their GDS and the partition's views. Set it empty to take them as
# they stand, without asking whether a layout stage is out of date.
HANDOFF_NEEDS ?= gds-slice views-slice gds-top

TOP_FINAL = $(TOP_DIR)/final
HANDOFF_ENV = FLOW_DIR=$(CURDIR)/flow KIT_DIR=$(KIT_DIR)
HANDOFF_SLICE_ENV = $(HANDOFF_ENV) DESIGN=vsc_slice MACROS="$(SLICE_MACROS)" \
  STAGE_IN=$(abspath $(SLICE_FINAL)/vsc_slice.odb) SPEF_FILE=$(abspath $(SLICE_FINAL)/vsc_slice.spef) \
  SDC_FILE=$(abspath $(SLICE_SDC)) HANDOFF_DIR=$(abspath $(HANDOFF_SLICE))
HANDOFF_TOP_ENV = $(HANDOFF_ENV) DESIGN=vsc_top MACROS="$(TOP_MACROS)" \
  STAGE_IN=$(abspath $(TOP_FINAL)/vsc_top.odb) SDC_FILE=$(abspath $(TOP_SDC)) HANDOFF_DIR=$(abspath $(HANDOFF_TOP))

# How each level's timing views were written, for their headers
HANDOFF_SLICE_MADE = Written by flow/slice/views.tcl in a timing session of its own from the final \
  database and its SPEF, in the functional mode, with propagated clocks and without port drivers.
HANDOFF_TOP_MADE = Written by flow/handoff/timing_view.tcl in a timing session of its own from the final \
  database and its SPEF, with the partitions' view of this corner, in the functional mode, with propagated \
  clocks and without port drivers.

.PHONY: handoff-slice handoff-top check-handoff check-withdrawn-fault

handoff: handoff-slice handoff-top
	python3 flow/handoff/summary.py --out $(HANDOFF_DIR)/SUMMARY.txt \
	  --lef $(HANDOFF_SLICE)/vsc_slice.lef $(HANDOFF_TOP)/vsc_top.lef \
	  --lib $(foreach corner,$(CORNERS),$(HANDOFF_SLICE)/vsc_slice_$(corner).lib $(HANDOFF_TOP)/vsc_top_$(corner).lib)
	python3 flow/handoff/manifest.py $(HANDOFF_DIR) --target "handoff HANDOFF_NEEDS=$(HANDOFF_NEEDS)" --out $(HANDOFF_DIR)/MANIFEST.json \
	  --sources $(SLICE_FINAL)/vsc_slice.odb $(TOP_FINAL)/vsc_top.odb
	$(HANDOFF_PYTHON) flow/kit/check_withdrawn.py $(HANDOFF_DIR)

# The partition: GDS, netlist, parasitics and the abstract that the top places, as the flow
# made them, its timing views with a header, and the netlist with supplies and the mode
# constraints from sessions on the final database
handoff-slice: private PNR_THREADS := $(HANDOFF_THREADS)
handoff-slice: $(HANDOFF_NEEDS)
	@mkdir -p $(HANDOFF_SLICE) $(HANDOFF_WORK)/vsc_slice
	cp $(SLICE_FINAL)/vsc_slice.gds $(SLICE_FINAL)/vsc_slice.v $(SLICE_FINAL)/vsc_slice.spef $(HANDOFF_SLICE)/
	cp $(TOP_SLICE_LEF) $(HANDOFF_SLICE)/vsc_slice.lef
	$(foreach corner,$(CORNERS),python3 flow/handoff/liberty_note.py $(SLICE_VIEWS)/vsc_slice_$(corner).lib \
	  --out $(HANDOFF_SLICE)/vsc_slice_$(corner).lib --design vsc_slice --corner $(corner) \
	  --srams $(SLICE_MACROS) --made "$(HANDOFF_SLICE_MADE)" &&) true
	@$(REDO) --stamp $(HANDOFF_WORK)/vsc_slice/layout.stamp --log $(HANDOFF_WORK)/vsc_slice/layout.log \
	  --inputs flow/handoff/layout.tcl $(SLICE_FINAL)/vsc_slice.odb --outputs $(HANDOFF_SLICE)/vsc_slice.pg.v \
	  --settings PNR_THREADS=$(PNR_THREADS) -- \
	  env $(HANDOFF_SLICE_ENV) $(PNR_RUN) flow/handoff/layout.tcl
	@$(foreach mode,$(HANDOFF_MODES),$(REDO) --stamp $(HANDOFF_WORK)/vsc_slice/sdc_$(mode).stamp \
	  --log $(HANDOFF_WORK)/vsc_slice/sdc_$(mode).log \
	  --inputs flow/handoff/mode_sdc.tcl flow/common/libraries.tcl $(SLICE_SDC) $(SLICE_FINAL)/vsc_slice.odb \
	    $(SLICE_FINAL)/vsc_slice.spef \
	  --outputs $(HANDOFF_SLICE)/vsc_slice.$(mode).sdc --settings PNR_THREADS=$(PNR_THREADS) -- \
	  env $(HANDOFF_SLICE_ENV) MODE=$(mode) $(PNR_RUN) flow/handoff/mode_sdc.tcl &&) true

# The top: GDS and netlist as the flow made them; its parasitics, abstract (clipped to the
# outline as the partition's is, with the metal past the outline added back), netlist with
# supplies, one timing view a corner and the mode constraints from sessions on the final database
handoff-top: private PNR_THREADS := $(HANDOFF_THREADS)
handoff-top: $(HANDOFF_NEEDS)
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)/vsc_top
	cp $(TOP_FINAL)/vsc_top.gds $(TOP_FINAL)/vsc_top.v $(HANDOFF_TOP)/
	@$(REDO) --stamp $(HANDOFF_WORK)/vsc_top/layout.stamp --log $(HANDOFF_WORK)/vsc_top/layout.log \
	  --inputs flow/handoff/layout.tcl $(TOP_FINAL)/vsc_top.odb $(KIT_DIR)/asap7/rcx_patterns.rules \
	  --outputs $(HANDOFF_TOP)/vsc_top.pg.v $(HANDOFF_TOP)/vsc_top.spef $(HANDOFF_WORK)/vsc_top/vsc_top.lef \
	  --settings PNR_THREADS=$(PNR_THREADS) -- \
	  env $(HANDOFF_TOP_ENV) LEF_OUT=$(abspath $(HANDOFF_WORK)/vsc_top/vsc_top.lef) \
	    SPEF_OUT=$(abspath $(HANDOFF_TOP)/vsc_top.spef) $(PNR_RUN) flow/handoff/layout.tcl
	$(GDS_RUN) flow/top/past_outline.py -rd gds=$(abspath $(TOP_FINAL)/vsc_top.gds) \
	  -rd lef=$(abspath $(HANDOFF_WORK)/vsc_top/vsc_top.lef) -rd lyt=$(KIT_DIR)/asap7/KLayout/asap7.lyt \
	  -rd out_file=$(abspath $(HANDOFF_WORK)/vsc_top/vsc_top_past_outline.json)
	python3 flow/top/clip_abstract.py $(HANDOFF_WORK)/vsc_top/vsc_top.lef --macro vsc_top \
	  --past-outline $(HANDOFF_WORK)/vsc_top/vsc_top_past_outline.json -o $(HANDOFF_TOP)/vsc_top.lef
	@$(foreach corner,$(CORNERS),$(REDO) --stamp $(HANDOFF_WORK)/vsc_top/timing_$(corner).stamp \
	  --log $(HANDOFF_WORK)/vsc_top/timing_$(corner).log \
	  --inputs flow/handoff/timing_view.tcl flow/common/libraries.tcl $(TOP_SDC) $(TOP_FINAL)/vsc_top.odb \
	    $(HANDOFF_TOP)/vsc_top.spef $(SLICE_VIEWS)/vsc_slice_$(corner).lib \
	  --outputs $(HANDOFF_WORK)/vsc_top/$(corner)/vsc_top_$(corner).lib --settings PNR_THREADS=$(PNR_THREADS) -- \
	  env $(HANDOFF_TOP_ENV) LIB_CORNER=$(corner) BLOCK_LIB=$(abspath $(SLICE_VIEWS)/vsc_slice_$(corner).lib) \
	    SPEF_FILE=$(abspath $(HANDOFF_TOP)/vsc_top.spef) WORK_DIR=$(abspath $(HANDOFF_WORK)/vsc_top/$(corner)) \
	    $(PNR_RUN) flow/handoff/timing_view.tcl &&) true
	$(foreach corner,$(CORNERS),python3 flow/handoff/liberty_note.py $(HANDOFF_WORK)/vsc_top/$(corner)/vsc_top_$(corner).lib \
	  --out $(HANDOFF_TOP)/vsc_top_$(corner).lib --design vsc_top --corner $(corner) \
	  --srams $(TOP_MACROS) $(SLICE_MACROS) --made "$(HANDOFF_TOP_MADE)" &&) true
	@$(foreach mode,$(HANDOFF_MODES),$(REDO) --stamp $(HANDOFF_WORK)/vsc_top/sdc_$(mode).stamp \
	  --log $(HANDOFF_WORK)/vsc_top/sdc_$(mode).log \
	  --inputs flow/handoff/mode_sdc.tcl flow/common/libraries.tcl $(TOP_SDC) $(TOP_FINAL)/vsc_top.odb \
	    $(HANDOFF_TOP)/vsc_top.spef $(SLICE_VIEWS)/vsc_slice_SS.lib \
	  --outputs $(HANDOFF_TOP)/vsc_top.$(mode).sdc --settings PNR_THREADS=$(PNR_THREADS) -- \
	  env $(HANDOFF_TOP_ENV) MODE=$(mode) BLOCK_LIB=$(abspath $(SLICE_VIEWS)/vsc_slice_SS.lib) \
	    SPEF_FILE=$(abspath $(HANDOFF_TOP)/vsc_top.spef) $(PNR_RUN) flow/handoff/mode_sdc.tcl &&) true

# No hand-off netlist, GDS, abstract or timing view names the withdrawn macro. GDS files
# are read by cell name, with KLayout's Python module.
check-handoff:
	$(HANDOFF_PYTHON) flow/kit/check_withdrawn.py $(HANDOFF_DIR)

# The check above on three planted views, each of which it must fail, and a GDS with the
# name only as a label, which it must pass (see flow/kit/check_withdrawn.py)
HANDOFF_FAULT = $(BUILD)/handoff_fault
check-withdrawn-fault:
	$(HANDOFF_PYTHON) flow/handoff/withdrawn_fault.py --lef $(HANDOFF_SLICE)/vsc_slice.lef \
	  --netlist $(HANDOFF_TOP)/vsc_top.v --out $(HANDOFF_FAULT)
	status=0; \
	for view in $(HANDOFF_FAULT)/bad/*; do \
	  if $(HANDOFF_PYTHON) flow/kit/check_withdrawn.py $$view; then echo "check-withdrawn-fault: $$view passed"; status=1; fi; \
	done; \
	$(HANDOFF_PYTHON) flow/kit/check_withdrawn.py $(HANDOFF_FAULT)/good || status=1; \
	rm -rf $(HANDOFF_FAULT); \
	exit $$status
