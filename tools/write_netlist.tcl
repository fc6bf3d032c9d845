# Netlist of a placed database

# read the database
read_db $::env(NETLIST_DB)

# Leave out taps and fill, which have no logic
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    set name [$cell getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
