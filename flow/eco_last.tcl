# pbx last slew ECO on the final extraction
source flow/common.tcl

# The slew ECO repairs on the extraction from before its own route, and the
# route moves a nearly full net by a few ps: one scan flop's output net read
# 315.7 ps on eco.spef and 320.6 ps after the split pass, against 320. This
# stage reads the slew ECO's last extraction, buffers every net within
# LAST_SLEW_MARGIN_PCT of its slew or capacitance limit, and routes only the
# nets that changed. It also repairs setup and hold once more on that extraction.
stage_note "eco_last: reading eco_slew"
load_stage eco_slew
set ::clock_tree_built 1
read_mode func
set_dont_use $::env(DONT_USE_CELLS)
stage_parasitics eco_slew
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note each cell's master and place, and each net's pins
set block [ord::get_db_block]
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach inst [$block getInsts] {
  set cells([$inst getName]) [cell_state $inst]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins([$net getName]) [net_pins $net]
  }
}

# Repair slew and capacitance with the margin
stage_note "eco_last: repair_design"
remove_fillers
global_route -start_incremental
# Free the mode pins for this repair, because the resizer leaves a net with a
# constant alone, and the scan enable tree switches in shift only: 19 of its
# leaves read up to 364.6 ps at their outputs on eco.spef of release 1.1.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $::env(LAST_SLEW_MARGIN_PCT) -cap_margin $::env(LAST_SLEW_MARGIN_PCT) -verbose
read_mode func

# Repair setup, then functional hold again. The slew ECO repairs hold only, and
# the ECO's full route can leave paths a few ps short of its own repair: four
# RING paths read -3.5 ps on eco.spef of release 1.1.
stage_note "eco_last: repair_timing"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Unroute the nets whose pins changed or whose cells were added, resized or moved
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
    continue
  }
  set changed [expr {![info exists pins([$net getName])] || $pins([$net getName]) != [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} {
      break
    }
    set name [[$iterm getInst] getName]
    set changed [expr {![info exists cells($name)] || $cells($name) != [cell_state [$iterm getInst]]}]
  }
  if {$changed} {
    lappend touched [$net getName]
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "nets unrouted by the last ECO: [llength $touched]"
puts "  [lrange $touched 0 19]"
global_route -end_incremental -congestion_report_file $reports/eco_last_congestion.rpt

# Route every signal net again from its guides. This is the last route, and on
# release 1.1 an incremental route that went on after a DRT-1231 stop in the
# same session held 268 shorts to its last iteration.
stage_note "eco_last: detailed_route of every signal net"
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $reports/eco_last_drc.rpt -output_maze $out/eco_last_maze.log -or_seed 1 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies
check_supplies
check_macros
write_stage eco_last
report_design_area
stage_note "eco_last: extraction"
extract_stage eco_last

# Read the new wires back and show what is left
stage_parasitics eco_last
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
stage_note "eco_last: done"
