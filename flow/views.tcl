if {![info exists ::env(CORNER)] || $::env(CORNER) eq ""} {
  error "CORNER is not set"
}
set corner $::env(CORNER)

# A session holds one corner. With several corners loaded, the FF model took
# the SS clock-to-output delays.
set flow_corners [list $corner]
source flow/settings.tcl
source flow/route_settings.tcl
source flow/common.tcl

set views [stage_env VIEWS]
file mkdir $views

# MODEL CONSTRAINTS
# write_timing_model adds the delay of an input's driving cell to every arc
# from that input, so the clk_core buffer would land in every clock-to-output
# delay. The model reads a copy of the SDC, and of every repository file it
# sources, without set_driving_cell. Files given by an absolute path are
# sourced as they are.
set driving_cells {}
proc model_constraints {path folder} {
  set channel [open $path]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      lappend ::driving_cells $line
      continue
    }
    if {[regexp {^(\s*source\s+)(\S+)\s*$} $line -> command file] && [file pathtype $file] eq "relative"} {
      set line $command[model_constraints $file $folder]
    }
    if {[string match *set_driving_cell* $line]} {
      error "$path: set_driving_cell left in: $line"
    }
    lappend lines $line
  }
  set copy $folder/[file rootname [file tail $path]]_model.sdc
  set channel [open $copy w]
  puts $channel [join $lines \n]
  close $channel
  return $copy
}

set sdc [stage_env SDC]
set model_sdc [model_constraints $sdc $views]

# DATABASE
set ::clock_tree_built 1
read_db [stage_env IN]
read_sdc $model_sdc
setup_design
setup_layers
set block [ord::get_db_block]

# PARASITICS
# The extraction rules hold one RC corner, so the SPEF is the same at every
# corner. A database without wires gets placement estimates instead, for trial
# runs only, and the log names the source. Timing reads the extracted SPEF back
# because extraction alone does not annotate it.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef $views/pincer_fft_$corner.spef
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement -spef_file $spef
  set parasitics placement
}
puts "views: corner $corner, parasitics $parasitics"

# TIMING MODEL
# The func SDC holds scan_en and test_mode at 0 by case analysis, so the model
# is the functional mode's.
set start [clock milliseconds]
write_timing_model -library_name pincer_fft_$corner -cell_name pincer_fft $views/pincer_fft_$corner.lib
puts [format "views: timing model in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

if {$corner ne "ss"} {
  exit
}

# ABSTRACT
# Every layer that holds a shape is blocked over the whole outline, so the top
# level reaches the block only at its edge pins and the M9 supply pins. It
# can't route through a block this dense anyway, and a detailed abstract of
# 180,000 cells would be large and slow to read there.
write_abstract_lef -bloat_occupied_layers $views/pincer_fft.lef

# PIN ORDER
# Signal ports by edge, each edge from its lower end, locations in um at the
# centre of the pin shape.
set die [$block getDieArea]
set die_box [list [to_um [$die xMin]] [to_um [$die yMin]] [to_um [$die xMax]] [to_um [$die yMax]]]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "[$bterm getName] has [llength $bpins] pins"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign $die_box left bottom right top
  set distances [dict create west [expr {$x - $left}] east [expr {$right - $x}] \
    south [expr {$y - $bottom}] north [expr {$top - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set position [expr {$side in {west east} ? $y : $x}]
  lappend rows [list $side $position [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] $x $y]
}
set channel [open $views/pincer_fft_pins.txt w]
puts $channel "# port direction side layer x y"
foreach side {west north east south} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side position name direction layer x y
    puts $channel [format "%s %s %s %s %.3f %.3f" $name $direction $side $layer $x $y]
  }
}
close $channel

# CONSTRAINTS
# The func SDC sources common.sdc by a relative path and a file outside the
# repository, so the hand-off SDC is the one the tool writes, with the port
# budgets resolved. The driving cells left out of the model go back in first.
foreach command $driving_cells {
  eval $command
}
write_sdc -no_timestamp $views/pincer_fft.sdc

# write_sdc gives times in ps and loads in fF but doesn't say so.
set channel [open $views/pincer_fft.sdc]
set text [read $channel]
close $channel
set channel [open $views/pincer_fft.sdc w]
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $text
close $channel
