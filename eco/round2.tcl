# Round 2: the paths that round 1 left short
#
# On its own sign-off parasitics round 1 ends at -5.7 ps, with 18 ends
# short in two groups: the matcher's partner registers into themselves,
# and one hit-bank record register (bank 5, entry 0) into the scoreboard's
# back-off registers. Its repair had reached +0.9 ps before the changed
# nets were routed again, so the new wires and the moves of the resized
# cells cost about 7 ps. The cells on these paths are SLVT already, apart
# from some registers at their ends, which round 1 kept from repair with
# the clock tree. Swapping those alone gains only 0.5 ps (-5.2 ps), since
# the partner registers are SLVT too.
#
# This round swaps them first, which moves no wire, and then sizes and
# buffers what is still short, with round 1's wire cost kept in hand.

set started [clock seconds]
source eco/load.tcl
source eco/steps.tcl
source eco/swaps.tcl
set out $::env(ECO_OUT)
file mkdir $out
file delete -force $out/drc.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
eco_report "start"

set before [eco_snapshot]
set setup_margin 8.0
eco_swap_paths $setup_margin
set swapped [eco_swap_registers $setup_margin]
eco_keep_hold $swapped
eco_report "after Vt swaps"

# Sizing and buffering
eco_protect_clock
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_HOOK)]} {
  source $::env(ECO_HOOK)
} else {
  repair_timing -setup -setup_margin $setup_margin -sequence {size buffer swap vt_swap} -skip_last_gasp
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
  error "ECO: $violations router markers after round 2"
}
eco_fill
eco_write $out
eco_report "round 2, own extraction"
eco_summary $out $before $started $violations
