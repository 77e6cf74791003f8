include tools/tools.mk

PLATFORM_DIR = /opt/orfs/flow/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SRAMS = fakeram_256x64 fakeram_256x128 fakeregfile_128x64
export PLATFORM_DIR LIB_DIR

design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
PIPE_RTL := $(call design_files,shp_pipe)
TOP_RTL := $(call design_files,shp_top)

STAGE = $(PYTHON) flow/stage.py
FLOW_TCL = flow/load.tcl flow/settings/$(1).tcl

.PHONY: all synth-pipe floorplan-pipe place-pipe abstract-pipe abstract-top synth-top floorplan-top place-top \
        cts-pipe cts-top grt-pipe grt-top route-pipe route-top eco-pipe eco-top final-pipe final-top \
        gds-pipe gds-top finish-pipe finish-top flat ci-flow ci-flow-fails signoff \
        early-pipe early-top check-floorplan check-floorplan-fails report validate signoff-check pictures clean grid-drop \
        grid-drop-fails flat-drop flat-drop-fails ir-maps handoff \
        abstract-top views-sdc-pipe views-sdc-top views views-fails reset-figures clock-check-fails \
        pass-through-check pass-through-check-fails pass-through-check-chained \
        spare-check spare-check-fails spare-report

all: finish-pipe finish-top flat pictures report

# synthesis
synth-pipe:
	@mkdir -p build/shp_pipe
	@TOP=shp_pipe OUT=build/shp_pipe MACROS="$(SRAMS)" KEEP_MODULES="" BLACKBOXES="" \
	 RTL_FILES="$(PIPE_RTL)" SDC=flow/sdc/shp_pipe.sdc \
	 $(STAGE) --name synth-pipe --stamp build/shp_pipe/synth.stamp --log build/shp_pipe/logs/synth.log \
	   --in $(PIPE_RTL) $(SYNTH_SCRIPT) flow/sdc/shp_pipe.sdc designs/shp_pipe.json \
	   --env TOP MACROS KEEP_MODULES BLACKBOXES SYNTH_EFFORT THREADS \
	   --out build/shp_pipe/synth.v build/shp_pipe/stages/hints.lec -- $(synth_cmd)

synth-top:
	@mkdir -p build/shp_top
	@TOP=shp_top OUT=build/shp_top MACROS="fakeregfile_128x64" KEEP_MODULES="" BLACKBOXES="shp_pipe" \
	 RTL_FILES="$(TOP_RTL)" SDC=flow/sdc/shp_top.sdc \
	 $(STAGE) --name synth-top --stamp build/shp_top/synth.stamp --log build/shp_top/logs/synth.log \
	   --in $(TOP_RTL) $(SYNTH_SCRIPT) flow/sdc/shp_top.sdc designs/shp_top.json \
	   --env TOP MACROS KEEP_MODULES BLACKBOXES SYNTH_EFFORT THREADS \
	   --out build/shp_top/synth.v build/shp_top/stages/hints.lec -- $(synth_cmd)

# floorplan, scan flops, power grid
floorplan-pipe: synth-pipe
	@LEVEL=shp_pipe $(STAGE) --name floorplan-pipe --stamp build/shp_pipe/floorplan.stamp \
	   --log build/shp_pipe/logs/floorplan.log \
	   --in build/shp_pipe/synth.v $(call FLOW_TCL,shp_pipe) flow/floorplan.tcl flow/outline.py \
	        flow/macros_pipe.tcl flow/pins_pipe.tcl flow/pdn_pipe.tcl flow/scan_swap.tcl flow/sdc/shp_pipe.sdc \
	   --env LEVEL THREADS --out build/shp_pipe/floorplan.odb build/shp_pipe/floorplan.def \
	   -- sh -c "$(PYTHON) flow/outline.py shp_pipe && $(layout_cmd) flow/floorplan.tcl"

floorplan-top: synth-top abstract-pipe
	@LEVEL=shp_top $(STAGE) --name floorplan-top --stamp build/shp_top/floorplan.stamp \
	   --log build/shp_top/logs/floorplan.log \
	   --in build/shp_top/synth.v $(PIPE_VIEWS) \
	        $(call FLOW_TCL,shp_top) flow/floorplan.tcl flow/outline.py \
	        flow/macros_top.tcl flow/pins_top.tcl flow/pdn_top.tcl flow/scan_swap.tcl flow/sdc/shp_top.sdc \
	   --env LEVEL THREADS --out build/shp_top/floorplan.odb build/shp_top/floorplan.def \
	   -- sh -c "$(PYTHON) flow/outline.py shp_top && $(layout_cmd) flow/floorplan.tcl"

