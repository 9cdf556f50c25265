# pbx hand-off views
source flow/common.tcl

# The views come from several sessions, chosen by VIEWS_PASS: abstract (LEF and
# netlist with supplies), then flat and model once per mode and corner. A timing
# session loads one corner only, because with several corners loaded
# write_timing_model gives the fast model the slow clock-to-output.
set pass $::env(VIEWS_PASS)
set views $::env(VIEWS_DIR)
set work $views/work

if {$pass == "abstract"} {
  stage_note "views: abstract and netlist with supplies"
  read_db $out/final.odb
  file mkdir $work
  # Cover every layer that holds a shape. Routers reach the edge pins through
  # their own macro's cover, and cut-outs would show wires of the neighbouring
  # pins' nets as free.
  write_abstract_lef -bloat_occupied_layers $work/pbx.lef
  set channel [open $work/pbx.lef]
  set abstract [read $channel]
  close $channel
  set channel [open $views/pbx.lef w]
  puts $channel "# pbx abstract"
  puts $channel "# Generated file, do not edit: make views writes it with flow/views.tcl,"
  puts $channel "# and make views-update copies it into views/."
  puts -nonewline $channel $abstract
  close $channel
  write_verilog -include_pwr_gnd $views/pbx_supplies.v
  stage_note "views: abstract done"
  exit
}

set mode $::env(MODE)
set corner $::env(CORNER)
set ::env(CORNERS) $corner
set session $work/${mode}_$corner
file mkdir $session
stage_note "views: $pass session, $mode mode at [string toupper $corner]"
load_stage final
set ::clock_tree_built 1

proc ps {seconds} {
  return [format %.5f [sta::time_sta_ui $seconds]]
}

proc edge_name {mark} {
  return [expr {$mark == "^" ? "rise" : "fall"}]
}

# Worst requirement of an input per check, capture clock edge and data edge, counted
# from the clock edge at the block's clock pin. Ports whose fanout reaches no
# register or output, and ports held by case analysis, are listed with the reason.
proc input_figures {port channel} {
  set pin [sta::get_port_pin $port]
  set name [get_full_name $port]
  set constant [sta::pin_case_logic_value $pin]
  if {$constant == "0" || $constant == "1"} {
    puts $channel "untimed $name - - - constant_$constant"
    return
  }
  set ends [sta::find_fanout_pins [list $pin] 1 1 0 0 0 0]
  if {$ends == ""} {
    puts $channel "untimed $name - - - unloaded"
    return
  }
  set worst [dict create]
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from $port -to $ends -path_delay min_max -group_path_count 1000000 \
        -endpoint_path_count 4] {
      if {[$end is_unconstrained]} {
        continue
      }
      if {[$end is_output_delay]} {
        error "$name: combinational path to [get_full_name [[$end path] pin]], which the models do not hold"
      }
      set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      set clock [get_name [$end target_clk]]
      set edge [[$end target_clk_edge] transition]
      set margin [$end margin]
      # A bound set with -ignore_clock_latency counts no clock insertion, so the
      # figure is the data delay and the register's setup time
      if {[$end is_path_delay]} {
        if {[$end min_max] != "max"} {
          error "$name: minimum delay bound, which the models do not hold"
        }
        set figure bound
        set value [expr {$data + $margin}]
      } elseif {[$end min_max] == "max"} {
        set figure [expr {[$end check_role] == "recovery" ? "recovery" : "setup"}]
        set value [expr {$data - [$end target_clk_delay] + $margin}]
      } else {
        set figure [expr {[$end check_role] == "removal" ? "removal" : "hold"}]
        set value [expr {[$end target_clk_delay] - $data + $margin}]
      }
      set key [list $figure $clock [edge_name $edge] $rf]
      if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
  }
  if {[dict size $worst] == 0} {
    puts $channel "untimed $name - - - blocked"
    return
  }
  dict for {key value} $worst {
    lassign $key figure clock edge rf
    puts $channel "$figure $name $clock $edge $rf [ps $value]"
  }
}

