source flow/settings.tcl
source flow/route_settings.tcl
source flow/common.tcl
source eco/revb_common.tcl
read_db [stage_env IN]
setup_design
setup_layers
set block [ord::get_db_block]
set reports [reports_dir]
set round [file rootname [file tail [stage_env OUT]]]

# NETS WITHOUT WIRES
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "revb: $unrouted nets without wires"

# ROUTE
# In its first three passes the router routes only the nets without wires;
# later passes rip up where violations remain, until none are left or the
# router's 64 passes are spent, as in rev A's route stage. DROUTE_END_ITER
# stops it earlier. The router needs more than 19 GB here whatever the thread
# count: it passed 19 GB a fifth of the way into its first pass at 4 and at 2
# threads.
set droute_end_iteration 64
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set droute_end_iteration $::env(DROUTE_END_ITER)
}
if {$unrouted > 0} {
  detailed_route -output_drc $reports/${round}_drc.rpt \
    -droute_end_iter $droute_end_iteration -save_guide_updates -verbose 1
  check_antennas -report_file $reports/${round}_antenna.rpt
  puts "revb: [drc_markers $reports/${round}_drc.rpt] DRC markers after detailed routing"
}

# FILL AND SUPPLIES
filler_placement $filler_masters
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
save_stage

# PARASITICS
extract_to [file rootname [stage_env OUT]].spef
