# POST-ROUTE ECO
# Repairs what detailed routing leaves on the routed database: slew and
# capacitance, setup at SS and hold at SS and FF, judged on parasitics
# extracted from the routes. Only the nets whose pins were added, moved or
# resized lose their wires, and global routing lays new guides for those
# nets alone. The detailed router then routes those nets around the kept
# wires of the others.
set flow_corners {ss ff}
source flow/settings.tcl
source flow/route_settings.tcl
source flow/common.tcl
source flow/clock_tree.tcl
set ::clock_tree_built 1
load_stage
use_fitted_rc
free_scan_enable
set reports [reports_dir]
set block [ord::get_db_block]

# The new guides keep the global route's clock layers, M4 to M7 for the clock
# nets that drive no register.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ECO SETTINGS
# Kept here rather than in route_settings.tcl, whose hash the routed database
# carries.
set eco_setup_margin 0           ;# ps; the stage only closes what routing left
set eco_droute_end_iteration 64
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set eco_droute_end_iteration $::env(DROUTE_END_ITER)
}
# With 20 um the legalizer found no place for 24 of the func round's 1,939
# repair buffers beside the west end of the middle band (DPL-0036).
set eco_max_displacement {60 60} ;# um, as in the earlier stages
# The guides of the touched nets are laid among the routed wires, which fill
# the crowded areas, so some overflow is expected and left to the detailed
# router. The rounds against overflow are therefore few, and the
# timing-driven mode, which times the design again on each round, is off.
set eco_groute_iterations 3

# PARASITICS FROM THE ROUTES
# Extraction drops the router's patches from the database, so the SPEF of the
# routed database comes from a session of its own (flow/extract.tcl), and the
# ECO's own extraction runs after the database is written. The SPEF is read
# once for each corner: read once, the FF corner kept the SS figures.
proc read_routed_parasitics {spef_file} {
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef_file
  }
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "eco: the database has no routed wires"
}
# Nets that repair creates or splits get placement estimates with the fitted
# wire figures. Without them they were timed with no wire at all (EST-0027).
estimate_parasitics -placement
read_routed_parasitics [stage_env SPEF]

# MODE
# The stage runs twice. The functional round repairs slew, setup and hold
# under the functional SDC. The test round reads the capture SDC with scan_en
# left free, so that capture and shift paths are both timed, and repairs hold
# only. In the test modes the register clock bypasses the divider's flop and
# reaches the clk_cfg registers earlier, and sign-off found hold 43.8 ps short
# there at FF, and axi_rdata's output hold 23 ps short, while the functional
# mode met both (runs/15_complete_signoff.rst). The test modes have one clock,
# so SS and FF in one session time them as sign-off does.
set eco_mode [stage_env ECO_MODE]
if {$eco_mode ni {func test}} {
  error "eco: ECO_MODE must be func or test, not $eco_mode"
}
if {$eco_mode eq "func"} {
  functional_hold_exceptions
}
puts "eco ($eco_mode): before"
report_slack_summary

# STATE BEFORE THE EDITS
# A net's signature lists its pins with each instance's master, place and
# orientation, so that added, removed, moved and resized cells all change it.
proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items [join [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] /]
  }
  foreach bterm [$net getBTerms] {
    lappend items [$bterm getName]
  }
  return [join [lsort $items] ,]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

set before [dict create]
foreach net [signal_nets $block] {
  dict set before [$net getName] [net_signature $net]
}
set cells_before [llength [$block getInsts]]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
if {$eco_mode eq "func"} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_max_utilization \
    -skip_gate_cloning -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization

# LEGALIZATION
# The cells that the repair left as they were (same master) are locked while
# the legalizer runs, so that only new and resized cells move and the nets to
# route again are the ones that the repair touched; they are placed again
# after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts [format "eco: %d cells locked for legalization" [llength $locked]]
detailed_placement -max_displacement $eco_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
set touched 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  incr touched
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "eco: %d cells added, %d nets to route again" \
  [expr {[llength [$block getInsts]] - $cells_before}] $touched]
# GUIDES FOR THE NETS TO ROUTE AGAIN
# global_route lays guides only for nets that have no wires, so after the
# wires of the touched nets are gone it routes those nets alone: on the routed
# database of 667fe73 it found no net to route before the ECO's edits. The
# incremental mode (-start_incremental, -end_incremental) was tried first: on
# that database its maze rounds on the 11,233 touched nets ran for 1 h 55 min
# without finishing (runs/25_eco_route_and_signoff.rst).
# The other nets keep the guides that the route stage stored.
puts "eco: global route of the nets without wires"
global_route -allow_congestion -congestion_iterations $eco_groute_iterations \
  -critical_nets_percentage 0 -verbose -congestion_report_file $reports/congestion_eco.rpt
puts "eco: global route done"

# WIRES
# The other nets keep their wires. The router leaves routed nets alone in
# its first three passes and routes the touched nets from their new guides,
# and later passes rip up only where violations remain.

# ACCESS POINTS
# The routed database also keeps the access points that the route stage
# chose. They are cleared, so that the router finds every pin's access
# afresh. Clearing them alone did not stop the DRT-1231 error.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
dict for {name master} $masters {
  set sets 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      set sets [expr {max($sets, [llength [$mpin getPinAccess]])}]
    }
  }
  for {set index 0} {$index < $sets} {incr index} {
    $master clearPinAccess $index
  }
}

# ROUTE
# A router run among kept wires can stop with DRT-1231 on a pin of a net that
# the repair did not touch (runs/25_eco_route_and_signoff.rst). The wire of
# that pin's net is then removed as well and the router starts again, at most
# eight times; any other error stops the stage. The error's text names only
# its code, so the router's output is also written to a file and the pin's
# name read from there.
proc eco_route {} {
  detailed_route -output_drc $::reports/eco_drc.rpt \
    -droute_end_iter $::eco_droute_end_iteration -save_guide_updates -verbose 1
}
set route_log $reports/eco_route_[stage_env ECO_MODE].log
set route_attempts 0
while {[catch {tee -file $route_log eco_route} message]} {
  incr route_attempts
  set channel [open $route_log]
  set route_output [read $channel]
  close $channel
  if {$route_attempts > 8 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_output -> pin_name]} {
    error "eco: detailed route stopped: $message"
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin_name]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: detailed route stopped on $pin_name, whose net was not found: $message"
  }
  set net [$iterm getNet]
  puts "eco: DRT-1231 on $pin_name; the wire of [$net getName] is removed and the route starts again"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  global_route -allow_congestion -congestion_iterations $eco_groute_iterations \
    -critical_nets_percentage 0 -verbose -congestion_report_file $reports/congestion_eco.rpt
}
check_antennas -report_file $reports/antenna_eco.rpt
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set channel [open $reports/eco_drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
puts "eco: $markers DRC markers after detailed routing"

save_stage

# AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_after [file rootname [stage_env OUT]].spef
write_spef $spef_after
read_routed_parasitics $spef_after
puts "eco ($eco_mode): after"
report_slack_summary
report_clock_summary
report_design_area
