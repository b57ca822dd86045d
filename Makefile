# Ararat-WM build

DESIGN_NAME := ararat_wm
# Sizing parameter, taken from the top's default so that sign-off and the flow agree
WAVE_SLOTS ?= $(shell sed -n 's/^ *parameter int WAVE_SLOTS = \([0-9]*\).*/\1/p' rtl/ararat_wm.sv)
BUILD ?= build/flow
SDC ?= constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD ?= openroad
SIGNOFF ?= signoff
PICTURE_WIDTH ?= 800
CELL_TARGET ?= 80000
SIGNOFF_JOBS ?= 4

include tools/tools.mk
-include tb/profile.mk

export DESIGN_NAME WAVE_SLOTS RTL_FILES
export FLOW_RESULTS := $(BUILD)
export FLOW_SDC := $(SDC)
export SYNTH_DIR := $(BUILD)/synth

# SRAM views
# Copies of the kit's SRAM LEFs, read by every stage; they are never committed.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACRO_MASTERS := fakeram7_128x64 fakeram_256x128
MACRO_VIEWS := $(MACRO_MASTERS:%=$(BUILD)/macros/%.lef)

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN_NAME).v
FLOW_COMMON := flow/config.tcl flow/load.tcl $(SDC) $(MACRO_VIEWS)

.PHONY: all macros synth floorplan pdn place report picture layout_picture check_floorplan check_routed early ci ci-function ci-flow signoff signoff-first signoff-second release clean FORCE
all: report

# Content stamps
# A stage reruns when the hash of its inputs changes, not their dates. The
# stamp is rewritten only when its content differs, and it takes the date of
# the stage's output when it is back at the inputs that built that output
# ($(3)), so that a failed try with other inputs costs no rerun. Each make
# process writes its own temporary file, since the two sign-off runs check
# the same stamps side by side.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; \
	elif [ -e $(3) ] && cmp -s $$new $@.built; then mv $$new $@; touch -r $(3) $@; \
	else mv $$new $@; fi
endef

# Stage runner: $(1) log name, $(2) command
define run_stage
	@mkdir -p $(@D) $(BUILD)/logs
	@echo "== $(1)"
	@$(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }
endef

# SRAM views, copied from the kit's
$(BUILD)/macros/inputs.sha256: FORCE
	$(call stamp,flow/macro_views.py $(MACRO_MASTERS:%=$(PLATFORM_DIR)/lef/%.lef),,$(firstword $(MACRO_VIEWS)))

$(MACRO_VIEWS) &: $(BUILD)/macros/inputs.sha256
	$(call run_stage,macros,python3 flow/macro_views.py --lef-dir $(PLATFORM_DIR)/lef --out $(BUILD)/macros $(MACRO_MASTERS))
	@touch $(MACRO_VIEWS)
	@cp $< $<.built
	@cat $(BUILD)/logs/macros.log

macros: $(MACRO_VIEWS)

# Synthesis
$(BUILD)/synth/inputs.sha256: $(MACRO_VIEWS) FORCE
	$(call stamp,design.json $(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) flow/config.tcl $(MACRO_VIEWS),WAVE_SLOTS=$(WAVE_SLOTS) $(TOOL_VERSIONS),$(SYNTH_NETLIST))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha256
	$(call run_stage,synth,$(SYNTHESIZE) $(SYNTH_SCRIPT))
	python3 scripts/cell_count.py --target $(CELL_TARGET) $@ > $(BUILD)/synth/cell_count.rpt
	@cp $< $<.built
	@cat $(BUILD)/synth/cell_count.rpt

synth: $(SYNTH_NETLIST)

# Floorplan: outline, macros, taps, pins and the M7 reservation
$(BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl,CORE_SIZE_UM=$(CORE_SIZE_UM) $(TOOL_VERSIONS),$(BUILD)/floorplan/$(DESIGN_NAME).odb)

$(BUILD)/floorplan/$(DESIGN_NAME).odb: $(BUILD)/floorplan/inputs.sha256
	$(call run_stage,floorplan,$(LAYOUT) flow/floorplan.tcl)
	@cp $< $<.built
	@grep -h "^Floorplan:" $(BUILD)/logs/floorplan.log

floorplan: $(BUILD)/floorplan/$(DESIGN_NAME).odb

