# ----------------------------------------------------------------------
# sim.mk                    testbench runs in Verilator and Icarus
# ----------------------------------------------------------------------

SIM_DIR     := build/sim
SIM_PERIOD  := 1.25
SIM_THREADS := 4

# Plusargs added to every run, for example +verilator+rand+reset+2 +verilator+seed+5 for a random start
SIM_INIT    :=

SIM_RTL    := rtl/butterwort_pkg.sv $(filter-out rtl/butterwort_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv models/asap7_icg.sv
SIM_BENCH  := model/butterwort_mc_model.sv tb/bench_util_pkg.sv tb/hbm3_model.sv tb/noc_agent.sv \
              tb/butterwort_mc_tb.sv
SIM_SOURCES := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) tb/butterwort_mc_tests.svh

# One entry per run, plusargs joined by commas
SIM_RUNS := test=workload test=latency test=random,seed=1 test=random,seed=2 test=collisions \
            test=queues test=refresh test=resets test=transfer test=together test=turnaround \
            test=registers

.PHONY: sim sim-build sim-icarus-reset check-gates check-turnaround

# ----------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------

$(SIM_DIR)/obj/bench: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	    -Itb --top-module butterwort_mc_tb $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) \
	    --Mdir $(SIM_DIR)/obj -o bench -j $(SIM_THREADS) $(SIM_VERILATOR_FLAGS) > $(SIM_DIR)/build.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/build.log; exit 1; }

sim-build: $(SIM_DIR)/obj/bench

# Each run prints its last line; any run that does not pass fails the target
sim: $(SIM_DIR)/obj/bench
	@failed=0; \
	for run in $(SIM_RUNS); do \
	    plusargs="+$$(echo $$run | sed 's/,/ +/g')"; \
	    log=$(SIM_DIR)/run.$$run.log; \
	    $(SIM_DIR)/obj/bench +verilator+seed+1 $(SIM_INIT) $$plusargs +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    verdict=$$(grep -E "^(BENCH PASS|BENCH FAIL)" $$log | tail -1); \
	    printf "%-24s %s\n" "$$run" "$${verdict:-no verdict}"; \
	    [ "$$verdict" = "BENCH PASS" ] || { failed=1; grep -m1 "^ERROR" $$log; }; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------
# Clock gate checks
# ----------------------------------------------------------------------

# The bench with tb/gate_checks.sv bound in: resets, refresh counts, credits and the column
# registers under their gates, for the design review's third reading. The checks read the
# design's internal state, which the sign-off bench may not, so they run in a build of their own.
GATE_DIR := build/sim-gates

$(GATE_DIR)/obj/bench: $(SIM_SOURCES) tb/gate_checks.sv
	@mkdir -p $(GATE_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	    -Itb --top-module butterwort_mc_tb $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) tb/gate_checks.sv \
	    --Mdir $(GATE_DIR)/obj -o bench -j $(SIM_THREADS) > $(GATE_DIR)/build.log 2>&1 \
	    || { tail -20 $(GATE_DIR)/build.log; exit 1; }

check-gates: $(GATE_DIR)/obj/bench
	@failed=0; \
	for run in $(SIM_RUNS); do \
	    plusargs="+$$(echo $$run | sed 's/,/ +/g')"; \
	    log=$(GATE_DIR)/run.$$run.log; \
	    $(GATE_DIR)/obj/bench +verilator+seed+1 $$plusargs +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    verdict=$$(grep -E "^(BENCH PASS|BENCH FAIL)" $$log | tail -1); \
	    printf "%-24s %s %s\n" "$$run" "$${verdict:-no verdict}" "$$(grep -m1 '^GATE CHECKS' $$log)"; \
	    [ "$$verdict" = "BENCH PASS" ] || { failed=1; grep -m1 "^ERROR" $$log; }; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------
# Turnaround with the stream in the waiting bank
# ----------------------------------------------------------------------

# The sign-off bench holds twelve runs at most, so this case runs as an own check. It failed
# while a line start in the waiting request's bank restarted the count of commands passing it.
TURNAROUND_LOG     := $(SIM_DIR)/run.test=turnaround_own_bank.log
TURNAROUND_SECONDS := 120

check-turnaround: $(SIM_DIR)/obj/bench
	@timeout -k 10 $(TURNAROUND_SECONDS) $(SIM_DIR)/obj/bench +verilator+seed+1 $(SIM_INIT) \
	    +test=turnaround_own_bank +period_ns=$(SIM_PERIOD) > $(TURNAROUND_LOG) 2>&1; status=$$?; \
	verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(TURNAROUND_LOG) | tail -1); \
	error=$$(grep -m1 "^ERROR" $(TURNAROUND_LOG) | sed "s/^ERROR //"); \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    echo "FAIL  turnaround  no verdict within $(TURNAROUND_SECONDS) s, see $(TURNAROUND_LOG)"; exit 1; \
	elif [ "$$verdict" = "BENCH PASS" ] && [ $$status -eq 0 ] && [ -z "$$error" ]; then \
	    echo "PASS  turnaround  read and write hits served beside an own-bank stream, see $(TURNAROUND_LOG)"; \
	elif [ "$$verdict" = "BENCH FAIL" ]; then \
	    echo "FAIL  turnaround  $${error:-no message}"; exit 1; \
	else \
	    echo "FAIL  turnaround  $${verdict:-no verdict} with exit $$status, see $(TURNAROUND_LOG)"; \
	    tail -5 $(TURNAROUND_LOG); exit 1; \
	fi

