# Tool commands of the flow

# Synthesis (gatesyn) and layout (laypnr, which takes OpenROAD's Tcl)
SYNTHESIZE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
LAYOUT := laypnr -exit
# The repair stage on the routed database uses laypnr's own routed repair.
REPAIR_HOOK := tools/repair_hook.tcl
# The ECO rounds size with laypnr's repair_timing options for patches.
ECO_HOOK := tools/eco_hook.tcl
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null) $(shell laypnr --version 2>/dev/null)

# Simulation, equivalence and scan targets
-include tools/sim.mk
-include tools/equiv.mk
-include tools/scan.mk
