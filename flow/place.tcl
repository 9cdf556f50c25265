# pbx placement
source flow/common.tcl

stage_note "place: reading the scan netlist"
load_stage scan
read_mode func
set_dont_use $::env(DONT_USE_CELLS)

# Buffer the ports. Inputs held by case analysis are skipped by buffer_ports.
stage_note "place: port buffers"
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {test_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  set first_master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] > 1 || ![string match BUF* [$first_master getName]]} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_input_buffer
  }
}

# Spare cells for metal-only changes. Each group holds the mix below on two
# abutting rows, with its inputs on tie cells of its own, and is fixed before global
# placement so that the placer works round it. The tie cells are LVT, because
# repair_tie_fanout below splits the RVT ties of the netlist only.
stage_note "place: spare cells"
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_rows {
  {INVx2 INVx2 INVx4 BUFx2 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 DFFHQNx1 TIELOx1}
  {AOI22x1 OAI22x1 AO22x1 SDFHx1 SDFHx1 DFFASRHQNx1 TIELOx1 TIEHIx1}
}
set spare_high_pins {SETN RESETN}

# Find the logic bands between the macro rows
set bucket_bottom ""
set bucket_top ""
set queue_bottom ""
set queue_top ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match g_bucket* [$inst getName]]} {
    set row bucket
  } else {
    set row queue
  }
  foreach {edge value compare} [list bottom [$box yMin] < top [$box yMax] >] {
    set current [set ${row}_$edge]
    if {$current == "" || [expr "$value $compare $current"]} {
      set ${row}_$edge $value
    }
  }
}
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_width [$core dx]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set ingest_y0 [expr {$bucket_top + $halo}]
set ingest_y1 [$core yMax]
set ring_y0 [expr {$queue_top + $halo}]
set ring_y1 [expr {$bucket_bottom - $halo}]
set merge_y0 [$core yMin]
set merge_y1 [expr {$queue_bottom - $halo}]

# Target points: two lines in the ingest and merge bands, one in the ring band
# clear of the pass-through centre, and one group beside each controller
set columns $::env(SPARE_COLUMNS)
set targets {}
foreach {y0 y1 lines domain} [list $ingest_y0 $ingest_y1 2 core $merge_y0 $merge_y1 2 core $ring_y0 $ring_y1 1 ring] {
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {$y0 + ($y1 - $y0) * ($line + 1) / ($lines + 1)}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_x0 + $core_width * ($column + 0.5) / $columns}]
      if {$lines == 1 && abs($x - ($core_x0 + $core_width / 2)) < $core_width / $columns} {
        continue
      }
      lappend targets [list $x $y $domain]
    }
  }
}
set controller_offset [expr {round($::env(SPARE_CONTROLLER_OFFSET_UM) * $dbu)}]
foreach side {-1 1} domain {core ring} {
  set x [expr {$core_x0 + $core_width / 2 + $side * $controller_offset}]
  lappend targets [list $x [expr {($ring_y0 + $ring_y1) / 2}] $domain]
}

# Spare flops are clocked by the tree of their band's domain, because OpenSTA
# reports a flop with a tied clock pin as an unclocked register
foreach domain {core ring} {
  set clock_net($domain) [[[$block findInst u_${domain}_occ.u_clock_or.u_cell] findITerm Y] getNet]
}

# Occupied spans of each row: fixed cells and earlier spares
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
array set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [lsearch {FIRM LOCKED FIXED COVER} [$inst getPlacementStatus]] < 0} {
    continue
  }
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Return the free x nearest to x for a span of the given width on a row, or "" if none
proc free_x {row x width} {
  global taken
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set y [$box yMin]
  set spans {}
  if {[info exists taken($y)]} {
    set spans $taken($y)
  }
  set origin [$box xMin]
  set start [expr {$origin + round(($x - $width / 2.0 - $origin) / double($site)) * $site}]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
        continue
      }
      set clear 1
      foreach span $spans {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return ""
}

