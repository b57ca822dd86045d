# Clock trees, timing and hold repair

set stage_input $::env(FLOW_RESULTS)/place/$::env(DESIGN_NAME).odb
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Scan enable tree
# The placement stage buffers scan_en after stitching. A bare scan_en here
# would drive every scan flop from one port driver.
set scan_sinks [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$scan_sinks > $scan_max_fanout} {
  error "CTS: scan_en drives $scan_sinks pins without a buffer tree"
}

# Clock wires
# The platform estimates clock wires at about 51 ohm/um. The trees are
# routed on M5 and above, where M5 has 19 ohm/um.
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# The tree builder would put every SRAM on a macro branch of its own, clocked
# well ahead of the registers that feed it, and hold repair would then pay
# for the difference. The pins are taken off here and put on the register
# tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "CTS: [llength $macro_clocks] macro clock pins taken off the clock nets"

# Tree
# One buffer size throughout keeps the levels alike between the two clocks.
# The skew bound stays under the 5 % of the period that the port registers
# may stray from the mean arrival. The buffers are SLVT: with LVT buffers the
# core tree's insertion delay was 302 to 322 ps, against 228 to 252 ps in
# SLVT, and the 5 % derates act on the part of it that launch and capture
# do not share.
set clock_buffer BUFx12f_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew 30

# Macro clock pins onto the register tree
# Each pin gets a buffer of its own beside it, driven from the net above the
# nearest leaf buffer of its clock, so that the SRAM sees about the same
# insertion delay as the registers around it. Only buffers are followed, so
# no pin lands behind a clock gate.
proc clock_leaf_drivers {root} {
  set leaves {}
  set visited {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[dict exists $visited [$net getId]]} {
        continue
      }
      dict set visited [$net getId] 1
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match *DF* $name]} {
          incr registers
        } elseif {[string match BUF* $name]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      if {$registers > 0} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [$iterm getInst]
          }
        }
      }
    }
    set frontier $next
  }
  return $leaves
}

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach leaf [clock_leaf_drivers [$block findNet $root_name]] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "CTS: no leaf buffer of $root_name for [[$iterm getInst] getName]"
  }
  set buffer [odb::dbInst_create $block $buffer_master clock_macro_buffer_$index]
  set net [odb::dbNet_create $block clock_macro_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells clock_macro_buffer_$index]
  incr index
}
detailed_placement
global_connect

# AXI tree delay
# The axi_clk tree has about a hundred registers and comes out far earlier
# than the core tree, while every AXI register talks to the core in one core
# cycle. Buffers ahead of the axi_clk tree bring its mean register arrival
# to the core's at both corners.
set ::clock_tree_built 1
estimate_parasitics -placement
foreach corner $corners {
  set core_arrival($corner) [mean_clock_arrival clk $corner]
}
proc arrival_gaps {} {
  set gaps {}
  foreach corner $::corners {
    lappend gaps [expr {$::core_arrival($corner) - [mean_clock_arrival axi_clk $corner]}]
  }
  return $gaps
}
proc worst_gap {gaps} {
  tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]
}

# Buffers go in one at a time between the port and the tree. The corners
# scale the two trees differently, so the count that leaves the smallest
# gap at the worse corner wins, and the buffer past it is taken out again.
set gaps [arrival_gaps]
set delay_buffers {}
while {[llength $delay_buffers] < 24} {
  puts "CTS: core minus AXI mean arrival [join [lmap corner $corners gap $gaps {format "%s %.1f ps" $corner $gap}] {, }]"
  set port_net [[$block findBTerm axi_clk] getNet]
  set buffer [insert_buffer -buffer_cell $clock_buffer -net [$port_net getName] \
    -buffer_name axi_clock_delay -net_name axi_clock_delay_net]
  set buffer [$block findInst [get_name $buffer]]
  estimate_parasitics -placement
  set trial [arrival_gaps]
  if {[worst_gap $trial] >= [worst_gap $gaps]} {
    set delayed_net [[$buffer findITerm Y] getNet]
    foreach iterm [$delayed_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm connect $port_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed_net
    estimate_parasitics -placement
    break
  }
  lappend delay_buffers [$buffer getName]
  set gaps $trial
}
foreach name $delay_buffers {
  set_dont_touch [get_cells $name]
}
puts "CTS: [llength $delay_buffers] delay buffers ahead of the axi_clk tree"
detailed_placement

# Port budgets after the tree
# The SDC measures the mean register arrival once the tree stands, so it is
# read again before any repair that looks at port paths.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners
repair_timing -setup -setup_margin $early_setup_margin

# Hold
# Most hold misses are scan inputs fed straight from the previous flop of
# the chain, whose neighbour often sits behind another slot's clock gate,
# 20 to 30 ps apart at the fast corner. The kit's hold buffers (HB*xp67) are
# barred with the other narrow cells, but HB4xp67 gives about three times
# the delay of a BUFx2 in 1.4 times its width, so they are freed for this
# repair alone. No margin is kept here, since one of 5 ps took about 12,000
# buffers, mostly on scan inputs.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold
set_dont_use $layout_dont_use
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $results/cts/skew.rpt
report_clock_skew -hold >> $results/cts/skew.rpt
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $results/cts/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $results/cts/hold_$corner.rpt
  puts [format "CTS: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

write_db $results/cts/$design.odb
