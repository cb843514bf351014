# Netlist of a layout database, for the equivalence checker
#
# Inputs: NETLIST_ODB (a database of the flow). Outputs: NETLIST_OUT (Verilog without supplies).
# Taps and fill carry no logic and have no Liberty function, so they are left out.
read_db $::env(NETLIST_ODB)
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match "TAPCELL*" [$cell getName]] || [string match "FILLER*" [$cell getName]] || [string match "DECAP*" [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
