# Timing ECO to 1.2 GHz on the routed 1.15 GHz database
# Included by the Makefile, whose variables and stamp it uses.
#
#   make eco-round0    the start timed at the ECO period, paths by class
#   make eco           every round in eco/, in order
#   make eco-equiv     each round's netlist against the RTL
#   make eco-views     GDS, LEF, Liberty, netlist, SPEF and SDC of the last round
#   make eco-port-hold hold left at the ports of the last round
#   make eco-probe     what register sizes, cell moves and wider wires would
#                      gain on the last round (eco/probe.tcl), a report only

ECO ?= $(BUILD)/eco
ECO_PERIOD_PS := 833.3
ECO_CONFIG := signoff/$(DESIGN_NAME)_eco.toml
ECO_START ?= $(FINAL)/$(DESIGN_NAME).def
ECO_ROUNDS := $(patsubst eco/round%.tcl,%,$(sort $(wildcard eco/round[1-3].tcl)))
ECO_LAST := $(ECO)/round$(lastword $(ECO_ROUNDS))
ECO_SCRIPTS := eco/load.tcl eco/steps.tcl
# Further scripts that a round sources
ECO_SCRIPTS_2 := eco/swaps.tcl
ECO_ENV := CORE_PERIOD_PS=$(ECO_PERIOD_PS) $(if $(ECO_HOOK),ECO_HOOK=$(ECO_HOOK))
ECO_VIEWS ?= $(ECO)/views

.PHONY: eco eco-round0 eco-equiv eco-views eco-probe eco-port-hold

# Stage runner with the ECO's own log folder: $(1) log name, $(2) command
define eco_stage
	@mkdir -p $(@D) $(ECO)/logs
	@echo "== $(1)"
	@$(2) > $(ECO)/logs/$(1).log 2>&1 || { tail -40 $(ECO)/logs/$(1).log; exit 1; }
endef

