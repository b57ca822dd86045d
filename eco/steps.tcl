# Steps that every ECO round shares

set block [ord::get_db_block]
set extraction_rules $platform_dir/rcx_patterns.rules
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc logic_instance {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# Master, place and orientation of every logic instance, for the count of
# what a round touched
proc eco_snapshot {} {
  set snapshot {}
  foreach inst [$::block getInsts] {
    if {[logic_instance $inst]} {
      dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $snapshot
}

# Counts by kind, and each touched instance with what happened to it
proc eco_changes {before} {
  set counts [dict create added 0 removed 0 resized 0 vt_swapped 0 moved 0]
  set changed {}
  set now {}
  foreach inst [$::block getInsts] {
    if {![logic_instance $inst]} {
      continue
    }
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $before $name]} {
      dict incr counts added
      dict set changed $inst added
      continue
    }
    lassign [dict get $before $name] master location orient
    set kinds {}
    set current [[$inst getMaster] getName]
    if {$master ne $current} {
      if {[regsub {_ASAP7_75t_S?L$} $master {}] eq [regsub {_ASAP7_75t_S?L$} $current {}]} {
        lappend kinds vt_swapped
      } else {
        lappend kinds resized
      }
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend kinds moved
    }
    foreach kind $kinds {
      dict incr counts $kind
    }
    if {[llength $kinds]} {
      dict set changed $inst $kinds
    }
  }
  dict for {name _} $before {
    if {![dict exists $now $name]} {
      dict incr counts removed
    }
  }
  return [list $counts $changed]
}

# Clock tree
# Clock nets, their drivers (buffers, inverters, clock gates) and every
# register are kept from repair, so that neither the tree nor its sinks
# change.
proc eco_protect_clock {} {
  set kept 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set_dont_touch [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "ECO: $kept clock tree cells and registers kept from repair"
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    if {[logic_instance $inst] && [[$inst getMaster] getType] ne "CORE_TIELOW"} {
      incr cells
      if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
  }
  expr {100.0 * $slvt / $cells}
}

# Vt swap along the worst path of each end that misses the margin at the
# slow corner. Swaps keep the footprint and the pins, so the wiring stays.
# Hold buffers keep their flavour, since they are there for hold.
proc eco_swap_paths {margin} {
  set swapped 0
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max $margin]
  foreach end $ends {
    # An end whose path the timer no longer holds, as after a swap on an
    # earlier end's path, is left to the next pass.
    set path [$end path]
    if {$path eq "NULL"} {
      continue
    }
    foreach pin [$path pins] {
      if {$pin eq "NULL"} {
        continue
      }
      set inst [$pin instance]
      if {$inst eq "NULL" || [sta::pin_direction $pin] ne "output"} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL"} {
        continue
      }
      set master [[$db_inst getMaster] getName]
      if {[$db_inst isDoNotTouch] || ![string match *_ASAP7_75t_L $master] || [string match HB* $master]} {
        continue
      }
      set target [regsub {_L$} $master _SL]
      if {[get_lib_cells -quiet */$target] eq ""} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$target] 0]
      incr swapped
    }
  }
  puts "ECO: [llength $ends] ends under $margin ps, $swapped cells swapped from LVT to SLVT"
  return $swapped
}

# Legalize the new and resized cells alone
# Every other cell is locked while the placer runs, or it would make way by
# moving cells that the round never touched.
proc eco_legalize {before} {
  lassign [eco_changes $before] counts changed
  set moving {}
  dict for {inst kinds} $changed {
    if {$kinds ne "vt_swapped"} {
      dict set moving [$inst getName] 1
    }
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of the nets on moved, resized and new cells are routed again.
  # Clock nets keep theirs.
  lassign [eco_changes $before] counts changed
  set nets {}
  dict for {inst kinds} $changed {
    if {$kinds eq "vt_swapped"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
        dict set nets $net 1
      }
    }
  }
  dict for {net _} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO: [dict size $moving] cells placed, [dict size $nets] nets to route again"
}

# Blockages beside the tips of the stubs on unread SRAM pins, for the
# detailed router alone, as the flow's routing stage places them
proc stub_blockages {} {
  set m4 [[ord::get_db_tech] findLayer M4]
  set width [ord::microns_to_dbu 0.024]
  set beyond [ord::microns_to_dbu 0.048]
  set blockages {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getSWires]] == 0} {
      continue
    }
    set macro [[[lindex [$net getITerms] 0] getInst] getBBox]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < [$macro xMin]} {
          set x0 [expr {[$box xMin] - $beyond}]
          set x1 [expr {[$box xMin] + $width}]
        } else {
          set x0 [expr {[$box xMax] - $width}]
          set x1 [expr {[$box xMax] + $beyond}]
        }
        foreach track {-2 2} {
          set y0 [expr {[$box yMin] + $track * $width}]
          lappend blockages [odb::dbObstruction_create $::block $m4 $x0 $y0 $x1 [expr {$y0 + $width}]]
        }
      }
    }
  }
  return $blockages
}

proc eco_route {out} {
  global_route -end_incremental
  set blockages [stub_blockages]
  # Vias into the SRAM pins stay inside the pin shapes on M4, as in routing.
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4 -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  puts "ECO: [llength $blockages] blockages beside the SRAM pin stubs while routing"
  set violations 0
  set drc [open $out/drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $drc
  puts "ECO: $violations router markers"
  return $violations
}

proc eco_fill {} {
  set fillers {}
  foreach vt $::vt_flavours {
    set tag [dict get $::vt_tags $vt]
    foreach size {10 6 4 2 1} {
      lappend fillers DECAPx${size}_ASAP7_75t_$tag
    }
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fillers
  global_connect
  check_placement
}

# Database, layout, netlist and parasitics, named as the flow's final stage
# names them, so that the views and the GDS merge take them as they are.
proc eco_write {out} {
  set design $::design
  write_db $out/$design.odb
  write_def $out/$design.def
  set physical {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP} ||
        [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $out/$design.v
  extract_parasitics -ext_model_file $::extraction_rules
  foreach corner $::corners {
    write_spef $out/$design.$corner.spef
  }
  foreach corner $::corners {
    read_spef -corner $corner $out/$design.$corner.spef
  }
}

proc eco_summary {out before started violations} {
  lassign [eco_changes $before] counts changed
  set touched [dict size $changed]
  set report [open $out/eco.rpt w]
  foreach corner $::corners {
    puts $report [format "%s_setup_wns_ps %.1f" $corner [sta::worst_slack -max -corner $corner]]
    puts $report [format "%s_setup_tns_ps %.1f" $corner [sta::total_negative_slack -max -corner $corner]]
    puts $report [format "%s_hold_wns_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
  }
  dict for {kind count} $counts {
    puts $report "cells_$kind $count"
  }
  puts $report "cells_touched [expr {$touched + [dict get $counts removed]}]"
  puts $report "start_logic_instances [dict size $before]"
  puts $report [format "slvt_pct %.2f" [slvt_share]]
  puts $report "router_markers $violations"
  puts $report "seconds [expr {[clock seconds] - $started}]"
  close $report
  foreach corner $::corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} > $out/setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} > $out/hold_$corner.rpt
  }
}
