yosys -import

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top pincer_fft
set rtl_dir [env_or RTL_DIR rtl]
set out_dir [env_or SYNTH_DIR build/synth]
set threads [env_or NUM_THREADS 4]
set vt_list [env_or SYNTH_VT "LVT RVT"]
file mkdir $out_dir $out_dir/lib

# LIBRARIES
# ABC reads plain Liberty only, so the slow-corner views are unpacked into the
# stage's own folder.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
proc unpack {lib_dir out_dir name} {
  set source $lib_dir/$name
  set target $out_dir/lib/[file rootname [file tail $name]]
  if {[file extension $name] ne ".gz"} {
    return $source
  }
  if {![file exists $target]} {
    exec gzip -dc $source > $target.tmp
    file rename -force $target.tmp $target
  }
  return $target
}

set cell_libs {}
foreach vt $vt_list {
  foreach name [list \
      asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
    lappend cell_libs [unpack $lib_dir $out_dir $name]
  }
}

# The first threshold voltage named also gives the flops.
set flop_lib [unpack $lib_dir $out_dir asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib]
set vt_tag [string map {SLVT SL LVT L RVT R} [lindex $vt_list 0]]
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x256.lib]

# DON'T USE
# The platform's list, and every flop without a scan twin. Negative-edge flops
# and latches are barred too, so that one would stop the mapping check below
# instead of reaching scan insertion.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

# READ
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

set sources [lsort [glob -nocomplain $rtl_dir/*.sv]]
if {![llength $sources]} {
  error "no SystemVerilog sources in $rtl_dir"
}
read_slang -j $threads --top $top --keep-hierarchy --ignore-assertions {*}$sources
hierarchy -check -top $top

# ARRAYS
# Unpacked arrays become flops here, before synth's memory pass can merge
# words. Merged, the eight 96-bit pin_wdata words came out as four of 192 bits,
# and such flops no longer carry the name of their RTL element. The steps are
# those of memory -nowiden less opt_mem, which drops constant bits from a word
# and so shifts the bit numbers in the names of the flops above them (kept in
# cmul).
yosys proc
opt_clean
opt_mem_priority
opt_mem_feedback
memory_bmux2rom
memory_dff
opt_clean
memory_share -nowiden
opt_mem_widen
opt_clean
memory_collect
memory_map

# STATE MACHINES
# State registers are found first, so that they stay whole below and FSM
# extraction can still recode them. The sequencer's xf keeps its encoding,
# because logic outside the machine reads it and extraction left a copy of the
# old state register without a name.
fsm_detect
setattr -set fsm_encoding {"none"} w:xf

# REGISTERS
# Every other register bit becomes a flop of its own and is held with keep
# until the flops are named, because wreduce and opt_merge would otherwise fold
# equal bits (the eight pin_we, the sign copies of s2_part) and leave the RTL's
# copies without a partner. Flops that drive no RTL wire, such as the memory
# pass's read-address copies, are not held and still merge.
simplemap t:\$*dff* t:\$*dlatch* %u a:fsm_encoding=auto %ci:+\[Q\] %d
setattr -set keep 1 t:\$_*DFF* %co:+\[Q\] t:\$_*DFF* %d w:\$* %d %ci:+\[Q\] t:\$_*DFF* %i

# COARSE AND FINE
# No stock adder map, because its FAx1 and HAxp5 cells build ripple chains.
# Carries go to Kogge-Stone trees and multipliers to Booth encoding, and ABC
# maps every gate below.
synth -top $top -booth -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# FLOPS
# Registers take the name of the net they drive, so that scan chains and
# timing reports read in RTL terms. This must come before any purge, which
# hands the net to an output port or a wire further on (steer_reg came out as
# rd_data, the loader's hold0 as xc_plain).
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
setattr -unset keep t:\$_*DFF*
opt_clean -purge
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

# LOGIC
# ABC sees only the logic between registers, so its target leaves 200 ps of the
# 1000 ps period for clock-to-output, setup, uncertainty and wires.
set clock_period 1000
set abc_target [expr {$clock_period - 200}]

set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$vt_tag"
puts $channel "set_load 3.898"
close $channel

set abc_script "+strash;&get,-n;&fraig,-x;&put;dc2;strash;dch,-f;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D};stime,-p"
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D $abc_target
opt_clean -purge

# HIERARCHICAL REPORTS
tee -q -o $out_dir/stat_hier.txt stat -top $top {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/${top}_hier.v

# The reset synchronizers and the clock divider stay out of the scan chains.
# Their cells are marked before the hierarchy goes.
setattr -set scan_exclude 1 reset_sync*/c:* clock_divider*/c:*

# FLAT NETLIST
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_tag H -locell TIELOx1_ASAP7_75t_$vt_tag L
insbuf -buf BUFx2_ASAP7_75t_$vt_tag A Y
splitnets
opt_clean -purge

set excluded {}
foreach name [split [string trim [tee -q -s result.string select -list $top/a:scan_exclude]] "\n"] {
  if {$name ne ""} {
    lappend excluded [string range $name [string length $top/] end]
  }
}
set channel [open $out_dir/scan_exclude.txt w]
foreach name [lsort $excluded] {
  puts $channel $name
}
close $channel

# CHECKS AND OUTPUT
tee -q -o $out_dir/check.txt check -mapped
check -assert -mapped
tee -q -o $out_dir/stat.txt stat -top $top {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
