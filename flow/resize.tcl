set flow_corners ss
source flow/settings.tcl
source flow/common.tcl
source flow/route_settings.tcl
source flow/clock_tree.tcl
load_stage

# WIRE PARASITICS
# The figures fitted to the extraction, as in the tree and global-route
# stages. With the platform's, resize left wires that the tree stage's
# repair_design then buffered where they lay, after the spreading below:
# 2,667 of the hub's 9,094 repair buffers in runs/40.
use_fitted_rc
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs

# TIE CELLS
# Synthesis leaves one tie cell of each kind, so each load gets its own.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master -> kind]} {
    set pin [expr {$kind eq "HI" ? "H" : "L"}]
    dict set tie_ports $master/$pin 1
  }
}
if {[info exists tie_ports]} {
  foreach lib_port [dict keys $tie_ports] {
    repair_tie_fanout -separation 1 [lindex [get_lib_pins */$lib_port] 0]
  }
}

# CORE RESET
# The core reset's synchronizer (rtl/reset_sync.sv) ends in two flops without
# a clear and the test bypass mux, whose output reaches about 220 gates through
# synthesis' buffers, most of them in the hub. Global placement left the whole
# synchronizer by the reset pins at the south edge, about 115 um from them, and
# the reset's distribution then led the worst setup paths (runs/40: 12 buffers
# and about 280 ps before the register slave's launch condition and the clock
# gates' enables). The stages after the first two move to the centre of the
# gates they reset, at the nearest point clear of the macros; the first two
# stay by the pin, where the reset asserts at once. The moved cells are held
# while global placement spreads the repair buffers, which would pull them
# back toward the pin along the raw reset's net.
set reset_stage_names {u_core_reset.u_third u_core_reset.u_fourth u_core_reset.u_select_inv u_core_reset.u_mux}

# The cells that a net reaches through buffers.
proc sinks_through_buffers {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} {
        lappend sinks $inst
      } else {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

proc place_reset_stage {} {
  set block [ord::get_db_block]
  set mux [$block findInst u_core_reset.u_mux]
  if {$mux eq "NULL"} {
    error "no core reset mux"
  }
  set sinks [sinks_through_buffers [[$mux findITerm Y] getNet]]
  lassign [centroid $sinks] x y
  lassign [legal_point $x $y $::macro_halo] x y
  foreach name $::reset_stage_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no $name"
    }
    move_cell $inst $x $y
  }
  puts [format "Core reset stages at (%.1f, %.1f) um, the centre of %d gates" $x $y [llength $sinks]]
}

proc hold_reset_stage {status} {
  foreach name $::reset_stage_names {
    [[ord::get_db_block] findInst $name] setPlacementStatus $status
  }
}

place_reset_stage
estimate_parasitics -placement

# DESIGN RULES
# test_mode is held by case analysis in every mode, and repair passes over a
# constant net, which left up to 485 ps of slew on the clock and reset select
# muxes. It is freed for this repair only.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports test_mode]

# SETUP
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization

# The repaired database is kept, so that legalization can be retried alone.
write_db [file rootname [stage_env OUT]]_repaired.odb

# LEGALIZATION
# The partial blockage over the macro rows' span only steers global placement. With it in
# place the detailed placer ran for over 40 minutes, without it for 3.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
# SPREADING WITH THE REPAIR BUFFERS
# Global placement spreads the cells before repair, and repair then put its
# buffers where the long nets run: the hub's column reached 52 to 59% of
# its area and 1,300 to 1,650 signal pins per 100 um2 after the tree stage,
# against 20 to 44% in the bank rows' channels, and its horizontal layers
# overflowed (runs/36). Global placement runs again from the repaired
# placement, with the buffers and the same padding, at a density just above
# the cells' share of the free area with them (43%). Incremental placement
# does nothing here, since it places only unplaced cells and repair places
# its buffers. On run 35's resized database this took the middle band to
# 38 to 45% and at most 1,276 signal pins per 100 um2 everywhere, with 2%
# less wire (runs/37).
#
# The hub, the middle band between the bank groups, gets a partial blockage
# for this placement alone. In runs/40 it held 37 to 55% of its free area in
# cells after the tree and global-route stages, M2, M4 and M6 at 84 to 95% of
# their tracks, and nearly all of the detailed router's markers; the band
# east of it, at 40 to 50%, routed. The blockage caps the hub at
# hub_max_density, so that the placer moves cells out to the bank channels
# and the band's east half.
set hub_max_density 38
set roles [macro_roles]
set hub_left 1e9
set hub_right 0
set hub_bottom 0
set hub_top 1e9
foreach name {bank0 bank1 bank2 bank3} {
  set box [[dict get $roles $name] getBBox]
  set hub_left [expr {min($hub_left, [to_um [$box xMin]])}]
  set hub_right [expr {max($hub_right, [to_um [$box xMax]])}]
  set hub_top [expr {min($hub_top, [to_um [$box yMin]])}]
}
foreach name {bank4 bank5 bank6 bank7 twiddle} {
  set box [[dict get $roles $name] getBBox]
  set hub_bottom [expr {max($hub_bottom, [to_um [$box yMax]])}]
}
set hub_blockage [create_blockage -region [list $hub_left $hub_bottom $hub_right $hub_top] -max_density $hub_max_density]
puts [format "Hub blockage: %.1f to %.1f um across, %.1f to %.1f um up, %d%%" $hub_left $hub_right $hub_bottom $hub_top $hub_max_density]

set_global_placement_padding
hold_reset_stage FIRM
global_placement -skip_initial_place -routability_driven -density $respread_density
hold_reset_stage PLACED
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
set_placement_padding -global -left $legal_pad_sites -right $legal_pad_sites
detailed_placement -max_displacement $dpl_max_displacement

# SECOND ROUND
# Legalization moved the repaired cells and cost about 100 ps, so the paths
# are repaired once more on the legal placement and legalized again.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
detailed_placement -max_displacement $dpl_max_displacement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_design_area

save_stage
