# Equivalence of the partition's final netlist with its RTL, in functional mode

EQUIV_DIR = $(SLICE_DIR)/equiv
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(firstword $(sort $(wildcard $(KIT_DIR)/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib))))) \
  $(foreach macro,$(SLICE_MACROS),$(KIT_DIR)/asap7/lib/NLDM/$(macro).lib)
EQUIV_WALL_S := 3000
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))')))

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
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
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
