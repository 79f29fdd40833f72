# Routed netlists

set_thread_count 4
read_db $::env(DB_FILE)

# Find the cells without signal pins (fill, tap and decap)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $master
  }
}
puts "netlists: physical-only cells [join $physical { }]"

write_verilog -include_pwr_gnd $::env(PHYSICAL_FILE)
write_verilog -remove_cells $physical $::env(LOGIC_FILE)
