# pbx global route
source flow/common.tcl

# The stage runs in two sessions, chosen by GRT_PASS, for the reason given in
# cts.tcl: routing and functional repair, then shift hold on the global routes.
if {$::env(GRT_PASS) == "shift"} {
  stage_note "grt: shift hold repair"
  load_stage grt
  set ::clock_tree_built 1
  read_mode shift
  stage_parasitics grt
  # Read the mode again, so that the port delays count from the routed clock arrivals
  read_mode shift
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  repair_shift_hold
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_shift.rpt
  check_placement
  connect_supplies
  check_supplies
  write_stage grt
  stage_note "grt: shift pass done"
  exit
}

stage_note "grt: reading the clock tree"
load_stage cts
set ::clock_tree_built 1
read_mode func
set_dont_use $::env(DONT_USE_CELLS)

# Route globally, with some capacity held back for the detailed router
stage_note "grt: global_route"
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING) $::env(GRT_ADJUSTMENT)
global_route -verbose -congestion_report_file $reports/grt_congestion.rpt

# Repair slew and capacitance on the routed wires
stage_note "grt: repair_design"
estimate_parasitics -global_routing
# Read the mode again, so that the port delays count from the routed clock arrivals
read_mode func
# Keep a margin, because slews grew by up to 60 ps from the global routes to the extracted wires
global_route -start_incremental
# Free the mode pins for this repair, so that the scan enable tree, constant in func, is repaired too
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
read_mode func
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

# Repair setup at SS and hold at FF on the routed wires
stage_note "grt: repair_timing"
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt

check_placement
connect_supplies
check_supplies
check_macros
write_stage grt
report_design_area
stage_note "grt: done"
