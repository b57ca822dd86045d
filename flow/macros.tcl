# Macro placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

proc macro_index {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {\[(\d+)\][^\[]*$} $name -> index]} {
    error "Macros: no index in the name $name"
  }
  return $index
}

proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [list [macro_index $inst] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# Lower-left corner on a 0.432 um grid in x and the 2.16 um row and pin grid
# in y. Only R0 and MY are used, since a rotation would put the M4 pins on
# the wrong axis.
proc place_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDefUnits]
  set x [expr {0.432 * floor($x / 0.432 + 1e-6)}]
  set y [expr {2.16 * floor($y / 2.16 + 1e-6)}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set hit_banks [macros_matching $hit_bank_pattern]
set lane_maps [macros_matching $lane_map_pattern]
set reconv [macros_matching $reconv_pattern]
if {[llength $hit_banks] != 16 || [llength $lane_maps] != 2 || [llength $reconv] < 2} {
  error "Macros: found [llength $hit_banks] hit banks, [llength $lane_maps] map macros and [llength $reconv] reconvergence macros"
}

set bank_master [[lindex $hit_banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
# A pair spans a whole number of placement steps, and its R0 macro ends on
# the pair's east edge, so that snapping never makes two columns overlap.
set pair_width [expr {0.432 * ceil((2 * $bank_width + $hit_bank_channel_um) / 0.432)}]

# Hit banks
# Bank k (MY) and bank k+8 (R0) turn their pin edges to one channel, which
# holds both write queues and the write-back mux of lane k. Two columns of
# four pairs stand against the east strip.
set bank_left [expr {0.432 * floor(($core_right - $east_strip_um - 2 * $pair_width) / 0.432)}]

# The lowest SRAM pin sits 48 nm above the macro's bottom edge, so a bank
# stacked right on another leaves no room to reach it on M4. Each bank of a
# column stands one 2.16 um step of the pin grid below the one above it.
set stack_gap 2.16
for {set k 0} {$k < 8} {incr k} {
  set x [expr {$bank_left + ($k / 4) * $pair_width}]
  set y [expr {$core_top - (($k % 4) + 1) * $bank_height - ($k % 4) * $stack_gap}]
  place_macro [lindex $hit_banks $k] $x $y MY
  place_macro [lindex $hit_banks [expr {$k + 8}]] [expr {$x + $pair_width - $bank_width}] $y R0
}

# Lane map pair under the east column
set x [expr {$bank_left + $pair_width}]
set y [expr {$core_top - 5 * $bank_height - 4 * $stack_gap}]
place_macro [lindex $lane_maps 0] $x $y MY
place_macro [lindex $lane_maps 1] [expr {$x + $pair_width - $bank_width}] $y R0

# Reconvergence table
# Pairs face a shared channel as the banks do. An odd last macro keeps a
# channel of its own on its west side. The row is centred over the region
# west of the banks, where the decision logic sits.
set table_master [[lindex $reconv 0] getMaster]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set count [llength $reconv]
set row_width [expr {($count / 2) * (2 * $table_width + $reconv_channel_um) + ($count % 2) * ($table_width + $reconv_channel_um)}]
set x [expr {$core_x + ($bank_left - $core_x - $row_width) / 2.0}]
set y [expr {$core_top - $table_height}]
for {set i 0} {$i < $count} {incr i} {
  set inst [lindex $reconv $i]
  if {$i % 2 == 0 && $i + 1 < $count} {
    place_macro $inst $x $y MY
    set x [expr {$x + $table_width + $reconv_channel_um}]
  } else {
    if {$i % 2 == 0} {
      set x [expr {$x + $reconv_channel_um}]
    }
    place_macro $inst $x $y R0
    set x [expr {$x + $table_width}]
  }
}

# Halos and hold-buffer keep-outs
# Each macro gets a halo, and a soft blockage along its pin edge with room for
# about five hold buffers per input pin (the kit's fakerams need about 50 ps
# of hold at every corner). Global placement keeps logic out of it, while the
# legalizer may still put the hold buffers there after clock tree synthesis.
set buffer_master [[ord::get_db] findMaster $hold_buffer]
set buffer_area [expr {[$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu * $dbu)}]
set halo [expr {round($macro_halo_um * $dbu)}]
foreach inst [concat $hit_banks $lane_maps $reconv] {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  set depth [expr {$inputs * $hold_buffers_per_input * $buffer_area / ($height * $hold_buffer_fill)}]
  set depth [expr {round(0.216 * ceil($depth / 0.216) * $dbu)}]

  odb::dbBox_create $inst $halo $halo $halo $halo
  if {[$inst getOrient] eq "R0"} {
    set x2 [expr {[$box xMin] - $halo}]
    set x1 [expr {$x2 - $depth}]
  } else {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {$x1 + $depth}]
  }
  set keepout [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $keepout setSoft
}
puts "Macros: [llength $hit_banks] hit banks, [llength $lane_maps] map macros, $count reconvergence macros placed"
