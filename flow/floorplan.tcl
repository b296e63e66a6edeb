source flow/settings.tcl
source flow/common.tcl

# NETLIST
read_verilog [stage_env IN]
link_design pincer_fft
read_sdc [stage_env SDC]
setup_design
set block [ord::get_db_block]

# OUTLINE
# The core holds the synthesized cells and the SRAMs at the starting
# utilization, as a 3:2 rectangle on the row and site grids.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[$block getDb] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]

set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [snap_near [expr {sqrt($core_area / $core_aspect)}] [expr {$row_group * $row_height}]]
set core_width [snap_near [expr {$core_height * $core_aspect}] $site_width]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
setup_layers

lassign [core_box] core_left core_bottom core_right core_top
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: core %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100 * $utilization}]]
if {abs($utilization - $core_utilization) > $utilization_band} {
  error [format "utilization %.2f%% is off the target after snapping" [expr {100 * $utilization}]]
}

# MACROS
# Rows run west to east from the loader column. A pair facing its pins gets a
# channel, and backs abut.
set roles [macro_roles]
set macro_right 0.0
foreach row {north south} {
  set x [expr {$core_left + [snap_up $west_column $site_width]}]
  set names [set ${row}_row]
  for {set index 0} {$index < [llength $names]} {incr index} {
    set inst [dict get $roles [lindex $names $index]]
    set orient [lindex $macro_orients $index]
    set master [$inst getMaster]
    set width [to_um [$master getWidth]]
    set height [to_um [$master getHeight]]
    if {$row eq "north"} {
      set y [expr {$core_top - $height}]
    } else {
      set y $core_bottom
    }
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "Macro %-8s %-60s %s at (%.3f, %.3f)" [lindex $names $index] [$inst getName] $orient $x $y]

    set x [expr {$x + $width}]
    set macro_right [expr {max($macro_right, $x)}]
    set next_orient [lindex $macro_orients [expr {$index + 1}]]
    if {$orient eq "MY" && $next_orient eq "R0"} {
      set x [expr {$core_left + [snap_up [expr {$x - $core_left + $channel_width}] $site_width]}]
    }
  }
}

if {$core_right - $macro_right < $east_column_min} {
  error [format "east column is %.1f um, below %.1f" [expr {$core_right - $macro_right}] $east_column_min]
}

# KEEP-OUTS
# Each macro gets a hard keep-out of its halo. Any space narrower than a usable
# row between a macro and its neighbour or a core edge gets a soft blockage, so
# global placement leaves it empty while buffers may still land there.
foreach inst [dict values $roles] {
  set box [$inst getBBox]
  set left [expr {max($core_left, [to_um [$box xMin]] - $macro_halo)}]
  set bottom [expr {max($core_bottom, [to_um [$box yMin]] - $macro_halo)}]
  set right [expr {min($core_right, [to_um [$box xMax]] + $macro_halo)}]
  set top [expr {min($core_top, [to_um [$box yMax]] + $macro_halo)}]
  create_blockage -region [list $left $bottom $right $top] -inst [$inst getName]
}

foreach row {north south} {
  set spans {}
  foreach name [set ${row}_row] {
    set box [[dict get $roles $name] getBBox]
    lappend spans [list [to_um [$box xMin]] [to_um [$box xMax]] [to_um [$box yMin]] [to_um [$box yMax]]]
  }
  set previous $core_left
  foreach span [lsort -real -index 0 $spans] {
    lassign $span left right bottom top
    if {$left - $previous > 0 && $left - $previous < $row_min_width} {
      create_blockage -region [list $previous $bottom $left $top] -soft
    }
    set previous $right
  }
  if {$core_right - $previous > 0 && $core_right - $previous < $row_min_width} {
    create_blockage -region [list $previous $bottom $core_right $top] -soft
  }
}

# MIDDLE BAND
set band_bottom $core_bottom
set band_top $core_top
foreach name $south_row {
  set box [[dict get $roles $name] getBBox]
  set band_bottom [expr {max($band_bottom, [to_um [$box yMax]])}]
}
foreach name $north_row {
  set box [[dict get $roles $name] getBBox]
  set band_top [expr {min($band_top, [to_um [$box yMin]])}]
}
if {$band_top - $band_bottom < 2 * $macro_halo + $row_min_width} {
  error [format "middle band is %.1f um, too narrow for cells" [expr {$band_top - $band_bottom}]]
}
puts [format "Middle band: %.2f um between the macro rows" [expr {$band_top - $band_bottom}]]

# DENSITY CAP
# The cap runs from the west core edge to the macros' east edge over the full
# height, west column and pin channels included. With the band alone capped,
# the exchange's crossbars packed into the west column at twice the band's
# density, and with the column capped too, into the mouths of the channels.
create_blockage -region [list $core_left $core_bottom $macro_right $core_top] -max_density $macro_span_max_density

# PINS
# Pin groups are found by port name, and every port must fall in exactly one.
set pin_groups [list \
  west  [get_ports {smp_*}] \
  east  [get_ports {cell_*}] \
  north [get_ports {axi_* ofs_*}] \
  south [get_ports {scan_* test_mode rst_core_n rst_cfg_n}] \
  clock [get_ports clk_core]]

set grouped [dict create]
foreach {side ports} $pin_groups {
  foreach port $ports {
    set name [get_name $port]
    if {[dict exists $grouped $name]} {
      error "port $name is in two pin groups"
    }
    dict set grouped $name $side
  }
}
foreach port [get_ports *] {
  if {![dict exists $grouped [get_name $port]]} {
    error "port [get_name $port] has no pin group"
  }
}

set die_right [expr {$core_right + $die_margin}]
set east_start [expr {$macro_right + $macro_halo}]
set_io_pin_constraint -pin_names [dict get $pin_groups west] -region left:*
set_io_pin_constraint -pin_names [dict get $pin_groups east] -region right:*
set_io_pin_constraint -pin_names [dict get $pin_groups north] \
  -region top:$east_start-[expr {$die_right - $pin_corner_keepout}]
set_io_pin_constraint -pin_names [dict get $pin_groups south] \
  -region bottom:[expr {$clock_pin_offset + $pin_corner_keepout}]-[expr {$die_right - $pin_corner_keepout}]

# The clock enters at the southwest corner, ahead of the test ports.
set_io_pin_constraint -pin_names [dict get $pin_groups clock] \
  -region bottom:[expr {$clock_pin_offset - 1}]-[expr {$clock_pin_offset + 1}]

place_pins -hor_layers $side_pin_layers -ver_layers $end_pin_layers \
  -corner_avoidance $pin_corner_keepout -min_distance $pin_min_distance

# TAPS
# Rows are cut around each macro and its halo, and segments narrower than a
# usable row are dropped.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# POWER GRID
source flow/pdn.tcl

save_stage
