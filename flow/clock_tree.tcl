# WIRE PARASITICS
proc use_fitted_rc {} {
  foreach {layer capacitance resistance} $::fitted_layer_rc {
    set_layer_rc -layer $layer -capacitance $capacitance -resistance $resistance
  }
  foreach {via resistance} $::fitted_via_resistance {
    set_layer_rc -via $via -resistance $resistance
  }
  lassign $::fitted_signal_rc capacitance resistance
  set_wire_rc -signal -capacitance $capacitance -resistance $resistance
}

# PLACEMENT HELPERS
proc move_cell {inst x y} {
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
}

# Mean location of the pins that a net drives.
proc sink_centre {net} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "net [$net getName] drives no placed pin"
  }
  return [list [to_um [expr {$sum_x / $count}]] [to_um [expr {$sum_y / $count}]]]
}

# CLOCK NETS
proc sink_insts {net} {
  set insts {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend insts [$iterm getInst]
    }
  }
  return $insts
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Clock nets from a register's clock pin up to the gate or spine that drives
# its tree, nearest first.
proc clock_ancestry {register} {
  set nets {}
  set net [[$register findITerm CLK] getNet]
  while {$net ne "" && $net ne "NULL"} {
    lappend nets $net
    set driver [driver_inst $net]
    if {$driver eq "" || ![is_repeater $driver]} {
      break
    }
    set net [input_net $driver]
  }
  return $nets
}

# Registers that drive a macro's inputs, through buffers and inverters only.
proc launching_registers {inst} {
  set found [dict create]
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [driver_inst $net]
    if {$driver eq ""} {
      continue
    }
    if {[is_register $driver]} {
      dict set found $driver 1
    } elseif {[is_repeater $driver]} {
      lappend pending [input_net $driver]
    }
  }
  return [dict keys $found]
}

# Clock nets above every register that launches into the macro, lowest first.
proc sram_tree_nets {inst registers} {
  set chains [lmap register $registers {clock_ancestry $register}]
  set common [lindex $chains 0]
  foreach chain [lrange $chains 1 end] {
    set common [lmap net $common {
      if {$net ni $chain} {
        continue
      }
      set net
    }]
  }
  if {[llength $common] == 0} {
    error "the launching registers of [$inst getName] share no clock net"
  }
  return $common
}

# How far the macro's clock pin leads the earliest launching register.
proc sram_lead_of {inst registers} {
  set earliest [lmin [lmap register $registers {pin_arrival "[$register getName]/CLK"}]]
  return [expr {$earliest - [pin_arrival "[$inst getName]/clk"]}]
}

# TIMING OF THE TREE
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Arrival at the output of the net's driver.
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "net [$net getName] has no driving pin"
}

proc move_pin {name net} {
  set iterm [[ord::get_db_block] findITerm $name]
  $iterm disconnect
  $iterm connect $net
}

# A buffer beside the macro's clock pin, driven from the tree net. Placed at
# the tree net's driver instead, it left the long wire to the macro on its own
# buffer, and the SRAM then came up to 68 ps after its launching registers.
proc hang_sram {inst net master_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    error "no location for [$inst getName]/clk"
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setSourceType TIMING
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  return $buffer
}

proc lmin {values} {
  return [tcl::mathfunc::min {*}$values]
}

# Registers' and gates' clock pins that lost their net, macros aside.
proc check_clock_pins {} {
  set lost {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
      lappend lost [$inst getName]
    }
  }
  if {[llength $lost] > 0} {
    error "[llength $lost] clock pins have no net, such as [lrange $lost 0 4]"
  }
}

# SCAN ENABLE
# The SDC holds scan_en by case analysis in every mode. The flow leaves it
# free, so that the shift paths into the scan inputs get hold repair and the
# enable's own net gets buffered.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# HOLD REPAIR EXCEPTIONS
# With SS and FF in one session, OpenSTA gives clk_cfg the SS latency up to the
# divider at FF too, so hold from clk_core into clk_cfg reads about 200 ps short
# at FF where a session of FF alone meets it. Repair leaves those paths alone,
# and sign-off times each corner alone. In the test modes the register clock
# bypasses the divider's flop and reaches the clk_cfg registers earlier, where
# sign-off found hold from clk_cfg into clk_core 43.8 ps short at FF while the
# functional mode met it. The tree stage now delays the bypass input by as much
# as the divider's flop and inverter (cts.tcl), which left clk_cfg in capture
# mode within 12 ps of its functional arrival at SS and 0.1 ps at FF; repair
# holds clk_cfg-to-clk_core paths 15 ps above the SDC's 5 ps to cover that.
proc functional_hold_exceptions {} {
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
  set_clock_uncertainty -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core] 20
}

# REPORTS
proc report_clock_summary {} {
  foreach scene {ss ff} {
    report_clock_skew -scenes $scene -digits 1
  }
}

proc report_slack_summary {} {
  foreach scene {ss ff} {
    set corner [sta::find_scene $scene]
    puts [format "%s: setup WNS %s ps, TNS %s ps; hold WNS %s ps, TNS %s ps" $scene \
      [sta::format_time [sta::worst_slack_scene $corner max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $corner max] 1] \
      [sta::format_time [sta::worst_slack_scene $corner min] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $corner min] 1]]
  }
}

# BRANCHES OF THE REGISTER TREE
# Every register of clk_core hangs below one branch head in the row at the core
# centre: a unit's clock gate, or the buffer of the free registers.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Registers below a clock net, through the tree's repeaters.
proc branch_registers {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend registers $inst
      } elseif {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne ""} {
          lappend pending $next
        }
      }
    }
  }
  return $registers
}

# Earliest and latest clock arrival among the registers below a head.
proc branch_span {head} {
  set registers [branch_registers [output_net $head]]
  if {[llength $registers] == 0} {
    error "no register below [$head getName]"
  }
  set arrivals [lmap register $registers {pin_arrival "[$register getName]/CLK"}]
  return [list [llength $registers] [lmin $arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc report_branches {heads} {
  foreach head $heads {
    lassign [branch_span $head] registers earliest latest
    puts [format "Branch %-24s %5d registers, arrival %.1f to %.1f ps" [$head getName] $registers $earliest $latest]
  }
}
