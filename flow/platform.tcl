# ASAP7 views, read where the platform installs them

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

# Threshold flavours: the first gives flops and clock buffers
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

proc kit_libs {corner flavours} {
  global lib_dir vt_names
  set libs {}
  foreach flavour $flavours {
    set vt [dict get $vt_names $flavour]
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Timing corners: SS for setup, FF for hold
set corner_names {ss ff}
set corner_lib_tag {ss SS ff FF tt TT}

# Synthesis maps to LVT at the slow corner only
set synth_libs [kit_libs SS L]
set synth_seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# SRAM macros have one typical view, used at every corner
set kit_macros {fakeram7_128x64 fakeram7_256x34 fakeregfile_128x64}
proc macro_lef {name} { return [file join $::lef_dir $name.lef] }
proc macro_lib {name} { return [file join $::lib_dir $name.lib] }

# Cells kept out of mapping and repair. DFFHQx4 and the negative-edge
# flops have no scan twin; SDF* enter only by the scan swap, ICG* only
# through mce_clock_gate.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set plain_flop DFFHQNx1_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_L
set hold_buffer BUFx2_ASAP7_75t_L

set rc_script [file join $platform_dir setRC.tcl]
set track_script [file join $platform_dir openRoad make_tracks.tcl]
