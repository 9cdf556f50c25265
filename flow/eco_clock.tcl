# pbx clock ECO on the routed database: macro clock pins behind a slow feed
source flow/common.tcl

# Each macro clock pin hangs on a buffer of its own, fed from the input net of
# a leaf buffer (cts.tcl). On release 1.1 three such buffers shared their feed
# with eleven leaf buffers, and that net, 40 by 47 um from one BUFx16f, gave
# them 100 to 104 ps of input slew and an arrival 34 ps after its driver's
# output. Their three register file clock pins then read 350.3 to 354.1 ps of
# CORE insertion at SS, against the 350 ps budget, and every other macro clock
# pin at most 338.4 ps.
#
# This stage finds every macro clock pin whose SS arrival lies within
# ECO_CLOCK_MARGIN_PS of INSERTION_MAX_PS. Their macro buffers, grouped by
# feed net, get a feed of their own: a CLOCK_MACRO_FEED_BUFFER beside the feed
# net's driver, on that driver's input net. Each such macro buffer also becomes
# a CLOCK_MACRO_LATE_BUFFER. On the layout of a32c878 the feeds alone left
# one of 18 late pins at 350.2 ps (349.6 ps before), because every one of them
# hung on a BUFx4 macro buffer driving a register file clock pin. Only the new and
# resized buffers move; their clock nets are routed, and the result is
# extracted.
#
# It runs in two sessions, chosen by ECO_CLOCK_PASS. The edit pass reads SS
# alone, as check-clock-tree does, makes the change, routes it and extracts
# eco_clock_edit.spef. The repair pass reads that extraction at both corners,
# repairs setup and functional hold with the flow's margins, and routes again in
# its own session only if the repair changed the netlist. A route that goes on
# after a DRT-1231 stop in the session of the stopped one can leave shorts
# (flow/README.rst), and the second session's route starts clean.
set pass $::env(ECO_CLOCK_PASS)

