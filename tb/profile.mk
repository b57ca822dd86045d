# Ingest profile of the workload run, in a build of its own

PROFILE_BUILD ?= build/ingest
# sim-verilator runs the simulator that sign-off uses, sim the four-state one.
PROFILE_SIM ?= sim-verilator
# The bench's traversal model shuffles its beats with the simulator's own
# generator, so the run takes the simulator seed that sign-off gives it.
PROFILE_RUN ?= +test=workload,+verilator+seed+1
PROFILE_LOG_NAME = $(subst =,_,$(subst +,,$(PROFILE_RUN)))

.PHONY: ingest-profile

# The bench runs as in the normal targets, with the profile bound into it, so
# its own lines and figures come out unchanged.
ingest-profile:
	$(MAKE) $(PROFILE_SIM) SIM_BUILD=$(PROFILE_BUILD)/$(PROFILE_SIM) SIM_RUNS=$(PROFILE_RUN) \
	  SIM_BENCH="$(SIM_BENCH) tb/ingest_profile.sv"
	@log=$$(ls $(PROFILE_BUILD)/$(PROFILE_SIM)/*/$(PROFILE_LOG_NAME).log) && \
	  grep -h '^PROFILE' $$log && grep -qx 'PROFILE PASS' $$log

# Swap workload of full waves in the reset configuration, driven by the
# profile's own sequencer and traversal model instead of the bench. It runs in
# the four-state simulator only, since the macro definitions ride in the
# source list.
SWAP_SLOTS ?= 33
SWAP_RUNS ?= +swap_enable=1,+min_lanes=3957 +swap_enable=0
SWAP_BUILD = $(PROFILE_BUILD)/swap$(SWAP_SLOTS)

.PHONY: ingest-swap-profile

ingest-swap-profile:
	@rm -f $(SWAP_BUILD)/*/*.log
	@$(MAKE) sim SIM_BUILD=$(SWAP_BUILD) SIM_TOP=ingest_swap_workload SIM_RUNS="$(SWAP_RUNS)" \
	  SIM_BENCH="+define+INGEST_SWAP_WORKLOAD +define+INGEST_SWAP_SLOTS=$(SWAP_SLOTS) tb/wm_ref_model.sv tb/ingest_profile.sv"; \
	  status=$$?; grep -h '^SWAPLOAD\|^ERROR' $(SWAP_BUILD)/*/*.log; exit $$status
