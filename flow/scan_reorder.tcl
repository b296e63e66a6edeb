# SCAN REORDER AFTER THE CLOCK TREE
# The stitch before the tree orders each chain by location alone, so that
# neighbours in a chain hang on different leaves of the tree. With the tree
# built, the shift path between two neighbours sees the skew between their
# leaves, and on the tree of ef3304d, in a session of FF alone, 1,945 scan
# inputs had less than the flow's 10 ps of hold slack (854 negative, worst
# -46 ps): most of the hold repair after the tree. Here each chain keeps its
# flops and its ports, and is reordered so that the flops of one clock net
# follow each other:
# - the flops of a chain are grouped by the clock net at their clock pin;
# - the groups run in the order of their first member in the location
#   order, and each group's members in that order;
# - the groups of clk_cfg, whose registers hang below the divider, come last,
#   so that the chain crosses between the clocks once, from clk_core into
#   clk_cfg. In the test modes clk_cfg bypasses the divider's flop and reaches
#   its registers ahead of clk_core's, which is the safe side for hold there.
# Needs clock_tree.tcl (clock_ancestry, driver_inst, is_repeater).

proc scan_clock_is_cfg {inst} {
  set top [lindex [clock_ancestry $inst] end]
  set driver [driver_inst $top]
  return [expr {$driver ne "" && [$driver getName] eq "u_clock_divider.u_mux"}]
}

proc read_scan_chains {path} {
  set block [ord::get_db_block]
  set chains [dict create]
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    # Split on blanks, not as a Tcl list, which would take off the
    # backslashes that the database's names carry.
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4} {
      error "$path: unparsed line: $line"
    }
    lassign $fields chain position name inverted
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$path: no instance $name"
    }
    dict set chains $chain $position $inst
  }
  close $channel
  set ordered [dict create]
  foreach chain [lsort -integer [dict keys $chains]] {
    set positions [dict get $chains $chain]
    set insts {}
    foreach position [lsort -integer [dict keys $positions]] {
      if {$position != [llength $insts]} {
        error "$path: chain $chain has no position [llength $insts]"
      }
      lappend insts [dict get $positions $position]
    }
    dict set ordered $chain $insts
  }
  return $ordered
}

# The pin that leads to scan_out from the chain's last flop, and the net it
# sits on: the port itself or the first of the port's own buffers. The walk
# back stops at a net with other loads. Repair buffers the last flop's
# output for its functional loads too, and the stage of 667fe73, which walked
# on to the flop, moved such a buffer with all its loads onto the new last
# flop: sign-off's equiv check found 21 registers whose next state differed
# from the synthesized netlist (the loads of
# u_pilot_extract.u_equalizer.s2_ya[16]_reg among them).
proc scan_out_load {index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set load $bterm
  set net [$bterm getNet]
  while {1} {
    set driver [driver_inst $net]
    if {$driver eq ""} {
      error "scan_out\[$index\] has no driver"
    }
    if {[is_register $driver] || [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      return [list $load $net]
    }
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "scan_out\[$index\] is driven through [[$driver getMaster] getName]"
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
}

proc scan_reorder {chains_in chains_out} {
  set block [ord::get_db_block]
  set chains [read_scan_chains $chains_in]
  set boundaries_before 0
  set boundaries_after 0
  set length_before 0
  set length_after 0
  set moved_outputs 0
  dict for {index insts} $chains {
    # Group by clock net, clk_core first.
    set groups [dict create]
    set position 0
    foreach inst $insts {
      set clock_net [[$inst findITerm CLK] getNet]
      set key [list [scan_clock_is_cfg $inst] [$clock_net getName]]
      dict lappend groups $key [list $position $inst]
      incr position
    }
    # A group takes the place of its first member. The chain runs up one half
    # of its strip and back down the other, so a clock net that spans both
    # halves has members near both ends of the order; at their mean position
    # it sat at the turn, and the chain ran to it and back the length of the
    # strip.
    set keyed {}
    dict for {key members} $groups {
      set first [tcl::mathfunc::min {*}[lmap member $members {lindex $member 0}]]
      lappend keyed [list [lindex $key 0] $first $members]
    }
    set keyed [lsort -integer -index 1 $keyed]
    # lsort is a merge sort, so it keeps the position order within each clock.
    set keyed [lsort -integer -index 0 $keyed]
    set order {}
    foreach group $keyed {
      foreach member [lsort -integer -index 0 [lindex $group 2]] {
        lappend order [lindex $member 1]
      }
    }
    if {[llength $order] != [llength $insts]} {
      error "chain $index: reordering lost flops"
    }

    # Count the neighbours on different clock nets, and the chain's length
    # from flop to flop, before and after.
    foreach list [list $insts $order] name {before after} {
      set previous ""
      set previous_box ""
      foreach inst $list {
        set net [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $net ne $previous} {
          incr boundaries_$name
        }
        set previous $net
        set box [$inst getBBox]
        if {$previous_box ne ""} {
          incr length_$name [expr {abs([$box xMin] - [$previous_box xMin]) + abs([$box yMin] - [$previous_box yMin])}]
        }
        set previous_box $box
      }
    }

    # Rewire: the first flop takes the chain's input net, each other flop
    # the QN net of the flop before it, and scan_out the last flop's QN.
    lassign [scan_out_load $index] out_load old_out_net
    set in_net [[[lindex $insts 0] findITerm SI] getNet]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $in_net
      set output [$inst findITerm QN]
      set in_net [$output getNet]
      if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $output connect $in_net
      }
    }
    if {$in_net ne $old_out_net} {
      $out_load disconnect
      $out_load connect $in_net
      incr moved_outputs
    }
    dict set chains $index $order
  }

  # Buffers that fed only an old shift path now drive nothing.
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isFixed]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] == 0 && [llength [sink_insts $net]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }

  set channel [open $chains_out w]
  puts $channel "# chain position instance inverted"
  puts $channel "# Written by flow/scan_reorder.tcl after the clock tree, from the stitch's chains."
  puts $channel "# Instances are named as in the database, which escapes the brackets of the netlist's names."
  puts $channel "# inverted: the register holds the complement of the bit shifted in at scan_in."
  puts $channel "# SDFH has only QN, so every flop inverts. scan_out shows the last register complemented."
  dict for {index insts} $chains {
    set position 0
    foreach inst $insts {
      puts $channel "$index $position [$inst getName] [expr {$position % 2}]"
      incr position
    }
  }
  close $channel
  set dbu [$block getDbUnitsPerMicron]
  puts [format "scan reorder: neighbours on different clock nets %d -> %d; %.0f -> %.0f um from flop to flop;\
 %d scan outputs moved; %d idle buffers removed" $boundaries_before $boundaries_after \
    [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $moved_outputs $removed]
}
