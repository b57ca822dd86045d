# Back end: clock trees, routing, fill, GDS and hand-off views
# Included by the Makefile, whose variables, stamp and run_stage it uses.

FINAL ?= $(BUILD)/final
VIEWS ?= $(BUILD)/views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= $(or $(PYTHON_EXE),python3)
ROUTED_PICTURE_WIDTH ?= 480

.PHONY: cts route repair final gds routed_picture views check_backend port-hold

# Clock trees and repair
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/$(DESIGN_NAME).odb FORCE
	$(call stamp,$(BUILD)/place/$(DESIGN_NAME).odb $(FLOW_COMMON) flow/cts.tcl,$(TOOL_VERSIONS),$(BUILD)/cts/$(DESIGN_NAME).odb)

$(BUILD)/cts/$(DESIGN_NAME).odb: $(BUILD)/cts/inputs.sha256
	$(call run_stage,cts,$(LAYOUT) flow/cts.tcl)
	@cp $< $<.built
	@grep -h "^CTS:" $(BUILD)/logs/cts.log

cts: $(BUILD)/cts/$(DESIGN_NAME).odb

# Global and detailed routing
$(BUILD)/route/inputs.sha256: $(BUILD)/cts/$(DESIGN_NAME).odb FORCE
	$(call stamp,$(BUILD)/cts/$(DESIGN_NAME).odb $(FLOW_COMMON) flow/route.tcl,$(TOOL_VERSIONS),$(BUILD)/route/$(DESIGN_NAME).odb)

$(BUILD)/route/$(DESIGN_NAME).odb: $(BUILD)/route/inputs.sha256
	$(call run_stage,route,$(LAYOUT) flow/route.tcl)
	@cp $< $<.built
	@grep -h "^Route:" $(BUILD)/logs/route.log

route: $(BUILD)/route/$(DESIGN_NAME).odb

# Timing repair on the routed database
$(BUILD)/repair/inputs.sha256: $(BUILD)/route/$(DESIGN_NAME).odb FORCE
	$(call stamp,$(BUILD)/route/$(DESIGN_NAME).odb $(FLOW_COMMON) flow/repair.tcl $(REPAIR_HOOK),$(TOOL_VERSIONS),$(BUILD)/repair/$(DESIGN_NAME).odb)

$(BUILD)/repair/$(DESIGN_NAME).odb: $(BUILD)/repair/inputs.sha256
	$(call run_stage,repair,$(if $(REPAIR_HOOK),env REPAIR_HOOK=$(REPAIR_HOOK)) $(LAYOUT) flow/repair.tcl)
	@cp $< $<.built
	@grep -h "^Repair:" $(BUILD)/logs/repair.log

repair: $(BUILD)/repair/$(DESIGN_NAME).odb

# Fill, final layout, netlist and parasitics
$(FINAL)/inputs.sha256: $(BUILD)/repair/$(DESIGN_NAME).odb FORCE
	$(call stamp,$(BUILD)/repair/$(DESIGN_NAME).odb $(FLOW_COMMON) flow/final.tcl,$(TOOL_VERSIONS),$(FINAL)/$(DESIGN_NAME).def)

$(FINAL)/$(DESIGN_NAME).def: $(FINAL)/inputs.sha256
	$(call run_stage,final,env FINAL_DIR=$(FINAL) $(LAYOUT) flow/final.tcl)
	@cp $< $<.built
	@cat $(FINAL)/final.rpt

final: $(FINAL)/$(DESIGN_NAME).def

# GDS merge and the routed picture
$(FINAL)/gds.sha256: $(FINAL)/$(DESIGN_NAME).def FORCE
	$(call stamp,$(FINAL)/$(DESIGN_NAME).def flow/gds.py flow/picture.tcl $(MACRO_VIEWS),$(PLATFORM_DIR),$(FINAL)/$(DESIGN_NAME).gds)

$(FINAL)/$(DESIGN_NAME).gds: $(FINAL)/gds.sha256
	$(call run_stage,gds,$(PYTHON) flow/gds.py --platform $(PLATFORM_DIR) --macro-lefs $(MACRO_VIEWS) \
	  --def $(FINAL)/$(DESIGN_NAME).def --out $@)
	$(call run_stage,picture_routed,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL)/$(DESIGN_NAME).def \
	  PICTURE_PNG=$(FINAL)/$(DESIGN_NAME)_routed_full.png PICTURE_WIDTH=$$(($(ROUTED_PICTURE_WIDTH) * 3)) \
	  $(OPENROAD) -exit flow/picture.tcl)
	convert $(FINAL)/$(DESIGN_NAME)_routed_full.png -resize $(ROUTED_PICTURE_WIDTH)x -colors 64 $(FINAL)/$(DESIGN_NAME)_routed.png
	@cp $< $<.built

gds: $(FINAL)/$(DESIGN_NAME).gds

