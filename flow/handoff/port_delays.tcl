# Port delays of one mode at one corner

set_thread_count 4

# Load this corner alone, with its own parasitics
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DB_FILE)
read_spef $::env(SPEF_FILE)

# Read the mode as sign-off does, on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(OUT_FILE).raw

# Give a reference pin's early and late arrival of its clock's rising edge
proc reference_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "port_delays: no rising arrival of $clock at $pin"
  }
  return [list $early $late]
}

# Write each budget against the clock at the block's pin, with the reference register's arrival
# added. An input's delay is its budget plus the late arrival in setup and plus the early one in
# hold. An output's delay is its budget less the early arrival in setup and less the late one in hold.
set raw [open $::env(OUT_FILE).raw]
set out [open $::env(OUT_FILE) w]
set pattern {^(set_(input|output)_delay) ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] (\[get_ports .*\])$}
set resolved 0
while {[gets $raw line] >= 0} {
  if {[regexp $pattern $line -> command direction budget clock side pin ports]} {
    lassign [reference_arrival $pin $clock] early late
    if {$direction eq "input"} {
      set arrival [expr {$side eq "max" ? $late : $early}]
      set delay [expr {$budget + $arrival}]
    } else {
      set arrival [expr {$side eq "max" ? $early : $late}]
      set delay [expr {$budget - $arrival}]
    }
    puts $out [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s ;# budget %s, reference %s %.4f" \
      $command $delay $clock $side $ports $budget $pin $arrival]
    incr resolved
  } elseif {[string match "*-reference_pin*" $line]} {
    error "port_delays: can't read $line"
  } else {
    puts $out $line
  }
}
close $raw
close $out
puts "port_delays: $resolved port delays resolved"
