if {![info exists ::env(CORNER)] || $::env(CORNER) eq ""} {
  error "CORNER is not set"
}
set flow_corners [list $::env(CORNER)]
source flow/settings.tcl
source flow/route_settings.tcl
source flow/common.tcl
set ::clock_tree_built 1
load_stage
set block [ord::get_db_block]
# Extraction alone leaves the timing graph without the wires: the SPEF is
# written and read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file [stage_env SPEF]
write_spef $spef_file
read_spef $spef_file
puts "final_report: corner $flow_corners"

# AREA AND FLAVOURS
# Fillers, taps and macros are not cells here; macros count in the area.
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getName] in $physical_masters || [$master getType] ne "CORE"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    error "no threshold flavour in [$master getName]"
  }
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
  set cell_area [expr {$cell_area + $area}]
}
lassign [core_box] left bottom right top
puts [format "area cells %d slvt %d cell_um2 %.1f macro_um2 %.1f core_um2 %.1f" \
  $cells $slvt $cell_area $macro_area [expr {($right - $left) * ($top - $bottom)}]]

# REV B EXPOSURE
# Endpoints within 5 ps of a hold miss, and nets whose worst transition is
# over the flow's 120 ps repair target.
set hold_threshold 5.0
set transition_threshold 120.0
set endpoints 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $hold_threshold] {
  incr endpoints
}
set over [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin slew_max] > $transition_threshold} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set over [get_full_name $net] 1
    }
  }
}
set nets [dict size $over]
puts [format "revb hold_under_5ps %d transition_over_120ps %d" $endpoints $nets]
puts "end"
