# ============================================================================
# synth.tcl
# Shared Yosys steps for both levels
# ============================================================================

# The block script sets design_top, blackboxes and slang_params, and the
# Makefile passes the source list and the output folder.
yosys -import
set out_dir   $::env(BLOCK_DIR)
set rtl_files $::env(SYNTH_FILES)
file mkdir $out_dir

# ---------------------------------------------------------------- read
set synth_libs [kit_liberty SS $vt_synth]
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -lib $lib
}

# Every memory is a macro behind a wrapper, so unpacked arrays stay registers.
# Arrays written on per-entry gated clocks would otherwise stay unmapped.
set slang_args [list --top $design_top --ignore-assertions --no-implicit-memories]
foreach name $blackboxes {
  lappend slang_args --blackboxed-module $name
}
foreach param $slang_params {
  lappend slang_args -G $param
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# ---------------------------------------------------------------- generic
# Carry chains go through a Kogge-Stone map, because ripple adders from the
# default map set the depth of the 16-bit significand paths.
synth -top $design_top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge
yosys rename -wire {t:$_*DFF*}

# ---------------------------------------------------------------- registers
set seq_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_synth 0]_SS_nldm_*.lib] 0]
set dont_use_args {}
foreach pattern $dont_use_synth {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# ---------------------------------------------------------------- combinational
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.9"
close $handle

set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -D $::env(ABC_DELAY_PS) -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# A black box keeps the parameters that slang elaborated, localparams too,
# which no netlist reader accepts, so they are removed from its instances.
foreach name $blackboxes {
  set dump [tee -q -s result.string dump t:$name]
  foreach {match parameter} [regexp -all -inline {parameter (?:signed )?\\(\S+)} $dump] {
    dict set parameters $parameter 1
  }
  if {[info exists parameters]} {
    foreach parameter [dict keys $parameters] {
      setparam -unset $parameter t:$name
    }
    unset parameters
  }
}

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
opt_clean -purge

# ---------------------------------------------------------------- reports and netlist
check -assert -mapped
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
