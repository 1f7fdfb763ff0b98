# Fill, final database and netlist, extraction and the final timing

set checkpoint $::env(OUT)/5_6_close.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/tree_built.tcl
set block [ord::get_db_block]

filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/6_final.v
write_sdc -no_timestamp $out/6_final.sdc

# ASAP7 has one set of extraction rules, so every corner reads the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {ss tt ff} {
  file delete $out/6_final_$corner.spef
  file link -symbolic $out/6_final_$corner.spef 6_final.spef
}
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}

set stage final
source [file dirname [info script]]/stage_reports.tcl
