# Register swaps for the rounds that move no wire

# Vt swap of the registers at both ends of each path under the margin, for
# a round that moves no wire. Clock gates and macros stay as they are, and
# so does every clock buffer, since none of them is a register.
proc register_instance {db_inst} {
  set master [$db_inst getMaster]
  expr {![$master isBlock] && [string match SDFH* [$master getName]]}
}

proc eco_swap_registers {margin} {
  set swapped {}
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max $margin]
  foreach end $ends {
    set path [$end path]
    if {$path eq "NULL"} {
      continue
    }
    foreach pin [list [$end pin] [lindex [$path pins] 0]] {
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      set master [[$db_inst getMaster] getName]
      if {![register_instance $db_inst] || ![string match *_ASAP7_75t_L $master]} {
        continue
      }
      # Round 1 marked the registers dont_touch for its repair.
      set kept [$db_inst isDoNotTouch]
      $db_inst setDoNotTouch 0
      replace_cell $inst [lindex [get_lib_cells */[regsub {_L$} $master _SL]] 0]
      $db_inst setDoNotTouch $kept
      dict set swapped [$db_inst getName] $inst
    }
  }
  puts "ECO: [llength $ends] ends under $margin ps, [dict size $swapped] registers swapped from LVT to SLVT"
  return $swapped
}

# A faster register can break hold on the paths it starts. Each swapped
# register that starts a hold miss at either corner goes back to LVT.
proc eco_keep_hold {swapped} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set undone 0
    foreach corner $::corners {
      foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max 0] {
        set inst [[lindex [[$end path] pins] 0] instance]
        if {$inst eq "NULL"} {
          continue
        }
        set name [get_full_name $inst]
        if {[dict exists $swapped $name]} {
          set db_inst [sta::sta_to_db_inst $inst]
          set master [[$db_inst getMaster] getName]
          set kept [$db_inst isDoNotTouch]
          $db_inst setDoNotTouch 0
          replace_cell $inst [lindex [get_lib_cells */[regsub {_SL$} $master _L]] 0]
          $db_inst setDoNotTouch $kept
          dict unset swapped $name
          incr undone
        }
      }
    }
    puts "ECO: pass $pass, $undone registers back to LVT for hold"
    if {$undone == 0} {
      break
    }
  }
  return $swapped
}
