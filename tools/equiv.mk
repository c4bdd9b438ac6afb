# Equivalence of each level's final netlist with its RTL, in functional mode

EQUIV_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(firstword $(sort $(wildcard $(KIT_DIR)/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib)))))
EQUIV_WALL_S := 3000
comma := ,
empty :=
space := $(empty) $(empty)
equiv_lib_list = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(1),'$(realpath $(lib))')))

# Partition
EQUIV_DIR = $(SLICE_DIR)/equiv
EQUIV_LIBS = $(EQUIV_CELL_LIBS) $(foreach macro,$(SLICE_MACROS),$(KIT_DIR)/asap7/lib/NLDM/$(macro).lib)

# The checker refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs in in/. Scan is compared with
# scan_en held low, and the scan outputs, which the RTL ties low, are taken off
# both sides.
.PHONY: equiv-slice
equiv-slice: final-slice
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top vsc_slice $(foreach lib,$(EQUIV_LIBS),--lib $(realpath $(lib))) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(SLICE_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	python3 flow/common/strip_ports.py $(SLICE_FINAL)/vsc_slice.v --top vsc_slice --ports scan_out -o $(EQUIV_DIR)/in/net.v
	cp -r $(SLICE_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'vsc_slice'"; \
	  echo "verilog_design2_top: 'vsc_slice'"; \
	  echo "liberty_files: [$(call equiv_lib_list,$(EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "equiv-slice: eqcheck exit $$status"; exit $$status

# Top level
EQUIV_TOP_DIR = $(TOP_DIR)/equiv
EQUIV_TOP_LIBS = $(EQUIV_CELL_LIBS) $(foreach macro,$(TOP_MACROS),$(KIT_DIR)/asap7/lib/NLDM/$(macro).lib) $(SLICE_LIB)

# The partitions are black boxes on both sides, compared at their pins, and
# their timing view defines them for the checker. A box file from the
# reference would clash with that view, and without a definition the synthesis
# stages cannot guide the check. With two clocks the control rule must be off,
# so glitches on clocks and clears and the crossings between clk and reg_clk go
# unchecked here.
# $(1) is the RTL, $(2) the final netlist, $(3) the folder of the synthesis stages, $(4) the
# work folder and $(5) the target's name
define equiv_top_run
	@rm -rf $(4) && mkdir -p $(4)/in
	gatesyn ref --top vsc_top $(foreach lib,$(EQUIV_TOP_LIBS),--lib $(realpath $(lib))) --blackbox vsc_slice \
	  --remove-port scan_out -o $(4)/in/ref.v --findings $(4)/in/findings.txt $(1) \
	  > $(4)/ref.log 2>&1
	python3 flow/common/strip_ports.py $(2) --top vsc_top --ports scan_out -o $(4)/in/net.v
	cp -r $(3) $(4)/in/stages
	@{ echo "input_paths: ['in/ref.v', 'in/net.v']"; \
	  echo "verilog_design1_top: 'vsc_top'"; \
	  echo "verilog_design2_top: 'vsc_top'"; \
	  echo "liberty_files: [$(call equiv_lib_list,$(EQUIV_TOP_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(4)/job.yaml
	cd "$$(realpath $(4))" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "$(5): eqcheck exit $$status"; exit $$status
endef

.PHONY: equiv-top
equiv-top: final-top
	$(call equiv_top_run,$(TOP_RTL),$(TOP_DIR)/final/vsc_top.v,$(TOP_DIR)/synth/stages,$(EQUIV_TOP_DIR),equiv-top)

