# Release 1.1: the counter-clear ECO on the routed top of the release

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_FINAL = $(ECO_DIR)/final
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_START = $(TOP_DIR)/final/vsc_top.odb

# What the ECO starts from: the routed top of the release and the partition's views and
# GDS. Set it empty to take them as they stand.
ECO_NEEDS ?= final-top views-slice gds-slice

.PHONY: eco-src synth-eco place-eco route-eco final-eco gds-eco check-final-eco eco

# The released sources stay as they are. The ECO's RTL, model, testbench and vector
# changes are patches, applied here to a copy.
# The copy is replaced only when it changes, since checks may be reading it, and is
# built in a folder of its own, since CI may ask for it from two steps at once.
eco-src:
	@mkdir -p $(ECO_DIR)
	@work=$$(mktemp -d $(ECO_DIR)/src.XXXXXX) && cp -r rtl tb model tests $$work/ && \
	  for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $$work < $$patch || exit 1; done && \
	  if diff -r -q $$work $(ECO_SRC) > /dev/null 2>&1; then rm -rf $$work; \
	  else rm -rf $(ECO_SRC) && mv -T $$work $(ECO_SRC) && echo "eco-src: patched copy written"; fi

# The patched RTL through the release's synthesis. Its netlist is what both equivalence
# checks compare the edited layout with.
synth-eco: private PNR_THREADS := $(TOP_THREADS)
synth-eco: eco-src $(ECO_NEEDS)
	$(call top_synthesis,$(ECO_RTL),$(ECO_DIR))

# Layout stages on the routed top, each reading the database of the one before
ECO_SCRIPTS := flow/eco/settings.tcl $(TOP_LATE_SCRIPTS)
ECO_ENV = $(TOP_ENV) REPORT_DIR=$(abspath $(ECO_DIR)/reports) FINAL_DIR=$(abspath $(ECO_FINAL))

# $(1) is the stage, $(2) what it reads
define eco_stage
	$(REDO) --stamp $(ECO_DIR)/$(1).stamp --log $(ECO_DIR)/logs/$(1).log \
	  --inputs flow/eco/$(1).tcl $(ECO_SCRIPTS) $(TOP_SDC) $(TOP_SLICE_LEF) $(SLICE_LIB) $(SLICE_LIB_FAST) $(2) \
	  --outputs $(ECO_DIR)/$(1).odb $(ECO_DIR)/$(1).def --settings PNR_THREADS=$(PNR_THREADS) -- \
	  env $(ECO_ENV) STAGE_IN=$(abspath $(2)) STAGE_OUT=$(abspath $(ECO_DIR)/$(1)) $(PNR_RUN) flow/eco/$(1).tcl
endef

place-eco: private PNR_THREADS := $(TOP_THREADS)
place-eco: $(ECO_NEEDS)
	@mkdir -p $(ECO_DIR)/reports
	$(call eco_stage,1_edit,$(ECO_START))
	$(call eco_stage,2_place,$(ECO_DIR)/1_edit.odb)
	$(call eco_stage,3_repair,$(ECO_DIR)/2_place.odb)
	@cat $(ECO_DIR)/reports/eco_edit.txt

route-eco: private PNR_THREADS := $(TOP_THREADS)
route-eco: place-eco
	$(call eco_stage,4_route,$(ECO_DIR)/3_repair.odb)
	$(call eco_stage,5_fill,$(ECO_DIR)/4_route.odb)

# Final database, DEF, netlist and reports, by the release's final stage
final-eco: private PNR_THREADS := $(TOP_THREADS)
final-eco: route-eco
	$(REDO) --stamp $(ECO_FINAL)/final.stamp --log $(ECO_DIR)/logs/6_final.log \
	  --inputs flow/top/11_final.tcl $(ECO_SCRIPTS) $(TOP_SDC) $(TOP_SLICE_LEF) $(SLICE_LIB) $(SLICE_LIB_FAST) \
	    $(ECO_DIR)/5_fill.odb \
	  --outputs $(ECO_FINAL)/vsc_top.odb $(ECO_FINAL)/vsc_top.def $(ECO_FINAL)/vsc_top.v \
	  --settings PNR_THREADS=$(PNR_THREADS) -- \
	  env $(ECO_ENV) STAGE_IN=$(abspath $(ECO_DIR)/5_fill.odb) $(PNR_RUN) flow/top/11_final.tcl
	@cat $(ECO_DIR)/reports/final_summary.txt

gds-eco: final-eco
	$(call top_gds,$(ECO_FINAL),$(ECO_DIR))

# The final layout checks of the top (see check-final-slice), with keys vsc_top_eco:CHECK
check-final-eco: private PNR_THREADS := $(TOP_THREADS)
check-final-eco: final-eco
	$(call top_final_checks,$(ECO_FINAL),$(ECO_DIR),vsc_top_eco,$(ECO_ENV))