# Lay each group on the two rows nearest its target point
set group 0
set spare_list {}
foreach target $targets {
  lassign $target x y domain
  set nearest {}
  foreach entry $rows {
    lappend nearest [list [expr {abs([lindex $entry 0] - $y)}] [lindex $entry 1]]
  }
  set nearest [lsort -integer -index 0 $nearest]
  set placed_rows 0
  set used_y {}
  foreach candidate $nearest {
    if {$placed_rows == [llength $spare_rows]} {
      break
    }
    set row [lindex $candidate 1]
    if {[lsearch $used_y [[$row getBBox] yMin]] >= 0} {
      continue
    }
    set cells [lindex $spare_rows $placed_rows]
    set masters {}
    set width 0
    foreach cell $cells {
      set master [$db findMaster ${cell}_ASAP7_75t_L]
      if {$master == "NULL"} {
        error "no spare master ${cell}_ASAP7_75t_L"
      }
      lappend masters $master
      incr width [$master getWidth]
    }
    set left [free_x $row $x $width]
    if {$left == ""} {
      continue
    }

    # Create the row's cells, then tie every input to the row's own tie cells
    set low_net [odb::dbNet_create $block spare_${group}_${placed_rows}_low]
    set high_net ""
    set instances {}
    foreach master $masters {
      set kind [string tolower [regsub {_ASAP7_75t_L$} [$master getName] {}]]
      set name spare_${group}_${placed_rows}_[llength $instances]_$kind
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      incr left [$master getWidth]
      lappend instances $inst
    }
    foreach inst $instances {
      set master_name [[$inst getMaster] getName]
      if {[string match TIELO* $master_name]} {
        [$inst findITerm L] connect $low_net
        continue
      }
      if {[string match TIEHI* $master_name]} {
        set high_net [odb::dbNet_create $block spare_${group}_${placed_rows}_high]
        [$inst findITerm H] connect $high_net
        continue
      }
    }
    foreach inst $instances {
      set master_name [[$inst getMaster] getName]
      if {[string match TIE* $master_name]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[lsearch {SIGNAL CLOCK} [$mterm getSigType]] < 0 || [$mterm getIoType] != "INPUT"} {
          continue
        }
        if {[$mterm getName] == "CLK"} {
          $iterm connect $clock_net($domain)
        } elseif {[lsearch -exact $spare_high_pins [$mterm getName]] >= 0} {
          if {$high_net == ""} {
            error "spare group $group: [$inst getName] needs a high tie in its row"
          }
          $iterm connect $high_net
        } else {
          $iterm connect $low_net
        }
      }
      lappend spare_list [list [$inst getName] $master_name]
    }
    foreach net [list $low_net $high_net] {
      if {$net != ""} {
        $net setDoNotTouch 1
      }
    }
    set row_y [[$row getBBox] yMin]
    set first [[lindex $instances 0] getBBox]
    lappend taken($row_y) [list [$first xMin] $left]
    lappend used_y $row_y
    incr placed_rows
  }
  if {$placed_rows < [llength $spare_rows]} {
    error "no room for spare group $group near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
  }
  incr group
}

