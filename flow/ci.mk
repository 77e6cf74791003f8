# function checks, then the layout flow beside them
.PHONY: ci unit model-test function-pipe function-top ci-layout ci-checks

CI_OUT = build/ci

unit:
	$(PYTHON) tb/unit/run_units.py --build build/unit

model-test:
	$(PYTHON) -m unittest discover -s model

function-pipe function-top: function-%:
	$(SIGNOFF) run signoff/shp_$*.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function-$*

# the routed layouts of both levels, their flow checks, flat timing, the spares, and the checks of the final netlists
ci-layout: ci-flow
	$(MAKE) flat early-pipe early-top check-floorplan check-floorplan-fails ci-flow-fails spare-check spare-check-fails
	$(MAKE) ci-checks CHECK_NETLIST=final

ci-checks: equiv-pipe equiv-top equiv-fails scan-check scan-check-fails fourstate-check fourstate-check-fails slvt-share

ci: tool-check unit model-test
	$(MAKE) -j3 function-pipe function-top ci-layout