# ----------------------------------------------------------------------
# Icarus four-state reset check
# ----------------------------------------------------------------------

SIM_ICARUS_DIR := $(SIM_DIR)/icarus

# XCHECK_DEFINES=-DXCHECK_FAULT shows the check failing on an output without reset
XCHECK_DEFINES :=

sim-icarus-reset: $(SIM_RTL) $(SIM_MODELS) tb/reset_xcheck_tb.sv
	@mkdir -p $(SIM_ICARUS_DIR)
	@iverilog -g2012 $(XCHECK_DEFINES) -o $(SIM_ICARUS_DIR)/reset_xcheck -s reset_xcheck_tb $(SIM_RTL) \
	    $(SIM_MODELS) tb/reset_xcheck_tb.sv > $(SIM_ICARUS_DIR)/build.log 2>&1 \
	    || { grep -v "sorry: constant selects" $(SIM_ICARUS_DIR)/build.log; exit 1; }
	vvp -n $(SIM_ICARUS_DIR)/reset_xcheck

# ----------------------------------------------------------------------
# Icarus reset skew check
# ----------------------------------------------------------------------

# Copy B of the slice sees both reset nets 40 ps after copy A. Each scenario runs twice: a pilot
# without a reset finds the edge of its event, then the skew run drops the reset 20 ps before that
# edge and compares the registers of A and B at every edge until the reset has ended.
# RESET_SKEW_ARGS=+reset_skew_fault clears two NoC output tags in A at the trigger edge, which
# shows the comparison failing on the NoC scenarios.
RESET_SKEW_DIR       := $(SIM_ICARUS_DIR)/reset_skew
RESET_SKEW_SCENARIOS := row_precharge column_write noc_response write_acknowledge apb_update
RESET_SKEW_SECONDS   := 60
RESET_SKEW_ARGS      :=

.PHONY: check-reset-skew

check-reset-skew: $(SIM_RTL) $(SIM_MODELS) tb/reset_skew_tb.sv
	@mkdir -p $(RESET_SKEW_DIR)
	@command -v iverilog > /dev/null && command -v vvp > /dev/null \
	    || { echo "FAIL  reset_skew  all  iverilog or vvp not found"; exit 1; }
	@iverilog -g2012 -o $(RESET_SKEW_DIR)/reset_skew -s reset_skew_tb $(SIM_RTL) $(SIM_MODELS) \
	    tb/reset_skew_tb.sv > $(RESET_SKEW_DIR)/build.log 2>&1 \
	    || { grep -v "sorry: constant selects" $(RESET_SKEW_DIR)/build.log; \
	         echo "FAIL  reset_skew  all  compile error, see $(RESET_SKEW_DIR)/build.log"; exit 1; }
	@failed=0; \
	for scenario in $(RESET_SKEW_SCENARIOS); do \
	    pilot=$(RESET_SKEW_DIR)/pilot.$$scenario.log; \
	    log=$(RESET_SKEW_DIR)/run.$$scenario.log; \
	    timeout -k 10 $(RESET_SKEW_SECONDS) vvp -n $(RESET_SKEW_DIR)/reset_skew +scenario=$$scenario +pilot \
	        > $$pilot 2>&1; status=$$?; \
	    edge=$$(sed -n "s/^TRIGGER EDGE \([0-9]*\) .*/\1/p" $$pilot | head -1); \
	    if [ -z "$$edge" ] || [ $$status -ne 0 ]; then \
	        verdict=$$(grep -m1 "^FAIL  reset_skew" $$pilot); \
	        echo "$${verdict:-FAIL  reset_skew  $$scenario  pilot ended with exit $$status and no trigger edge, see $$pilot}"; \
	        failed=1; continue; \
	    fi; \
	    timeout -k 10 $(RESET_SKEW_SECONDS) vvp -n $(RESET_SKEW_DIR)/reset_skew +scenario=$$scenario \
	        +trigger_edge=$$edge $(RESET_SKEW_ARGS) > $$log 2>&1; status=$$?; \
	    verdict=$$(grep -E "^(PASS|FAIL)  reset_skew  " $$log | tail -1); \
	    if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	        echo "FAIL  reset_skew  $$scenario  no verdict within $(RESET_SKEW_SECONDS) s, see $$log"; failed=1; \
	    elif [ $$status -ne 0 ] || [ -z "$$verdict" ]; then \
	        echo "FAIL  reset_skew  $$scenario  exit $$status with $${verdict:-no verdict}, see $$log"; failed=1; \
	    else \
	        echo "$$verdict"; \
	        case "$$verdict" in PASS*) ;; *) failed=1 ;; esac; \
	    fi; \
	done; \
	exit $$failed
