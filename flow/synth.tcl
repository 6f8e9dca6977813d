yosys -import

source flow/cse/setup.tcl
set out build/flow
if {[info exists ::env(FLOW_DIR)]} {
    set out $::env(FLOW_DIR)
}
file mkdir $out/reports
set lib_dir $out/lib

set logic_libs {}
foreach group {SIMPLE AO OA INVBUF} {
    lappend logic_libs $lib_dir/asap7sc7p5t_${group}_${synth_vt}VT_SS.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${flop_vt}VT_SS.lib
set macro_libs {}
foreach macro $macros {
    lappend macro_libs $lib_dir/$macro.lib
}

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$logic_libs $flop_lib {*}$macro_libs

set slang_args [list --top $top -D SYNTHESIS --ignore-assertions --threads 1 --unroll-limit=65536]
foreach macro $macros {
    lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# generic synthesis, flat
synth -top $top -flatten -noabc -run :fine
synth -top $top -flatten -noabc -run fine:check
opt -purge

# Flops are named after the registers that they hold. Splitting the nets
# first gives every bit its own wire, so the cell takes the bit's name.
splitnets
yosys rename -wire {t:$*dff*}
yosys rename -wire {t:$_*DFF*}

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$synth_vt"
puts $constraints "set_load 3.9"
close $constraints

set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$synth_vt H -locell TIELOx1_ASAP7_75t_$synth_vt L
insbuf -buf BUFx2_ASAP7_75t_$synth_vt A Y

# reports
tee -o $out/reports/1_synth_check.rpt check -assert -mapped
set stat_args [list {*}$liberty_args -liberty $flop_lib]
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
tee -o $out/reports/1_synth_stat.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
