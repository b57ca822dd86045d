# Holds a routed DEF to what continuous integration asks of a routed block
#
#   CHECK_DEF=... CHECK_DRC=route/drc.rpt openroad -exit -no_init scripts/check_routed.tcl
#
# Fails on an unrouted signal net, a cell supply pin on no supply net, a
# macro that is not fixed inside the core or that overlaps another, and on
# any marker in the router's report. A layout or report that can't be read
# fails too.

set misses 0
proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}
proc pass {text} {
  puts "ok   $text"
}

if {[catch {
  source flow/config.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  puts "MISS can't read the layout: $message"
  exit 1
}
set block [ord::get_db_block]
set core [$block getCoreArea]

# Signal nets
# A net with a driver and a load needs wiring. Nets that join two pins of
# one cell by abutment don't occur in this kit.
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
if {$routed == 0} {
  miss "no routed signal net in $::env(CHECK_DEF)"
} elseif {[llength $unrouted] > 0} {
  miss "[llength $unrouted] signal nets without wiring, such as [lrange $unrouted 0 4]"
} else {
  pass "$routed signal nets routed, none without wiring"
}

# Supply pins
set unconnected {}
set supplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      incr supplied
    }
  }
}
if {$supplied == 0} {
  miss "no supply pin connected in $::env(CHECK_DEF)"
} elseif {[llength $unconnected] > 0} {
  miss "[llength $unconnected] supply pins on no supply net, such as [lrange $unconnected 0 4]"
} else {
  pass "$supplied supply pins on their nets"
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro [$inst getName] reaches outside the core"
    incr illegal
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      miss "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr illegal
    }
  }
}
if {[llength $macros] == 0} {
  miss "no macro in $::env(CHECK_DEF)"
} elseif {$illegal == 0} {
  pass "[llength $macros] macros fixed inside the core, none overlapping"
}

# Router markers
if {[catch {open $::env(CHECK_DRC)} report]} {
  miss "can't read the router's report: $report"
} else {
  set markers 0
  while {[gets $report line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $report
  if {$markers > 0} {
    miss "$markers router markers in $::env(CHECK_DRC)"
  } else {
    pass "no router marker in $::env(CHECK_DRC)"
  }
}

if {$misses > 0} {
  puts "check_routed: $misses misses"
  exit 1
}
puts "check_routed: all passed"