routed_picture: $(FINAL)/$(DESIGN_NAME).gds
	cp $(FINAL)/$(DESIGN_NAME)_routed.png runs/$(DESIGN_NAME)_routed.png

# Hand-off views
# Each corner's Liberty comes from a session with that corner alone, since a
# session with both gives the fast view the slow clock-to-output. The views
# are timed without the input driver, which the parent supplies itself.
VIEWS_ENV := env FINAL_DIR=$(FINAL) VIEWS_DIR=$(VIEWS) VIEW_SDC=$(VIEWS)/$(DESIGN_NAME)_views.sdc

$(VIEWS)/inputs.sha256: $(FINAL)/$(DESIGN_NAME).gds FORCE
	$(call stamp,$(FINAL)/$(DESIGN_NAME).def $(FINAL)/$(DESIGN_NAME).gds $(FLOW_COMMON) flow/views.tcl,$(TOOL_VERSIONS),$(VIEWS)/$(DESIGN_NAME).lef)

$(VIEWS)/$(DESIGN_NAME).lef: $(VIEWS)/inputs.sha256
	@mkdir -p $(VIEWS)
	grep -v "^ *set_driving_cell" $(SDC) > $(VIEWS)/$(DESIGN_NAME)_views.sdc
	$(call run_stage,views_slow,$(VIEWS_ENV) VIEW_CORNER=slow $(LAYOUT) flow/views.tcl)
	$(call run_stage,views_fast,$(VIEWS_ENV) VIEW_CORNER=fast $(LAYOUT) flow/views.tcl)
	@# views.tcl writes the SDC of the mode it reads, so a third session in a
	@# scratch folder gives the shift mode's.
	@mkdir -p $(VIEWS)/shift
	grep -v "^ *set_driving_cell" constraints/shift.sdc > $(VIEWS)/shift/$(DESIGN_NAME)_views.sdc
	$(call run_stage,views_shift,$(VIEWS_ENV) VIEWS_DIR=$(VIEWS)/shift \
	  VIEW_SDC=$(VIEWS)/shift/$(DESIGN_NAME)_views.sdc VIEW_CORNER=slow $(LAYOUT) flow/views.tcl)
	cp $(VIEWS)/shift/$(DESIGN_NAME).sdc $(VIEWS)/$(DESIGN_NAME)_shift.sdc
	cp $(FINAL)/$(DESIGN_NAME).v $(FINAL)/$(DESIGN_NAME).gds $(VIEWS)/
	cp $(FINAL)/$(DESIGN_NAME).slow.spef $(FINAL)/$(DESIGN_NAME).fast.spef $(VIEWS)/
	@cp $< $<.built

views: $(VIEWS)/$(DESIGN_NAME).lef

# Hold left at the ports for the parent's flat timing, on the sign-off
# command's parasitics of the database, which a whole sign-off run writes
PORT_HOLD_PARASITICS ?= build/signoff/$(DESIGN_NAME)/parasitics

port-hold: $(FINAL)/$(DESIGN_NAME).def
	@mkdir -p $(BUILD)/port_hold
	for corner in fast slow; do \
	  env HOLD_CORNER=$$corner HOLD_DEF=$(FINAL)/$(DESIGN_NAME).def HOLD_PARASITICS=$(PORT_HOLD_PARASITICS) \
	    HOLD_SDC=$(SDC) HOLD_OUT=$(BUILD)/port_hold $(OPENROAD) -exit -no_init scripts/port_hold.tcl \
	    > $(BUILD)/logs/port_hold_$$corner.log 2>&1 || { tail -20 $(BUILD)/logs/port_hold_$$corner.log; exit 1; }; \
	done
	cat $(BUILD)/port_hold/fast.rpt $(BUILD)/port_hold/slow.rpt

# Checks of the routed block
# The SLVT aim of 25 % holds for the 1.15 GHz database, which leaves the
# timing ECO room under the cap of 35 %.
check_backend: $(FINAL)/$(DESIGN_NAME).def
	python3 scripts/check_vt.py --aim 25 $(FINAL)/$(DESIGN_NAME).v
	env CHECK_DEF=$(FINAL)/$(DESIGN_NAME).def $(OPENROAD) -exit -no_init scripts/check_m7.tcl \
	  > $(BUILD)/logs/check_m7.log 2>&1 || { grep "^MISS\|^overlap" $(BUILD)/logs/check_m7.log; exit 1; }
	@grep "^ok" $(BUILD)/logs/check_m7.log
	for corner in slow fast; do \
	  env CHECK_DEF=$(FINAL)/$(DESIGN_NAME).def CHECK_SPEF=$(FINAL)/$(DESIGN_NAME).$$corner.spef CHECK_CORNER=$$corner \
	    $(OPENROAD) -exit -no_init scripts/check_clock.tcl > $(BUILD)/logs/check_clock_$$corner.log 2>&1; \
	  status=$$?; grep "^ok\|^MISS\|insertion" $(BUILD)/logs/check_clock_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
