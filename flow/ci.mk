# function checks, then the layout flow beside them
.PHONY: ci unit model-test function-pipe function-top ci-layout ci-checks ring-reset-bound ring-reset-bound-fails \
        unit-mutant-catches unit-mutant-catches-fails unit-mutant-catches-buckets arbiter-mutant-proof \
        arbiter-mutant-proof-fails throughput throughput-fails

CI_OUT = build/ci

unit:
	$(PYTHON) tb/unit/run_units.py --build build/unit

# the surviving sign-off mutants of the lane and the calendar, each in a copy of the RTL, must fail their unit runs
MUTANT_THREADS ?= 3

unit-mutant-catches:
	$(PYTHON) tb/unit/mutant_catches.py --build build/unit_mutants --threads $(MUTANT_THREADS)

# the tenant buckets' configuration start with !cfg_busy_q stuck at one, in a copy of the RTL, must fail ring_pace
unit-mutant-catches-buckets:
	$(PYTHON) tb/unit/bucket_mutant.py cfg_busy --build build/mutants

# top 13 under a run that never holds a lane must be reported alive
unit-mutant-catches-fails:
	@mkdir -p build/check_fail
	@if $(PYTHON) tb/unit/mutant_catches.py "top 13" --run +phase_sweep --build build/check_fail/unit_mutants \
	     --threads $(MUTANT_THREADS) > build/check_fail/unit_mutants.log 2>&1; then \
	   echo "unit-mutant-catches-fails: the surviving mutant was not reported"; exit 1; \
	 elif grep -q '^NOT CAUGHT top 13: calendar +phase_sweep passes, the mutant survives' \
	        build/check_fail/unit_mutants.log; then \
	   echo "unit-mutant-catches-fails: reported, as it must be"; \
	 else cat build/check_fail/unit_mutants.log; echo "unit-mutant-catches-fails: failed for another reason"; exit 1; fi

# the calendar arbiter with request[2] stuck at one in 'request & aged' grants as the design does behind the lanes'
# deferral queues, and differs where a lane may withdraw its offer
arbiter-mutant-proof:
	$(PYTHON) tb/unit/arbiter_mutant_proof.py --build build/arbiter_mutant

arbiter-mutant-proof-fails:
	@mkdir -p build/check_fail
	@if $(PYTHON) tb/unit/arbiter_mutant_proof.py --free-request --build build/check_fail/arbiter_mutant \
	     > build/check_fail/arbiter_mutant.log 2>&1; then \
	   echo "arbiter-mutant-proof-fails: the withdrawn offer was not caught"; exit 1; \
	 elif grep -q '^DIFFERENT: .* behind a lane that may withdraw its offer' build/check_fail/arbiter_mutant.log; then \
	   echo "arbiter-mutant-proof-fails: caught, as it must be"; \
	 else cat build/check_fail/arbiter_mutant.log; echo "arbiter-mutant-proof-fails: failed for another reason"; exit 1; fi

model-test:
	$(PYTHON) -m unittest discover -s model

