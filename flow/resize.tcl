set flow_corners ss
source flow/settings.tcl
source flow/common.tcl
load_stage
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