# placement, scan stitching, placed timing
place-pipe: floorplan-pipe
	@LEVEL=shp_pipe $(STAGE) --name place-pipe --stamp build/shp_pipe/place.stamp \
	   --log build/shp_pipe/logs/place.log \
	   --in build/shp_pipe/floorplan.odb $(call FLOW_TCL,shp_pipe) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
	        flow/sdc/shp_pipe.sdc \
	   --env LEVEL THREADS --out build/shp_pipe/placed.odb build/shp_pipe/placed.def \
	   -- $(layout_cmd) flow/place.tcl

place-top: floorplan-top
	@LEVEL=shp_top $(STAGE) --name place-top --stamp build/shp_top/place.stamp \
	   --log build/shp_top/logs/place.log \
	   --in build/shp_top/floorplan.odb $(call FLOW_TCL,shp_top) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
	        flow/sdc/shp_top.sdc $(PIPE_VIEWS) \
	   --env LEVEL THREADS --out build/shp_top/placed.odb build/shp_top/placed.def \
	   -- $(layout_cmd) flow/place.tcl

# each routed level as a block: LEF, and Liberty from an SDC without drivers, one corner a session
abstract-pipe abstract-top: abstract-%: final-%
	@for corner in SS TT FF; do \
	   CORNER=$$corner LEVEL=shp_$* $(STAGE) --name abstract-$*-$$corner --stamp build/shp_$*/abstract_$$corner.stamp \
	     --log build/shp_$*/logs/abstract_$$corner.log \
	     --in build/shp_$*/final.odb build/shp_$*/final_slow.spef build/shp_$*/final_fast.spef flow/load.tcl \
	          flow/abstract.tcl flow/settings/shp_$*.tcl flow/sdc/shp_$*.sdc flow/sdc/shp_$*.abstract.sdc \
	          $(call views,$*) \
	     --env LEVEL CORNER THREADS --out build/shp_$*/shp_$*.lef build/shp_$*/shp_$*_clock.txt \
	          build/shp_$*/shp_$*_$$(echo $$corner | tr A-Z a-z).lib \
	     -- $(layout_cmd) flow/abstract.tcl || exit 1; \
	 done

# clock tree, global and detailed routing, ECO and the final database, slow and fast corners together
CORNERS = slow fast
STAGE_TCL = flow/load.tcl flow/report.tcl flow/settings/shp_$(1).tcl flow/sdc/shp_$(1).sdc
PIPE_VIEWS = build/shp_pipe/shp_pipe.lef build/shp_pipe/shp_pipe_ss.lib build/shp_pipe/shp_pipe_ff.lib \
             build/shp_pipe/shp_pipe_clock.txt
views = $(if $(filter top,$(1)),$(PIPE_VIEWS))

cts-pipe cts-top: cts-%: place-%
	@LEVEL=shp_$* CORNERS="$(CORNERS)" $(STAGE) --name cts-$* --stamp build/shp_$*/cts.stamp --log build/shp_$*/logs/cts.log \
	   --in build/shp_$*/placed.odb $(call STAGE_TCL,$*) flow/cts.tcl $(call views,$*) \
	   --env LEVEL CORNERS THREADS --out build/shp_$*/cts.odb build/shp_$*/cts.def \
	   -- $(layout_cmd) flow/cts.tcl

grt-pipe grt-top: grt-%: cts-%
	@LEVEL=shp_$* CORNERS="$(CORNERS)" $(STAGE) --name grt-$* --stamp build/shp_$*/grt.stamp --log build/shp_$*/logs/grt.log \
	   --in build/shp_$*/cts.odb $(call STAGE_TCL,$*) flow/grt.tcl $(call views,$*) \
	   --env LEVEL CORNERS THREADS --out build/shp_$*/grt.odb build/shp_$*/grt_figures.txt \
	   -- $(layout_cmd) flow/grt.tcl