# the top testbench on the present RTL; its core_reset run at the specified 10 ns ring_clk, where the ring access
# held by the core reset is longest in ring cycles
TOP_BENCH = build/checks/top_bench
BENCH_JOBS ?= 2
BENCH_FILES = $(wildcard tb/macros/*.sv) tb/cells/ICGx1_ASAP7_75t_R.sv tb/tb_model_pkg.sv tb/shp_tb.sv
BENCH_OPTIONS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	-Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j $(BENCH_JOBS) -Irtl -Itb --top-module shp_tb

$(TOP_BENCH)/obj/bench: $(TOP_RTL) $(BENCH_FILES) tb/shp_tb_over_order.svh
	@mkdir -p $(TOP_BENCH)
	@verilator $(BENCH_OPTIONS) --Mdir $(TOP_BENCH)/obj -o bench $(TOP_RTL) $(BENCH_FILES) \
	   > $(TOP_BENCH)/build.log 2>&1 || { tail -20 $(TOP_BENCH)/build.log; exit 1; }

ring-reset-bound: $(TOP_BENCH)/obj/bench
	@$(TOP_BENCH)/obj/bench +verilator+seed+1 +test=core_reset +ring_ns=10 +max_cycles=200000 \
	   > $(TOP_BENCH)/core_reset_ring10.log 2>&1
	@grep 'longest ring access\|^error:\|^BENCH' $(TOP_BENCH)/core_reset_ring10.log
	@grep -q '^BENCH PASS$$' $(TOP_BENCH)/core_reset_ring10.log

# the access held by the core reset, kept 100 ring cycles longer, must fail the bound
ring-reset-bound-fails: $(TOP_BENCH)/obj/bench
	@$(TOP_BENCH)/obj/bench +verilator+seed+1 +test=core_reset +ring_ns=10 +max_cycles=200000 +ring_hold=100 \
	   > $(TOP_BENCH)/core_reset_ring10_hold.log 2>&1
	@grep '^error:.*ring\|^BENCH' $(TOP_BENCH)/core_reset_ring10_hold.log
	@if grep -q '^BENCH PASS' $(TOP_BENCH)/core_reset_ring10_hold.log; then \
	   echo "ring-reset-bound-fails: the long access was not caught"; exit 1; \
	 elif [ "$$(grep -c '^error:' $(TOP_BENCH)/core_reset_ring10_hold.log)" = 1 ] && \
	      grep -q '^error:.*took [0-9]* ring_clk cycles, at most 148 allowed across a core reset' \
	        $(TOP_BENCH)/core_reset_ring10_hold.log; then \
	   echo "ring-reset-bound-fails: caught, as it must be"; \
	 else echo "ring-reset-bound-fails: the run failed for another reason"; exit 1; fi

# the throughput runs share the top testbench's build
RTL_BENCH = $(TOP_BENCH)

# The workload run at loads of tunnels a pipe, units of debt, tunnel order, lane 0's share of the descriptors in
# percent and, optionally, the number of lanes whose tunnels conform and a period in cycles of alternate conforming
# and deferred traffic. Each load needs 992 releases in 1,000 cycles. At a debt of a unit or more every descriptor is
# deferred; at 0 and half a unit in random order about half and about a tenth conform, and at -1.5 units all do. The
# random draws follow the bench's default seed.
THROUGHPUT_CASES = 64:3.5:turn:25 256:4:turn:25 16:2:turn:25 256:1:turn:25 64:3.5:random:25 16:2:random:25 \
                   256:4:random:25 64:3.5:turn:40 64:0:random:25 64:0.5:random:25 64:0.5:turn:25 64:-1.5:random:25 \
                   64:5:random:25:2:0 64:1:random:25:2:0 64:5:random:25:0:128 64:5:random:25:0:256

# one run of the shell's load into its log, then its figure, the fewest releases of a pipe in 1,000 cycles and the
# verdict
define workload_run
set -- $$(echo $$load:0:0 | tr : ' '); \
log=$(RTL_BENCH)/workload_$$1_$$2_$$3_$$4_$$5_$$6.log; \
$(RTL_BENCH)/obj/bench +verilator+seed+1 +test=workload +ring_ns=1.7 +workload_tunnels=$$1 +workload_debt_units=$$2 \
  +workload_order=$$3 +workload_lane_share=$$4 +workload_conform_lanes=$$5 +workload_period=$$6 > $$log 2>&1; \
figure=$$(awk '/^FIGURE release_per_kcycle/ {print $$3}' $$log); \
worst=$$(awk '/releases in the worst 1000 cycles/ {print $$4}' $$log | sort -n | head -1); \
verdict=$$(grep '^BENCH' $$log | tail -1); \
echo "$@: $$1 tunnels, $$2 units, order $$3, lane share $$4%, conforming lanes $$5, period $$6:" \
     "$${figure:-no figure} releases in 1,000 cycles," \
     "worst 1,000 cycles $${worst:-none}, $${verdict:-no verdict}"
endef

throughput: $(RTL_BENCH)/obj/bench
	@failed=0; for load in $(THROUGHPUT_CASES); do \
	   $(workload_run); \
	   if [ -z "$$figure" ] || [ "$$verdict" != "BENCH PASS" ] || \
	      awk -v figure="$$figure" 'BEGIN { exit !(figure < 992) }'; then failed=1; fi; \
	 done; \
	 if [ $$failed = 1 ]; then echo "throughput: FAIL"; exit 1; fi; echo "throughput: PASS"

# With 70% of the descriptors in lane 0, that lane alone must decide 0.7 descriptors a cycle against the 0.499 that a
# lane can, so the pipe carries at most 713 in 1,000 cycles. The run must fail on the figure alone.
THROUGHPUT_FAIL_CASE = 64:3.5:turn:70

throughput-fails: $(RTL_BENCH)/obj/bench
	@load=$(THROUGHPUT_FAIL_CASE); $(workload_run); \
	 if [ "$$verdict" = "BENCH PASS" ]; then \
	   echo "throughput-fails: the overloaded lane was not caught"; exit 1; \
	 elif [ -n "$$figure" ] && awk -v figure="$$figure" 'BEGIN { exit !(figure < 992) }' && \
	      [ "$$(grep -c '^error:' $$log)" = 1 ] && \
	      grep -q "^error: .*workload: $$figure releases per 1,000 cycles at .*, at least 992 needed$$" $$log; then \
	   echo "throughput-fails: caught, as it must be"; \
	 else echo "throughput-fails: the run failed for another reason"; exit 1; fi

function-pipe function-top: function-%:
	$(SIGNOFF) run signoff/shp_$*.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function-$*

# the routed layouts of both levels, their flow checks, flat timing, the spares, and the checks of the final netlists
ci-layout: ci-flow
	$(MAKE) flat early-pipe early-top check-floorplan check-floorplan-fails ci-flow-fails spare-check spare-check-fails
	$(MAKE) ci-checks CHECK_NETLIST=final

ci-checks: equiv-pipe equiv-top equiv-fails scan-check scan-check-fails fourstate-check fourstate-check-fails slvt-share

ci: tool-check unit unit-mutant-catches unit-mutant-catches-fails unit-mutant-catches-buckets arbiter-mutant-proof \
    arbiter-mutant-proof-fails model-test ring-reset-bound ring-reset-bound-fails throughput throughput-fails
	$(MAKE) -j3 function-pipe function-top ci-layout
