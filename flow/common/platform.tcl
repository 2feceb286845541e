# PATHS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $::env(LIB_DIR)
set ram_dir      $platform_dir

# LIBRARIES
# LVT carries the design. RVT is read for the port driver and the tap cell only, SLVT for timing repair.
set base_vt LVT
set repair_vts {SLVT}
set lib_groups {AO INVBUF OA SEQ SIMPLE}
set lib_dates  {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc liberty_files {vt corner} {
    global lib_dir lib_groups lib_dates
    set files {}
    foreach group $lib_groups {
        lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $lib_dates $group].lib
    }
    return $files
}

set ram_masters {fakeram7_64x256 fakeregfile_64x64}

# LEF
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# CELL CHOICES
set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25
set flop_master   DFFHQNx1_ASAP7_75t_L
set scan_master   SDFHx1_ASAP7_75t_L
set tie_low       {TIELOx1_ASAP7_75t_L L}
set tie_high      {TIEHIx1_ASAP7_75t_L H}

# DFFHQx4 has no scan twin, so flops must map to DFFHQNx1. The x1p/xp cells are barred as the platform does.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