# Power grid
$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/$(DESIGN_NAME).odb FORCE
	$(call stamp,$(BUILD)/floorplan/$(DESIGN_NAME).odb $(FLOW_COMMON) flow/pdn.tcl,$(TOOL_VERSIONS),$(BUILD)/pdn/$(DESIGN_NAME).odb)

$(BUILD)/pdn/$(DESIGN_NAME).odb: $(BUILD)/pdn/inputs.sha256
	$(call run_stage,pdn,$(LAYOUT) flow/pdn.tcl)
	@cp $< $<.built

pdn: $(BUILD)/pdn/$(DESIGN_NAME).odb

# Scan swap, global placement and scan stitching
$(BUILD)/place_global/inputs.sha256: $(BUILD)/pdn/$(DESIGN_NAME).odb FORCE
	$(call stamp,$(BUILD)/pdn/$(DESIGN_NAME).odb $(FLOW_COMMON) flow/place_global.tcl flow/scan_swap.tcl flow/pins.tcl flow/scan_stitch.tcl,$(TOOL_VERSIONS),$(BUILD)/place_global/$(DESIGN_NAME).odb)

$(BUILD)/place_global/$(DESIGN_NAME).odb: $(BUILD)/place_global/inputs.sha256
	$(call run_stage,place_global,$(LAYOUT) flow/place_global.tcl)
	@cp $< $<.built
	@grep -h "^Scan:" $(BUILD)/logs/place_global.log

# Detailed placement and repair
$(BUILD)/place/inputs.sha256: $(BUILD)/place_global/$(DESIGN_NAME).odb FORCE
	$(call stamp,$(BUILD)/place_global/$(DESIGN_NAME).odb $(FLOW_COMMON) flow/place.tcl,$(TOOL_VERSIONS),$(BUILD)/place/$(DESIGN_NAME).odb)

$(BUILD)/place/$(DESIGN_NAME).odb: $(BUILD)/place/inputs.sha256
	$(call run_stage,place,$(LAYOUT) flow/place.tcl)
	@cp $< $<.built

$(BUILD)/place/$(DESIGN_NAME).def: $(BUILD)/place/$(DESIGN_NAME).odb

place: $(BUILD)/place/$(DESIGN_NAME).odb

# Clock tree, routing, final database, GDS and hand-off views
include flow/backend.mk

# Timing ECO to 1.2 GHz on the routed database
include eco/eco.mk

# Placement report and picture
$(BUILD)/report/inputs.sha256: $(BUILD)/place/$(DESIGN_NAME).odb FORCE
	$(call stamp,$(BUILD)/place/$(DESIGN_NAME).odb $(FLOW_COMMON) flow/report.tcl flow/picture.tcl,$(TOOL_VERSIONS),$(BUILD)/report/place.rpt)

$(BUILD)/report/place.rpt: $(BUILD)/report/inputs.sha256
	$(call run_stage,report,$(LAYOUT) flow/report.tcl)
	$(call run_stage,picture,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/$(DESIGN_NAME).def \
	  PICTURE_PNG=$(BUILD)/report/$(DESIGN_NAME)_place_full.png PICTURE_WIDTH=$$(($(PICTURE_WIDTH) * 3)) \
	  $(OPENROAD) -exit flow/picture.tcl)
	@# Cells show only when drawn large, so the picture is drawn at three times its width and scaled down.
	convert $(BUILD)/report/$(DESIGN_NAME)_place_full.png -resize $(PICTURE_WIDTH)x -colors 64 $(BUILD)/report/$(DESIGN_NAME)_place.png
	@cp $< $<.built
	@cat $@

report: $(BUILD)/report/place.rpt

picture: $(BUILD)/report/place.rpt
	cp $(BUILD)/report/$(DESIGN_NAME)_place.png runs/$(DESIGN_NAME)_place.png

# Floorplan view of the final layout for the README: macros by group, cells
# shaded by unit, the M7 stripes and the pins by edge
layout_picture: $(FINAL)/$(DESIGN_NAME).def $(MACRO_VIEWS)
	python3 scripts/layout_picture.py --def $(FINAL)/$(DESIGN_NAME).def $(MACRO_VIEWS:%=--lef %) --out runs/$(DESIGN_NAME)_layout.png

