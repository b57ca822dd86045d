# Equivalence of the flow's last netlist with the RTL (eqcheck)
#   make equiv NETLIST=build/flow/final/ararat_wm.v

NETLIST ?= build/flow/final/ararat_wm.v
EQUIV_STAGES ?= build/flow/synth/stages
EQUIV_DIR ?= build/equiv
EQUIV_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_PARAMETERS ?= $(if $(WAVE_SLOTS),-G WAVE_SLOTS=$(WAVE_SLOTS))

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
	$(ASAP7_LIB_DIR)/fakeram7_128x64.lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib
EQUIV_LIB_NAMES = $(patsubst %.gz,%,$(notdir $(EQUIV_LIBS)))
comma := ,
space := $(subst ,, )

.PHONY: equiv
equiv:
	test -s $(NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net $(EQUIV_DIR)/lib

	# Liberty as plain text beside the job
	for lib in $(EQUIV_LIBS); do zcat -f $$lib > $(EQUIV_DIR)/lib/$$(basename $$lib .gz); done

	# Reference and netlist without the scan outputs, which only the layout drives
	gatesyn ref --top ararat_wm $(EQUIV_PARAMETERS) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/ararat_wm.v $(EQUIV_RTL)
	python3 tools/remove_ports.py ararat_wm $(NETLIST) $(EQUIV_DIR)/net/ararat_wm.v scan_out

	# Synthesis stages guide the search where they exist
	if [ -d $(EQUIV_STAGES) ]; then cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/stages; fi

	# An x that the reference findings name (a read past the end of an array, say) may take any value
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach name,$(EQUIV_LIB_NAMES),'lib/$(name)'))|" \
		-e "s|@HINTS@|$$([ -d $(EQUIV_DIR)/stages ] && echo "'stages'")|" \
		-e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/ref/findings.txt && echo dont_care || echo free)|" \
		tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/ref/findings.txt || true

	# eqcheck refuses paths through links, so it runs in the real folder
	cd "$$(readlink -f $(EQUIV_DIR))" && eqcheck --config job.yaml
