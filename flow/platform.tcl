# ASAP7 views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# The first threshold gives the flops, ties and taps, and the clock tree's buffers
set vt_flavors {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}
set primary_vt [lindex $vt_flavors 0]
set primary_tag [dict get $vt_tags $primary_vt]

set corner_tags {slow SS typical TT fast FF}

proc cell_libs {corner} {
  global lib_dir vt_flavors corner_tags
  set tag [dict get $corner_tags $corner]
  set libs {}
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return [lsort -unique $libs]
}

# Both SRAMs ship one typical view, read at every corner
set macro_masters {fakeram7_256x34 fakeram_256x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $platform_dir/lef/$master.lef
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

# Cells kept out of repair, and flops without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# Keep mapping off the scan flops and gates, which later steps place on purpose
set synth_dont_use_cells [concat $dont_use_cells {SDF* ICG*}]

set tap_cell TAPCELL_ASAP7_75t_$primary_tag
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_tag
set tie_low_cell TIELOx1_ASAP7_75t_$primary_tag
# Clock gates match the RTL's own gate wrapper
set clock_gate_cell ICGx1_ASAP7_75t_R
set site_name asap7sc7p5t

# Signals stay on M7 and below, M8 and M9 carry the supply mesh
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