# Latest and earliest arrival at an output per launching clock edge and output
# edge, counted from the clock edge at the block's clock pin
proc output_figures {port channel} {
  set pin [sta::get_port_pin $port]
  set name [get_full_name $port]
  set latest [dict create]
  set earliest [dict create]
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {[string match "*(clock *" $tag] || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag all clock mark]} {
            continue
          }
          set edge [edge_name $mark]
          set value [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          set key [list $clock $edge $rf]
          if {$side == "max"} {
            if {![dict exists $latest $key] || $value > [dict get $latest $key]} {
              dict set latest $key $value
            }
          } elseif {![dict exists $earliest $key] || $value < [dict get $earliest $key]} {
            dict set earliest $key $value
          }
        }
        $paths finish
      }
    }
  }
  if {[dict size $latest] == 0 && [dict size $earliest] == 0} {
    set constant [sta::pin_sim_logic_value $pin]
    set reason [expr {$constant == "0" || $constant == "1" ? "constant_$constant" : "unclocked"}]
    puts $channel "untimed $name - - - $reason"
    return
  }
  foreach figure {output_max output_min} values [list $latest $earliest] {
    dict for {key value} $values {
      lassign $key clock edge rf
      puts $channel "$figure $name $clock $edge $rf [ps $value]"
    }
  }
}

# Earliest and latest arrival of each clock edge at its sinks
proc insertion_figures {clock port channel} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line all source]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line all earliest latest]} {
      puts $channel "insertion_min $port [get_name $clock] $source $source [format %.5f $earliest]"
      puts $channel "insertion_max $port [get_name $clock] $source $source [format %.5f $latest]"
      incr found
    }
  }
  if {$found == 0} {
    error "[get_name $clock]: no latency in report_clock_latency"
  }
}

# Write the figures of every port of the block
proc write_figures {file} {
  set start [clock seconds]
  set channel [open $file w]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      insertion_figures $clock [get_full_name $port] $channel
      lappend clock_ports [get_full_name $port]
    }
  }
  set block [ord::get_db_block]
  set count 0
  foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
    if {$port in $clock_ports || [[$block findBTerm $port] getSigType] in {POWER GROUND}} {
      continue
    }
    set object [get_ports $port]
    if {[get_property $object direction] == "input"} {
      input_figures $object $channel
    } else {
      output_figures $object $channel
    }
    incr count
  }
  close $channel
  stage_note "views: figures of $count ports and [llength $clock_ports] clock ports in [expr {[clock seconds] - $start}] s"
}

# Flat timing as signed off, and the mode's constraints for integration
if {$pass == "flat"} {
  read_mode $mode
  stage_parasitics final
  write_figures $session/flat.txt
  # Write the constraints from the SS session, so that the mean-arrival reference pins are those of the setup corner
  if {$corner == "ss"} {
    write_sdc -no_timestamp -digits 4 $views/pbx_$mode.sdc
  }
  stage_note "views: flat figures written"
  exit
}

# Take the driving cell off the clock ports. The figures then count from the
# clock pin itself, where the clock driver at the top takes over, and
# write_timing_model would count the driver's delay into every arc.
file copy -force constraints/pbx_$mode.sdc $session/pbx_$mode.sdc
set channel [open constraints/pbx_common.sdc]
set constraints [read $channel]
close $channel
set edits [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $constraints {\1[all_inputs -no_clocks]} constraints]
if {$edits != 1} {
  error "constraints/pbx_common.sdc: expected one set_driving_cell on all inputs, found $edits"
}
set channel [open $session/pbx_common.sdc w]
puts -nonewline $channel $constraints
close $channel
read_sdc $session/pbx_$mode.sdc
stage_parasitics final

# Time the block with derates and loads before write_timing_model sets them aside
write_figures $session/pin.txt

# Write the pins and load tables, which scripts/bound_views.py fills with the figures
set library pbx_${mode}_$corner
write_timing_model -library_name $library -cell_name pbx $session/model.lib
stage_note "views: timing model written"

# Give the model the outline area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [format %.4f [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]]
set channel [open $session/model.lib]
set model [read $channel]
close $channel
# The writer sums the cell areas and leaves out the semicolon
if {[regsub -line {^(\s*area :) [0-9.eE+-]+\s*;?\s*$} $model "\\1 $area ;" model] != 1} {
  error "$library: no area line in the model"
}
set channel [open $session/model.lib w]
puts -nonewline $channel $model
close $channel
stage_note "views: model session done"