# Sign-off extraction
# Every round starts from the sign-off command's own parasitics of the
# database before it: $(1) the database's folder, $(2) the output folder.
# The parasitics check also opens a timing session for every mode and
# corner to see that each net is annotated, so it is capped at the jobs
# that every sign-off run of the project gets. The command takes only a
# folder that it wrote itself, so the stage's own folder goes first.
define eco_parasitics
	$(call eco_stage,$(notdir $(2))_parasitics,rm -rf $(2)/signoff && $(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only parasitics \
	  --out $(2)/signoff -D flow=$(BUILD) -D eco=$(1))
	test -s $(2)/signoff/parasitics/SS.spef -a -s $(2)/signoff/parasitics/FF.spef
endef

# Round 0: the start at 833.3 ps, nothing changed
$(ECO)/round0/signoff/parasitics/SS.spef: $(ECO_START)
	$(call eco_parasitics,$(patsubst %/,%,$(dir $(ECO_START))),$(ECO)/round0)

$(ECO)/round0/inputs.sha256: $(ECO)/round0/signoff/parasitics/SS.spef FORCE
	$(call stamp,$(ECO_START) $(FLOW_COMMON) $(ECO_SCRIPTS) eco/round0.tcl eco/paths.py,CORE_PERIOD_PS=$(ECO_PERIOD_PS) $(TOOL_VERSIONS),$(ECO)/round0/paths.rpt)

$(ECO)/round0/paths.rpt: $(ECO)/round0/inputs.sha256
	$(call eco_stage,eco_round0,env ECO_INPUT=$(ECO_START:.def=.odb) ECO_PARASITICS=$(ECO)/round0/signoff/parasitics \
	  ECO_OUT=$(ECO)/round0 $(ECO_ENV) $(LAYOUT) eco/round0.tcl)
	python3 eco/paths.py $(ECO)/round0 --period $(ECO_PERIOD_PS) > $@
	@cp $< $<.built
	@cat $@

eco-round0: $(ECO)/round0/paths.rpt

# Rounds 1 to 3
# $(1) round, $(2) the DEF it starts from, $(3) that database's sign-off
# parasitics. Each round checks its own result: the Vt cap, the macros
# against the start, and the markers and counts it reports.
define eco_round
$(ECO)/round$(1)/inputs.sha256: $(2) $(3)/SS.spef FORCE
	$$(call stamp,$(2) $(FLOW_COMMON) $(ECO_SCRIPTS) $(ECO_SCRIPTS_$(1)) eco/round$(1).tcl $(ECO_HOOK),CORE_PERIOD_PS=$(ECO_PERIOD_PS) $(TOOL_VERSIONS),$(ECO)/round$(1)/$(DESIGN_NAME).def)

$(ECO)/round$(1)/$(DESIGN_NAME).def: $(ECO)/round$(1)/inputs.sha256
	$$(call eco_stage,eco_round$(1),env ECO_INPUT=$(2:.def=.odb) ECO_PARASITICS=$(3) \
	  ECO_OUT=$(ECO)/round$(1) $(ECO_ENV) $(LAYOUT) eco/round$(1).tcl)
	$$(call eco_stage,eco_round$(1)_gds,$(PYTHON) flow/gds.py --platform $(PLATFORM_DIR) --macro-lefs $(MACRO_VIEWS) \
	  --def $(ECO)/round$(1)/$(DESIGN_NAME).def --out $(ECO)/round$(1)/$(DESIGN_NAME).gds)
	python3 scripts/check_vt.py $(ECO)/round$(1)/$(DESIGN_NAME).v
	python3 scripts/check_macros_fixed.py $(ECO_START) $(ECO)/round$(1)/$(DESIGN_NAME).def
	$$(call eco_parasitics,$(ECO)/round$(1),$(ECO)/round$(1))
	@cp $$< $$<.built
	@cat $(ECO)/round$(1)/eco.rpt

$(ECO)/round$(1)/signoff/parasitics/SS.spef: $(ECO)/round$(1)/$(DESIGN_NAME).def
endef

ECO_PREVIOUS = $(if $(filter 1,$(1)),$(ECO_START),$(ECO)/round$(shell expr $(1) - 1)/$(DESIGN_NAME).def)
ECO_PREVIOUS_PARASITICS = $(ECO)/round$(shell expr $(1) - 1)/signoff/parasitics
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(call ECO_PREVIOUS,$(round)),$(call ECO_PREVIOUS_PARASITICS,$(round)))))

eco: $(ECO)/round0/paths.rpt $(ECO_LAST)/$(DESIGN_NAME).def

# Probe for a further round on the last one; it writes only its own folder.
$(ECO)/probe/inputs.sha256: $(ECO_LAST)/$(DESIGN_NAME).def $(ECO_LAST)/signoff/parasitics/SS.spef FORCE
	$(call stamp,$(ECO_LAST)/$(DESIGN_NAME).def $(ECO_LAST)/signoff/parasitics/SS.spef $(FLOW_COMMON) $(ECO_SCRIPTS) eco/probe.tcl,CORE_PERIOD_PS=$(ECO_PERIOD_PS) $(TOOL_VERSIONS),$(ECO)/probe/probe.rpt)

$(ECO)/probe/probe.rpt: $(ECO)/probe/inputs.sha256
	$(call eco_stage,eco_probe,env ECO_INPUT=$(ECO_LAST)/$(DESIGN_NAME).odb ECO_PARASITICS=$(ECO_LAST)/signoff/parasitics \
	  ECO_OUT=$(ECO)/probe $(ECO_ENV) $(LAYOUT) eco/probe.tcl)
	@cp $< $<.built
	@cat $@

eco-probe: $(ECO)/probe/probe.rpt

