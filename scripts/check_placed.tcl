# Placed database checks
source flow/common.tcl

set database $::env(ODB)
set part $::env(PART)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set failures 0

proc verdict {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc listed {items} {
  if {$items == ""} {
    return ""
  }
  set shown [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append shown ", and [expr {[llength $items] - 5}] more"
  }
  return ": $shown"
}

stage_note "check placed: $part on $database"
read_db $database
set block [ord::get_db_block]

if {$part == "layout"} {
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  lassign [$first_row getOrigin] row_x row_y
  set grid [$tech getManufacturingGrid]
  set dbu [$block getDbUnitsPerMicron]

  # Collect the macros
  set macros {}
  set unplaced {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    } else {
      lappend macros $inst
    }
  }
  verdict {[llength $macros] > 0 && $unplaced == ""} "[llength $macros] macros placed[listed $unplaced]"

  # Find macros outside the core
  set outside {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
        || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
  }
  verdict {$outside == ""} "macros inside the core[listed $outside]"

  # Find macros off the site and row grid
  set off_grid {}
  foreach inst $macros {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {($x - $row_x) % $site_width != 0 || ($y - $row_y) % $row_height != 0 || $x % $grid != 0 || $y % $grid != 0} {
      lappend off_grid "[$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    }
  }
  verdict {$off_grid == ""} "macros on the site and row grid[listed $off_grid]"

  # Find macro pins off the M4 tracks
  set m4 [$tech findLayer M4]
  set track_rows {}
  foreach track_y [[$block findTrackGrid $m4] getGridY] {
    dict set track_rows $track_y 1
  }
  set off_track {}
  set pin_count 0
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set on_m4 0
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] == $m4} {
            set on_m4 1
          }
        }
      }
      if {!$on_m4} {
        continue
      }
      incr pin_count
      set box [$iterm getBBox]
      if {![dict exists $track_rows [expr {([$box yMin] + [$box yMax]) / 2}]]} {
        lappend off_track "[$inst getName]/[$mterm getName]"
      }
    }
  }
  verdict {$pin_count > 0 && $off_track == ""} "$pin_count macro pins on M4 tracks[listed $off_track]"

  # Find turned macros. N has the pins on the west edge, FN on the east edge.
  set turned {}
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  verdict {$turned == ""} "macros in N or FN[listed $turned]"

  # Find overlapping macros
  set overlaps {}
  foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
      if {$other == $inst || [$other getName] <= [$inst getName]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend overlaps "[$inst getName] and [$other getName]"
      }
    }
  }
  verdict {$overlaps == ""} "macros apart[listed $overlaps]"

  # Check the cell placement
  set placement_report $report_dir/check_placement.txt
  set legal [expr {![catch {check_placement -verbose -report_file_name $placement_report} message]}]
  verdict $legal "legal cell placement (check_placement)[expr {$legal ? "" : ": $message, see $placement_report"}]"

  # Find supply pins off their nets
  set off_net {}
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set expected [expr {$type == "POWER" ? "VDD" : "VSS"}]
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getName] != $expected} {
        lappend off_net "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict {$supply_pins > 0 && $off_net == ""} "$supply_pins supply pins on VDD and VSS[listed $off_net]"

  # Check that the grid reaches every supply pin
  foreach net {VDD VSS} {
    set grid_report $report_dir/power_grid_$net.txt
    file delete $grid_report
    set connected [expr {![catch {check_power_grid -net $net -error_file $grid_report} message]}]
    verdict $connected "grid of $net reaches every cell (check_power_grid)[expr {$connected ? "" : ": $message, see $grid_report"}]"
  }
} else {
  set mode $part
  read_views 0
  set sdc constraints/pbx_$mode.sdc
  if {[info exists ::env(SDC)] && $::env(SDC) != ""} {
    set sdc $::env(SDC)
  }

  # Read the constraints, keeping every message
  sta::redirect_string_begin
  set read_failed [catch {read_sdc $sdc} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  verdict {!$read_failed} "$mode: $sdc read[expr {$read_failed ? ": $message" : ""}]"
  set warnings {}
  foreach line [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
      lappend warnings $line
    }
  }
  verdict {$warnings == ""} "$mode: no warning while reading the constraints[listed $warnings]"

  # Run check_setup
  set endpoints [llength [sta::endpoints]]
  verdict {$endpoints > 0} "$mode: $endpoints timing endpoints"
  set setup_report [open $report_dir/check_setup_$mode.txt w]
  set faults 0
  foreach fault [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    incr faults
    regsub {^Warning: (.*?)\.?$} [lindex $fault 0] {\1} text
    set objects [lrange $fault 1 end]
    puts $setup_report $text
    foreach object $objects {
      puts $setup_report "  $object"
    }
    verdict 0 "$mode: $text[listed $objects]"
  }
  close $setup_report
  verdict {$faults == 0} "$mode: no unconstrained endpoint, unclocked register, missing port delay or loop (check_setup)"

  # List the data endpoints of unconstrained paths. check_setup misses an output whose delay was
  # removed. Only setup is judged, because the asynchronous inputs and the synchronizer first stages
  # have no hold check on purpose.
  set ends [find_timing_paths -unconstrained -path_delay max -path_group unconstrained \
    -group_path_count 10000000 -endpoint_path_count 1]
  set end_pins {}
  foreach end $ends {
    lappend end_pins [get_property $end endpoint]
  }
  # The spare flops' outputs are open on purpose, so a path ends there with nothing to check
  set open {}
  set spare_ends 0
  foreach pin $end_pins {
    if {[llength [get_property $pin clocks]] > 0} {
      continue
    }
    set name [get_full_name $pin]
    if {[string match spare_* $name] && [get_property $pin direction] == "output"} {
      incr spare_ends
      continue
    }
    lappend open $name
  }
  set clock_ends [expr {[llength $end_pins] - [llength $open] - $spare_ends}]
  verdict {$open == ""} "$mode: every data endpoint constrained for setup, $clock_ends clock pins and $spare_ends open spare outputs aside[listed $open]"
}

if {$failures > 0} {
  puts "check_placed $part: $failures failures"
  exit 1
}
puts "check_placed $part: all passed"
