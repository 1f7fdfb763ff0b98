# ASAP7 views for Yosys and OpenROAD

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LVT comes first because the first flavour gives the flops and clock buffers
set vt_flavours {LVT RVT SLVT}
set vt_suffixes {L R SL}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach suffix $vt_suffixes {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}

set sram_master fakeram_256x64
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib

proc corner_libs {corner} {
  set libs {}
  foreach flavour $::vt_flavours {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libs $::lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$stamp
    }
  }
  lappend libs $::sram_lib
  return $libs
}

set seq_lib_lvt_ss $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, and the
# fractional-drive cells are the platform's own exclusions.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_low_master TIELOx1_ASAP7_75t_L
set tie_high_master TIEHIx1_ASAP7_75t_L
set buffer_master BUFx2_ASAP7_75t_L
set lockup_master DLLx1_ASAP7_75t_L
set row_height 0.270
set site_width 0.054
