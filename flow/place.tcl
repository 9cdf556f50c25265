# pbx placement
source flow/common.tcl

stage_note "place: reading the scan netlist"
load_stage scan
read_mode func
set_dont_use $::env(DONT_USE_CELLS)

# Buffer the ports. Inputs held by case analysis are skipped by buffer_ports.
stage_note "place: port buffers"
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {test_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  set first_master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] > 1 || ![string match BUF* [$first_master getName]]} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_input_buffer
  }
}

# Place by timing and routability
stage_note "place: global placement"
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Give every tied pin its own tie cell next to it. Synthesis leaves one tie cell
# per constant, and the high one drove the 1,344 register-file write-mask pins
# and four controller set pins across the die, with a slew of 30 ns at the pins.
stage_note "place: tie cells"
foreach {cell pin} {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# Repair slew, capacitance and fanout. The mode pins are freed for this step,
# because the resizer leaves a net with a constant alone and scan_en reaches every scan flop.
stage_note "place: repair_design"
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
read_mode func
report_design_area

# Legalize
stage_note "place: detailed placement"
detailed_placement
optimize_mirroring
check_placement
connect_supplies
check_supplies
check_macros

# Estimate routing overflow
stage_note "place: global route estimate"
global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -placement

write_stage place
report_design_area
stage_note "place: done"
