source flow/settings.tcl
source flow/route_settings.tcl
source flow/common.tcl
source flow/clock_tree.tcl
set ::clock_tree_built 1
load_stage
set reports [reports_dir]

# DETAILED ROUTE
# At this size the router's passes drop the violations by only a few percent
# each after the fourth (22,191 after pass 3, 16,445 after pass 6, each pass
# 12 to 20 minutes at 14 threads), so a run may stop it earlier with
# DROUTE_END_ITER and leave the rest to be listed by sign-off.
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set droute_end_iteration $::env(DROUTE_END_ITER)
}
# The thread count is the one that OpenROAD was started with, so that a run
# repeats.
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter $droute_end_iteration -save_guide_updates -verbose 1

# CHECKS
check_antennas -report_file $reports/antenna.rpt
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
puts "route: $markers DRC markers after detailed routing"

save_stage