proc unroute {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc route_fill_extract {name} {
  global reports
  file delete -force $reports/${name}_drc.rpt
  route_eco $name
  if {![file exists $reports/${name}_drc.rpt]} {
    error "$name: the router wrote no violation report"
  }
  set drc [open $reports/${name}_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
  puts "$name: router violations left: $violations"
  if {$violations > 0} {
    error "$name: the route left $violations violations"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  connect_supplies
  check_supplies
  check_macros
  write_stage $name
  report_design_area
  stage_note "$name: extraction"
  extract_stage $name
}

if {$pass == "edit"} {
  set ::env(CORNERS) ss
  stage_note "eco_clock: edit pass, reading eco_last at SS"
  load_stage eco_last
  set ::clock_tree_built 1
  read_mode func
  stage_parasitics eco_last
  set block [ord::get_db_block]

  # Macro clock pins near the budget, grouped by the feed net of their buffer
  set bound [expr {$::env(INSERTION_MAX_PS) - $::env(ECO_CLOCK_MARGIN_PS)}]
  set feeds {}
  set pins_seen 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != "CLOCK"} {
        continue
      }
      incr pins_seen
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival <= $bound} {
        continue
      }
      set buffer ""
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          set buffer [$load getInst]
        }
      }
      if {$buffer == "" || ![string match clock_macro_buffer_* [$buffer getName]]} {
        error "[$inst getName]/[[$iterm getMTerm] getName] at $arrival ps is not driven by a macro clock buffer"
      }
      set feed [[[$buffer findITerm A] getNet] getName]
      set slew [get_property [get_pins [$buffer getName]/A] slew_max_rise]
      puts [format "%s/%s: %.1f ps, buffer %s, feed %s, %.1f ps of slew at its input" [$inst getName] \
        [[$iterm getMTerm] getName] $arrival [$buffer getName] $feed $slew]
      dict lappend feeds $feed [$buffer getName]
    }
  }
  puts "macro clock pins: $pins_seen, over [format %.1f $bound] ps: [llength [concat {*}[dict values $feeds]]]"

  # Note the placement status, then start the incremental route before any net
  # is made, or the new nets get no guides
  remove_fillers
  foreach inst [$block getInsts] {
    set status([$inst getName]) [$inst getPlacementStatus]
  }
  global_route -start_incremental
  set changed {}
  set resized {}
  set index 0
  dict for {feed buffers} $feeds {
    set feed_net [$block findNet $feed]
    set driver ""
    foreach iterm [$feed_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || [$driver findITerm A] == "NULL"} {
      error "$feed has no clock buffer as its driver"
    }
    set upstream [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_MACRO_FEED_BUFFER)] \
      clock_macro_feed_$index]
    set net [odb::dbNet_create $block clock_macro_feed_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    foreach name [lsort -unique $buffers] {
      set input [[$block findInst $name] findITerm A]
      $input disconnect
      $input connect $net
    }

    # Drive each late pin from the larger macro buffer
    foreach name [lsort -unique $buffers] {
      set macro_buffer [$block findInst $name]
      if {[[$macro_buffer getMaster] getName] != $::env(CLOCK_MACRO_LATE_BUFFER)} {
        puts "$name: [[$macro_buffer getMaster] getName] to $::env(CLOCK_MACRO_LATE_BUFFER)"
        $macro_buffer swapMaster [[ord::get_db] findMaster $::env(CLOCK_MACRO_LATE_BUFFER)]
        lappend resized $name
      }
      lappend changed [[[$macro_buffer findITerm Y] getNet] getName]
    }
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s (%s) on %s beside %s, feeds %s" [$buffer getName] $::env(CLOCK_MACRO_FEED_BUFFER) \
      [$upstream getName] [$driver getName] [lsort -unique $buffers]]
    lappend changed [$upstream getName] $feed [$net getName]
    incr index
  }
  if {$index == 0} {
    puts "no macro clock pin over [format %.1f $bound] ps: the layout is copied unchanged"
  }

  # Legalize the new and resized buffers alone, then give every cell its status back
  foreach inst [$block getInsts] {
    if {[info exists status([$inst getName])] && [$inst getPlacementStatus] == "PLACED" &&
        [lsearch -exact $resized [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[info exists status([$inst getName])]} {
      $inst setPlacementStatus $status([$inst getName])
    }
  }
  for {set i 0} {$i < $index} {incr i} {
    set buffer [$block findInst clock_macro_feed_$i]
    puts "clock_macro_feed_$i placed at [$buffer getLocation]"
  }

  unroute $changed
  puts "nets unrouted by the clock ECO: [llength $changed]: $changed"
  global_route -end_incremental -congestion_report_file $reports/eco_clock_edit_congestion.rpt
  stage_note "eco_clock: edit pass, detailed_route"
  route_fill_extract eco_clock_edit

  # Read the new wires back at SS and show the macro pins' arrivals
  stage_parasitics eco_clock_edit
  read_mode func
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] == "CLOCK"} {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend arrivals [list [get_property [get_pins $pin] arrival_max_rise] $pin]
      }
    }
  }
  foreach row [lrange [lsort -real -decreasing -index 0 $arrivals] 0 7] {
    puts [format "macro clock pin after the edit: %.1f ps %s" {*}$row]
  }
  stage_note "eco_clock: edit pass done"
  exit
}

# Repair pass: setup and functional hold on the edit's extraction, both corners
stage_note "eco_clock: repair pass, reading eco_clock_edit"
load_stage eco_clock_edit
set ::clock_tree_built 1
read_mode func
set_dont_use $::env(DONT_USE_CELLS)
stage_parasitics eco_clock_edit
read_mode func
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
# Note each cell's master and place and each signal net's pins
foreach inst [$block getInsts] {
  set cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins([$net getName]) [net_pins $net]
  }
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement

# The nets whose pins changed, and the nets of every cell that the repair
# added, resized or moved
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
    continue
  }
  set name [$net getName]
  set moved [expr {![info exists pins($name)] || $pins($name) != [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$moved} {
      break
    }
    set inst [$iterm getInst]
    set moved [expr {![info exists cells([$inst getName])] ||
      $cells([$inst getName]) != [list [[$inst getMaster] getName] [$inst getLocation]]}]
  }
  if {$moved} {
    lappend changed $name
  }
}
puts "nets changed by the repair: [llength $changed]"
if {[llength $changed] == 0} {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  check_placement
  connect_supplies
  check_supplies
  check_macros
  write_stage eco_clock
  file copy -force $out/eco_clock_edit.spef $out/eco_clock.spef
  stage_note "eco_clock: repair pass changed nothing, eco_clock is the edit pass's layout"
  exit
}
unroute $changed
global_route -end_incremental -congestion_report_file $reports/eco_clock_congestion.rpt
stage_note "eco_clock: repair pass, detailed_route"
route_fill_extract eco_clock
stage_parasitics eco_clock
read_mode func
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
stage_note "eco_clock: repair pass done"
