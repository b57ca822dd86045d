# Pins by edge, found by their port names

foreach {edge prefixes} $pin_edges {
  set names {}
  foreach prefix $prefixes {
    foreach port [get_ports -quiet ${prefix}*] {
      lappend names [get_name $port]
    }
  }
  if {[llength $names] == 0} {
    error "Pins: no port matches $prefixes"
  }
  set_io_pin_constraint -pin_names $names -region $edge:*
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 4
