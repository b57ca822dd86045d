# Round 1: the register paths that round 0 found short of 833.3 ps
#
# Round 0 on the start database left about a hundred ends short at the slow
# corner, all between registers: hit-bank entry 0 into the matcher's picture,
# gain and counted registers, the hit banks into the scoreboard's back-off
# and commit registers, and the ingest head into the hit banks. Ports and
# SRAM reads keep over 29 ps. Most cells on these paths are SLVT already,
# so we first swap the LVT cells left on them, which moves no wire, then let
# repair size and buffer what still misses, and mend hold last.

set started [clock seconds]
source eco/load.tcl
source eco/steps.tcl
set out $::env(ECO_OUT)
file mkdir $out
file delete -force $out/drc.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
eco_report "start"

set before [eco_snapshot]
eco_protect_clock

# Sign-off read no path worse than the layout tool with the same SPEF, so
# the margin is kept for the new wires alone.
set setup_margin 3.0

# Vt swaps on the failing paths
# They come ahead of the incremental routing session, which would otherwise
# take the wires off every net of a swapped cell (about 1,000 nets in the
# trial on run 011), although the pins stay where they were.
eco_swap_paths $setup_margin
eco_report "after Vt swaps"

remove_fillers
global_route -start_incremental

# Sizing, buffering and hold
# The layout tool's own repair serves where the make include names it in
# ECO_HOOK. The plain repair below stands in for it otherwise. Neither may
# touch the clock tree, which a repair's last steps would otherwise retune.
if {[info exists ::env(ECO_HOOK)]} {
  source $::env(ECO_HOOK)
} else {
  repair_timing -setup -setup_margin $setup_margin -sequence {size buffer swap vt_swap} -skip_last_gasp
  # Hold is mended only where it fails. A hold repair with nothing to mend
  # still pads ends that meet hold narrowly, thousands of cells here.
  if {[sta::worst_slack -min] < 0} {
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin 0
    set_dont_use $layout_dont_use
  }
}
eco_report "after repair"

eco_legalize $before
set violations [eco_route $out]
if {$violations > 0} {
  write_db $out/${design}_failed.odb
  error "ECO: $violations router markers after round 1"
}
eco_fill
eco_write $out
eco_report "round 1, own extraction"
eco_summary $out $before $started $violations
