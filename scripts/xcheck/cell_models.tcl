# Simulation models of the kit's standard cells, written by Yosys from their
# Liberty functions. The clock gates have no function there and come from
# tb/cells instead.
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]

foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob [file join $lib_dir asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]] {
      yosys read_liberty -ignore_miss_func $lib
    }
  }
}

yosys write_verilog -noattr $::env(XCHECK_CELLS)
