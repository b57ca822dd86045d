# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
    if {$input eq "NULL" || $input eq {}} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || $input eq {} || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Flops by clock domain
set core_flops {}
set axi_flops {}
set sync_first {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [source_port [[$inst findITerm CLK] getNet]]
  lassign [centre $inst] x y
  switch -- $port {
    clk { lappend core_flops [list $inst $x $y] }
    axi_clk { lappend axi_flops [list $inst $x $y] }
    default { error "Scan: [$inst getName] is clocked from '$port'" }
  }
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [source_port $data] in {rst_n axi_rst_n}} {
    lappend sync_first $inst
  }
}

# Chain order within a slab
# A chain climbs the west half of its slab and comes down the east half, so
# both of its ends lie near the scan pins on the south edge.
proc slab_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach flop [concat $up $down] {
    lappend order [lindex $flop 0]
  }
  return $order
}

# Fifteen chains on clk in slabs of equal count from west to east, and one
# on axi_clk, so that no chain needs a lockup latch
set core_chains [expr {$scan_chains - 1}]
set by_x [lsort -integer -index 1 $core_flops]
set count [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [slab_order [lrange $by_x $first $last]]
}
lappend chains [slab_order $axi_flops]

# Stitching
# A synchronizer's first stage never ends a chain, since the scan output
# would then carry an unsynchronized value, so it trades places with the flop
# before it. SDFH has only QN, so each stage inverts.
set scan_out_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_out_buffer_master [[ord::get_db] findMaster $scan_buffer]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  if {[lindex $flops end] in $sync_first} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL" || $net eq {}} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      $output connect $net
    }
  }

  # The scan output passes the chain's end only while scan_en is high, so it
  # stays low in functional mode as in the RTL, where the end flop has no
  # reset and would show an unknown value. The RTL ties the scan output low;
  # the tie goes once nothing else reads it.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_port getNet]
  set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  lassign [centre [lindex $flops end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # The port gets a buffer of its own here, since the placement's port
  # buffering passes over outputs that are constant in functional mode.
  set buffer [odb::dbInst_create $block $scan_out_buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  set driven [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm Y] connect $driven
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $out_port disconnect
  $out_port connect $driven
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set readers 0
    set tie {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0} {
      if {$tie ne {}} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "Scan: chain $chain has [llength $flops] flops"
}

# Scan enable tree
# The sinks are grouped in bands of rising y, alternating in x, and each
# group gets a buffer at its centre; the buffers are grouped again until the
# port drives no more than the fanout limit.
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set sinks {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set band [expr {round(10.8 * $dbu)}]
set level 0
while {[llength $sinks] > $scan_max_fanout} {
  set placed {}
  foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend placed [list $iterm $row $key $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set placed [lsort -integer -stable -index 1 $placed]

  set next {}
  for {set first 0} {$first < [llength $placed]} {incr first $scan_max_fanout} {
    set group [lrange $placed $first [expr {$first + $scan_max_fanout - 1}]]
    set index [llength $next]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm row key x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
  }
  puts "Scan: scan_en tree level $level has [llength $next] buffers"
  set sinks $next
  incr level
}

# Root buffer at the port
# The placement's port buffering passes over scan_en, which is constant in
# functional mode, so the tree gets its own root next to the pin.
set root [odb::dbInst_create $block $buffer_master "scan_en_root"]
set root_net [odb::dbNet_create $block "scan_en_root_net"]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $scan_enable
[$root findITerm Y] connect $root_net
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$root setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(1.08 * $dbu)}]
$root setPlacementStatus PLACED
global_connect
