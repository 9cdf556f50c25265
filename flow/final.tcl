# pbx final database
source flow/common.tcl

stage_note "final: reading $::env(FINAL_FROM)"
load_stage $::env(FINAL_FROM)
check_placement
connect_supplies
check_supplies
check_macros

write_stage final
write_verilog $out/final.v
file copy -force $out/$::env(FINAL_FROM).spef $out/final.spef
stage_note "final: done"
