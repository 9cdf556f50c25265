# pbx synthesis
yosys -import

set design $::env(DESIGN)
set out $::env(BUILD_DIR)
set slow_libs [glob $out/lib/ss/asap7sc7p5t_*.lib]
set macro_libs {}
foreach macro $::env(MACRO_MASTERS) {
  lappend macro_libs $out/lib/ss/$macro.lib
}
set flop_lib [lindex [glob $out/lib/ss/asap7sc7p5t_SEQ_$::env(FLOP_VT)VT_SS_*.lib] 0]

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
set abc_libs {}
foreach flavour $::env(ABC_VT_FLAVORS) {
  foreach lib [glob $out/lib/ss/asap7sc7p5t_*_${flavour}VT_SS_*.lib] {
    lappend abc_libs -liberty $lib
  }
}

# Read cells and macros as black boxes
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design -G MAP_ENTRIES=$::env(MAP_ENTRIES)]
foreach macro $::env(MACRO_MASTERS) {
  lappend slang_args --blackboxed-module $macro
}
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Elaborate and flatten
synth -top $design -flatten -run :fine
synth -top $design -run fine:check -noabc
chformal -remove
delete t:\$print
opt -purge

# Name flops after their registers
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean

# Map flops and logic
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constr "set_load 3.898"
close $constr
abc -D $::env(SYNTH_PERIOD_PS) -script $::env(ABC_SCRIPT) {*}$abc_libs {*}$dont_use -constr $out/abc.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Check and write
tee -o $out/reports/synth_check.txt check -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v
