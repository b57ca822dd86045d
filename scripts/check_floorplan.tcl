# Holds a floorplan or placed DEF to the floorplan and scan targets
#   CHECK_DEF=... CHECK_STAGE=floorplan|place WAVE_SLOTS=48 openroad -exit -no_init scripts/check_floorplan.tcl

set misses 0
proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}
proc pass {text} {
  puts "ok   $text"
}

# Follows a net back through buffers, inverters and clock gates to a port
proc source_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Nets reached from a net through buffers and inverters that repair added
proc buffered_nets {net} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach iterm [[lindex $found $i] getITerms] {
      set master [[$iterm getInst] getMaster]
      set through [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]
      # The scan-output gates pass a chain's end on A while scan_en is high.
      if {[string match scan_out_gate_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set through 1
      }
      if {![$iterm isInputSignal] || !$through} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

proc check_all {} {
  global misses
  source flow/config.tcl
  set stage $::env(CHECK_STAGE)
  if {$stage ni {floorplan place}} {
    error "CHECK_STAGE must be floorplan or place, not '$stage'"
  }

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if {[$core dx] == 0 || [llength [$block getInsts]] == 0} {
    error "no core or no instances in $::env(CHECK_DEF)"
  }

  # Outline
  set ratio [expr {double([$core dx]) / [$core dy]}]
  if {abs($ratio - $aspect_ratio) > 0.05} {
    miss [format "core ratio %.3f, target %.2f" $ratio $aspect_ratio]
  } else {
    pass [format "core ratio %.3f" $ratio]
  }

  # Utilization
  # At the floorplan every DEF flop still counts as its scan twin.
  set cell_area 0.0
  set macro_area 0.0
  set plain_flops 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
      continue
    }
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    foreach {flop twin} $scan_twins {
      if {[string match ${flop}_* [$master getName]]} {
        incr plain_flops
        set master [$db findMaster [string map [list $flop $twin] [$master getName]]]
      }
    }
    if {[string match SDFH* [$master getName]]} {
      incr scan_flops
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  if {$stage eq "floorplan"} {
    set low [expr {$target_utilization - 0.03}]
    set high [expr {$target_utilization + 0.03}]
  } else {
    set low [expr {$target_utilization - 0.03}]
    set high [expr {$target_utilization + 0.12}]
  }
  if {$utilization < $low || $utilization > $high} {
    miss [format "utilization %.1f %% outside %.0f to %.0f %%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  } else {
    pass [format "utilization %.1f %% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
  }

  # Macros: orientation, placement and keep-outs
  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [$blockage getBBox]
  }
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      miss "$name has orientation $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      miss "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      miss "$name lies outside the core"
    }
    if {[$inst getHalo] eq "NULL"} {
      miss "$name has no halo"
    }
    set pin_edge [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
    set guarded 0
    foreach area $blockages {
      set touches [expr {$orient eq "R0" ? abs([$area xMax] - $pin_edge) : abs([$area xMin] - $pin_edge)}]
      if {$touches <= round(($macro_halo_um + 0.01) * $dbu) && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
        set guarded 1
      }
    }
    if {!$guarded} {
      miss "$name has no keep-out along its pin edge"
    }
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach other $boxes {
        lassign $other name x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          miss "[$inst getName] overlaps $name"
        }
      }
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set expected [expr {18 + ($::env(WAVE_SLOTS) + 15) / 16}]
  if {$macros != $expected} {
    miss "$macros macros, not $expected"
  } else {
    pass "$macros macros, R0 or MY, fixed, with halos and pin-edge keep-outs"
  }

  # Pins by edge
  set pin_misses 0
  foreach {edge prefixes} $pin_edges {
    foreach prefix $prefixes {
      foreach bterm [$block getBTerms] {
        if {![string match ${prefix}* [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
          continue
        }
        set placed 0
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            set placed 1
            set side [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : [$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : "inside"}]
            if {$side ne $edge} {
              miss "pin [$bterm getName] on the $side edge, not $edge"
              incr pin_misses
            }
            if {[[$box getTechLayer] getName] in {M8 M9}} {
              miss "pin [$bterm getName] on [[$box getTechLayer] getName]"
              incr pin_misses
            }
          }
        }
        if {!$placed} {
          miss "pin [$bterm getName] is not placed"
          incr pin_misses
        }
      }
    }
  }
  if {$pin_misses == 0} {
    pass "pins on their edges"
  }

  # Routing layers
  if {$signal_layers ne "M2-M7"} {
    miss "signal layers are $signal_layers"
  }
  set def_file [open $::env(CHECK_DEF)]
  set def_text [read $def_file]
  close $def_file
  set nets_start [string first "\nNETS " $def_text]
  set nets_end [string first "\nEND NETS" $def_text]
  if {$nets_start < 0 || $nets_end < 0} {
    error "no NETS section in $::env(CHECK_DEF)"
  }
  set upper_wires [regexp -all {\m(M8|M9)\M} [string range $def_text $nets_start $nets_end]]
  if {$upper_wires > 0} {
    miss "$upper_wires signal wires on M8 or M9"
  } else {
    pass "signals kept to $signal_layers"
  }

  # M7 reservation
  set m7 [[$db getTech] findLayer M7]
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend stripes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set stripes [lsort -integer -index 0 $stripes]
  set pitch [expr {[$m7 getPitch]}]
  set track_grid [$block findTrackGrid $m7]
  if {$track_grid eq "NULL"} {
    error "no M7 tracks in $::env(CHECK_DEF)"
  }
  set tracks [llength [$track_grid getGridX]]
  set blocked 0
  set spacings {}
  set previous {}
  foreach stripe $stripes {
    lassign $stripe x1 x2 y1 y2
    set blocked [expr {$blocked + ($x2 - $x1) / double($pitch)}]
    if {$y1 > [$die yMin] || $y2 < [$die yMax]} {
      miss "M7 stripe at [expr {$x1 / double($dbu)}] um does not span the die"
    }
    if {$previous ne {}} {
      lappend spacings [expr {$x1 - $previous}]
    }
    set previous $x1
  }
  set share [expr {$tracks > 0 ? $blocked / $tracks : 0}]
  if {[llength $stripes] < 3 || $share < 1.0 / 3 || $share > 0.37} {
    miss [format "M7 stripes block %.1f %% of the tracks (%.0f of %d) in %d stripes" [expr {100 * $share}] $blocked $tracks [llength $stripes]]
  } elseif {[lindex [lsort -integer $spacings] 0] != [lindex [lsort -integer $spacings] end]} {
    miss "M7 stripes are not evenly spaced"
  } else {
    pass [format "M7 stripes block %.1f %% of the tracks (%.0f of %d) in %d even stripes" [expr {100 * $share}] $blocked $tracks [llength $stripes]]
  }
  set grid_in_stripes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set box_layers [list [[$sbox getBlockVia] getTopLayer] [[$sbox getBlockVia] getBottomLayer]]
        } else {
          set box_layers [list [$sbox getTechLayer]]
        }
        if {$m7 ni $box_layers} {
          continue
        }
        foreach stripe $stripes {
          lassign $stripe x1 x2
          if {[$sbox xMax] > $x1 && [$sbox xMin] < $x2} {
            incr grid_in_stripes
          }
        }
      }
    }
  }
  if {$grid_in_stripes > 0} {
    miss "$grid_in_stripes supply shapes on M7 lie in the reserved stripes"
  }

  # Scan
  if {$stage eq "place"} {
    if {$plain_flops > 0} {
      miss "$plain_flops flops without scan"
    }
    set on_chain {}
    set chain_misses 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set in_port [$block findBTerm "scan_in\[$chain\]"]
      set out_port [$block findBTerm "scan_out\[$chain\]"]
      if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan port of chain $chain missing"
      }
      set out_net [$out_port getNet]
      set net [$in_port getNet]
      set length 0
      set clocks {}
      set last {}
      while {$out_net ni [buffered_nets $net]} {
        set next {}
        foreach reached [buffered_nets $net] {
          foreach iterm [$reached getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
              set next [$iterm getInst]
            }
          }
        }
        if {$next eq {} || [dict exists $on_chain [$next getName]]} {
          miss "chain $chain breaks after $length flops"
          incr chain_misses
          break
        }
        dict set on_chain [$next getName] $chain
        dict set clocks [source_port [[$next findITerm CLK] getNet]] 1
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
      }
      if {$last ne {} && [source_port [[$last findITerm D] getNet]] in {rst_n axi_rst_n}} {
        miss "chain $chain ends on a synchronizer's first stage"
        incr chain_misses
      }
      if {$length == 0} {
        miss "chain $chain is empty"
        incr chain_misses
      }
      set domain [expr {$chain == $scan_chains - 1 ? "axi_clk" : "clk"}]
      if {[dict keys $clocks] ne [list $domain]} {
        miss "chain $chain mixes or misses its clock: [dict keys $clocks]"
        incr chain_misses
      }
    }
    if {[dict size $on_chain] != $scan_flops} {
      miss "[dict size $on_chain] of $scan_flops scan flops are on a chain"
    } elseif {$chain_misses == 0} {
      pass "$scan_chains chains hold all $scan_flops scan flops"
    }

    set enable [[$block findBTerm scan_en] getNet]
    set fanout [llength [$enable getITerms]]
    if {$fanout > $scan_max_fanout} {
      miss "scan_en drives $fanout pins unbuffered"
    } else {
      pass "scan_en drives $fanout pins, then a buffer tree"
    }
  }
}

if {[catch check_all error]} {
  puts "ERROR check could not run: $error"
  exit 2
}
if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets held"