route-pipe route-top: route-%: grt-%
	@LEVEL=shp_$* CORNERS="$(CORNERS)" $(STAGE) --name route-$* --stamp build/shp_$*/route.stamp --log build/shp_$*/logs/route.log \
	   --in build/shp_$*/grt.odb build/shp_$*/grt_figures.txt $(call STAGE_TCL,$*) flow/route.tcl $(call views,$*) \
	   --env LEVEL CORNERS THREADS --out build/shp_$*/route.odb build/shp_$*/route.def \
	   -- $(layout_cmd) flow/route.tcl

eco-pipe eco-top: eco-%: route-%
	@LEVEL=shp_$* CORNERS="$(CORNERS)" $(STAGE) --name eco-$* --stamp build/shp_$*/eco.stamp --log build/shp_$*/logs/eco.log \
	   --in build/shp_$*/route.odb $(call STAGE_TCL,$*) flow/eco.tcl $(call views,$*) \
	   --env LEVEL CORNERS THREADS --out build/shp_$*/eco.odb build/shp_$*/eco.def build/shp_$*/reports/eco_drc.rpt \
	   -- $(layout_cmd) flow/eco.tcl

final-pipe final-top: final-%: eco-%
	@LEVEL=shp_$* CORNERS="$(CORNERS)" $(STAGE) --name final-$* --stamp build/shp_$*/final.stamp --log build/shp_$*/logs/final.log \
	   --in build/shp_$*/eco.odb build/shp_$*/reports/eco_drc.rpt $(call STAGE_TCL,$*) flow/finish.tcl $(call views,$*) \
	   --env LEVEL CORNERS THREADS \
	   --out build/shp_$*/final.odb build/shp_$*/final.def build/shp_$*/final.v build/shp_$*/final_slow.spef \
	         build/shp_$*/final_fast.spef build/shp_$*/final_figures.txt \
	   -- $(layout_cmd) flow/finish.tcl

# GDS by KLayout from the final DEF and the kit's cells; the SRAMs have no layout
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
            $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
gds-pipe: final-pipe
	@$(STAGE) --name gds-pipe --stamp build/shp_pipe/gds.stamp --log build/shp_pipe/logs/gds.log \
	   --in build/shp_pipe/final.def flow/gds.py --out build/shp_pipe/shp_pipe.gds \
	   -- $(PYTHON) flow/gds.py --def build/shp_pipe/final.def --top shp_pipe --lef $(CELL_LEFS) \
	        --allow-empty 'fake.*' --out build/shp_pipe/shp_pipe.gds

gds-top: final-top gds-pipe
	@$(STAGE) --name gds-top --stamp build/shp_top/gds.stamp --log build/shp_top/logs/gds.log \
	   --in build/shp_top/final.def build/shp_pipe/shp_pipe.gds build/shp_pipe/shp_pipe.lef flow/gds.py \
	   --out build/shp_top/shp_top.gds \
	   -- $(PYTHON) flow/gds.py --def build/shp_top/final.def --top shp_top --lef $(CELL_LEFS) build/shp_pipe/shp_pipe.lef \
	        --block shp_pipe=build/shp_pipe/shp_pipe.gds --allow-empty 'fake.*' --out build/shp_top/shp_top.gds

finish-pipe: gds-pipe abstract-pipe
finish-top: gds-top

# flat timing and the clock targets across both levels, one mode a session
MODES = func scan_shift mbist
flat: final-pipe final-top
	@for mode in $(MODES); do \
	   MODE=$$mode $(STAGE) --name flat-$$mode --stamp build/shp_top/flat_$$mode.stamp --log build/shp_top/logs/flat_$$mode.log \
	     --in build/shp_pipe/final.v build/shp_top/final.v build/shp_pipe/final_slow.spef build/shp_pipe/final_fast.spef \
	          build/shp_top/final_slow.spef build/shp_top/final_fast.spef flow/flat.tcl flow/sdc/shp_top.sdc \
	          flow/sdc/shp_top.$$mode.sdc \
	     --env MODE THREADS --out build/shp_top/flat_figures_$$mode.txt \
	     -- $(layout_cmd) flow/flat.tcl || exit 1; \
	 done
	$(PYTHON) flow/clock_check.py $(foreach mode,$(MODES),build/shp_top/flat_figures_$(mode).txt)

