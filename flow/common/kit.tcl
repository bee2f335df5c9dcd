# ============================================================================
# kit.tcl
# ASAP7 views, corners and cell choices
# ============================================================================

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
set lef_dir $kit_dir/lef

# ---------------------------------------------------------------- threshold flavours
# The first flavour gives the flops, clock gates and tie cells. SLVT is left
# to timing repair, so synthesis maps LVT and RVT only.
set vt_suffix   {LVT L RVT R SLVT SL}
set vt_synth    {LVT RVT}
set vt_repair   {LVT RVT SLVT}
set vt_primary  L

# ---------------------------------------------------------------- liberty by corner
# Multi-bit FAKE views and the SRAM flavour are never used.
proc kit_liberty {corner flavours} {
  global lib_dir
  set files {}
  foreach vt $flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    }
  }
  return $files
}

# ---------------------------------------------------------------- physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_repair {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

set site_name  asap7sc7p5t
set site_width 0.054
set row_height 0.270

# ---------------------------------------------------------------- SRAM macros
# Both have a typical view only, so their arcs carry the 10% derate.
set macro_names {fakeram_256x64 fakeregfile_64x64}
set macro_lefs  {}
set macro_libs  {}
foreach macro $macro_names {
  lappend macro_lefs $lef_dir/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# ---------------------------------------------------------------- cell choices
set tie_high_cell  TIEHIx1_ASAP7_75t_$vt_primary
set tie_low_cell   TIELOx1_ASAP7_75t_$vt_primary
set buffer_cell    BUFx2_ASAP7_75t_$vt_primary
set tap_cell       TAPCELL_ASAP7_75t_$vt_primary
set flop_cell      DFFHQNx1_ASAP7_75t_$vt_primary
set scan_flop_cell SDFHx1_ASAP7_75t_$vt_primary

# Flops without a scan twin and latches are barred, so that every register
# maps to DFFHQNx1 and swaps to SDFHx1. Scan flops and clock gates are only
# placed by the RTL or the scan swap. The kit's flow also bars the small *xp*
# drives against congestion, but at 60% utilization on M2 to M5 they gave a
# tile 18% smaller and 49 ps faster after placement, so only *x1p* stays barred.
set dont_use_synth {
  *x1p*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DFFHQNx2* DFFHQNx3* DHL* DLL*
}
set dont_use_repair {
  *x1p*_ASAP7* SDF* ICG* DFF* DHL* DLL*
}
