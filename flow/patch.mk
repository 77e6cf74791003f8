# metal-only ECO of the pipe: the new RTL is synthesized into PATCH, compared with the routed netlist of BASE, and the
# difference is mapped onto BASE's spare cells and routed there
BASE ?= build/shp_pipe
PATCH ?= build/shp_pipe_patch
PATCH_RTL ?= $(PIPE_RTL)
SPARE_PREFIX ?= spare_
PATCH_PERIOD ?= 100
export PATCH_PERIOD

PATCH_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
PATCH_LAYOUT_TCL = flow/load.tcl flow/report.tcl flow/settings/shp_pipe.tcl flow/sdc/shp_pipe.sdc

.PHONY: patch-synth patch-compute patch-apply patch-pipe patch-check-fails

patch-synth:
	@mkdir -p $(PATCH)
	@TOP=shp_pipe OUT=$(PATCH) MACROS="$(SRAMS)" KEEP_MODULES="" BLACKBOXES="" \
	 RTL_FILES="$(PATCH_RTL)" SDC=flow/sdc/shp_pipe.sdc \
	 $(STAGE) --name patch-synth --stamp $(PATCH)/synth.stamp --log $(PATCH)/logs/synth.log \
	   --in $(PATCH_RTL) $(SYNTH_SCRIPT) flow/sdc/shp_pipe.sdc designs/shp_pipe.json \
	   --env TOP MACROS KEEP_MODULES BLACKBOXES SYNTH_EFFORT THREADS \
	   --out $(PATCH)/synth.v -- $(synth_cmd)

# changed endpoints, the new logic behind them down to nets that the base has, mapped onto its free spares
patch-compute: patch-synth
	@mkdir -p $(PATCH)/eco
	@$(STAGE) --name patch-compute --stamp $(PATCH)/eco/compute.stamp --log $(PATCH)/logs/compute.log \
	   --in $(BASE)/final.v $(BASE)/final.def $(PATCH)/synth.v flow/eco_patch.py flow/eco_netlist.py \
	        tools/patch_map.tcl \
	   --env SPARE_PREFIX PATCH_PERIOD THREADS \
	   --out $(PATCH)/eco/patch.tcl $(PATCH)/eco/patch_report.txt $(PATCH)/eco/patch.json \
	   -- $(PYTHON) flow/eco_patch.py compute --base-netlist $(BASE)/final.v --base-def $(BASE)/final.def \
	        --new-netlist $(PATCH)/synth.v --lef $(PATCH_LEFS) --lib-dir $(LIB_DIR) --macros $(SRAMS) \
	        --spare-prefix $(SPARE_PREFIX) --map-command "$(patch_map_cmd)" --out $(PATCH)/eco

# the patch on the routed base: spares and endpoints rewired, the touched nets routed with every other net held,
# their wires spliced into the base's, then extraction, timing and the final views
patch-apply: patch-compute
	@LEVEL=shp_pipe BASE=$(BASE) PATCH=$(PATCH) CORNERS="$(CORNERS)" \
	 $(STAGE) --name patch-apply --stamp $(PATCH)/apply.stamp --log $(PATCH)/logs/apply.log \
	   --in $(BASE)/final.odb $(BASE)/final.v $(PATCH)/synth.v $(PATCH)/eco/patch.tcl $(PATCH_LAYOUT_TCL) \
	        flow/eco_fix.tcl flow/eco_def.py flow/eco_route.tcl flow/eco_finish.tcl flow/eco_patch.py \
	        flow/eco_netlist.py \
	   --env LEVEL BASE PATCH CORNERS THREADS \
	   --out $(PATCH)/final.odb $(PATCH)/final.def $(PATCH)/final.v $(PATCH)/final_slow.spef \
	         $(PATCH)/final_fast.spef $(PATCH)/final_figures.txt $(PATCH)/patch_figures.txt \
	   -- sh -c '$(layout_cmd) flow/eco_fix.tcl \
	     && $(PYTHON) flow/eco_def.py hold --def-in $(PATCH)/eco/edited.def --def-out $(PATCH)/eco/held.def \
	          --touched $(PATCH)/eco/touched.txt --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	     && $(layout_cmd) flow/eco_route.tcl \
	     && $(PYTHON) flow/eco_def.py splice --def-in $(PATCH)/eco/edited.def --routed $(PATCH)/eco/routed.def \
	          --def-out $(PATCH)/eco/patched.def --touched $(PATCH)/eco/touched.txt \
	     && $(layout_cmd) flow/eco_finish.tcl \
	     && $(PYTHON) flow/eco_patch.py check --base-netlist $(PATCH)/final.v --new-netlist $(PATCH)/synth.v \
	          --lib-dir $(LIB_DIR) --macros $(SRAMS)'
	@cat $(PATCH)/eco/patch_report.txt | head -8
	@cat $(PATCH)/patch_figures.txt

patch-pipe: patch-apply

# the netlist check must find the change between the base and the new netlist
patch-check-fails:
	@if $(PYTHON) flow/eco_patch.py check --base-netlist $(BASE)/final.v --new-netlist $(PATCH)/synth.v \
	     --lib-dir $(LIB_DIR) --macros $(SRAMS) > $(PATCH)/eco/check_fail.log; then \
	   echo "patch-check-fails: the unpatched base was not caught"; exit 1; \
	 elif grep -q "^eco_patch check: FAIL" $(PATCH)/eco/check_fail.log; then \
	   echo "patch-check-fails: caught, as it must be"; \
	 else echo "patch-check-fails: the check failed for another reason"; exit 1; fi
