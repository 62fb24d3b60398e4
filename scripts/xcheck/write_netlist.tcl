# Netlist of a placed database for the four-state check, without
# physical-only cells, as the final stage writes it
read_db $::env(XCHECK_ODB)

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(XCHECK_NETLIST)
