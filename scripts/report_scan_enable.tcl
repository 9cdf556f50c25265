# Scan enable tree figures
source flow/common.tcl

set database $::env(ODB)
set corner $::env(CORNER)
set ::env(CORNERS) $corner
stage_note "scan enable: $database at [string toupper $corner]"
read_db $database
read_views 0
set_parasitics
set ::clock_tree_built 1
read_mode shift
read_spef -corner $corner $::env(SPEF)

# Walk the tree from the port through its buffers
set block [ord::get_db_block]
set net [[$block findBTerm scan_en] getNet]
set level 0
set buffers 0
set levels {}
set enable_pins {}
set other_loads {}
set front [list $net]
while {[llength $front] > 0} {
  set next {}
  set level_buffers 0
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend next [[$inst findITerm Y] getNet]
        incr level_buffers
      } elseif {[[$iterm getMTerm] getName] == "SE" && [string match SDFH* $master]} {
        lappend enable_pins [$inst getName]/SE
      } else {
        lappend other_loads [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {$level_buffers > 0} {
    lappend levels $level_buffers
    incr buffers $level_buffers
  }
  set front $next
  incr level
  if {$level > 32} {
    error "scan_en: no end to the buffer tree after 32 levels"
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {[llength $enable_pins] != $scan_flops} {
  error "scan_en reaches [llength $enable_pins] SE pins through buffers, the block has $scan_flops scan flops"
}

# Delay from the port to each SE pin, its slew and its checks
foreach name $enable_pins {
  set on_tree($name) 1
}
set pins {}
foreach pin [get_pins */SE] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[info exists on_tree([[$iterm getInst] getName]/SE)]} {
    lappend pins $pin
  }
}
if {[llength $pins] != [llength $enable_pins]} {
  error "scan_en: [llength $pins] of [llength $enable_pins] SE pins found in the timer"
}
set latest ""
set earliest ""
foreach delay {max min} {
  set ends [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $delay \
    -group_path_count [expr {2 * [llength $enable_pins]}] -endpoint_path_count 1]
  if {[llength $ends] < [llength $enable_pins]} {
    error "scan_en: $delay paths reach [llength $ends] of [llength $enable_pins] SE pins"
  }
  set worst_slack ""
  foreach end $ends {
    set arrival [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    if {$delay == "max" && ($latest == "" || $arrival > [lindex $latest 0])} {
      set latest [list $arrival [get_full_name [$end pin]]]
    }
    if {$delay == "min" && ($earliest == "" || $arrival < [lindex $earliest 0])} {
      set earliest [list $arrival [get_full_name [$end pin]]]
    }
    set slack [$end slack]
    if {$worst_slack == "" || $slack < [lindex $worst_slack 0]} {
      set worst_slack [list $slack [get_full_name [$end pin]]]
    }
  }
  set slack_$delay $worst_slack
}
set worst_slew ""
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$worst_slew == "" || $slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew [get_full_name $pin]]
  }
}

# Take the SE pin's slew limit from the flop's Liberty
set library [lindex [glob $out/lib/$corner/asap7sc7p5t_SEQ_LVT_*.lib] 0]
set channel [open $library]
set text [read $channel]
close $channel
if {![regexp {cell \(SDFHx1_ASAP7_75t_L\).*?pin \(SE\)\s*\{[^\}]*?max_transition\s*:\s*([0-9.]+)\s*;} $text all limit]} {
  error "$library: no max_transition on SDFHx1_ASAP7_75t_L/SE"
}

proc ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}

set report [open $::env(REPORT) w]
puts $report "# scan_en tree at [string toupper $corner], shift mode, $database, parasitics $::env(SPEF)"
puts $report "se_pins          [llength $enable_pins]"
puts $report "other_loads      [llength $other_loads] ([join [lsort $other_loads] {, }])"
puts $report "buffers          $buffers"
puts $report "levels           [llength $levels] ([join $levels { + }] buffers from the port)"
puts $report "latest_ps        [ps [lindex $latest 0]] at [lindex $latest 1]"
puts $report "earliest_ps      [ps [lindex $earliest 0]] at [lindex $earliest 1]"
puts $report "worst_slew_ps    [format %.1f [lindex $worst_slew 0]] at [lindex $worst_slew 1]"
puts $report "slew_limit_ps    [format %.1f $limit]"
puts $report "setup_slack_ps   [ps [lindex $slack_max 0]] at [lindex $slack_max 1]"
puts $report "hold_slack_ps    [ps [lindex $slack_min 0]] at [lindex $slack_min 1]"
close $report
stage_note "scan enable: figures in $::env(REPORT)"
