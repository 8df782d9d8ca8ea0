# ASAP7 kit files, shared by synthesis and layout

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# technology and cells
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set cell_gds [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set layer_map $platform_dir/KLayout/asap7.lyt
set rc_script $platform_dir/setRC.tcl
set extraction_rules $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Liberty by corner, LVT first since the first flavour gives the flops and
# clock buffers
proc kit_libs {corner flavours} {
  global lib_dir
  set files {}
  foreach flavour $flavours {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
  }
  return $files
}

# SRAMs, typical view only
set sram_names {fakeram_256x128 fakeram_256x64}
set sram_libs [lmap name $sram_names { set name $lib_dir/$name.lib }]
set sram_lefs [lmap name $sram_names { set name $lef_dir/$name.lef }]

# DFFHQx4 has no scan twin, and scan flops, clock gates and the thin cells
# that crowd M1 are left to the flow's own steps.
set dont_use_cells {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# delay cells, which the thin-cell bar above also catches, serve hold repair
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# tie, tap and filler cells
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
set site asap7sc7p5t