# hand-off views of both levels: one plain SDC a mode, written from the final database
views-sdc-pipe views-sdc-top: views-sdc-%: final-%
	@for mode in $(MODES); do \
	   MODE=$$mode OUT=build/shp_$*/views_$$mode.sdc LEVEL=shp_$* $(STAGE) --name views-sdc-$*-$$mode \
	     --stamp build/shp_$*/views_$$mode.stamp --log build/shp_$*/logs/views_$$mode.log \
	     --in build/shp_$*/final.odb build/shp_$*/final_slow.spef flow/load.tcl flow/views.tcl \
	          flow/settings/shp_$*.tcl flow/sdc/shp_$*.sdc flow/sdc/shp_$*.$$mode.sdc $(call views,$*) \
	     --env LEVEL MODE OUT THREADS --out build/shp_$*/views_$$mode.sdc \
	     -- $(layout_cmd) flow/views.tcl || exit 1; \
	 done

views: finish-pipe finish-top abstract-top views-sdc-pipe views-sdc-top
	$(PYTHON) flow/views.py shp_pipe shp_top

# the views check must reject a LEF without its ground pin
views-fails: views
	@rm -rf build/check_fail/views && mkdir -p build/check_fail/views
	@cp -r build/views/shp_pipe build/check_fail/views/
	@$(PYTHON) -c 'import re; path = "build/check_fail/views/shp_pipe/shp_pipe.lef"; text = open(path).read(); \
	  open(path, "w").write(re.sub(r"\n  PIN VSS\n.*?\n  END VSS\n", "\n", text, count=1, flags=re.S))'
	@if $(PYTHON) flow/views.py shp_pipe --check-only --out build/check_fail/views; then \
	   echo "views-fails: the missing ground pin was not caught"; exit 1; \
	 else echo "views-fails: caught, as it must be"; fi

# CI: the flow at full size through detailed routing, its ECO and the final layouts at both levels, held to the
# flow's own checks
ci-flow: final-pipe final-top
	$(PYTHON) flow/flow_check.py shp_pipe shp_top --stage eco
	$(PYTHON) flow/flow_check.py shp_pipe shp_top --stage final

# the flow check must reject a negative slack that signoff/pending does not list
ci-flow-fails:
	@rm -rf build/check_fail/shp_pipe && mkdir -p build/check_fail/shp_pipe
	@cp -r build/shp_pipe/reports build/shp_pipe/logs build/shp_pipe/eco_figures.txt build/check_fail/shp_pipe/
	@sed -i 's/^setup_wns_ps_slow .*/setup_wns_ps_slow -12.0/' build/check_fail/shp_pipe/eco_figures.txt
	@{ grep -v '^shp_pipe:slack' signoff/pending || test $$? -eq 1; } > build/check_fail/pending
	@if $(PYTHON) flow/flow_check.py shp_pipe --stage eco --build build/check_fail --pending build/check_fail/pending; then \
	   echo "ci-flow-fails: the negative slack was not caught"; exit 1; \
	 else echo "ci-flow-fails: caught, as it must be"; fi
	@cp build/shp_pipe/eco_figures.txt build/check_fail/shp_pipe/
	@$(PYTHON) -c 'import re; path = "build/check_fail/shp_pipe/reports/eco_check_setup.rpt"; text = open(path).read(); \
	  found = re.search(r"^Warning: There (is|are) (\d+) unclocked register/latch pins?\.\n", text, re.M); \
	  line = f"Warning: There are {int(found.group(2)) + 1} unclocked register/latch pins.\n  rst_port_q$$_DFF_P_/CLK\n" \
	    if found else "Warning: There is 1 unclocked register/latch pin.\n  rst_port_q$$_DFF_P_/CLK\n"; \
	  open(path, "w").write(text[:found.start()] + line + text[found.end():] if found else text + line)'
	@if $(PYTHON) flow/flow_check.py shp_pipe --stage eco --build build/check_fail --pending build/check_fail/pending \
	     > build/check_fail/flow_check.log; then \
	   echo "ci-flow-fails: the unclocked register was not caught"; exit 1; \
	 elif grep -q 'register pin rst_port_q._DFF_P_/CLK has no clock' build/check_fail/flow_check.log; then \
	   echo "ci-flow-fails: unclocked register caught, as it must be"; \
	 else cat build/check_fail/flow_check.log; echo "ci-flow-fails: the check failed for another reason"; exit 1; fi

