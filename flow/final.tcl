# pbx final database
source flow/common.tcl

stage_note "final: reading $::env(FINAL_FROM)"
load_stage $::env(FINAL_FROM)
check_placement
connect_supplies
check_supplies
check_macros

# List the spare cells for metal-only changes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spares [open $out/spare_cells.txt w]
puts $spares "# Spare cells of the final layout, written by flow/final.tcl"
puts $spares "# instance master x_um y_um orientation"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $spares [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
  incr count
}
close $spares
puts "spare cells listed: $count"

write_stage final
write_verilog $out/final.v
file copy -force $out/$::env(FINAL_FROM).spef $out/final.spef
stage_note "final: done"
