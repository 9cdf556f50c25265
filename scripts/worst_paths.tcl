# Worst setup paths for the layout picture
source flow/common.tcl

set mode $::env(MODE)
set ::env(CORNERS) ss
stage_note "worst paths: $::env(ODB) in $mode mode at SS"
read_db $::env(ODB)
read_views 0
set_parasitics
set ::clock_tree_built 1
read_mode $mode
read_spef -corner ss $::env(SPEF)
read_mode $mode

# Write each path as its slack and the places of its pins, in um
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set channel [open $::env(REPORT) w]
set ends [find_timing_paths -path_delay max -group_path_count $::env(COUNT) -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  error "$mode: no setup paths"
}
# The count applies to each path group, so keep the worst of all groups
foreach end [lrange $ends 0 [expr {$::env(COUNT) - 1}]] {
  # Draw the data path alone, from its startpoint. The timer lists the pins from the end.
  set pins [lreverse [[$end path] pins]]
  set start [lsearch -exact $pins [get_property $end startpoint]]
  if {$start < 0} {
    error "[get_full_name [$end pin]]: the startpoint is not on the path"
  }
  set points {}
  foreach pin [lrange $pins $start end] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm != "NULL"} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
    } else {
      set bterm [$block findBTerm [get_full_name $pin]]
      if {$bterm == "NULL"} {
        error "[get_full_name $pin]: neither a cell pin nor a port"
      }
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [format %.2f [expr {$x / $dbu}]] [format %.2f [expr {$y / $dbu}]]
  }
  puts $channel "$mode [format %.1f [sta::time_sta_ui [$end slack]]] [get_full_name [$end pin]] $points"
}
close $channel
stage_note "worst paths: $::env(COUNT) of [llength $ends] paths in $::env(REPORT)"