# every level to GDS, then the sign-off command on each and the project's own checks
signoff: finish-pipe finish-top flat views
	@status=0; \
	 $(SIGNOFF) run signoff/shp_pipe.toml --out build/signoff/shp_pipe || status=1; \
	 $(SIGNOFF) run signoff/shp_top.toml --out build/signoff/shp_top || status=1; \
	 $(PYTHON) flow/flow_check.py shp_pipe shp_top --stage eco || status=1; \
	 $(PYTHON) flow/flow_check.py shp_pipe shp_top --stage final || status=1; \
	 $(PYTHON) flow/check_floorplan.py shp_pipe build/shp_pipe/final.def || status=1; \
	 $(PYTHON) flow/check_floorplan.py shp_top build/shp_top/final.def || status=1; \
	 $(PYTHON) flow/clock_check.py $(foreach mode,$(MODES),build/shp_top/flat_figures_$(mode).txt) || status=1; \
	 $(PYTHON) flow/slvt_share.py --stage final || status=1; \
	 $(MAKE) spare-check spare-check-fails || status=1; \
	 $(MAKE) scan-check fourstate-check equiv-pipe equiv-top CHECK_NETLIST=final || status=1; \
	 $(MAKE) mutant-proofs mutant-proof-fails || status=1; \
	 $(MAKE) grid-drop grid-drop-fails flat-drop flat-drop-fails ir-maps views-fails reset-figures clock-check-fails \
	   pass-through-check pass-through-check-fails pass-through-check-chained || status=1; \
	 exit $$status

# constraints and taps on the placed layouts
early-pipe: place-pipe
	$(SIGNOFF) run signoff/shp_pipe.toml --early build/shp_pipe/placed.def --out build/signoff/shp_pipe.early

early-top: place-top
	$(SIGNOFF) run signoff/shp_top.toml --early build/shp_top/placed.def --out build/signoff/shp_top.early

check-floorplan:
	$(PYTHON) flow/check_floorplan.py shp_pipe build/shp_pipe/placed.def
	$(PYTHON) flow/check_floorplan.py shp_top build/shp_top/placed.def

report:
	@$(PYTHON) flow/cell_report.py shp_pipe shp_top
	@for level in shp_pipe shp_top; do \
	   echo "$$level placed setup, ideal clocks:"; \
	   cat build/$$level/placed_figures.txt; \
	   $(PYTHON) flow/path_summary.py build/$$level/reports/placed_setup.rpt 8; \
	 done

pictures:
	@for level in shp_pipe shp_top; do \
	   for stage in placed final; do \
	     STAGE=$$stage LEVEL=$$level $(picture_cmd) flow/picture.tcl > build/$$level/logs/picture_$$stage.log 2>&1 \
	       && echo "runs/$$level.$$stage.png" || exit 1; \
	   done; \
	   LEVEL=$$level $(picture_cmd) -gui flow/spare_picture.tcl > build/$$level/logs/picture_spares.log 2>&1 \
	     && grep -q '^spare picture: ' build/$$level/logs/picture_spares.log && echo "runs/$$level.spares.png" || exit 1; \
	 done

# spares of both final layouts: count, mix, area, share and the largest distance to a cluster
spare-report:
	@$(PYTHON) flow/spare_report.py shp_pipe shp_top

# every spare of the placement in the final layout, with its master and place, inputs tied, outputs open and off the
# scan chains
spare-check: final-pipe final-top
	$(PYTHON) flow/spare_check.py shp_pipe
	$(PYTHON) flow/spare_check.py shp_top

# the spare check must reject a spare moved by one site and a spare input taken off its tie net
spare-check-fails:
	@rm -rf build/check_fail/spares && mkdir -p build/check_fail/spares
	@$(PYTHON) -c 'import re; text = open("build/shp_pipe/final.def").read(); \
	  text = re.sub(r"(- spare_3_nand0 \S+ \+ FIXED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), text); \
	  text = text.replace("( spare_5_xor B )", "", 1); \
	  open("build/check_fail/spares/final.def", "w").write(text)'
	@if $(PYTHON) flow/spare_check.py shp_pipe --def build/check_fail/spares/final.def \
	     > build/check_fail/spares/check.log; then \
	   echo "spare-check-fails: the moved spare and the cut input were not caught"; exit 1; \
	 elif grep -q "^FAIL shp_pipe: spare_3_nand0 moved" build/check_fail/spares/check.log \
	      && grep -q "^FAIL shp_pipe: spare_5_xor/B is unconnected" build/check_fail/spares/check.log; then \
	   grep "^FAIL" build/check_fail/spares/check.log; echo "spare-check-fails: caught, as it must be"; \
	 else cat build/check_fail/spares/check.log; echo "spare-check-fails: the check failed for another reason"; exit 1; fi

