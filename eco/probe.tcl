# Probe for a third round on the last round's database
#
# After round 2 the repair finds no size, buffer or Vt swap that gains, so
# a third round would need a kind of change that the first two did not
# make. The frozen design leaves the registers' drive strength, the logic
# cells' sizes judged on sign-off's parasitics rather than the repair's,
# cell moves and wider wires. This script tries each on the paths that
# still miss, in memory, and reports what it would gain. It changes no
# database of the rounds: the only layout that it writes is the copy with
# the wider wires, in its own folder.
#
#   1. Registers. The registers at both ends of every short path are
#      listed with their masters. Each register that starts or ends a path
#      under the margin
#      is tried at every drive strength of its Vt (SDFHx1 to SDFHx4), timed
#      on the sign-off parasitics, which a register of the same footprint
#      family leaves valid. A size is kept only where the slow corner's
#      worst and total setup improve and hold stays met at both corners.
#   2. Logic sizes. The repair of rounds 1 and 2 sized cells on parasitics
#      from global routing, which read these paths 7 to 10 ps worse than
#      sign-off. Each logic cell on the paths under the margin is tried at
#      every other drive strength of its family and Vt that the layout may
#      use, on the sign-off parasitics, and a size is kept for the rest of
#      the pass where the slow corner's worst, or its total at an equal
#      worst, improves and hold stays at the start's at the fast corner.
#      Three passes at most; every cell is back at its own size after it.
#   3. Moves. Each cell on those paths (registers and kept cells aside) is
#      tried 2, 5 and 10 um away in each direction, with the parasitics
#      estimated from placement, since moved cells void the sign-off ones.
#      A move counts only where the worst of those ends improves by 0.1 ps
#      and the design's worst and total setup get no worse.
#   4. Wider wires. The nets on those paths whose sink lies over 10 um from
#      the driver get a non-default rule of twice the width and spacing on
#      M2 to M7, and are routed again. The probe then reads the rule's
#      wires back from the DEF and times both layouts on our own
#      extraction.

set started [clock seconds]
source eco/load.tcl
source eco/steps.tcl
set out $::env(ECO_OUT)
file mkdir $out
set_routing_layers -signal $signal_layers -clock $clock_layers
set margin 3.0
set report [open $out/probe.rpt w]
proc note {line} {
  puts "ECO: $line"
  puts $::report $line
  flush $::report
}

proc setup_now {} {
  list [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]
}

proc ends_under {margin} {
  find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin
}

proc db_inst_of {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL" || [catch {sta::sta_to_db_inst $inst} db_inst] || $db_inst eq "NULL"} {
    return ""
  }
  return $db_inst
}

