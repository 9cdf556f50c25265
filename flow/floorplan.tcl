# pbx floorplan
source flow/common.tcl

stage_note "floorplan: reading the netlist"
read_views
read_verilog $out/synth.v
link_design $design
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set track_step 2.16

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc to_dbu {value} {
  global dbu
  return [expr {int(round($value * $dbu))}]
}

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match DFF* [$master getName]]} {
      incr flops
    }
  }
}

# Size the core for the routed utilization
set scan_area [expr {$flops * (1.35 - 1.08) * $row_height}]
# Allow 4,500 hold buffers (BUFx2), the middle of the expected 3,300 to 6,000
set hold_area [expr {4500 * 0.216 * $row_height}]
set growth_area [expr {$cell_area * $::env(GROWTH_PCT) / 100.0}]
set final_area [expr {$cell_area + $scan_area + $hold_area + $growth_area + $macro_area}]
set margin $::env(CORE_MARGIN_UM)

# Take the outline frozen at RTL freeze, and stop when the estimate leaves the band
set die_width $::env(DIE_WIDTH_UM)
set die_height $::env(DIE_HEIGHT_UM)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set estimate_pct [expr {100.0 * $final_area / ($core_width * $core_height)}]
lassign $::env(UTIL_BAND) band_low band_high
set sizing [open $reports/floorplan_sizing.txt w]
puts $sizing [format "cells                 %d" $cells]
puts $sizing [format "flops                 %d" $flops]
puts $sizing [format "cell area um2         %.1f" $cell_area]
puts $sizing [format "macro area um2        %.1f" $macro_area]
puts $sizing [format "scan allowance um2    %.1f" $scan_area]
puts $sizing [format "hold allowance um2    %.1f" $hold_area]
puts $sizing [format "growth allowance um2  %.1f" $growth_area]
puts $sizing [format "routed estimate um2   %.1f" $final_area]
puts $sizing [format "core um               %.2f x %.2f" $core_width $core_height]
puts $sizing [format "die um                %.2f x %.2f" $die_width $die_height]
puts $sizing [format "outline ratio         %.3f" [expr {$die_width / $die_height}]]
puts $sizing [format "utilization now pct   %.1f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $sizing [format "routed estimate pct   %.1f" $estimate_pct]
close $sizing
puts [exec cat $reports/floorplan_sizing.txt]
if {$estimate_pct < $band_low || $estimate_pct > $band_high} {
  error [format "routed utilization estimate %.1f%% outside %s%% on the frozen outline" $estimate_pct $::env(UTIL_BAND)]
}

# Create the outline, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Find the macros of each store by hierarchy
proc natural_key {name} {
  set key ""
  foreach {all text digits} [regexp -all -inline {(\D*)(\d*)} $name] {
    append key $text
    if {$digits != ""} {
      append key [format %06d [scan $digits %d]]
    }
  }
  return $key
}

proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found [list [natural_key [$inst getName]] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

set bucket_macros [macros_of {u_bucket}]
set queue_macros [macros_of {u_queue}]
set loopback_macros [macros_of {u_loopback}]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {[llength $bucket_macros] != 9 || [llength $queue_macros] != 9 || [llength $loopback_macros] != 3} {
  error "expected 9 bucket, 9 queue and 3 loopback macros, found [llength $bucket_macros], [llength $queue_macros], [llength $loopback_macros]"
}
if {$macro_count != 21} {
  error "found $macro_count macros, of which 21 belong to a store"
}

# Place a row of macros in face-to-face pairs.
# The left macro of a pair is mirrored (FN) so both pin edges face the shared channel.
proc place_macro_row {macros y_bottom align} {
  global site_width track_step margin core_width
  set channel $::env(PIN_CHANNEL_UM)
  set gap $::env(PAIR_GAP_UM)
  set widths {}
  set row_width 0.0
  set count [llength $macros]
  for {set index 0} {$index < $count} {incr index} {
    set master [[lindex $macros $index] getMaster]
    set width [expr {[$master getWidth] / 1000.0}]
    set row_width [expr {$row_width + $width}]
    if {$index % 2 == 1 || $index == $count - 1} {
      set row_width [expr {$row_width + $channel}]
    }
    if {$index % 2 == 1 && $index < $count - 1} {
      set row_width [expr {$row_width + $gap}]
    }
  }
  set x [snap_down [expr {$margin + ($core_width - $row_width) / 2.0}] $site_width]
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $macros $index]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    if {$align == "top"} {
      set y [snap_down [expr {$y_bottom - $height}] $track_step]
    } else {
      set y $y_bottom
    }
    if {$index % 2 == 0 && $index < $count - 1} {
      set orient MY
      set next_x [expr {$x + $width + $channel}]
    } elseif {$index % 2 == 0} {
      set orient R0
      set x [expr {$x + $channel}]
      set next_x [expr {$x + $width}]
    } else {
      set orient R0
      set next_x [expr {$x + $width + $gap}]
    }
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    set halo [to_dbu $::env(MACRO_HALO_UM)]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set x [snap [expr {$next_x}] $site_width]
  }
  return $row_width
}

proc row_height_of {macros} {
  set height 0
  foreach inst $macros {
    set height [expr {max($height, [[$inst getMaster] getHeight] / 1000.0)}]
  }
  return $height
}