validate:
	$(SIGNOFF) validate signoff/shp_pipe.toml
	$(SIGNOFF) validate signoff/shp_top.toml

signoff-check:
	$(SIGNOFF) run signoff/shp_pipe.toml --only lock,design --out build/signoff-check/shp_pipe
	$(SIGNOFF) run signoff/shp_top.toml --only lock,design --out build/signoff-check/shp_top

clean:
	rm -rf build/shp_pipe build/shp_top

# the floorplan check must reject a descriptor pin moved to the south edge
check-floorplan-fails:
	@mkdir -p build/check_fail
	@cp build/shp_pipe/floorplan.def build/check_fail/floorplan.def
	@$(PYTHON) -c 'import re, sys; text = open("build/shp_pipe/placed.def").read(); \
	  text = re.sub(r"(- desc_data\[5\] .*?FIXED \( \d+ )\d+( \) )N", r"\g<1>42\g<2>S", text, count=1, flags=re.S); \
	  open("build/check_fail/placed.def", "w").write(text)'
	@if $(PYTHON) flow/check_floorplan.py shp_pipe build/check_fail/placed.def; then \
	   echo "check-floorplan-fails: the moved pin was not caught"; exit 1; \
	 else echo "check-floorplan-fails: caught, as it must be"; fi

include flow/ci.mk
include tools/sim_checks.mk
include tools/equiv.mk

# SLVT share of each level
slvt-share:
	$(PYTHON) flow/slvt_share.py --stage placed

# the SLVT check must reject a pipe whose RVT cells are all made SLVT
slvt-share-fails:
	@mkdir -p build/check_fail
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/ { /TAPCELL/! s/_ASAP7_75t_R /_ASAP7_75t_SL / }' build/shp_pipe/placed.def \
	   > build/check_fail/slvt_placed.def
	@if $(PYTHON) flow/slvt_share.py --pipe-def build/check_fail/slvt_placed.def; then \
	   echo "slvt-share-fails: the SLVT share was not caught"; exit 1; \
	 else echo "slvt-share-fails: caught, as it must be"; fi

# drop of the grid alone at the estimated virus power, from the placed layouts: the pipe first, whose total the top
# takes for each pipe. The top is fed at sign-off's points, and each level is held to its share of the budget.
grid-drop: place-pipe place-top
	@status=0; \
	 for level in shp_pipe shp_top; do \
	   points=$$(test $$level = shp_top && echo build/shp_top/bump_sources.csv); \
	   LEVEL=$$level $(layout_cmd) flow/power_virus.tcl > build/$$level/logs/power_virus.log 2>&1 || exit 1; \
	   env LEVEL=$$level $${points:+GRID_POINTS=$$points} $(picture_cmd) flow/ir_grid.tcl \
	     > build/$$level/logs/ir_grid.log 2>&1 || exit 1; \
	   cat build/grid/$$level/virus_power.txt; \
	   $(PYTHON) flow/grid_drop_check.py $$level || status=1; \
	 done; \
	 exit $$status

# the grid-drop check must reject a top whose VSS drop at its own cells is raised above the share
grid-drop-fails:
	@mkdir -p build/check_fail
	@sed -E 's/^VSS cells [0-9.]+%/VSS cells 2.800%/' build/grid/shp_top/grid_drop.txt > build/check_fail/grid_drop.txt
	@if $(PYTHON) flow/grid_drop_check.py shp_top --report build/check_fail/grid_drop.txt \
	     > build/check_fail/grid_drop.log; then \
	   echo "grid-drop-fails: the raised drop was not caught"; exit 1; \
	 elif grep -q "^FAIL shp_top: VSS cells 2.800% exceeds" build/check_fail/grid_drop.log; then \
	   echo "grid-drop-fails: caught, as it must be"; \
	 else echo "grid-drop-fails: the check failed for another reason"; exit 1; fi

