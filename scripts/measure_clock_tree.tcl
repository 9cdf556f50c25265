# Clock tree latency and skew at SS
source flow/common.tcl

set mode $::env(MODE)
set database $::env(ODB)
set ::env(CORNERS) ss
stage_note "clock tree: $database in $mode mode"
read_db $database
read_views 0
set_parasitics
set ::clock_tree_built 1
read_mode $mode

# Take the SPEF when given one, else estimate from the placement
if {[info exists ::env(SPEF)] && $::env(SPEF) != ""} {
  read_spef -corner ss $::env(SPEF)
  set parasitics "read from $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
stage_note "clock tree: parasitics $parasitics"

# Collect the flop and macro clock pins below each controller
set block [ord::get_db_block]
set sinks(u_core_occ) {}
set sinks(u_ring_occ) {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set pins {wclk rclk}
  } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
    set pins CLK
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      error "[$inst getName]/$pin has no clock net"
    }
    set occ [clock_root_of [$iterm getNet]]
    if {$occ != ""} {
      lappend sinks($occ) [list [$inst getName]/$pin [[$inst getMaster] isBlock]]
    }
  }
}

set report [open $::env(REPORT) w]
puts $report "# clock tree at SS, mode $mode, parasitics $parasitics, database $database"
puts $report [format "%-9s %6s %6s %11s %8s %9s %9s %9s %7s %10s %9s %9s %s" clock sinks macros port_to_gate occ_out \
  earliest latest mean skew flop_skew macro_min macro_max "earliest and latest sink"]
foreach {clock occ} {core_clk u_core_occ ring_clk u_ring_occ} {
  if {[llength $sinks($occ)] == 0} {
    error "no sinks below $occ"
  }

  # Take the arrival at every sink, which must see this clock alone
  set arrivals {}
  set flop_arrivals {}
  set macro_arrivals {}
  foreach entry $sinks($occ) {
    lassign $entry name is_macro
    set pin [get_pins $name]
    set clocks [lsort -unique [get_full_name [get_property $pin clocks]]]
    if {$clocks != $clock} {
      error "$name sees clocks {$clocks}, not $clock"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      error "$name has no clock arrival"
    }
    lappend arrivals [list $arrival $name]
    if {$is_macro} {
      lappend macro_arrivals $arrival
    } else {
      lappend flop_arrivals $arrival
    }
  }

  # Spread over all sinks and over the flops, and the macro pins less the mean flop
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set mean [expr {[::tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  set flop_arrivals [lsort -real $flop_arrivals]
  set flop_mean [expr {[::tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
  set macro_min -
  set macro_max -
  if {[llength $macro_arrivals] > 0} {
    set macro_arrivals [lsort -real $macro_arrivals]
    set macro_min [format %.1f [expr {[lindex $macro_arrivals 0] - $flop_mean}]]
    set macro_max [format %.1f [expr {[lindex $macro_arrivals end] - $flop_mean}]]
  }
  set gate_in [get_property [get_pins $occ.u_pll_gate.u_cell/CLK] arrival_max_rise]
  set occ_out [get_property [get_pins $occ.u_clock_or.u_cell/Y] arrival_max_rise]
  puts $report [format "%-9s %6d %6d %11.1f %8.1f %9.1f %9.1f %9.1f %7.1f %10.1f %9s %9s %s %s" $clock \
    [llength $arrivals] [llength $macro_arrivals] $gate_in $occ_out $earliest $latest $mean [expr {$latest - $earliest}] \
    [expr {[lindex $flop_arrivals end] - [lindex $flop_arrivals 0]}] $macro_min $macro_max $earliest_pin $latest_pin]
}
close $report
puts [exec cat $::env(REPORT)]
stage_note "clock tree: done"
