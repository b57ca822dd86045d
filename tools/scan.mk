# Scan flush on the stitched netlist, and four-state checks after reset, in Poppy
#   make scan-flush NETLIST=build/flow/place/ararat_wm.v
#   make xcheck
#   make xcheck-netlist XCHECK_NETLIST=build/flow/synth/ararat_wm.v

SCAN_BUILD ?= build/scan
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 600
SCAN_CELLS := $(SCAN_BUILD)/cells/asap7_cells.v
SCAN_MACROS := $(wildcard tb/models/*.sv)
POPPY := timeout $(SCAN_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(SCAN_THREADS)

# equiv.mk defaults NETLIST to the final netlist, so the flush takes the
# placed one unless NETLIST is given on the command line.
FLUSH_NETLIST ?= $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(BUILD)/place/$(DESIGN_NAME).v)
FLUSH_DIR ?= $(SCAN_BUILD)/flush
XCHECK_NETLIST ?= $(BUILD)/synth/$(DESIGN_NAME).v
XCHECK_DIR ?= $(SCAN_BUILD)/xcheck

.PHONY: scan-flush xcheck xcheck-netlist

# Verdict of one run: $(1) target, $(2) log, $(3) closing line of a pass,
# $(4) start time variable. A run passes only on exit 0 with that line, so a
# crash or a time-out (exit 124) fails.
define scan_verdict
	if [ "$$(cat $(2).rc)" = 0 ] && grep -qx '$(3)' $(2); then \
	  echo "$(1): PASS, $$(grep -h '^SUMMARY' $(2) | cut -d' ' -f2-), $$(( $$(date +%s) - $(4) )) s ($(2))"; \
	else \
	  grep -h '^chain.*\(FAIL\|shift\)\|^cycle\|rror' $(2) | head -20; \
	  echo "$(1): FAIL, exit $$(cat $(2).rc) ($(2))"; exit 1; \
	fi
endef

$(SCAN_CELLS): scripts/cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py $@ > $@.log 2>&1 || { cat $@.log; exit 1; }

# Flush
scan-flush: $(SCAN_CELLS)
	@mkdir -p $(FLUSH_DIR)
	@rm -f $(FLUSH_DIR)/ararat_wm.v $(FLUSH_DIR)/scan_chains.svh $(FLUSH_DIR)/chains.log $(FLUSH_DIR)/sim.log*
	@test -s $(FLUSH_NETLIST) || { echo "scan-flush: FAIL, no netlist $(FLUSH_NETLIST)"; exit 1; }
	@cp $(FLUSH_NETLIST) $(FLUSH_DIR)/ararat_wm.v
	@start=$$(date +%s); \
	if ! python3 scripts/scan_chains.py $(FLUSH_DIR)/ararat_wm.v --include $(FLUSH_DIR)/scan_chains.svh \
	    > $(FLUSH_DIR)/chains.log 2>&1; then \
	  tail -n 3 $(FLUSH_DIR)/chains.log; \
	  echo "scan-flush: FAIL, chains of $(FLUSH_NETLIST) not traced ($(FLUSH_DIR)/chains.log)"; exit 1; \
	fi; \
	$(POPPY) -nospecify --top scan_flush_tb +incdir+$(FLUSH_DIR) $(FLUSH_DIR)/ararat_wm.v $(SCAN_CELLS) \
	  $(SCAN_MACROS) tests/scan_flush_tb.sv > $(FLUSH_DIR)/sim.log 2>&1; echo $$? > $(FLUSH_DIR)/sim.log.rc; \
	$(call scan_verdict,scan-flush,$(FLUSH_DIR)/sim.log,SCAN FLUSH PASS,$$start)

# Four-state start, RTL and netlist
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@start=$$(date +%s); \
	$(POPPY) --top xcheck_tb $(SIM_LIBRARY) +libext+.sv \
	  $(SIM_RTL) $(SIM_MODELS) tests/xcheck_tb.sv +period_ns=$(SIM_PERIOD_NS) \
	  > $(XCHECK_DIR)/rtl.log 2>&1; echo $$? > $(XCHECK_DIR)/rtl.log.rc; \
	$(call scan_verdict,xcheck,$(XCHECK_DIR)/rtl.log,XCHECK PASS,$$start)

xcheck-netlist: $(SCAN_CELLS)
	@mkdir -p $(XCHECK_DIR)
	@test -s $(XCHECK_NETLIST) || { echo "xcheck-netlist: FAIL, no netlist $(XCHECK_NETLIST)"; exit 1; }
	@cp $(XCHECK_NETLIST) $(XCHECK_DIR)/ararat_wm.v
	@start=$$(date +%s); \
	$(POPPY) -nospecify --top xcheck_tb $(XCHECK_DIR)/ararat_wm.v $(SCAN_CELLS) $(SCAN_MACROS) tests/xcheck_tb.sv \
	  +period_ns=$(SIM_PERIOD_NS) > $(XCHECK_DIR)/netlist.log 2>&1; echo $$? > $(XCHECK_DIR)/netlist.log.rc; \
	$(call scan_verdict,xcheck-netlist,$(XCHECK_DIR)/netlist.log,XCHECK PASS,$$start)
