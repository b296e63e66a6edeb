set flow_corners {ss ff}
source flow/settings.tcl
source flow/route_settings.tcl
source flow/common.tcl
source flow/clock_tree.tcl
load_stage
use_fitted_rc
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked SRAMs about
# 150 ps ahead of their registers on this kit. Their clock pins are taken off
# here and hung on the register tree once it is built.
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}
puts "SRAM clock pins disconnected: [dict size $sram_clocks]"

# CLOCK GATES AND DIVIDER
# The unit gates and the divider sit in a row at the core centre, where the
# spine ends, so that each gated tree and clk_cfg's tree start there. No two
# may share a location: the tree builder keys its sinks by location and drops
# all but one of those that share it.
set offset 0.0
foreach inst [$block getInsts] {
  if {[string match u_gate_* [$inst getName]] || [string match u_clock_divider.* [$inst getName]]} {
    move_cell $inst [expr {$centre_x - 10.0 + $offset}] [expr {$centre_y + 2.0}]
    set offset [expr {$offset + 2.5}]
  }
  if {[string match u_gate_* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
  }
}

# The tree builder moves a generated clock's source toward its sinks. It took
# the divider's mux 190 um north-east of the flop and inverter that drive it,
# and their INVx1 outputs then reached the mux with over 480 ps of slew at SS.
# The mux is held in the row while the tree is built.
set divider_mux [$block findInst u_clock_divider.u_mux]
$divider_mux setPlacementStatus FIRM

# SPINE
# Buffers run north from clk_core at the southwest corner to the middle band,
# then east along it to the core centre, evenly spaced.
set clock_port [$block findBTerm clk_core]
set pin_box [$clock_port getBBox]
set start_x [expr {max($core_left + 1.0, [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]])}]
set start_y [expr {$core_bottom + 1.0}]
set spine_length [expr {($centre_y - $start_y) + ($centre_x - $start_x)}]
set spine_count [expr {max(1, round($spine_length / $spine_step))}]

set spine_buffers {}
set load_net [[$clock_port getNet] getName]
for {set index 0} {$index <= $spine_count} {incr index} {
  set distance [expr {$spine_length * $index / $spine_count}]
  if {$distance <= $centre_y - $start_y} {
    set x $start_x
    set y [expr {$start_y + $distance}]
  } else {
    set x [expr {$start_x + $distance - ($centre_y - $start_y)}]
    set y $centre_y
  }
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $spine_buffer -net $load_net \
    -location [list $x $y] -buffer_name clock_spine_$index -net_name clock_spine_$index]]
  lappend spine_buffers $buffer
  set load_net [[[$buffer findITerm Y] getNet] getName]
  puts [format "Spine buffer %s at (%.1f, %.1f)" [$buffer getName] $x $y]
}
set spine_nets [lmap buffer $spine_buffers {[[$buffer findITerm A] getNet] getName}]

# The last spine net is the root of the register tree, so its driver must not
# look like a tree buffer to the tree builder.
set spine_end $load_net
[lindex $spine_buffers end] setSourceType NETLIST

create_ndr -name clock_spine \
  -spacing [concat {*}[lmap layer $spine_layers {list $layer $spine_ndr_spacing}]]
foreach net $spine_nets {
  assign_ndr -ndr clock_spine -net $net
}

# FREE BRANCH
# The registers that no unit gate drives get a buffer of their own at the end
# of the gates' row. Every register of clk_core then hangs below one head at
# the core centre, each head with a tree of its own below it, and the tree
# builder balances the heads' latencies. Without it, the free registers shared
# the top tree with the gates.
set free_pins {}
foreach iterm [[$block findNet $spine_end] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [is_register $inst] && ![string match u_clock_divider.* [$inst getName]]} {
    lappend free_pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
set free_buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $free_branch_buffer -net $spine_end \
  -load_pins $free_pins -location [list [expr {$centre_x - 10.0 + $offset}] [expr {$centre_y + 2.0}]] \
  -buffer_name clock_free -net_name clock_free]]
$free_buffer setSourceType NETLIST
puts "Free branch: [llength $free_pins] registers on [$free_buffer getName]"

# CLOCK TREE
# The unit gates are balanced against the free registers by the tree builder's
# latency balancing, which needs the insertion delay handling left on. Most
# branch points of a tree over the whole core fall on the macro rows. Moved
# off them, they went to the west column, and paths ran up and down it: 13
# levels and 575 to 846 ps at SS. Left on the macros, which are only 17 to
# 33 um wide, they move to the next pin channel when legalized, and the
# arrivals were 471 to 580 ps before legalization.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_obstruction_aware
estimate_parasitics -placement

# Every clock pin must still be on a net after the tree builder.
check_clock_pins
$divider_mux setPlacementStatus PLACED

# DIVIDER
# The divider's flop and the test mux take the clock from the end of the
# spine, ahead of the register tree, since the divider and clk_cfg's own tree
# take about as long as clk_core's tree below the spine.
set end_net [$block findNet $spine_end]
move_pin u_clock_divider.u_flop/CLK $end_net
move_pin u_clock_divider.u_mux/A1 $end_net