# drop of both levels on one grid at sign-off's power: the four partitions flattened into the top, fed at the bumps,
# against the 2.4% budget, beside sign-off's two levels added at the partitions' pin centres
FLAT_LEFS = $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach sram,$(SRAMS),--lef $(PLATFORM_DIR)/lef/$(sram).lef)

flat-drop:
	@mkdir -p build/grid/flat
	$(PYTHON) flow/ir_flat.py merge --out build/grid/flat $(FLAT_LEFS)
	LEVEL=shp_top GRID_DEF=build/grid/flat/flat.def GRID_POWER=build/grid/flat/instances.tsv \
	  GRID_BLOCK_WATTS=$$(cat build/grid/flat/block_watts.txt) GRID_POINTS=build/shp_top/bump_sources.csv \
	  GRID_OUT=build/grid/flat GRID_SRAMS="$(SRAMS)" $(picture_cmd) flow/ir_grid.tcl > build/grid/flat/ir_grid.log 2>&1
	$(PYTHON) flow/ir_flat.py summarize --out build/grid/flat

# the flat drop check must report a miss when a partition cell's voltage is lowered past the budget
flat-drop-fails:
	@mkdir -p build/check_fail/flat
	@cp build/grid/flat/VSS.voltage.csv build/check_fail/flat/VSS.voltage.csv
	@awk -F, 'BEGIN { OFS = "," } NR > 1 && !done && $$1 ~ /^u_pipe2__/ { $$6 = "0.030000"; done = 1 } { print }' \
	   build/grid/flat/VDD.voltage.csv > build/check_fail/flat/VDD.voltage.csv
	@if $(PYTHON) flow/ir_flat.py summarize --out build/check_fail/flat > build/check_fail/flat/summary.log; then \
	   echo "flat-drop-fails: the lowered voltage was not caught"; exit 1; \
	 elif grep -q "^VDD flat partitions .*MISS, over the 2.4% budget" build/check_fail/flat/summary.log; then \
	   echo "flat-drop-fails: caught, as it must be"; \
	 else echo "flat-drop-fails: the check failed for another reason"; exit 1; fi

# IR maps of both levels from sign-off's drop solutions, blue at no drop to red at the level's limit
ir-maps:
	@for net in VDD VSS; do \
	   lower=$$(echo $$net | tr A-Z a-z); \
	   $(PYTHON) flow/ir_map.py build/signoff/shp_pipe/ir/$$net.voltage.csv runs/shp_pipe.ir_$$lower.virus.png \
	     --net $$net --die 148.608 222.48 --limit-pct 1.0 --bin-um 2 --scale 3 || exit 1; \
	   $(PYTHON) flow/ir_map.py build/signoff/shp_top/ir/$$net.voltage.csv runs/shp_top.ir_$$lower.virus.png \
	     --net $$net --die 725.76 241.92 --limit-pct 1.4 --bin-um 3 --scale 2 || exit 1; \
	 done

# committed views generated from the top's floorplan: the bump map and sign-off's supply sources
handoff: floorplan-top
	cp build/shp_top/bumps.csv doc/shp_top_bumps.csv
	$(PYTHON) flow/power_sources.py

