# Writes each signal net's wire capacitance and the setup slack of the worst
# endpoints at SS, from the SPEF when one is given, from placement with
# ESTIMATE=placement, else from a new global route with the global-route
# stage's layer adjustments. A routed
# database gets no global routes here (EST-0026 on every pin), so the
# estimate is taken on the global-routed database.
set flow_corners {ss}
source flow/settings.tcl
source flow/route_settings.tcl
source flow/common.tcl
source flow/clock_tree.tcl
set ::clock_tree_built 1
load_stage
use_fitted_rc
free_scan_enable
set out [stage_env OUT]
file mkdir $out
set scene [sta::find_scene ss]
set endpoint_count 3000
set path_detail_count 5

set signal_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend signal_nets [$net getName]
  }
}
puts "signal nets: [llength $signal_nets]"

proc dump_caps {file} {
  set channel [open $file w]
  foreach name $::signal_nets {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      error "net $name not found in the timing graph"
    }
    puts $channel [format "%s\t%.4e\t%.4e" $name [$net wire_capacitance $::scene max] [$net pin_capacitance $::scene max]]
  }
  close $channel
}

proc dump_view {tag} {
  dump_caps $::out/caps_$tag.tsv
  report_checks -path_delay max -group_path_count $::endpoint_count -endpoint_path_count 1 \
    -format end -digits 4 > $::out/endpoints_$tag.txt
  report_checks -path_delay max -group_path_count $::path_detail_count -endpoint_path_count 1 \
    -fields {cap slew fanout} -digits 4 > $::out/paths_$tag.txt
  report_clock_skew -scenes ss -digits 1
  report_worst_slack -max -digits 4
  report_tns -digits 4
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  dump_view spef
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "placement"} {
  estimate_parasitics -placement
  dump_view placement
} else {
  foreach {layer adjustment} {M2 0.45 M3 0.3 M4 0.0 M5 0.05 M6 0.0 M7 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  dump_view groute
}
