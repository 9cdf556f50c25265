# Crossing bounds check
source flow/common.tcl

# Choose the inputs
set ::env(CORNERS) ss
set netlist $out/synth.v
set sdc_dir constraints
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) != ""} {
  set sdc_dir $::env(SDC_DIR)
}
set modes {func shift capture}
set fast_clocks {core_clk ring_clk}
set failures 0
set checked 0
set over_count 0
set unbounded_count 0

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

proc finish {} {
  if {$::failures > 0} {
    puts "check_crossing_bounds: FAIL"
    exit 1
  }
  puts "check_crossing_bounds: PASS"
  exit 0
}

# Take the skew target of the clock tree check
# A missing or unreadable figure fails the check, since the target is not repeated here.
stage_note "crossing bounds: $netlist with $sdc_dir/pbx_*.sdc"
if {![info exists ::env(SKEW_PS)] || ![string is double -strict $::env(SKEW_PS)] || $::env(SKEW_PS) <= 0} {
  verdict 0 "skew target: SKEW_PS not given or not a positive number"
  finish
}
set skew $::env(SKEW_PS)
verdict 1 "skew target of [join $fast_clocks {, }]: [format %.3f $skew] ps"

# Read the netlist
if {![file exists $netlist]} {
  verdict 0 "netlist $netlist: missing, run make synth"
  finish
}
read_views
read_verilog $netlist
link_design $design

foreach mode $modes {
  stage_note "crossing bounds: $mode mode"

  # Clear the previous mode's constraints with clear_sta, which keeps the netlist and the Liberty, so that
  # the three modes share one netlist read
  sta::clear_sta

  # Read the mode's constraints
  set sdc $sdc_dir/pbx_$mode.sdc
  sta::redirect_string_begin
  set read_failed [catch {read_sdc $sdc} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set warnings {}
  foreach line [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
      lappend warnings $line
    }
  }
  if {$read_failed} {
    lappend warnings $message
  }
  verdict {$warnings == ""} "$mode: $sdc read without a warning[listed $warnings]"
  if {$read_failed} {
    continue
  }

  # Collect the first stages
  set own {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -cells -clock $clock] {
      dict lappend own [get_full_name $cell] [get_name $clock]
    }
  }
  set stages {}
  set no_data_pin {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![string match *first_stage* $name] && ![string match *grant_first* $name]} {
      continue
    }
    set data_pin ""
    foreach pin [get_pins -of_objects $cell] {
      if {[string match */D [get_full_name $pin]]} {
        set data_pin $pin
      }
    }
    if {$data_pin == ""} {
      lappend no_data_pin $name
      continue
    }
    set clocks {}
    if {[dict exists $own $name]} {
      set clocks [dict get $own $name]
    }
    lappend stages [list $data_pin $clocks]
  }
  verdict {$stages != "" && $no_data_pin == ""} "$mode: [llength $stages] first stages with a D pin[listed $no_data_pin]"

  # Find launching registers
  # Leave ports out: the asynchronous inputs carry a clock only for their own bound, and no pointer.
  set rows {}
  set crossings 0
  foreach stage $stages {
    lassign $stage pin clocks
    set capture [expr {$clocks == "" ? "none" : [join $clocks +]}]
    set launching {}
    foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
      foreach clock [get_property $start clocks] {
        set launch [get_name $clock]
        if {$launch ni $clocks} {
          dict lappend launching $launch $start
        }
      }
    }

    # Read each applied bound
    # Add the setup time back and take the launching edge off, since with -ignore_clock_latency the
    # timer's required time is the launching edge plus the bound less the setup time.
    dict for {launch starts} $launching {
      incr crossings
      set bound ""
      set unbounded ""
      set ends [find_timing_paths -from $starts -to $pin -path_delay max -unconstrained \
        -group_path_count 100 -endpoint_path_count 100]
      set found 0
      foreach end $ends {
        if {[catch {get_name [get_property $end startpoint_clock]} start_clock] || $start_clock != $launch} {
          continue
        }
        incr found
        if {![$end is_path_delay]} {
          set unbounded [expr {[$end is_unconstrained] ? "unconstrained" : "timed as a clock to clock check"}]
          continue
        }
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] all edge_clock mark]} {
          set unbounded "bound unread, no launching edge in the path tag"
          continue
        }
        set edge_time [[sta::find_clock $edge_clock] time [expr {$mark == "^" ? "rise" : "fall"}]]
        set value [sta::time_sta_ui [expr {[$end data_required_time] + [$end margin] - $edge_time}]]
        if {$bound == "" || $value > $bound} {
          set bound $value
        }
      }
      if {$found == 0} {
        set unbounded "no path in the timer, a false path or a clock group"
      }
      dict lappend rows "$launch $capture" [list [get_full_name $pin] $bound $unbounded]
    }
  }
  verdict {$crossings > 0} "$mode: $crossings crossing endpoints found"
  incr checked $crossings

  # Compare with the limits
  puts [format "%-8s %-9s %-9s %9s %19s %10s %5s %9s" mode launch capture endpoints "bound ps" "limit ps" over unbounded]
  set problems {}
  foreach key [lsort [dict keys $rows]] {
    lassign $key launch capture
    set total [llength [dict get $rows $key]]
    set limit [expr {[get_property [get_clocks $launch] period] - $skew}]
    set least ""
    set most ""
    set over {}
    set unbounded {}
    foreach row [dict get $rows $key] {
      lassign $row name bound reason
      if {$reason != ""} {
        lappend unbounded "$name ($reason)"
        continue
      }
      if {$least == "" || $bound < $least} {
        set least $bound
      }
      if {$most == "" || $bound > $most} {
        set most $bound
      }
      if {$bound > $limit + 0.001} {
        lappend over "$name at [format %.3f $bound] ps"
      }
    }
    if {$most == ""} {
      set bounds "-"
    } elseif {abs($most - $least) < 0.001} {
      set bounds [format %.3f $most]
    } else {
      set bounds [format "%.3f to %.3f" $least $most]
    }
    puts [format "%-8s %-9s %-9s %9d %19s %10.3f %5d %9d" $mode $launch $capture $total $bounds $limit \
      [llength $over] [llength $unbounded]]
    set crossing "$mode $launch to $capture"
    if {$over != ""} {
      lappend problems [list "$crossing: [llength $over] of $total endpoints over the [format %.3f $limit] ps limit" $over]
      incr over_count [llength $over]
    }
    if {$unbounded != ""} {
      lappend problems [list "$crossing: [llength $unbounded] of $total endpoints without a set_max_delay bound" $unbounded]
      incr unbounded_count [llength $unbounded]
    }
  }
  foreach problem $problems {
    lassign $problem text items
    verdict 0 "$text[listed $items]"
  }
  verdict {$problems == ""} "$mode: every crossing bounded within the launching period less [format %.3f $skew] ps"
}

puts "checked $checked crossing endpoints in [join $modes {, }]: $over_count over the limit, $unbounded_count without a bound"
finish
