set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set threads $::env(THREADS)

# kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform/lef/fakeram7_64x256.lef \
  $platform/lef/fakeregfile_64x64.lef]

proc corner_libs {corner} {
  global platform
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend libs $platform/lib/NLDM/fakeram7_64x256.lib
  lappend libs $platform/lib/NLDM/fakeregfile_64x64.lib
  return $libs
}

# rows and routing
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# cells the flow never adds
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHLx* DLLx* ICGx*DC* SDFL*}

# partition shape
set link_aspect 2.0
set link_utilization 0.68
set link_top_layer M6
set top_top_layer M7
set channel_width 12.0
# the strip is sized by its horizontal wires: 2,138 cross its busiest cut
# in layout top-46, and at 70 um global route overflowed by the centre
set strip_height 100.0
