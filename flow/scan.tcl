# pbx scan insertion
source flow/common.tcl

stage_note "scan: reading the floorplan"
load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Flops that stay plain: reset synchronizers and the clock controllers
proc keeps_plain {name} {
  return [regexp {^(u_reset|u_core_occ|u_ring_occ)\.} $name]
}

proc is_first_stage {name} {
  return [string match *first_stage* $name]
}

# Swap plain flops for scan flops of the same size and flavour.
# OpenROAD's scan_replace crashes on this kit, so the flops are replaced in the database.
stage_note "scan: swapping flops"
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(SL|L|R)$} $master all drive flavour]} {
    continue
  }
  if {[keeps_plain [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master == "NULL"} {
    error "no scan flop for $master"
  }
  # The masters differ in pin count, so the flop is rebuilt under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "scan flops: $swapped, plain flops kept: $kept"
connect_supplies

# Place roughly, so that chains can follow the placement
stage_note "scan: global placement for stitching"
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Find each scan flop's domain from the controller that drives its clock
set flops(core) {}
set flops(ring) {}
set stray 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root_of [[$inst findITerm CLK] getNet]]
  switch $root {
    u_core_occ {
      set domain core
    }
    u_ring_occ {
      set domain ring
    }
    default {
      puts "scan flop [$inst getName] is clocked by neither controller"
      incr stray
      continue
    }
  }
  lassign [$inst getLocation] x y
  lappend flops($domain) [list $x $y $inst]
}
if {$stray > 0} {
  error "$stray scan flops have no domain"
}

# Order one domain's flops into chains: equal strips from west to east,
# each walked north in its west half and back south in its east half.
proc order_chains {entries count} {
  set total [llength $entries]
  set by_x [lsort -integer -index 0 $entries]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $north $south] {
      lappend order [lindex $entry 2]
    }

    # End no chain on a synchronizer's first stage: move the last other flop to the end
    if {[is_first_stage [[lindex $order end] getName]]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![is_first_stage [[lindex $order $index] getName]]} {
          set moved [lindex $order $index]
          set order [lreplace $order $index $index]
          lappend order $moved
          break
        }
      }
    }
    lappend chains $order
  }
  return $chains
}

# Connect a port to a net, creating the net if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

stage_note "scan: stitching"
set scan_enable [port_net scan_en]
set list [open $out/scan_chains.txt w]
puts $list "# chain domain position instance (QN feeds the next SI, so every stage inverts)"
foreach {domain count} [list core $::env(CORE_CHAINS) ring $::env(RING_CHAINS)] {
  set chains [order_chains $flops($domain) $count]
  for {set chain 0} {$chain < $count} {incr chain} {
    set order [lindex $chains $chain]
    set in_port "scan_${domain}_in\[$chain\]"
    set out_port "scan_${domain}_out\[$chain\]"
    set previous [port_net $in_port]
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable
      set previous [output_net $inst]
      puts $list "$domain$chain $domain $position [$inst getName]"
      incr position
    }

    # Move the output port from its tie to the last flop
    set out_bterm [$block findBTerm $out_port]
    set tie_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    if {$tie_net != "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
    puts [format "chain %-6s %5d flops, %s to %s" $domain$chain [llength $order] $in_port $out_port]
  }
}
close $list

# Check that every scan flop is stitched
set open_pins 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] == "NULL"} {
        incr open_pins
      }
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins scan pins are left open"
}

connect_supplies
check_supplies
write_stage scan
stage_note "scan: done"
