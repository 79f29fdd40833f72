# Port paths for the view checks

# Write the worst path of each clock from or to every signal port, by edge and side, as JSON blocks
proc write_port_paths {out kind} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach edge {rise fall} {
      foreach side {max min} {
        with_output_to_variable text [list report_checks -${edge}_from $port -path_delay $side -group_path_count 1 -format json]
        puts $out "### $kind input $name $edge $side"
        puts $out $text
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        with_output_to_variable text [list report_checks -${edge}_to $port -path_delay $side -group_path_count 1 -format json]
        puts $out "### $kind output $name $edge $side"
        puts $out $text
      }
    }
  }
}
