# Project checks beyond sign-off

CHECK_DIR = $(BUILD)/checks

# Layouts, placed for continuous integration and final for sign-off
SLICE_PLACED_DEF = $(BUILD)/slice/8_place.def
TOP_PLACED_DEF = $(BUILD)/top/7_place.def
SLICE_FINAL_DEF = $(BUILD)/slice/final/vsc_slice.def
TOP_FINAL_DEF = $(BUILD)/top/final/vsc_top.def
SLICE_ABSTRACT = $(BUILD)/slice/views/vsc_slice.lef
SLICE_CHAINS = $(BUILD)/slice/reports/scan_chains.txt
TOP_CHAINS = $(BUILD)/top/reports/scan_chains.txt

# Sign-off's own exports of each level
SLICE_SIGNOFF = $(BUILD)/signoff/vsc_slice
TOP_SIGNOFF = $(BUILD)/signoff/vsc_top

.PHONY: check-xprop check-scan check-scan-final check-targets-placed check-targets \
  check-flat check-flat-placed check-flat-fault checks-ci checks-signoff

XPROP_FILES = $(CHECK_DIR)/xprop/files.f
check-xprop:
	python3 checks/xprop.py --files $(XPROP_FILES) --log $(CHECK_DIR)/xprop/sim.log -- \
	  $(call SIM_RUN,$(XPROP_FILES),xprop_tb,1)

# Scan shift through both levels
# $(1) is the partition's layout, $(2) the top's, $(3) a name for the work folder
define scan_runs
	python3 checks/scan_shift.py --level slice --def $(1) --chains $(SLICE_CHAINS) \
	  --work $(CHECK_DIR)/scan_$(3)_slice
	python3 checks/scan_shift.py --level top --def $(2) --chains $(TOP_CHAINS) \
	  --slice-def $(1) --slice-chains $(SLICE_CHAINS) --slice-lef $(SLICE_ABSTRACT) \
	  --work $(CHECK_DIR)/scan_$(3)_top
endef

check-scan:
	$(call scan_runs,$(SLICE_PLACED_DEF),$(TOP_PLACED_DEF),placed)

check-scan-final:
	$(call scan_runs,$(SLICE_FINAL_DEF),$(TOP_FINAL_DEF),final)

# Targets that sign-off leaves out
TARGET_ARGS = --slice-lef $(SLICE_ABSTRACT) --floorplan $(BUILD)/slice/reports/floorplan.txt

check-targets-placed:
	python3 checks/targets.py --slice-def $(SLICE_PLACED_DEF) --top-def $(TOP_PLACED_DEF) $(TARGET_ARGS) \
	  --withdrawn $(BUILD)/slice $(BUILD)/top $(BUILD)/kit rtl models --work $(CHECK_DIR)/targets_placed

check-targets:
	python3 checks/targets.py --slice-def $(SLICE_FINAL_DEF) --top-def $(TOP_FINAL_DEF) $(TARGET_ARGS) \
	  --slice-clock $(BUILD)/slice/reports/clock.txt --top-clock $(BUILD)/top/reports/clock_final.txt \
	  --withdrawn $(BUILD)/slice $(BUILD)/top $(BUILD)/kit $(SLICE_SIGNOFF) $(TOP_SIGNOFF) rtl models \
	  --work $(CHECK_DIR)/targets

# Flat timing across both levels
check-flat:
	python3 checks/flat_timing.py --top-netlist $(TOP_SIGNOFF)/layout/final.v \
	  --slice-netlist $(SLICE_SIGNOFF)/layout/final.v \
	  --top-parasitics $(TOP_SIGNOFF) --slice-parasitics $(SLICE_SIGNOFF) --work $(CHECK_DIR)/flat

# The same script on the placed layouts, without parasitics or a clock tree
check-flat-placed:
	python3 checks/flat_timing.py --no-spef --top-def $(TOP_PLACED_DEF) --slice-def $(SLICE_PLACED_DEF) \
	  --slice-lef $(SLICE_ABSTRACT) --work $(CHECK_DIR)/flat_placed

# Gaps under the least spacing on M1 to M3, at every edge, over each level's whole GDS
.PHONY: check-gaps-slice check-gaps-top
SLICE_FINAL_GDS = $(BUILD)/slice/final/vsc_slice.gds
TOP_FINAL_GDS = $(BUILD)/top/final/vsc_top.gds
check-gaps-slice:
	@mkdir -p $(CHECK_DIR)
	$(GDS_RUN) checks/metal_gaps.py -rd gds=$(abspath $(SLICE_FINAL_GDS)) -rd report=$(abspath $(CHECK_DIR)/gaps_slice.txt) \
	  -rd threads=8

check-gaps-top:
	@mkdir -p $(CHECK_DIR)
	$(GDS_RUN) checks/metal_gaps.py -rd gds=$(abspath $(TOP_FINAL_GDS)) -rd report=$(abspath $(CHECK_DIR)/gaps_top.txt) \
	  -rd threads=8

checks-ci: check-xprop check-scan check-targets-placed check-gaps-slice

checks-signoff: check-xprop check-scan-final clock-top check-targets check-flat check-gaps-slice check-gaps-top

# The edge measure of check-flat on a planted fault, which it must fail: the drop
# buffer ahead of one partition's clock pin annotated 100 ps slow
check-flat-fault:
	! FLAT_EDGE_FAULT=clock_drop_1 python3 checks/flat_timing.py --top-netlist $(TOP_SIGNOFF)/layout/final.v \
	  --slice-netlist $(SLICE_SIGNOFF)/layout/final.v \
	  --top-parasitics $(TOP_SIGNOFF) --slice-parasitics $(SLICE_SIGNOFF) --work $(CHECK_DIR)/flat_fault \
	  > $(CHECK_DIR)/flat_fault.log
	grep -q "^flat: planted fault" $(CHECK_DIR)/flat_fault/func_SS.log
	grep -q "clock arrival difference .* across a partition's edge" $(CHECK_DIR)/flat_fault.log
	@echo "check-flat-fault: the edge measure failed on the planted fault, as it must"
