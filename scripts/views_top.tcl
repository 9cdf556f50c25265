# pbx models at a stand-in top level
set late $::env(LATE)
set early $::env(EARLY)
set figures $::env(FIGURES)
puts "views_top: $late with read_liberty -max, $early with read_liberty -min"

read_liberty -max $late
read_liberty -min $early
read_verilog $::env(TOP)
link_design pbx_top

# Clock the block's clock pins straight from the top ports, and launch the data
# from a virtual clock of the same period
foreach clock $::env(CLOCKS) {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
create_clock -name outside -period 1000
set_input_delay 0 -clock outside [all_inputs -no_clocks]
set_load $::env(LOAD) [all_outputs]

proc ps {seconds} {
  return [format %.5f [sta::time_sta_ui $seconds]]
}

proc edge_name {mark} {
  return [expr {$mark == "^" ? "rise" : "fall"}]
}

set channel [open $figures w]

# Record the check margins at the block's inputs
set worst [dict create]
foreach end [find_timing_paths -path_delay min_max -group_path_count 1000000 -endpoint_path_count 16] {
  if {![$end is_check]} {
    continue
  }
  set pin [get_full_name [[$end path] pin]]
  if {![regsub {^u_pbx/} $pin {} port]} {
    continue
  }
  set key [list [$end check_role] $port [get_name [$end target_clk]] \
    [edge_name [[$end target_clk_edge] transition]] [edge_name [$end end_transition]]]
  set value [$end margin]
  if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
    dict set worst $key $value
  }
}
dict for {key value} $worst {
  puts $channel "[join $key] [ps $value]"
}
puts "views_top: [dict size $worst] check margins"

# Record the latest and earliest arrival at each output
set count 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach vertex [[sta::get_port_pin $port] vertices] {
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] all clock mark] || $clock == "outside"} {
            continue
          }
          set edge [edge_name $mark]
          set value [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          puts $channel "output_$side $name $clock $edge $rf [ps $value]"
          incr count
        }
        $paths finish
      }
    }
  }
}
puts "views_top: $count output arrivals"

# Record the insertion that the top reads from the clock tree arcs
foreach clock $::env(CLOCKS) {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line all source]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line all earliest latest]} {
      puts $channel "insertion_min $clock $clock $source $source [format %.5f $earliest]"
      puts $channel "insertion_max $clock $clock $source $source [format %.5f $latest]"
    }
  }
}
close $channel
puts "views_top: figures written to $figures"
