# Hand-off views at one corner

source flow/config.tcl
set_thread_count $thread_count
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set final $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)

# One corner per session
# With both corners loaded, the fast model takes the slow clock-to-output,
# which would hide hold misses at the parent.
define_corners $corner
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty -corner $corner $lib
}
read_db $final/$design.odb

# The view SDC is the functional SDC without the input driving cell, since
# a timing model would count the driver into every arc from a port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $final/$design.$corner.spef

write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
puts [format "Views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
if {$corner ne "slow"} {
  exit
}

write_sdc -no_timestamp $views/$design.sdc

# LEF abstract
# Every layer that the block uses is closed, except the M7 stripes reserved
# for the compute unit's buses, which stay open for the parent's router. The
# block's own M7 wiring lies between them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
if {[llength $stripes] == 0} {
  error "Views: no reserved M7 stripes in the final database"
}
set open_rects {}
set x [$die xMin]
foreach stripe [lsort -integer -index 0 $stripes] {
  lassign $stripe left right
  if {$left > $x} {
    lappend open_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x / double($dbu)}] \
      [expr {[$die yMin] / double($dbu)}] [expr {$left / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  }
  set x [expr {max($x, $right)}]
}
if {$x < [$die xMax]} {
  lappend open_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}

write_abstract_lef -bloat_occupied_layers $views/$design.full.lef
set source [open $views/$design.full.lef]
set lines [split [read $source] "\n"]
close $source
set result {}
set in_obstructions 0
set replaced 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  }
  if {$in_obstructions && [regexp {^\s*LAYER M7 ;} $line]} {
    lappend result $line {*}$open_rects
    while {[regexp {^\s*RECT} [lindex $lines [expr {$i + 1}]]]} {
      incr i
    }
    set replaced 1
    continue
  }
  lappend result $line
}
if {!$replaced} {
  error "Views: the abstract has no M7 obstruction to replace"
}
set target [open $views/$design.lef w]
puts -nonewline $target [join $result "\n"]
close $target
file delete $views/$design.full.lef
puts "Views: LEF with [llength $stripes] open M7 stripes"
