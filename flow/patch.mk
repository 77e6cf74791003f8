# Release 1.2's layouts were built with this file at commit 7802595: both levels' bases from release 1.1's RTL
# (flow/base_rtl.py), the pipe's final layout by this ECO of the calendar's fix, and the top's base timed on its
# views. The present build synthesizes both levels from the present RTL, and the Makefile does not include this file.

# ECO of the pipe's routed base: the new RTL is synthesized into PATCH and proved against the routed netlist of BASE at
# every endpoint; the logic behind the endpoints that differ is mapped onto BASE's spare cells in metal only (spares)
# or placed as new cells beside the base's (placed), the touched nets are routed again, and the patched netlist is
# proved equal to the new one. The final layout, netlist and parasitics go to FINAL_DIR.
BASE ?= build/shp_pipe
BASE_NAME ?= base
PATCH ?= $(BASE)/patch
FINAL_DIR ?= $(BASE)
PATCH_RTL ?= $(PIPE_NEW_RTL)
SPARE_PREFIX ?= spare_
PATCH_PERIOD ?= 100
export PATCH_PERIOD
# spares: the patch on the base's spare cells, in metal only; placed: the new netlist's own cells placed beside the
# base's, every start cell where it was
PATCH_FORM ?= placed
export PATCH_FORM

PATCH_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
PATCH_LAYOUT_TCL = flow/load.tcl flow/report.tcl flow/settings/shp_pipe.tcl flow/sdc/shp_pipe.sdc

.PHONY: patch-synth patch-compute patch-apply patch-pipe patch-check-fails final-pipe base-rtl-check \
        base-rtl-check-fails top-base-check top-base-check-fails

patch-synth:
	@mkdir -p $(PATCH)
	@TOP=shp_pipe OUT=$(PATCH) MACROS="$(SRAMS)" KEEP_MODULES="" BLACKBOXES="" \
	 RTL_FILES="$(PATCH_RTL)" SDC=flow/sdc/shp_pipe.sdc \
	 $(STAGE) --name patch-synth --stamp $(PATCH)/synth.stamp --log $(PATCH)/logs/synth.log \
	   --in $(PATCH_RTL) $(SYNTH_SCRIPT) flow/sdc/shp_pipe.sdc designs/shp_pipe.json \
	   --env TOP MACROS KEEP_MODULES BLACKBOXES SYNTH_EFFORT THREADS \
	   --out $(PATCH)/synth.v -- $(synth_cmd)

# changed endpoints, the new logic behind them down to nets that the base has, mapped onto its free spares
patch-compute: patch-synth base-pipe
	@mkdir -p $(PATCH)/eco
	@$(STAGE) --name patch-compute --stamp $(PATCH)/eco/compute.stamp --log $(PATCH)/logs/compute.log \
	   --in $(BASE)/$(BASE_NAME).v $(BASE)/$(BASE_NAME).def $(PATCH)/synth.v flow/eco_patch.py flow/eco_netlist.py \
	        flow/eco_placed.py flow/eco_prove.py flow/prove_abc.sh tools/patch_map.tcl \
	   --env SPARE_PREFIX PATCH_PERIOD PATCH_FORM THREADS \
	   --out $(PATCH)/eco/patch.tcl $(PATCH)/eco/patch_report.txt $(PATCH)/eco/patch.json \
	   -- $(PYTHON) flow/eco_patch.py compute --base-netlist $(BASE)/$(BASE_NAME).v --base-def $(BASE)/$(BASE_NAME).def \
	        --new-netlist $(PATCH)/synth.v --lef $(PATCH_LEFS) --lib-dir $(LIB_DIR) --macros $(SRAMS) \
	        --spare-prefix $(SPARE_PREFIX) --map-command "$(patch_map_cmd)" --form $(PATCH_FORM) --out $(PATCH)/eco

# the patch on the routed base: spares and endpoints rewired, the touched nets routed with every other net held,
# their wires spliced into the base's, then extraction, timing and the final views
PATCH_OUTPUTS = $(FINAL_DIR)/final.odb $(FINAL_DIR)/final.def $(FINAL_DIR)/final.v $(FINAL_DIR)/final_slow.spef \
                $(FINAL_DIR)/final_fast.spef $(FINAL_DIR)/final_figures.txt $(FINAL_DIR)/patch_figures.txt
patch_check_cmd = $(PYTHON) flow/eco_patch.py check --base-netlist $(FINAL_DIR)/final.v --new-netlist $(PATCH)/synth.v --out $(PATCH)/eco \
                  --lib-dir $(LIB_DIR) --macros $(SRAMS)

ifeq ($(PATCH_FORM),placed)
# the new cells placed with every start cell locked, fill taken only where they need the room, repaired at both
# corners, the nets on them routed again, then the same final views
patch-apply: patch-compute
	@LEVEL=shp_pipe BASE=$(BASE) BASE_NAME=$(BASE_NAME) PATCH=$(PATCH) FINAL_DIR=$(FINAL_DIR) CORNERS="$(CORNERS)" \
	 $(STAGE) --name patch-apply --stamp $(PATCH)/apply.stamp --log $(PATCH)/logs/apply.log \
	   --in $(BASE)/$(BASE_NAME).odb $(BASE)/$(BASE_NAME).v $(PATCH)/synth.v $(PATCH)/eco/patch.tcl $(PATCH_LAYOUT_TCL) \
	        flow/eco_place.tcl flow/eco_finish.tcl flow/eco_patch.py flow/eco_netlist.py flow/eco_prove.py flow/prove_abc.sh \
	   --env LEVEL BASE BASE_NAME PATCH FINAL_DIR CORNERS PATCH_FORM THREADS \
	   --out $(PATCH_OUTPUTS) $(FINAL_DIR)/reports/patch_cells.rpt $(PATCH)/eco/fill_removed.txt \
	   -- sh -c '$(layout_cmd) flow/eco_place.tcl && $(layout_cmd) flow/eco_finish.tcl && $(patch_check_cmd)'
	@cat $(PATCH)/eco/patch_report.txt | head -8
	@cat $(FINAL_DIR)/patch_figures.txt
