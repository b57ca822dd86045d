# Hold slack left at the ports, one corner per session
#
# Run in OpenROAD, as the sign-off command times the block, so that the port
# budgets count from the same reference register as sign-off's.

source flow/config.tcl
set_thread_count $thread_count
set corner $::env(HOLD_CORNER)
set code [dict get {slow SS fast FF} $corner]
set out $::env(HOLD_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_PARASITICS)/$code.spef
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Worst hold path among the given ones: slack, start, end
proc worst {args} {
  set best ""
  foreach path [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $path slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path startpoint]] \
                  [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$best eq ""} {
    error "Port hold: no hold path for $args"
  }
  return $best
}

set report [open $out/$corner.rpt w]
proc row {args} {
  puts $::report [join $args "\t"]
  puts [join $args "\t"]
}
row corner $corner clk_period_ps [get_property [get_clocks clk] period]

# Reference registers of the port budgets, with their early clock arrival
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  row reference_$clock [format %.1f [get_property [get_pins $pin] arrival_min_rise]] $pin
}

row all_inputs {*}[worst -from [all_inputs -no_clocks]]
row all_outputs {*}[worst -to [all_outputs]]
foreach prefix {trv_ seq_ iss_ wb_ s_axi_ scan_} {
  set inputs [get_ports -quiet ${prefix}* -filter "direction == input"]
  set outputs [get_ports -quiet ${prefix}* -filter "direction == output"]
  if {[llength $inputs]} {
    row ${prefix}inputs {*}[worst -from $inputs]
  }
  # scan_out has no hold path in functional mode, where scan_en holds its gates.
  if {[llength $outputs] && $prefix ne "scan_"} {
    row ${prefix}outputs {*}[worst -to $outputs]
  }
}
close $report