# Hold left at the ports of the last round, on its sign-off parasitics
eco-port-hold: $(ECO_LAST)/$(DESIGN_NAME).def
	@mkdir -p $(ECO)/port_hold
	for corner in fast slow; do \
	  env HOLD_CORNER=$$corner HOLD_DEF=$(ECO_LAST)/$(DESIGN_NAME).def HOLD_PARASITICS=$(ECO_LAST)/signoff/parasitics \
	    HOLD_SDC=$(SDC) HOLD_OUT=$(ECO)/port_hold $(ECO_ENV) $(OPENROAD) -exit -no_init scripts/port_hold.tcl \
	    > $(ECO)/logs/port_hold_$$corner.log 2>&1 || { tail -20 $(ECO)/logs/port_hold_$$corner.log; exit 1; }; \
	done
	cat $(ECO)/port_hold/fast.rpt $(ECO)/port_hold/slow.rpt

# Equivalence of each round with the RTL
eco-equiv: eco
	for round in $(ECO_ROUNDS); do \
	  $(MAKE) equiv NETLIST=$(ECO)/round$$round/$(DESIGN_NAME).v EQUIV_DIR=$(ECO)/equiv/round$$round \
	    EQUIV_STAGES=$(BUILD)/synth/stages || exit 1; \
	done

# Hand-off views of the last round
# flow/views.tcl writes them from the round's database and SPEF as it does
# for the flow, with the ECO period in the environment, each corner in a
# session of its own.
ECO_VIEWS_ENV := env FINAL_DIR=$(ECO_LAST) VIEWS_DIR=$(ECO_VIEWS) VIEW_SDC=$(ECO_VIEWS)/$(DESIGN_NAME)_views.sdc \
  CORE_PERIOD_PS=$(ECO_PERIOD_PS)

$(ECO_VIEWS)/inputs.sha256: $(ECO_LAST)/$(DESIGN_NAME).def FORCE
	$(call stamp,$(ECO_LAST)/$(DESIGN_NAME).def $(ECO_LAST)/$(DESIGN_NAME).gds $(FLOW_COMMON) flow/views.tcl,CORE_PERIOD_PS=$(ECO_PERIOD_PS) $(TOOL_VERSIONS),$(ECO_VIEWS)/$(DESIGN_NAME).lef)

$(ECO_VIEWS)/$(DESIGN_NAME).lef: $(ECO_VIEWS)/inputs.sha256
	@mkdir -p $(ECO_VIEWS)/shift
	grep -v "^ *set_driving_cell" $(SDC) > $(ECO_VIEWS)/$(DESIGN_NAME)_views.sdc
	$(call eco_stage,eco_views_slow,$(ECO_VIEWS_ENV) VIEW_CORNER=slow $(LAYOUT) flow/views.tcl)
	$(call eco_stage,eco_views_fast,$(ECO_VIEWS_ENV) VIEW_CORNER=fast $(LAYOUT) flow/views.tcl)
	@# views.tcl writes the SDC of the mode it reads, so a third session in a
	@# scratch folder gives the shift mode's.
	grep -v "^ *set_driving_cell" constraints/shift.sdc > $(ECO_VIEWS)/shift/$(DESIGN_NAME)_views.sdc
	$(call eco_stage,eco_views_shift,$(ECO_VIEWS_ENV) VIEWS_DIR=$(ECO_VIEWS)/shift \
	  VIEW_SDC=$(ECO_VIEWS)/shift/$(DESIGN_NAME)_views.sdc VIEW_CORNER=slow $(LAYOUT) flow/views.tcl)
	cp $(ECO_VIEWS)/shift/$(DESIGN_NAME).sdc $(ECO_VIEWS)/$(DESIGN_NAME)_shift.sdc
	cp $(ECO_LAST)/$(DESIGN_NAME).v $(ECO_LAST)/$(DESIGN_NAME).gds $(ECO_VIEWS)/
	cp $(ECO_LAST)/$(DESIGN_NAME).slow.spef $(ECO_LAST)/$(DESIGN_NAME).fast.spef $(ECO_VIEWS)/
	@cp $< $<.built

eco-views: $(ECO_VIEWS)/$(DESIGN_NAME).lef
