# Bench runs in Poppy (four-state) and in Verilator, the simulator that sign-off uses

SIM_BUILD ?= build/tb
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM_JSON := python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
SIM_RTL ?= $(shell $(SIM_JSON) '" ".join(d["files"])')
SIM_BENCH ?= $(shell $(SIM_JSON) '" ".join(d["bench"]["files"])')
SIM_TOP ?= $(shell $(SIM_JSON) 'd["bench"]["top"]')
SIM_PERIOD_NS ?= $(shell $(SIM_JSON) 'd["clocks"][0]["period_ns"]')
SIM_RUNS ?= $(shell $(SIM_JSON) '" ".join(a.replace(" ", ",") for a in d["bench"]["plusargs"])')

# Macro models, and our own model of the one kit cell that the RTL instantiates. Modules
# missing from the list are looked up in rtl/, as sign-off's build does.
SIM_MODELS ?= $(wildcard tb/models/*.sv) tb/asap7_icg_model.sv
SIM_SOURCES = $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
SIM_LIBRARY := -y rtl

.PHONY: sim sim-verilator sim-one

# Poppy, one process per run: poppy sim compiles and runs at once. A run passes when it
# exits 0 and its last line is BENCH PASS.
$(SIM_BUILD)/poppy/files.f: design.json FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_LIBRARY) +libext+.sv $(SIM_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

sim: $(SIM_BUILD)/poppy/files.f
	@rm -f $(SIM_BUILD)/poppy/failed
	@for run in $(SIM_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '=' '_'); \
	  log=$(SIM_BUILD)/poppy/$$name.log; \
	  poppy sim -f $< --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    $$(echo $$run | tr ',' ' ') +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; echo $$? > $$log.rc; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && [ "$$(cat $$log.rc)" = 0 ]; then \
	    echo "PASS $$run"; else echo "FAIL $$run (see $$log)"; touch $(SIM_BUILD)/poppy/failed; fi; \
	  grep -h '^FIGURE' $$log | sed 's/^/  /'; \
	done
	@test ! -e $(SIM_BUILD)/poppy/failed

# Verilator, as sign-off builds the bench: one binary, one run per entry.
SIM_VERILATOR_BIN := $(SIM_BUILD)/verilator/obj/V$(SIM_TOP)

$(SIM_VERILATOR_BIN): $(SIM_SOURCES) tools/sim.mk
	@mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
	  --top-module $(SIM_TOP) -Mdir $(SIM_BUILD)/verilator/obj --output-split 4000 -j $(SIM_THREADS) \
	  $(SIM_LIBRARY) $(SIM_SOURCES) > $(SIM_BUILD)/verilator/build.log 2>&1 || { tail -30 $(SIM_BUILD)/verilator/build.log; exit 1; }

sim-verilator: $(SIM_VERILATOR_BIN)
	@rm -f $(SIM_BUILD)/verilator/failed
	@start=$$(date +%s); \
	for run in $(SIM_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '=' '_'); \
	  log=$(SIM_BUILD)/verilator/$$name.log; \
	  $(SIM_VERILATOR_BIN) $$(echo $$run | tr ',' ' ') +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  echo $$? > $$log.rc; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && [ "$$(cat $$log.rc)" = 0 ]; then \
	    echo "PASS $$run"; else echo "FAIL $$run (see $$log)"; touch $(SIM_BUILD)/verilator/failed; fi; \
	  grep -h '^FIGURE' $$log | sed 's/^/  /'; \
	done; \
	echo "all runs: $$(( $$(date +%s) - start )) s"
	@test ! -e $(SIM_BUILD)/verilator/failed

# One Poppy run with its trace: make sim-one TEST=swap
sim-one: $(SIM_BUILD)/poppy/files.f
	poppy sim -f $< --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  +test=$(TEST) +seed=$(SIM_SEED) +verbose +period_ns=$(SIM_PERIOD_NS)