# Checks
check_floorplan: $(BUILD)/place/$(DESIGN_NAME).odb
	env CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/floorplan/$(DESIGN_NAME).def \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1 \
	  || { grep -v "^\[INFO" $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep "^ok\|^MISS\|^check" $(BUILD)/logs/check_floorplan.log
	env CHECK_STAGE=place CHECK_DEF=$(BUILD)/place/$(DESIGN_NAME).def \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/logs/check_place.log 2>&1 \
	  || { grep -v "^\[INFO" $(BUILD)/logs/check_place.log; exit 1; }
	@grep "^ok\|^MISS\|^check" $(BUILD)/logs/check_place.log

early: $(BUILD)/place/$(DESIGN_NAME).odb
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_JOBS) --early $(BUILD)/place/$(DESIGN_NAME).def --out $(BUILD)/signoff/early

# CI: the sign-off command's function checks run beside the flow, which goes
# through detailed routing and fill
ci:
	$(MAKE) -j 2 ci-function ci-flow

ci-function:
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci

ci-flow:
	$(MAKE) report
	$(MAKE) early
	$(MAKE) check_floorplan
	$(MAKE) final
	$(MAKE) check_routed
	$(MAKE) equiv NETLIST=$(BUILD)/final/$(DESIGN_NAME).v
	$(MAKE) scan-flush NETLIST=$(BUILD)/final/$(DESIGN_NAME).v
	$(MAKE) xcheck
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(BUILD)/final/$(DESIGN_NAME).v

# Routed database: wiring, supplies, macros, router markers and slack
check_routed: $(BUILD)/final/$(DESIGN_NAME).def
	env CHECK_DEF=$(BUILD)/final/$(DESIGN_NAME).def CHECK_DRC=$(BUILD)/repair/drc.rpt \
	  $(OPENROAD) -exit -no_init scripts/check_routed.tcl > $(BUILD)/logs/check_routed.log 2>&1 \
	  || { grep "^MISS" $(BUILD)/logs/check_routed.log; exit 1; }
	@grep "^ok" $(BUILD)/logs/check_routed.log
	python3 scripts/check_slack.py $(BUILD)/final/final.rpt

# Whole sign-off of both steppings
# The 1.15 GHz database is built to GDS and views, checked by the own scripts
# and judged by the sign-off command. The ECO rounds, their equivalence and
# views are built beside that run, and the 1.2 GHz database is judged after
# them. A whole run holds 8 to 10 GB in the command and up to 4 GB in each
# job. Two runs in their extraction and timing phases, beside an ECO round's
# parasitics, took this 47 GB machine out of memory (run 017), so beside the
# first run the ECO's run waits until ECO_FREE_GB has stayed free for ten
# minutes, which the first run's constraint audit leaves, and uses two jobs.
# Each run alone is make signoff-first or make signoff-second.
SIGNOFF_FIRST := build/signoff/$(DESIGN_NAME)
SIGNOFF_SECOND := build/signoff/$(DESIGN_NAME)_eco
ECO_FREE_GB ?= 28

signoff: views
	rm -rf $(SIGNOFF_FIRST) $(SIGNOFF_SECOND)
	$(MAKE) -j 2 signoff-first signoff-second SIGNOFF_BESIDE=1

signoff-first: views
	$(MAKE) check_backend
	$(MAKE) check_routed
	$(MAKE) scan-flush NETLIST=$(BUILD)/final/$(DESIGN_NAME).v
	$(MAKE) xcheck
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(BUILD)/final/$(DESIGN_NAME).v
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_FIRST)

signoff-second: views
	$(MAKE) eco eco-equiv eco-views
	$(if $(SIGNOFF_BESIDE),python3 scripts/wait_memory.py --free-gb $(ECO_FREE_GB) --minutes 10 --timeout-minutes 300)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(if $(SIGNOFF_BESIDE),2,$(SIGNOFF_JOBS)) --record -D flow=$(BUILD) -D eco=$(ECO_LAST) \
	  --out $(SIGNOFF_SECOND)

# Release: both configurations against the release bars, under which no
# item may stay open
release:
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --release -D flow=$(BUILD) -D eco=$(ECO_LAST) \
	  --out build/signoff/release_eco

clean:
	rm -rf $(BUILD)
