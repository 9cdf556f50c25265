# pbx flow setup

set design $::env(DESIGN)
set out $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

proc stage_note {text} {
  puts "\[pbx\] [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Read the physical views, then the timing views of both corners
proc read_views {{with_lef 1}} {
  global out platform
  if {$with_lef} {
    read_lef $::env(TECH_LEF)
    foreach flavour $::env(VT_FLAVORS) {
      read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $::env(MACRO_MASTERS) {
      read_lef $platform/lef/$macro.lef
    }
  }
  # The kit's fast XOR and half-adder views have extra conditional arcs, and the Liberty reader reports every one
  suppress_message STA 1111
  suppress_message STA 1212
  set corners {ss ff}
  if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
  }
  define_corners {*}$corners
  set ::corner_names $corners
  foreach corner $corners {
    foreach lib [lsort [glob $out/lib/$corner/*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Set layer parasitics
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # M8 and M9 have no resistance in the platform, and the drop analysis stops without one
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  if {[[ord::get_db_block] getRows] != ""} {
    set_routing_layers -signal M2-$::env(TOP_ROUTING) -clock M4-$::env(TOP_ROUTING)
  }
}

proc load_stage {name} {
  global out
  read_db $out/$name.odb
  read_views 0
  set_parasitics
}

# Take a stage's parasitics: placement estimate, global routes, or the routed extraction
proc stage_parasitics {stage} {
  global out
  switch $stage {
    floorplan - scan - place - cts {
      estimate_parasitics -placement
    }
    grt {
      if {![grt::have_routes]} {
        error "grt.odb holds no global routes"
      }
      estimate_parasitics -global_routing
    }
    default {
      set spef $out/$stage.spef
      if {![file exists $spef]} {
        error "no extracted parasitics for $stage: $spef"
      }
      foreach corner $::corner_names {
        read_spef -corner $corner $spef
      }
    }
  }
}

# Extract the routed parasitics once. The rules have a single model, used at both corners.
proc extract_stage {name} {
  global out platform
  # Give the cut layers the kit's via resistance in ohms (setRC.tcl), as the
  # sign-off extraction does, since the technology LEF leaves it at zero
  set tech [ord::get_db_tech]
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $cut] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$name.spef
}

# Route the nets that an ECO unrouted. The incremental route can stop on a pin
# without an access point (DRT-1231) on a net that the ECO did not touch, next
# to the ECO's new cells. Unroute every net of that pin's cell and route again,
# and after three such stops route every signal net from its guides.
proc route_eco {name} {
  global reports out
  set block [ord::get_db_block]
  set route [list detailed_route -output_drc $reports/${name}_drc.rpt -output_maze $out/${name}_maze.log \
    -or_seed 1 -verbose 1]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {tee -variable log $route} message]} {
      return
    }
    if {![regexp {DRT-1231\] Pin (.+)/([^/ ]+) does not have access point} $log -> name_seen pin]} {
      error "detailed route stopped: $message"
    }
    set inst [$block findInst $name_seen]
    if {$inst == "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name_seen]]
    }
    if {$inst == "NULL"} {
      puts "detailed route stopped on $name_seen/$pin, a cell not found in the database"
      break
    }
    set unrouted 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
    }
    puts "detailed route stopped on $name_seen/$pin (DRT-1231), $unrouted nets of its cell unrouted, attempt $attempt"
  }
  stage_note "$name: detailed_route of every signal net"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  {*}$route
}

# Read one mode's constraints
proc read_mode {mode} {
  global design
  set ::pbx_mode $mode
  read_sdc constraints/pbx_$mode.sdc
}

proc write_stage {name} {
  global out
  write_db $out/$name.odb
  write_def $out/$name.def
}

# Keep supply pins on their nets after cells are added
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Fail on supply pins left off a net
proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
        incr unconnected
        if {$unconnected <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins are not connected"
  }
}

# Fail on unplaced, overlapping or off-grid macros
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "macro [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro [$inst getName] lies outside the die"
    }
    foreach other $boxes {
      lassign $other name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macro [$inst getName] overlaps $name"
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros placed and apart: [llength $boxes]"
}

# Name the controller at the root of a clock net, through buffers
proc clock_root_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(u_core_occ|u_ring_occ)\.u_clock_or\.} [$inst getName] all occ]} {
      return $occ
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Count cells and area by kind and threshold flavour
proc cell_summary {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set count {cells 0 SL 0 L 0 R 0 flops 0 taps 0 macros 0 clock 0}
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      incr count(macros)
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    if {[string match TAPCELL* $name]} {
      incr count(taps)
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    incr count(cells)
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name all flavour]} {
      incr count($flavour)
    }
    if {[string match SDFH* $name] || [string match DFF* $name]} {
      incr count(flops)
    }
    if {[string match clkbuf* [$inst getName]] || [string match clock_macro* [$inst getName]]} {
      incr count(clock)
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set out [open $file w]
  puts $out [format "cells             %d" $count(cells)]
  puts $out [format "flops             %d" $count(flops)]
  puts $out [format "clock buffers     %d" $count(clock)]
  puts $out [format "taps              %d" $count(taps)]
  puts $out [format "macros            %d" $count(macros)]
  puts $out [format "cell area um2     %.1f" $cell_area]
  puts $out [format "macro area um2    %.1f" $macro_area]
  puts $out [format "core area um2     %.1f" $core_area]
  puts $out [format "tap area um2      %.1f" $tap_area]
  puts $out [format "utilization pct   %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  foreach flavour {SL L R} label {SLVT LVT RVT} {
    puts $out [format "%-17s %d (%.1f%%)" $label $count($flavour) [expr {100.0 * $count($flavour) / max($count(cells), 1)}]]
  }
  close $out
  puts [exec cat $file]
}

# Keep the shift hold repair off the input port nets. A hold buffer there delays
# every path from the port, and on bin_ready two of them took 55 ps from the
# functional input budget of the path to all 192 bin_data registers.
proc input_port_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] == "INPUT" && [$bterm getNet] != "NULL"} {
      lappend nets [get_nets [[$bterm getNet] getName]]
    }
  }
  return $nets
}

proc repair_shift_hold {} {
  set nets [input_port_nets]
  set_dont_touch $nets
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
  unset_dont_touch $nets
}
