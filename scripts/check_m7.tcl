# No signal wire or via in the reserved M7 stripes of a routed DEF
#
#   CHECK_DEF=... openroad -exit -no_init scripts/check_m7.tcl
#
# The stripes are read from the DEF's M7 blockages. A DEF without them, or
# with no signal wiring at all, fails like an overlap does.

proc fail {message} {
  puts "MISS $message"
  exit 1
}

if {[catch {
  source flow/config.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  fail "can't read the layout: $message"
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $stripes] == 0} {
  fail "no reserved M7 stripes in $::env(CHECK_DEF)"
}

# Shapes that touch M7, as {xMin yMin xMax yMax}
proc m7_boxes {shape} {
  set boxes {}
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M7"} {
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  } elseif {[[$shape getTechLayer] getName] eq "M7"} {
    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $boxes
}

set shapes 0
set m7_shapes 0
set overlaps 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      incr shapes
      foreach box [m7_boxes [$path_shape cget -shape]] {
        incr m7_shapes
        lassign $box x1 y1 x2 y2
        foreach stripe $stripes {
          lassign $stripe sx1 sy1 sx2 sy2
          if {$x1 < $sx2 && $x2 > $sx1 && $y1 < $sy2 && $y2 > $sy1} {
            incr overlaps
            if {$overlaps <= 20} {
              puts [format "overlap: net %s at (%.3f %.3f) - (%.3f %.3f) um" [$net getName] \
                [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
                [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
            }
          }
        }
      }
    }
  }
}

# Pins count as wiring too
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach stripe $stripes {
        lassign $stripe sx1 sy1 sx2 sy2
        if {[$box xMin] < $sx2 && [$box xMax] > $sx1 && [$box yMin] < $sy2 && [$box yMax] > $sy1} {
          incr overlaps
          puts "overlap: pin [$bterm getName]"
        }
      }
    }
  }
}

if {$shapes == 0} {
  fail "no signal wiring in $::env(CHECK_DEF)"
}
set line "[llength $stripes] stripes, $shapes signal shapes, $m7_shapes on M7, $overlaps in a stripe"
if {$overlaps > 0} {
  fail $line
}
puts "ok $line"
