EQCHECK ?= eqcheck
EQUIV_BUDGET ?= 3600
CHECK_THREADS ?= 4
CHECK_FROM ?= build
CHECK_NETLIST ?= placed
CHECK_SOURCES ?= .

# the flow's last netlist against the RTL, scan outputs off and scan_en held low
equiv = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(PYTHON) tools/equiv.py $(1) --stages $(CHECK_FROM)/$(1)/stages \
        --source-root $(CHECK_SOURCES) --budget $(EQUIV_BUDGET) --threads $(CHECK_THREADS)

.PHONY: equiv-pipe equiv-top equiv-fails

equiv-pipe:
	$(call equiv,shp_pipe) --netlist $(CHECK_FROM)/shp_pipe/$(CHECK_NETLIST).v --work build/checks/equiv/shp_pipe \
	  --macros $(SRAMS) --files $(PIPE_RTL)

equiv-top:
	$(call equiv,shp_top) --netlist $(CHECK_FROM)/shp_top/$(CHECK_NETLIST).v --work build/checks/equiv/shp_top \
	  --macros fakeregfile_128x64 --blackboxes shp_pipe --files $(TOP_RTL)

# the pipe's desc_ready output buffer turned into an inverter must be found
equiv-fails:
	@mkdir -p build/checks/equiv_fail
	@$(PYTHON) -c 'import re; text = open("$(CHECK_FROM)/shp_pipe/$(CHECK_NETLIST).v").read(); \
	  text, count = re.subn(r"BUFx\w+?_ASAP7_75t_(R|L|SL)(\s+\S+\s+\(\.A\(\S+\),\s+\.Y\(desc_ready\)\);)", \
	                        r"INVx2_ASAP7_75t_\1\2", text); \
	  assert count == 1, "no buffer drives desc_ready"; \
	  open("build/checks/equiv_fail/netlist.v", "w").write(text)'
	@if $(call equiv,shp_pipe) --netlist build/checks/equiv_fail/netlist.v --work build/checks/equiv_fail/shp_pipe \
	     --macros $(SRAMS) --files $(PIPE_RTL); then \
	   echo "equiv-fails: the inverted output was not caught"; exit 1; \
	 elif grep -q "NOT-EQUIVALENT" build/checks/equiv_fail/shp_pipe/result.txt; then \
	   echo "equiv-fails: caught, as it must be"; \
	 else echo "equiv-fails: the check failed for another reason"; exit 1; fi

# survivors of sign-off's mutants that are equal at the ports of their module, proved against the original RTL
MUTANT_WORK ?= build/checks/mutants
MUTANT_BUDGET ?= 900
MUTANT_PROOFS ?= top102 pipe104

mutant_proof = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(PYTHON) tools/mutant_proof.py --work $(MUTANT_WORK) \
               --source-root $(CHECK_SOURCES) --budget $(MUTANT_BUDGET) --threads $(CHECK_THREADS)

.PHONY: mutant-proofs mutant-proof-fails

mutant-proofs:
	$(mutant_proof) $(MUTANT_PROOFS)

# Each way of proving must fail on a change that shows at the ports: eqcheck on the broadcast's join test with bit 10
# stuck, the induction on a lane that leaves its sweep early, the one-step check on the decide base mutant with no
# relation stated, where the register that it loads in every cycle must differ, and the one-step check with the
# phase invariant of mutant 104 on a lane whose second write-back endpoint comes a slot early.
mutant-proof-fails:
	@status=0; \
	 for case in "top3:eqcheck NOT-EQUIVALENT" "--stand-in-only top105:networks differ" \
	             "--stand-in-only --no-relation top102:step fails" "--stand-in-only pipe104_early:step fails"; do \
	   run=$${case%%:*}; name=$${run##* }; \
	   if $(mutant_proof) $$run; then echo "mutant-proof-fails: $$name passed"; status=1; \
	   elif ! grep -q "$${case#*:}" $(MUTANT_WORK)/$$name/result.txt; then \
	     echo "mutant-proof-fails: $$name failed for another reason"; status=1; fi; \
	 done; \
	 if [ $$status = 0 ]; then echo "mutant-proof-fails: all four caught, as they must be"; fi; exit $$status
