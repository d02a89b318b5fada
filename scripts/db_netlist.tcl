# Netlist of a database

read_db $::env(SIM_ODB)

# Leave out the cells that have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SIM_NETLIST_OUT)
puts "db_netlist: wrote $::env(SIM_NETLIST_OUT) from $::env(SIM_ODB)"