set core_top [expr {$margin + $core_height}]
set bucket_top [snap_down [expr {$core_top - $core_height * $::env(INGEST_BAND_PCT) / 100.0}] $track_step]
set queue_bottom [snap [expr {$margin + $core_height * $::env(MERGE_BAND_PCT) / 100.0}] $track_step]
set queue_row [concat $queue_macros $loopback_macros]
set ring_band [expr {$bucket_top - [row_height_of $bucket_macros] - $queue_bottom - [row_height_of $queue_row]}]
if {$ring_band < $::env(RING_BAND_MIN_UM)} {
  error [format "the ring band between the macro rows is %.2f um, below %.2f um" $ring_band $::env(RING_BAND_MIN_UM)]
}
set bucket_width [place_macro_row $bucket_macros $bucket_top top]
set queue_width [place_macro_row $queue_row $queue_bottom bottom]
puts [format "bucket row %.2f um wide, top at %.2f; queue row %.2f um wide, bottom at %.2f" \
  $bucket_width $bucket_top $queue_width $queue_bottom]
check_macros

# Fix the clock controllers' gates at the die centre, in the ring band, so that both trees start there
proc place_on_row {inst x y} {
  global site_width
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y_dbu [to_dbu $y]
    if {$y_dbu >= [$box yMin] && $y_dbu < [$box yMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation [to_dbu [snap_down $x $site_width]] [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no row at $y for [$inst getName]"
}

set centre_x [expr {$margin + $core_width / 2.0}]
set centre_y [expr {($bucket_top - [row_height_of $bucket_macros] + $queue_bottom + [row_height_of $queue_row]) / 2.0}]
foreach occ {u_core_occ u_ring_occ} side {-1 1} {
  set x [expr {$centre_x + $side * $::env(OCC_OFFSET_UM)}]
  foreach cell {u_pll_gate u_scan_gate u_clock_or} dy {0 0.27 0.54} {
    set inst [$block findInst $occ.$cell.u_cell]
    if {$inst == "NULL"} {
      error "no clock controller cell $occ.$cell.u_cell"
    }
    place_on_row $inst $x [expr {$centre_y + $dy + 0.1}]
  }
}

# Place pins by edge, in bit order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [list [natural_key [$bterm getName]] [$bterm getName]]
    }
  }
  set sorted {}
  foreach pair [lsort -index 0 $names] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc place_edge_pins {pins edge start end} {
  global die_width die_height
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {($end - $start) / double($count)}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      north {
        set location [list [expr {[snap $along 0.048] + 0.012}] $die_height]
        set layer M5
        set size {0.024 0.192}
      }
      south {
        set location [list [expr {[snap $along 0.048] + 0.012}] 0]
        set layer M5
        set size {0.024 0.192}
      }
      west {
        set location [list 0 [expr {[snap $along 0.048] + 0.012}]]
        set layer M4
        set size {0.192 0.024}
      }
      east {
        set location [list $die_width [expr {[snap $along 0.048] + 0.012}]]
        set layer M4
        set size {0.192 0.024}
      }
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
  }
}

set north_pins [concat [ports_matching prim_valid] [ports_matching prim_ready] [ports_matching prim_data*]]
set bin_pins [concat [ports_matching bin_valid] [ports_matching bin_ready] [ports_matching bin_data*]]
set middle_pins {}
foreach pattern {core_clk ring_clk scan_clk core_rst_n ring_rst_n die_id* test_mode scan_en scan_trigger \
    scan_core_in* scan_core_out* scan_ring_in* scan_ring_out*} {
  set middle_pins [concat $middle_pins [ports_matching $pattern]]
}
set west_pins [ports_matching ring_in_flit*]
set east_pins [concat [ports_matching ring_out_flit*] [ports_matching ring_error]]

set edge_start [expr {$margin + 0.05 * $core_width}]
set edge_end [expr {$margin + 0.95 * $core_width}]
place_edge_pins $north_pins north $edge_start $edge_end
set middle_half [expr {[llength $middle_pins] * 0.192 / 2.0 + 2.0}]
set centre [expr {$die_width / 2.0}]
set half [expr {[llength $bin_pins] / 2}]
place_edge_pins [lrange $bin_pins 0 [expr {$half - 1}]] south $edge_start [expr {$centre - $middle_half}]
place_edge_pins $middle_pins south [expr {$centre - $middle_half + 2.0}] [expr {$centre + $middle_half - 2.0}]
place_edge_pins [lrange $bin_pins $half end] south [expr {$centre + $middle_half}] $edge_end

# Ring pins stand at the height of the ring band
set ring_centre [expr {($bucket_top - [row_height_of $bucket_macros] + $queue_bottom + [row_height_of $queue_row]) / 2.0}]
set ring_half [expr {[llength $east_pins] * $::env(RING_PIN_PITCH_UM) / 2.0}]
place_edge_pins $west_pins west [expr {$ring_centre - $ring_half}] [expr {$ring_centre + $ring_half}]
place_edge_pins $east_pins east [expr {$ring_centre - $ring_half}] [expr {$ring_centre + $ring_half}]

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    puts "pin [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins have no place"
}

# Insert taps and end caps
stage_note "floorplan: taps"
tapcell -distance $::env(TAP_DISTANCE_UM) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)

# Build the power grid
stage_note "floorplan: power grid"
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
# Spread the bump current on M8 and M9 straps at the kit's widest line, 2 um
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Spread the V6 cuts, since the default arrays break the via spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Spread the V8 cuts, since the default arrays break the wire rules in the GDS
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Feed each register file from M7 down, at twice the core density on M5 and M6
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACRO_MASTERS) \
  -halo [list $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8}
pdngen
check_supplies

write_stage floorplan
stage_note "floorplan: done"
