# pbx detailed route
source flow/common.tcl

stage_note "route: reading the global routes"
load_stage grt
if {![grt::have_routes]} {
  error "grt.odb holds no global routes"
}

# Fill the rows before routing, so that the decaps cannot break spacing to wires
stage_note "route: filler cells"
filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies
check_supplies

stage_note "route: detailed_route"
detailed_route -output_drc $reports/route_drc.rpt -output_maze $out/route_maze.log \
  -or_seed 1 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

write_stage route
report_design_area
stage_note "route: extraction"
extract_stage route
stage_note "route: done"
