# pbx slew ECO on the extracted wires
source flow/common.tcl

# The ECO routes every signal net again from its guides, so a few nets come out
# longer than the wires that its repair saw. This stage repairs slew and
# capacitance on the ECO's own extraction and routes only the nets it changes.
#
# It runs in three sessions, chosen by ECO_SLEW_PASS, for the reason given in
# cts.tcl. The split pass splits the slow clock leaves, upsizes the slow macro
# clock buffers, repairs data slew and functional hold, and routes. The new
# leaves and the larger macro buffers move the clock arrivals by up to 20 ps,
# and their wires are only estimated before the route, so hold is repaired
# again on the pass's own extraction: in shift, then in func, which routes the
# hold buffers of both.
set pass $::env(ECO_SLEW_PASS)
set from [dict get {split eco shift eco_slew_split func eco_slew_shift} $pass]
set wires [dict get {split eco shift eco_slew_split func eco_slew_split} $pass]
set mode [expr {$pass == "shift" ? "shift" : "func"}]

stage_note "eco_slew: $pass pass, reading $from"
load_stage $from
set ::clock_tree_built 1
read_mode $mode
set_dont_use $::env(DONT_USE_CELLS)
stage_parasitics $wires
read_mode $mode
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

# Unroute the nets whose pins changed or whose cells were added, resized or moved
proc unroute_touched {} {
  global block pins cells pass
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
  puts "nets unrouted by the $pass pass: [llength $touched]"
  puts "  [lrange $touched 0 19]"
}

# Route the unrouted nets from their guides, fill, check and extract
proc route_and_extract {name} {
  stage_note "eco_slew: detailed_route"
  route_eco $name
  filler_placement $::env(FILL_CELLS)
  check_placement
  connect_supplies
  check_supplies
  check_macros
  write_stage $name
  report_design_area
  stage_note "eco_slew: extraction"
  extract_stage $name
}

# Hold on the split pass's extraction: shift hold at FF, keeping the input
# port nets whole, then functional hold with the routing of both
if {$pass != "split"} {
  stage_note "eco_slew: $pass hold repair"
  if {$pass == "shift"} {
    remove_fillers
  }
  global_route -start_incremental
  if {$pass == "shift"} {
    repair_shift_hold
  } else {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
  }
  detailed_placement
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  unroute_touched
  global_route -end_incremental -congestion_report_file $reports/eco_slew_${pass}_congestion.rpt
  if {$pass == "shift"} {
    write_stage eco_slew_shift
  } else {
    route_and_extract eco_slew
  }
  stage_note "eco_slew: $pass pass done"
  exit
}

# Split each clock leaf whose sinks see more than CLOCK_PIN_SLEW_PS at SS. The
# clusters reach 100 um, and the worst one mixed the ring_out registers on the
# east edge with a bucket's read registers (81 ps at TT against 60). The sinks
# are halved along the cluster's longer side, and the far half gets a new leaf
# of the same cell, fed from the same net, so its arrival stays with the tree.
stage_note "eco_slew: clock pins"
remove_fillers
# Start the incremental route before any net is made, or the new leaf nets get
# no guides and stay unrouted
global_route -start_incremental
proc sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
# Half-perimeter of a group of sinks, in database units
proc span {group} {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc centroid {group} {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}
# Cut the sinks in two along the cluster's longer side, where the larger of
# the two groups' spans is smallest
proc split_sinks {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set best ""
  for {set cut 1} {$cut < [llength $sinks]} {incr cut} {
    set low [lrange $sinks 0 [expr {$cut - 1}]]
    set high [lrange $sinks $cut end]
    set cost [expr {max([span $low], [span $high])}]
    if {$best == "" || $cost < [lindex $best 0]} {
      set best [list $cost $low $high]
    }
  }
  return [lrange $best 1 2]
}
# Cut the sinks until no group spans more than CLOCK_LEAF_SPAN_UM (half
# perimeter). On the ECO's extraction every leaf of 24 sinks that spans up to
# 56 um reads at most 47 ps at SS; the three over 60 ps span 80 to 117 um. The
# worst held three registers 55 um from the other 21, and one cut at the
# median had left them on a 52 um group.
proc sink_groups {sinks} {
  if {[llength $sinks] < 2 || [span $sinks] <= $::env(CLOCK_LEAF_SPAN_UM) * 1000} {
    return [list $sinks]
  }
  set groups {}
  foreach half [split_sinks $sinks] {
    lappend groups {*}[sink_groups $half]
  }
  return $groups
}
set split 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set output [$inst getFirstOutput]
  if {$output == "NULL" || [$output getNet] == "NULL" || [[$output getNet] getSigType] != "CLOCK"} {
    continue
  }
  set net [$output getNet]
  set slew [sink_slew $net]
  if {$slew <= $::env(CLOCK_PIN_SLEW_PS)} {
    continue
  }
  if {[string match clock_macro_buffer_* $name]} {
    set larger [dict get {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL \
      BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} [[$inst getMaster] getName]]
    replace_cell [get_cells $name] $larger
    incr resized
    puts [format "%s: %.1f ps at the macro pin, now %s" $name $slew $larger]
    continue
  }
  if {![string match clkbuf_leaf_* $name]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [sink_groups $sinks]
  if {[llength $groups] == 1} {
    set groups [split_sinks $sinks]
  }
  # The group nearest the leaf buffer keeps it, and each other group gets a new
  # leaf of the same cell on the same input net
  lassign [$inst getLocation] bx by
  set nearest ""
  foreach group $groups {
    lassign [centroid $group] x y
    set distance [expr {abs($x - $bx) + abs($y - $by)}]
    if {$nearest == "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $group]
    }
  }
  set kept [lindex $nearest 1]
  set spans {}
  set index 0
  foreach group $groups {
    lappend spans [format %.1f [expr {[span $group] / 1000.0}]]
    lassign [centroid $group] x y
    # Each leaf buffer stands at the centre of its own sinks, as the tree builder places them
    if {$group == $kept} {
      $inst setLocation $x $y
      continue
    }
    incr index
    set leaf [odb::dbInst_create $block [$inst getMaster] ${name}_split$index]
    set leaf_net [odb::dbNet_create $block [$net getName]_split$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect [[$inst findITerm A] getNet]
    [$leaf findITerm Y] connect $leaf_net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $leaf_net
    }
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
  }
  incr split
  puts [format "%s: %.1f ps at its %d sinks, now %d leaves of %s sinks, spanning %s um" $name $slew [llength $sinks] \
    [llength $groups] [join [lmap group $groups {llength $group}] /] [join $spans /]]
}
puts "clock leaves split: $split, macro clock buffers resized: $resized"

# Repair data slew, then hold any hold path that the changes shortened
stage_note "eco_slew: repair_design"
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
read_mode func
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement

unroute_touched
global_route -end_incremental -congestion_report_file $reports/eco_slew_congestion.rpt
route_and_extract eco_slew_split
stage_note "eco_slew: split pass done"