# The ECO at full size: every stage, its final checks and GDS
eco: gds-eco check-final-eco

# Clock arrival at the partitions' pins and the port registers on the changed top, as
# clock-top reads the release
.PHONY: clock-eco handoff-eco pictures-eco
clock-eco: private PNR_THREADS := $(TOP_THREADS)
clock-eco:
	$(call top_clock,$(ECO_FINAL),$(ECO_DIR),$(ECO_ENV))

# Hand-off views of the changed top, made as the release's are, into build/handoff/vsc_top_eco/
handoff-eco: gds-eco
	$(MAKE) handoff-top HANDOFF_NEEDS= TOP_FINAL=$(ECO_FINAL) HANDOFF_TOP=$(HANDOFF_DIR)/vsc_top_eco \
	  HANDOFF_WORK=$(HANDOFF_DIR)/work_eco
	$(HANDOFF_PYTHON) flow/kit/check_withdrawn.py $(HANDOFF_DIR)/vsc_top_eco

# Continuous integration of the ECO: its bench on the patched copy, then the ECO at full
# size through detailed routing with its final checks, the early checks on its placed
# database and the equivalence of its netlist with the patched RTL
.PHONY: ci-eco-function early-eco ci-eco
ci-eco-function: eco-src
	signoff run signoff/vsc_top_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci_eco

early-eco: place-eco
	signoff run signoff/vsc_top_eco.toml --early $(ECO_DIR)/3_repair.def -j $(TOP_THREADS)

ci-eco: eco check-final-eco early-eco equiv-eco

# The register block of the changed top, with the ECO's cells and the nets it routed again
pictures-eco: final-eco
	$(REDO) --stamp $(PICTURE_DIR)/vsc_top_eco_region.stamp --inputs flow/eco/picture.tcl flow/common/picture_views.tcl $(ECO_FINAL)/vsc_top.def \
	  $(TOP_SLICE_LEF) --outputs $(PICTURE_DIR)/vsc_top_eco_region.png -- \
	  env KIT_DIR=$(KIT_DIR) MACROS="$(TOP_MACROS)" SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
	    PICTURE_DEF=$(ECO_FINAL)/vsc_top.def PICTURE_PNG=$(PICTURE_DIR)/vsc_top_eco_region.png $(VIEWER_RUN) flow/eco/picture.tcl

# Slack at every endpoint before and after the ECO, in each mode at each corner, on the
# parasitics that sign-off extracted from each top. It reads both tops' sign-off runs.
ECO_SLACK_DIR = $(ECO_DIR)/slack
ECO_MODES := func shift
ECO_EDITED := u_regs.bricks_in[ u_regs.bricks_done[ u_regs.voxels_out[ u_regs.read_data[0] u_regs.read_data[1]
.PHONY: compare-eco
compare-eco: private PNR_THREADS := $(TOP_THREADS)
compare-eco:
	@rm -rf $(ECO_SLACK_DIR) && mkdir -p $(ECO_SLACK_DIR)
	$(foreach mode,$(ECO_MODES),$(foreach corner,$(CORNERS),$(foreach side,release eco, \
	  env $(TOP_ENV) LIB_CORNER=$(corner) SLICE_LIB=$(abspath $(SLICE_VIEWS)/vsc_slice_$(corner).lib) SIGNOFF_MODE=$(mode) \
	    STAGE_IN=$(abspath $(if $(filter eco,$(side)),$(ECO_FINAL),$(TOP_DIR)/final)/vsc_top.odb) \
	    SPEF_FILE=$(abspath $(BUILD)/signoff/$(if $(filter eco,$(side)),vsc_top_eco,vsc_top)/parasitics/$(corner).spef) \
	    SLACK_FILE=$(abspath $(ECO_SLACK_DIR)/$(side)_$(mode)_$(corner).tsv) \
	    $(PNR_RUN) flow/eco/endpoint_slack.tcl > $(ECO_SLACK_DIR)/$(side)_$(mode)_$(corner).log 2>&1 &&) \
	  python3 flow/eco/compare_slack.py $(ECO_SLACK_DIR)/release_$(mode)_$(corner).tsv \
	    $(ECO_SLACK_DIR)/eco_$(mode)_$(corner).tsv --label $(mode)_$(corner) --edited $(ECO_EDITED) \
	    >> $(ECO_SLACK_DIR)/compare.txt &&)) true
	@grep -v " moved " $(ECO_SLACK_DIR)/compare.txt
	@echo "endpoints moved by more than 1 ps outside the edit: $$(grep -c ' moved .* outside$$' $(ECO_SLACK_DIR)/compare.txt)"
