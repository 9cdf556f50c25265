# pbx routed ECO
source flow/common.tcl

# The stage runs in two sessions, chosen by ECO_PASS, for the reason given in
# cts.tcl: shift hold on the routed database, then functional setup and hold
# and the detailed route of every net that either pass changed.
set pass $::env(ECO_PASS)
set from [expr {$pass == "shift" ? "route" : "eco_shift"}]

stage_note "eco: $pass pass, reading $from"
load_stage $from
set ::clock_tree_built 1
# Read the parasitics before the mode, because the port delays count from
# the mean clock arrival that the constraints take when they are read
stage_parasitics route
read_mode $pass
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note each cell's master and place, and each net's pins, to find what the repair changes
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

# Repair on the extracted wires: hold at FF in shift, setup at SS and hold at FF in func
stage_note "eco: repair_timing"
if {$pass == "shift"} {
  remove_fillers
}
global_route -start_incremental
if {$pass == "func"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  read_mode func
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
} else {
  repair_shift_hold
}
detailed_placement

# Unroute every net whose pins changed or whose cells were added, resized or moved
set touched 0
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
  if {$changed && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "nets unrouted by the $pass pass: $touched"
global_route -end_incremental -congestion_report_file $reports/eco_${pass}_congestion.rpt

if {$pass == "shift"} {
  write_stage eco_shift
  stage_note "eco: shift pass done"
  exit
}

# Unroute every signal net and keep the guides. An incremental detailed route
# stopped on scan pins next to the new hold buffers without an access point
# (DRT-1231), on nets that the repair had not touched.
stage_note "eco: detailed_route"
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $reports/eco_drc.rpt -output_maze $out/eco_maze.log \
  -or_seed 1 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies
check_supplies
check_macros

write_stage eco
report_design_area
stage_note "eco: extraction"
extract_stage eco
stage_note "eco: done"
