# CHECK_ODB names the database and CHECK_VERILOG the netlist to write; CHECK_SPEF, if set, the placement estimate
# of its parasitics, with CHECK_LIBS and CHECK_WIRE_RC.
if {[info exists ::env(CHECK_SPEF)]} {
  suppress_message STA 1111
  suppress_message STA 1212
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# cells without signal pins (taps, fill, decap) have no model
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "netlist: [llength [$block getInsts]] instances, physical masters left out: $physical"
write_verilog -remove_cells $physical $::env(CHECK_VERILOG)

# parasitics: extracted where the database is routed, else estimated from placement
if {[info exists ::env(CHECK_SPEF)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source $::env(CHECK_WIRE_RC)
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(CHECK_SPEF)
    puts "parasitics: extracted"
  } else {
    estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
    puts "parasitics: estimated"
  }
}