else
patch-apply: patch-compute
	@LEVEL=shp_pipe BASE=$(BASE) BASE_NAME=$(BASE_NAME) PATCH=$(PATCH) FINAL_DIR=$(FINAL_DIR) CORNERS="$(CORNERS)" \
	 $(STAGE) --name patch-apply --stamp $(PATCH)/apply.stamp --log $(PATCH)/logs/apply.log \
	   --in $(BASE)/$(BASE_NAME).odb $(BASE)/$(BASE_NAME).v $(PATCH)/synth.v $(PATCH)/eco/patch.tcl $(PATCH_LAYOUT_TCL) \
	        flow/eco_fix.tcl flow/eco_def.py flow/eco_route.tcl flow/eco_finish.tcl flow/eco_patch.py \
	        flow/eco_netlist.py flow/eco_prove.py flow/prove_abc.sh \
	   --env LEVEL BASE BASE_NAME PATCH FINAL_DIR CORNERS THREADS \
	   --out $(PATCH_OUTPUTS) \
	   -- sh -c '$(layout_cmd) flow/eco_fix.tcl \
	     && $(PYTHON) flow/eco_def.py hold --def-in $(PATCH)/eco/edited.def --def-out $(PATCH)/eco/held.def \
	          --touched $(PATCH)/eco/touched.txt --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	     && $(layout_cmd) flow/eco_route.tcl \
	     && $(PYTHON) flow/eco_def.py splice --def-in $(PATCH)/eco/edited.def --routed $(PATCH)/eco/routed.def \
	          --def-out $(PATCH)/eco/patched.def --touched $(PATCH)/eco/touched.txt \
	     && $(layout_cmd) flow/eco_finish.tcl \
	     && $(patch_check_cmd)'
	@cat $(PATCH)/eco/patch_report.txt | head -8
	@cat $(FINAL_DIR)/patch_figures.txt
endif

patch-pipe: patch-apply

# the pipe's final layout: its routed base with the patch
final-pipe: patch-apply

# the netlist check must find the change between the base and the new netlist
patch-check-fails:
	@if $(PYTHON) flow/eco_patch.py check --base-netlist $(BASE)/$(BASE_NAME).v --new-netlist $(PATCH)/synth.v --out $(PATCH)/eco \
	     --lib-dir $(LIB_DIR) --macros $(SRAMS) > $(PATCH)/eco/check_fail.log; then \
	   echo "patch-check-fails: the unpatched base was not caught"; exit 1; \
	 elif grep -q "^eco_patch check: FAIL" $(PATCH)/eco/check_fail.log; then \
	   echo "patch-check-fails: caught, as it must be"; \
	 else echo "patch-check-fails: the check failed for another reason"; exit 1; fi

# every file of the base's RTL must equal release 1.1's
base-rtl-check:
	@$(PYTHON) flow/base_rtl.py shp_pipe shp_top

# the check must reject a base file that differs from the release by one line
base-rtl-check-fails:
	@rm -rf build/check_fail/base_rtl && mkdir -p build/check_fail/base_rtl
	@cp -r designs rtl build/check_fail/base_rtl/
	@file=$$($(PYTHON) flow/base_rtl.py --list shp_pipe | tr ' ' '\n' | grep lane.sv | head -1); \
	 echo "// changed" >> build/check_fail/base_rtl/$$file
	@if $(PYTHON) flow/base_rtl.py shp_pipe --root build/check_fail/base_rtl > build/check_fail/base_rtl/check.log; then \
	   echo "base-rtl-check-fails: the changed file was not caught"; exit 1; \
	 elif grep -q '^FAIL shp_pipe: rtl/.*lane.sv differs from' build/check_fail/base_rtl/check.log; then \
	   echo "base-rtl-check-fails: caught, as it must be"; \
	 else cat build/check_fail/base_rtl/check.log; echo "base-rtl-check-fails: failed for another reason"; exit 1; fi

# the top keeps its own layout through the pipe's fix: its final DEF is its base DEF
top-base-check: final-top
	@$(PYTHON) flow/same_layout.py build/shp_top/base.def build/shp_top/final.def

# the check must reject a top whose final layout has one cell moved by a site
top-base-check-fails:
	@rm -rf build/check_fail/top_base && mkdir -p build/check_fail/top_base
	@$(PYTHON) -c 'import re; text = open("build/shp_top/final.def").read(); \
	  text = re.sub(r"(\n\s*- spare_1_inv0 \S+ \+ FIXED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1); \
	  open("build/check_fail/top_base/final.def", "w").write(text)'
	@if $(PYTHON) flow/same_layout.py build/shp_top/base.def build/check_fail/top_base/final.def \
	     > build/check_fail/top_base/check.log; then \
	   echo "top-base-check-fails: the moved cell was not caught"; exit 1; \
	 elif grep -Eq "^  final: +- spare_1_inv0 " build/check_fail/top_base/check.log; then \
	   echo "top-base-check-fails: caught, as it must be"; \
	 else cat build/check_fail/top_base/check.log; echo "top-base-check-fails: failed for another reason"; exit 1; fi
