GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
OPENROAD ?= openroad
SIGNOFF  ?= signoff
PYTHON   ?= python3

# pinned so that runs repeat
THREADS ?= 8

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= high

# netlist from the synthesis script, DEF and odb from the layout tool
synth_cmd  = $(GATESYN) $(SYNTH_SCRIPT)
layout_cmd = $(LAYPNR) -exit -no_init -threads $(THREADS)
picture_cmd = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash

export THREADS SYNTH_EFFORT

# every tool that the flow calls must be on the path
.PHONY: tool-check
tool-check:
	@for tool in $(GATESYN) $(LAYPNR) $(OPENROAD) $(SIGNOFF) $(PYTHON) poppy eqcheck verilator klayout sby; do \
	   command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	 done

# the patch of a metal-only ECO, mapped onto the spare cells
patch_map_cmd = $(GATESYN) tools/patch_map.tcl
