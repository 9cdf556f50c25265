# pbx constraints
# Times in ps, capacitances in fF. The mode file sets ::pbx_mode to func, capture or shift.
source /opt/signoff/sdc.tcl

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
set mode $::pbx_mode

# Mode pins
switch $mode {
  func {
    # Test mode pin is low in functional operation
    set_case_analysis 0 [get_ports test_mode]
    # Scan enable is low in functional operation
    set_case_analysis 0 [get_ports scan_en]
  }
  capture {
    # Test mode pin is high during capture
    set_case_analysis 1 [get_ports test_mode]
    # Scan enable is low during capture
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Test mode pin is high while shifting
    set_case_analysis 1 [get_ports test_mode]
    # scan_en is left free and timed on scan_clk below, so that its tree to every SE
    # pin has setup and hold checks. One scan_clk cycle is tighter than the four
    # periods that a pattern waits after scan_en rises, and than the 10 ns before
    # the trigger after it falls.
  }
}

# Clocks
# Every clock that runs in a mode is defined, because each controller keeps
# flops on its PLL and scan inputs. The gate that a mode keeps shut is held
# below, so only that mode's clock reaches the trees.
create_clock -name core_clk -period 888.888 [get_ports core_clk]
create_clock -name ring_clk -period 1000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk scan_clk}]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Closed clock gates
foreach occ {u_core_occ u_ring_occ} {
  if {$mode == "shift"} {
    # The PLL gate stays shut while shifting, because its enable waits for the scan grant to fall
    set_disable_timing -from A -to Y [get_cells $occ.u_clock_or.u_cell]
  } else {
    # The scan gate is shut outside shift, because the shift pins clear its enable flops
    set_disable_timing -from B -to Y [get_cells $occ.u_clock_or.u_cell]
  }
}

# Drivers, loads and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
# The register files have a typical view only
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# Ports
if {$mode == "shift"} {
  set tester [at_mean_arrival scan_clk]
  set shift_inputs [get_ports {prim_valid prim_data[*] bin_ready ring_in_flit[*] test_mode scan_en scan_core_in[*] scan_ring_in[*]}]
  set_input_delay {*}$tester -max 4000 $shift_inputs
  set_input_delay {*}$tester -min 0 $shift_inputs
  set_output_delay {*}$tester -max 4000 [all_outputs]
  set_output_delay {*}$tester -min 0 [all_outputs]
} else {
  set core_outside [at_mean_arrival core_clk]
  set ring_outside [at_mean_arrival ring_clk]
  set prim_inputs [get_ports {prim_valid prim_data[*]}]
  set_input_delay {*}$core_outside -max 350 $prim_inputs
  set_input_delay {*}$core_outside -min 0 $prim_inputs
  set_output_delay {*}$core_outside -max 350 [get_ports prim_ready]
  set_output_delay {*}$core_outside -min 0 [get_ports prim_ready]
  set_input_delay {*}$core_outside -max 400 [get_ports bin_ready]
  set_input_delay {*}$core_outside -min 0 [get_ports bin_ready]
  set bin_outputs [get_ports {bin_valid bin_data[*]}]
  set_output_delay {*}$core_outside -max 400 $bin_outputs
  set_output_delay {*}$core_outside -min 0 $bin_outputs
  set_input_delay {*}$ring_outside -max 500 [get_ports {ring_in_flit[*]}]
  set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_flit[*]}]
  set ring_outputs [get_ports {ring_out_flit[*] ring_error}]
  set_output_delay {*}$ring_outside -max 500 $ring_outputs
  set_output_delay {*}$ring_outside -min 0 $ring_outputs

  # Scan ports outside shift are timed against their own domain, with the budget of its link
  set_input_delay {*}$core_outside -max 350 [get_ports {scan_core_in[*]}]
  set_input_delay {*}$core_outside -min 0 [get_ports {scan_core_in[*]}]
  set_output_delay {*}$core_outside -max 350 [get_ports {scan_core_out[*]}]
  set_output_delay {*}$core_outside -min 0 [get_ports {scan_core_out[*]}]
  set_input_delay {*}$ring_outside -max 500 [get_ports {scan_ring_in[*]}]
  set_input_delay {*}$ring_outside -min 0 [get_ports {scan_ring_in[*]}]
  set_output_delay {*}$ring_outside -max 500 [get_ports {scan_ring_out[*]}]
  set_output_delay {*}$ring_outside -min 0 [get_ports {scan_ring_out[*]}]
}

# Asynchronous inputs
# Resets and the capture trigger enter two-flop synchronizers, and the die
# number is a strap that never changes in operation. Each gets a zero input
# delay on the mode's main clock, so that the bound below starts from a clock.
if {$mode == "shift"} {
  set launch_clock scan_clk
} else {
  set launch_clock core_clk
}
set quiet_inputs [get_ports {core_rst_n ring_rst_n scan_trigger die_id[*]}]
set_input_delay 0 -clock $launch_clock $quiet_inputs
# Asynchronous and static inputs, bounded to the shorter fast period and without hold
set_max_delay 888 -ignore_clock_latency -from $quiet_inputs
# Asynchronous and static inputs, bounded to the shorter fast period and without hold
set_false_path -hold -from $quiet_inputs

# Clock domain crossings
# Every crossing ends on a synchronizer's first stage: Gray pointers, flush
# states and requests of the two-clock FIFOs, and the controllers' grant and
# gate state. A Gray pointer stays coherent only while its bits arrive within
# one period of the launching clock. -ignore_clock_latency leaves out the
# launching tree's skew, so each crossing is bounded to the launching period,
# at most one ring period, less the 80 ps skew target.
set crossing_skew 80.0
proc first_stages_of {clock} {
  set stages {}
  foreach cell [all_registers -cells -clock $clock] {
    set name [get_full_name $cell]
    if {[string match *first_stage* $name] || [string match *grant_first* $name]} {
      lappend stages $cell
    }
  }
  return $stages
}

set crossing_clocks {core_clk ring_clk scan_clk}
foreach capture $crossing_clocks {
  set stages [first_stages_of $capture]
  if {[llength $stages] == 0} {
    continue
  }
  foreach launch $crossing_clocks {
    if {$launch == $capture} {
      continue
    }
    set bound [expr {min([get_property [get_clocks $launch] period], 1000.0) - $crossing_skew}]
    # Crossing into a synchronizer, bounded and without hold
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to $stages
    # Crossing into a synchronizer, bounded and without hold
    set_false_path -hold -from [get_clocks $launch] -to $stages
  }
}

# scan_en is timed on scan_clk while shifting and also enters both controllers'
# synchronizers on their PLL clocks. The tester may change it 4 ns after a scan_clk
# edge, so that bound is the input delay and one ring period.
if {$mode == "shift"} {
  set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en] \
    -to [get_pins {u_core_occ.u_scan_en_sync.first_stage*/D u_ring_occ.u_scan_en_sync.first_stage*/D}]
}
