# Clock insertion delay and skew of the routed block at one corner
#
#   CHECK_DEF=... CHECK_SPEF=... CHECK_CORNER=slow|fast openroad -exit -no_init scripts/check_clock.tcl
#
# The port budgets count from the mean register arrival of each clock, so a
# register on a port path may stray from that mean by 5 % of its clock's
# period or 30 ps, whichever is larger (the sign-off rule for ASAP7). The two
# clocks are one synchronous pair, so their means must meet within the same
# bound. Any miss, or anything that can't be read, ends with exit code 1.

proc fail {message} {
  puts "MISS $message"
  exit 1
}

if {[catch {
  source flow/config.tcl
  set corner $::env(CHECK_CORNER)
  if {![info exists cell_libs($corner)]} {
    fail "no corner $corner"
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty $lib
  }
  read_def $::env(CHECK_DEF)
  set ::clock_tree_built 1
  if {[info exists ::env(CHECK_SDC)]} {
    read_sdc $::env(CHECK_SDC)
  } else {
    read_sdc constraints/func.sdc
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
  report_worst_slack -max > /dev/null
} message]} {
  fail "can't load the design: $message"
}

# Register clock pins
# Macros and clock gates are no sinks of the tree and are left out.
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Registers on port paths
# Found through the netlist: forward from each input through the logic to
# the first registers, and back from each output to the registers that
# drive it. Clock, reset and scan enable pins have no clocked budget.
proc is_register {inst} {
  string match *DF* [[$inst getMaster] getName]
}
proc is_stop {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [string match ICG* [$master getName]]}
}
proc port_registers {net direction} {
  set found {}
  set visited {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[dict exists $visited [$net getId]]} {
        continue
      }
      dict set visited [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set io [$iterm getIoType]
        if {($direction eq "forward" && $io ne "INPUT") || ($direction eq "back" && $io ne "OUTPUT")} {
          continue
        }
        if {[is_register $inst]} {
          dict set found [string map {\\ {}} [$inst getName]] 1
        } elseif {![is_stop $inst]} {
          foreach other [$inst getITerms] {
            set other_io [$other getIoType]
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL" &&
                (($direction eq "forward" && $other_io eq "OUTPUT") || ($direction eq "back" && $other_io eq "INPUT"))} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

set unbudgeted {clk axi_clk rst_n axi_rst_n scan_en}
set port_cells {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] in $unbudgeted || [$bterm getNet] eq "NULL"} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]
  foreach name [port_registers [$bterm getNet] $direction] {
    dict set port_cells $name 1
  }
}
if {[dict size $port_cells] == 0} {
  fail "no registers found on port paths"
}

set status 0
set means {}
foreach clock {clk axi_clk} {
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  set bound [expr {max(0.05 * $period, 30.0)}]
  set all {}
  set ports {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set time [latency $pin]
    lappend all $time
    if {[dict exists $port_cells [string map {\\ {}} [get_full_name $cell]]]} {
      lappend ports [list $time [get_full_name $pin]]
    }
  }
  if {[llength $all] == 0 || [llength $ports] == 0} {
    fail "$clock: [llength $all] registers, [llength $ports] on port paths"
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
  dict set means $clock $mean
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  puts [format "%s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $clock $corner [llength $all] $low $high $mean [expr {$high - $low}]]

  set worst {0 none}
  foreach entry $ports {
    lassign $entry time name
    set offset [expr {abs($time - $mean)}]
    if {$offset > [lindex $worst 0]} {
      set worst [list $offset $name]
    }
  }
  set port_times [lmap entry $ports {lindex $entry 0}]
  set line [format "%s %s: %d port registers, insertion %.1f to %.1f ps, worst %.1f ps from the mean at %s (bound %.1f ps)" \
    $clock $corner [llength $ports] [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] \
    {*}$worst $bound]
  if {[lindex $worst 0] > $bound} {
    puts "MISS $line"
    set status 1
  } else {
    puts "ok $line"
  }
}

set gap [expr {abs([dict get $means clk] - [dict get $means axi_clk])}]
set period [sta::time_sta_ui [[sta::find_clock clk] period]]
set bound [expr {max(0.05 * $period, 30.0)}]
set line [format "clk and axi_clk %s: mean insertion %.1f ps apart (bound %.1f ps)" $corner $gap $bound]
if {$gap > $bound} {
  puts "MISS $line"
  set status 1
} else {
  puts "ok $line"
}
exit $status