# reset and memory test cycle counts at the top's ports, on the RTL, as the integration notes quote them
reset-figures:
	@rm -rf build/checks/reset && mkdir -p build/checks/reset
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Irtl --top-module reset_bench \
	   --Mdir build/checks/reset/obj -o bench $(TOP_RTL) $(wildcard tb/macros/*.sv) tb/cells/ICGx1_ASAP7_75t_R.sv \
	     tb/integration/reset_bench.sv \
	   > build/checks/reset/build.log 2>&1 || { tail -20 build/checks/reset/build.log; exit 1; }
	@build/checks/reset/obj/bench +verilator+seed+1 > build/checks/reset/figures.txt 2>&1
	@grep -v '^- \|^ *[0-9]*$$' build/checks/reset/figures.txt
	@grep -q 'RESET BENCH DONE$$' build/checks/reset/figures.txt

# the multicycle paths through the pipes' scan pass-through, checked on the final top in
# each functional mode, and a top register moved behind the pins must be caught
pass-through-check:
	@for mode in func mbist; do \
	   MODE=$$mode $(layout_cmd) flow/pass_through.tcl > build/shp_top/logs/pass_through_$$mode.log 2>&1; \
	   grep '^pass-through ' build/shp_top/logs/pass_through_$$mode.log; \
	   grep -q "^pass-through $$mode: PASS$$" build/shp_top/logs/pass_through_$$mode.log || exit 1; \
	 done

# u_pipe1's rel_ready moved onto the net behind u_pipe0/scan_out[0] must fail too, and its scan input moved there,
# which chains the two pipes, must be passed on
pass-through-check-fails:
	@rm -rf build/check_fail/pass_through && mkdir -p build/check_fail/pass_through
	@PASS_THROUGH_CASE=moved MODE=func $(layout_cmd) flow/pass_through.tcl > build/check_fail/pass_through/check.log 2>&1; \
	 grep '^pass-through ' build/check_fail/pass_through/check.log; \
	 if grep -q 'moved from net' build/check_fail/pass_through/check.log \
	    && grep -q 'FAIL .*, D pin of register' build/check_fail/pass_through/check.log \
	    && grep -q '0 passed on, 1 failed' build/check_fail/pass_through/check.log; then \
	   echo "pass-through-check-fails: caught, as it must be"; \
	 else echo "pass-through-check-fails: the moved register was not caught"; exit 1; fi
	@PASS_THROUGH_CASE=foreign MODE=func $(layout_cmd) flow/pass_through.tcl > build/check_fail/pass_through/foreign.log 2>&1; \
	 grep '^pass-through ' build/check_fail/pass_through/foreign.log | grep -v 'FAIL u_pipe1/u_'; \
	 if grep -q '^pass-through func: FAIL u_pipe1/rel_ready, hierarchical pin outside the pass-through set, is reached from u_pipe0/scan_out\[0\]$$' \
	      build/check_fail/pass_through/foreign.log \
	    && grep -q '^pass-through func: FAIL$$' build/check_fail/pass_through/foreign.log; then \
	   echo "pass-through-check-fails: foreign pin caught, as it must be"; \
	 else echo "pass-through-check-fails: the foreign pin was not caught"; exit 1; fi

pass-through-check-chained:
	@mkdir -p build/check_fail/pass_through
	@PASS_THROUGH_CASE=chained MODE=func $(layout_cmd) flow/pass_through.tcl > build/check_fail/pass_through/chained.log 2>&1; \
	 grep '^pass-through ' build/check_fail/pass_through/chained.log; \
	 if grep -q '^pass-through func: .* 1 passed on, 0 failed$$' build/check_fail/pass_through/chained.log \
	    && grep -q '^passed_on u_pipe1/scan_in\[0\] from u_pipe0/scan_out\[0\]$$' \
	         build/check_fail/pass_through/chained/pass_through_func.rpt \
	    && grep -q '^pass-through func: PASS$$' build/check_fail/pass_through/chained.log; then \
	   echo "pass-through-check-chained: passed on, as it must be"; \
	 else echo "pass-through-check-chained: the chained pipes were not accepted"; exit 1; fi

# the clock check must reject skew over the target and a missing ring_clk figure
clock-check-fails:
	@rm -rf build/check_fail/clock && mkdir -p build/check_fail/clock
	@sed -e 's/^core_clk_skew_ps .*/core_clk_skew_ps 130.0/' -e '/^ring_clk_skew_ps /d' \
	   build/shp_top/flat_figures_func.txt > build/check_fail/clock/flat_figures_func.txt
	@$(PYTHON) flow/clock_check.py build/check_fail/clock/flat_figures_func.txt > build/check_fail/clock/check.log; \
	 status=$$?; cat build/check_fail/clock/check.log; \
	 if [ $$status -eq 0 ]; then echo "clock-check-fails: the skew was not caught"; exit 1; fi; \
	 if grep -q 'FAIL .*lacks ring_clk_skew_ps' build/check_fail/clock/check.log; then \
	   echo "clock-check-fails: caught, as it must be"; \
	 else echo "clock-check-fails: the missing figure was not caught"; exit 1; fi
	@sed -e 's/^core_clk_skew_ps .*/core_clk_skew_ps 130.0/' build/shp_top/flat_figures_func.txt \
	   > build/check_fail/clock/flat_figures_func.txt
	@if $(PYTHON) flow/clock_check.py build/check_fail/clock/flat_figures_func.txt | grep -q 'FAIL skew 130.0 ps'; then \
	   echo "clock-check-fails: skew caught, as it must be"; \
	 else echo "clock-check-fails: the skew was not caught"; exit 1; fi