# The worst slack among the given end pins
proc worst_of {pins} {
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

set ends [ends_under $margin]
set end_pins {}
foreach end $ends {
  lappend end_pins [$end pin]
}
lassign [setup_now] wns tns
note [format "start: %d ends under %.1f ps, setup WNS %.1f ps, TNS %.1f ps on the sign-off parasitics" \
  [llength $ends] $margin $wns $tns]

# 1. Registers
# A path's pins run from its end back to its start, and with a propagated
# clock the start is the clock port and the tree's buffers: the launching
# register is the first register met from that side.
proc path_registers {pins} {
  set found {}
  foreach pin [lreverse $pins] {
    set db_inst [db_inst_of $pin]
    if {$db_inst ne "" && [regexp {^(SDF|DFF)} [[$db_inst getMaster] getName]]} {
      lappend found $db_inst
      break
    }
  }
  set capture [db_inst_of [lindex $pins 0]]
  if {$capture ne "" && [lsearch -exact $found $capture] < 0} {
    lappend found $capture
  }
  return $found
}
# The registers at both ends of each short path, with their masters, so
# that their Vt can be read (a path from or to a port shows one)
foreach end [ends_under 0.0] {
  set names {}
  foreach db_inst [path_registers [[$end path] pins]] {
    lappend names "[$db_inst getName] ([[$db_inst getMaster] getName])"
  }
  note [format "  short: %.1f ps, %s" [get_property [$end pin] slack_max] [join $names " to "]]
}
set registers {}
foreach end $ends {
  foreach db_inst [path_registers [[$end path] pins]] {
    if {[string match SDFH* [[$db_inst getMaster] getName]]} {
      dict set registers [$db_inst getName] $db_inst
    }
  }
}
proc register_score {} {
  list {*}[setup_now] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]
}
set resized 0
dict for {name db_inst} $registers {
  set master [[$db_inst getMaster] getName]
  set kept [$db_inst isDoNotTouch]
  $db_inst setDoNotTouch 0
  set inst [sta::find_instance $name]
  set best $master
  set best_score [register_score]
  foreach size {1 2 3 4} {
    set trial [regsub {SDFHx[0-9]} $master SDFHx$size]
    if {$trial eq $master || [get_lib_cells -quiet */$trial] eq ""} {
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */$trial] 0]
    lassign [register_score] w t hf hs
    lassign $best_score bw bt
    if {$hf >= 0 && $hs >= 0 && (($w > $bw + 0.05 && $t >= $bt - 0.05) || ($w >= $bw - 0.05 && $t > $bt + 0.1))} {
      set best $trial
      set best_score [list $w $t $hf $hs]
    }
  }
  if {$best ne $master} {
    incr resized
    note "  register $name: $master to $best gains, setup [format {%.1f ps, TNS %.1f ps} {*}[lrange $best_score 0 1]]"
  }
  # Back to the round's own master: the probe changes nothing.
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
  $db_inst setDoNotTouch $kept
}
note [format "registers: %d tried, %d would gain" [dict size $registers] $resized]

# 2. Logic sizes
proc layout_may_use {name} {
  foreach pattern $::layout_dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
proc size_score {} {
  list {*}[setup_now] [sta::worst_slack -min -corner fast]
}
set start_hold [sta::worst_slack -min -corner fast]
set originals {}
set tried 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set logic {}
  foreach end [ends_under $margin] {
    foreach pin [[$end path] pins] {
      set db_inst [db_inst_of $pin]
      if {$db_inst eq "" || [sta::pin_direction $pin] ne "output" || [$db_inst isDoNotTouch]} {
        continue
      }
      set master [[$db_inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} $master]} {
        continue
      }
      dict set logic [$db_inst getName] $master
    }
  }
  set kept 0
  dict for {name master} $logic {
    if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $master -> family vt]} {
      continue
    }
    set inst [sta::find_instance $name]
    set best $master
    set best_score [size_score]
    foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
      set trial [get_name $cell]
      if {$trial eq $master || ![regexp "^${family}x\[0-9p\]+f?_" $trial] || ![layout_may_use $trial]} {
        continue
      }
      incr tried
      replace_cell $inst $cell
      lassign [size_score] w t h
      lassign $best_score bw bt
      if {$h >= $start_hold - 0.05 && ($w > $bw + 0.05 || ($w >= $bw - 0.05 && $t > $bt + 0.1))} {
        set best $trial
        set best_score [list $w $t $h]
      }
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
    if {$best ne $master} {
      replace_cell $inst [lindex [get_lib_cells */$best] 0]
      if {![dict exists $originals $name]} {
        dict set originals $name $master
      }
      incr kept
    }
  }
  lassign [setup_now] w t
  note [format "sizes: pass %d, %d cells on the paths, %d sizes kept; setup WNS %.1f ps, TNS %.1f ps" \
    $pass [dict size $logic] $kept $w $t]
  if {$kept == 0} {
    break
  }
}
dict for {name master} $originals {
  replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$master] 0]
}
lassign [setup_now] w t
note [format "sizes: %d sizes tried, %d cells would change; back at the start setup WNS %.1f ps, TNS %.1f ps" \
  $tried [dict size $originals] $w $t]