# Keep the resizer off the spare gates, once their supplies are connected.
# The spare flops stay free, because the tree builder moves their clock pins.
connect_supplies
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
set spare_area 0.0
foreach entry $spare_list {
  set master [$db findMaster [lindex $entry 1]]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spare cells: %d groups, %d cells, %.1f um2, ties aside" $group [llength $spare_list] $spare_area]

# Place by timing and routability
stage_note "place: global placement"
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Give every tied pin its own tie cell next to it. Synthesis leaves one tie cell
# per constant, and the high one drove the 1,344 register-file write-mask pins
# and four controller set pins across the die, with a slew of 30 ns at the pins.
stage_note "place: tie cells"
foreach {cell pin} {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# Build the scan enable as a planned tree from its port buffer: one root, a
# trunk buffer for each group of branches, a branch buffer for each group of
# leaves and a leaf buffer for each group of SE pins, the groups cut by
# recursive bisection of the placement. The tree's nets
# are kept from repair_design, which would rebuild the net as a buffer chain.
stage_note "place: scan enable tree"

# Split entries {x y object} into groups of at most size, halving along the longer side
proc bisect_groups {entries size} {
  set count [llength $entries]
  if {$count <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $entries]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [bisect_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [bisect_groups [lrange $sorted $cut end] $size]]
}

# Place a buffer at the mean of its loads, drive them from a new net, and return the buffer
proc tree_buffer {master name loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  set xs [lmap entry $loads {lindex $entry 0}]
  set ys [lmap entry $loads {lindex $entry 1}]
  set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
  set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach entry $loads {
    set load [lindex $entry 2]
    $load disconnect
    $load connect $net
  }
  lappend ::scan_enable_nets [$net getName]
  return $buffer
}

set scan_enable_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $scan_enable_loads] != 1} {
  error "scan_en drives [llength $scan_enable_loads] pins, not its port buffer alone"
}
set scan_enable_trunk [[[[lindex $scan_enable_loads 0] getInst] findITerm Y] getNet]
set enable_pins {}
foreach iterm [$scan_enable_trunk getITerms] {
  if {[$iterm getMTerm] == "NULL" || [[$iterm getMTerm] getName] != "SE" || [$iterm isOutputSignal]} {
    continue
  }
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && ![string match spare_* [[$iterm getInst] getName]]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend enable_pins [list $x $y $iterm]
  }
}
set ::scan_enable_nets {}
set leaves {}
set index 0
foreach group [bisect_groups $enable_pins $::env(SCAN_ENABLE_LEAF_LOADS)] {
  set leaf [tree_buffer [$db findMaster $::env(SCAN_ENABLE_LEAF_BUFFER)] scan_enable_leaf_$index $group]
  lassign [$leaf getLocation] x y
  lappend leaves [list $x $y [$leaf findITerm A]]
  incr index
}
set branches {}
set index 0
foreach group [bisect_groups $leaves $::env(SCAN_ENABLE_BRANCH_LOADS)] {
  set branch [tree_buffer [$db findMaster $::env(SCAN_ENABLE_BRANCH_BUFFER)] scan_enable_branch_$index $group]
  lassign [$branch getLocation] x y
  lappend branches [list $x $y [$branch findITerm A]]
  incr index
}
set trunks {}
set index 0
foreach group [bisect_groups $branches $::env(SCAN_ENABLE_TRUNK_LOADS)] {
  set trunk [tree_buffer [$db findMaster $::env(SCAN_ENABLE_TRUNK_BUFFER)] scan_enable_trunk_$index $group]
  lassign [$trunk getLocation] x y
  lappend trunks [list $x $y [$trunk findITerm A]]
  incr index
}
set root [tree_buffer [$db findMaster $::env(SCAN_ENABLE_ROOT_BUFFER)] scan_enable_root $trunks]
[$root findITerm A] connect $scan_enable_trunk
connect_supplies
puts [format "scan enable tree: %d SE pins, %d leaves, %d branches, %d trunks, one root" \
  [llength $enable_pins] [llength $leaves] [llength $branches] [llength $trunks]]
set_dont_touch [get_nets $::scan_enable_nets]

# Repair slew, capacitance and fanout. The mode pins are freed for this step,
# because the resizer leaves a net with a constant alone and scan_en reaches every scan flop.
stage_note "place: repair_design"
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
unset_dont_touch [get_nets $::scan_enable_nets]
read_mode func
report_design_area

# Legalize
stage_note "place: detailed placement"
detailed_placement
optimize_mirroring
check_placement
connect_supplies
check_supplies
check_macros

# Estimate routing overflow
stage_note "place: global route estimate"
global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -placement

write_stage place
report_design_area
stage_note "place: done"
