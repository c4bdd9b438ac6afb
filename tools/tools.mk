# Tools of the flow; nothing outside tools/ names them

SYNTH       := gatesyn
SYNTH_RUN   := gatesyn tools/synth.tcl
PNR         := laypnr
PNR_RUN      = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)
SIM         := poppy
EQUIV       := eqcheck
VIEWER_RUN  := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
GDS_RUN     := klayout -zz -r

.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@laypnr -version
	@poppy --version 2>/dev/null || true
	@eqcheck --version 2>/dev/null || true
	@openroad -version

# Every tool that the flow and the checks call
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck openroad yosys verilator signoff python3; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# The simulator's four-state run of a file list, a top and a seed
SIM_RUN = poppy sim -f $(1) --top $(2) --seed $(3)