# In the test modes the mux passes the clock on its bypass input, which skips
# the divider's flop and inverter, so clk_cfg's registers were clocked about
# 50 ps (FF) to 110 ps (SS) ahead of their functional arrival, and sign-off
# found hold from clk_cfg into clk_core 43.8 ps short at FF in shift and
# capture. A chain of buffers on the bypass input stands for the flop and the
# inverter. On the tree of ef3304d, four BUFx2 brought clk_cfg's arrival in
# capture mode to 340.2 ps at FF (functional 340.2) and 551.6 ps at SS
# (functional 563.9), in sessions of one corner each.
# The buffers are made in the database, as the SRAM taps are below, since
# insert_buffer stops here with EST-0104.
set bypass_net $end_net
set divider_mux_inst [$block findInst u_clock_divider.u_mux]
lassign [$divider_mux_inst getLocation] mux_x mux_y
for {set index 0} {$index < $bypass_delay_count} {incr index} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bypass_delay_cell] clock_bypass_$index]
  $buffer setSourceType TIMING
  $buffer setLocation $mux_x $mux_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_bypass_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $bypass_net
  [$buffer findITerm Y] connect $net
  # The supply pins are tied here, as global_connect leaves a held cell alone.
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set bypass_net $net
}
set bypass_pin [$divider_mux_inst findITerm A1]
$bypass_pin disconnect
$bypass_pin connect $bypass_net
# Held against repair, which would otherwise take them for a slow clock path.
for {set index 0} {$index < $bypass_delay_count} {incr index} {
  [$block findInst clock_bypass_$index] setDoNotTouch 1
}
puts "Bypass input of the divider's mux: $bypass_delay_count $bypass_delay_cell"

# BRANCHES
set heads [list $free_buffer]
foreach inst [$block getInsts] {
  if {[string match u_gate_* [$inst getName]]} {
    lappend heads $inst
  }
}
estimate_parasitics -placement
report_branches $heads

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer beside its clock pin, fed first from the lowest tree
# net above all the registers that launch into its inputs. While the SRAM
# leads the earliest of them by less than sram_lead, its buffer moves one net
# up the tree. The SRAM is then clocked first, and its inputs need little hold
# repair.
set index 0
set hung [dict create]
dict for {name gated_net} $sram_clocks {
  set inst [$block findInst $name]
  set registers [launching_registers $inst]
  if {[llength $registers] == 0} {
    error "no launching register found for $name"
  }
  set nets [sram_tree_nets $inst $registers]
  set buffer [hang_sram $inst [lindex $nets 0] $sram_clock_buffer sram_clock_[incr index]]
  dict set hung $name [list $buffer $nets 0 $registers]
}
for {set pass 0} {$pass < $sram_lead_passes} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  dict for {name entry} $hung {
    lassign $entry buffer nets level registers
    set lead [sram_lead_of [$block findInst $name] $registers]
    if {$lead < $sram_lead && $level + 1 < [llength $nets]} {
      incr level
      move_pin "[$buffer getName]/A" [lindex $nets $level]
      dict set hung $name [list $buffer $nets $level $registers]
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}
# TAPS
# A hung SRAM's buffer loads the tree net that it was moved to with the long
# wire to the SRAM, which delays that net's registers. A buffer at the tap,
# beside the net's driver, takes the wire off the tree net.
set index 0
dict for {name entry} $hung {
  lassign $entry buffer nets level registers
  set net [lindex $nets $level]
  lassign [[driver_inst $net] getLocation] x y
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_tap_[incr index]]
  $tap setSourceType TIMING
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block sram_tap_net_$index]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] disconnect
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net
}

estimate_parasitics -placement
dict for {name entry} $hung {
  lassign $entry buffer nets level registers
  puts [format "SRAM %s on %s, %d levels up, lead %.1f ps" $name [[lindex $nets $level] getName] $level \
    [sram_lead_of [$block findInst $name] $registers]]
}

# The hung SRAMs and the gates' top wires can leave long clock wires.
repair_clock_nets -max_wire_length $clock_wire_max

# SCAN ORDER
# Each chain's flops are regrouped by the tree's clock nets (scan_reorder.tcl).
source flow/scan_reorder.tcl
scan_reorder [stage_env SCAN_CHAINS] [stage_env SCAN_CHAINS_CTS]

if {[info exists ::env(TREE_ONLY)] && $::env(TREE_ONLY) eq "1"} {
  # Judging the tree alone: legalized, no repair.
  detailed_placement -max_displacement $dpl_max_displacement
  estimate_parasitics -placement
  report_branches $heads
  save_stage
  exit
}

# TIMING WITH THE TREE
# The SDC switches to propagated clocks and counts port budgets from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc [stage_env SDC]
free_scan_enable
functional_hold_exceptions
detailed_placement -max_displacement $dpl_max_displacement
estimate_parasitics -placement
report_clock_summary

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement -max_displacement $dpl_max_displacement
check_placement -verbose

estimate_parasitics -placement
report_clock_summary
report_slack_summary
report_design_area

save_stage