# 3. Moves
set cells {}
foreach end $ends {
  foreach pin [[$end path] pins] {
    set db_inst [db_inst_of $pin]
    if {$db_inst eq "" || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    if {[$db_inst isDoNotTouch] || [$db_inst isFixed] || [[$db_inst getMaster] isBlock]
        || [string match SDFH* [[$db_inst getMaster] getName]]} {
      continue
    }
    dict set cells [$db_inst getName] $db_inst
  }
}
estimate_parasitics -placement
lassign [setup_now] wns tns
set score [worst_of $end_pins]
note [format "moves: %d cells; on placement parasitics these ends' worst is %.1f ps, the design's setup %.1f ps, TNS %.1f ps" \
  [dict size $cells] $score $wns $tns]
set gains 0
set tries 0
dict for {name db_inst} $cells {
  set home [$db_inst getLocation]
  lassign $home x y
  foreach step {2 5 10} {
    set d [ord::microns_to_dbu $step]
    foreach {dx dy} [list $d 0 -$d 0 0 $d 0 -$d] {
      $db_inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
      estimate_parasitics -placement
      incr tries
      set s [worst_of $end_pins]
      if {$s > $score + 0.1} {
        lassign [setup_now] w t
        if {$w >= $wns - 0.05 && $t >= $tns - 1.0} {
          incr gains
          note [format "  move %s by (%.0f, %.0f) um: ends' worst %.1f ps" $name \
            [expr {$dx / 1000.0}] [expr {$dy / 1000.0}] $s]
        }
      }
    }
  }
  $db_inst setLocation {*}$home
}
estimate_parasitics -placement
note [format "moves: %d places tried, %d gain; back at the start the ends' worst is %.1f ps" \
  $tries $gains [worst_of $end_pins]]

# 4. Wider wires
# Both layouts are timed on our own extraction, the start first.
proc own_extraction {out name} {
  extract_parasitics -ext_model_file $::extraction_rules
  foreach corner $::corners {
    write_spef $out/$name.$corner.spef
  }
  foreach corner $::corners {
    read_spef -corner $corner $out/$name.$corner.spef
  }
}
own_extraction $out start
set start_worst [worst_of $end_pins]
lassign [setup_now] wns tns
note [format "wires: on our extraction the ends' worst is %.1f ps, setup WNS %.1f ps, TNS %.1f ps" $start_worst $wns $tns]

set reach [ord::microns_to_dbu 10.0]
set long {}
foreach end $ends {
  set driver ""
  foreach pin [lreverse [[$end path] pins]] {
    set db_inst [db_inst_of $pin]
    if {$db_inst eq ""} {
      set driver ""
      continue
    }
    set box [$db_inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[sta::pin_direction $pin] eq "output"} {
      set driver [list $x $y [[$db_inst findITerm [get_property $pin lib_pin_name]] getNet]]
    } elseif {$driver ne ""} {
      lassign $driver dx dy net
      if {abs($x - $dx) + abs($y - $dy) > $reach && [$net getSigType] eq "SIGNAL"} {
        dict set long [$net getName] $net
      }
    }
  }
}
create_ndr -name eco_wide -width {M2:M7 *2} -spacing {M2:M7 *2}
global_route -start_incremental
dict for {name net} $long {
  assign_ndr -ndr eco_wide -net $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set violations [eco_route $out]
write_def $out/$design.def
own_extraction $out wide
lassign [setup_now] w t
note [format "wires: %d nets with the wide rule, %d router markers; the ends' worst %.1f ps, setup WNS %.1f ps, TNS %.1f ps" \
  [dict size $long] $violations [worst_of $end_pins] $w $t]

# The rule's wires as the DEF gives them: a segment written as TAPER keeps
# the layer's least width.
set def [open $out/$design.def]
set in_net 0
set segments 0
set tapered 0
while {[gets $def line] >= 0} {
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set in_net [dict exists $long [string map {\\ {}} $name]]
  }
  if {$in_net && [regexp {(ROUTED|NEW) M[0-9]} $line]} {
    incr segments
    if {[string match *TAPER* $line]} {
      incr tapered
    }
  }
}
close $def
note "wires: $tapered of $segments routed segments of those nets are written as TAPER, at the least width"
note "seconds [expr {[clock seconds] - $started}]"
close $report
