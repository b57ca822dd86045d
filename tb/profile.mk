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
