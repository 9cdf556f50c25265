# Generic-gate netlist of the RTL for Icarus
yosys -import

set out $::env(GATES_OUT)

# Read the kit cells and the macros as black boxes
foreach lib $::env(CELL_LIBS) {
  read_liberty -lib $lib
}

# Read the RTL
set slang_args [list -D SYNTHESIS --ignore-assertions --top pbx -G MAP_ENTRIES=$::env(MAP_ENTRIES)]
foreach macro $::env(MACRO_MASTERS) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top pbx

# Flatten and map to generic gates. No optimization beyond removing unused
# wires, so that the unknowns propagate as the RTL structure gives them.
# ELABORATION=coarse stops before the gate mapping, which keeps the case
# statements' default branches for an unknown selector, as the RTL has them.
yosys proc
flatten
opt_clean
memory -nomap
bwmuxmap
if {[info exists ::env(ELABORATION)] && $::env(ELABORATION) eq "coarse"} {
  puts "elaboration: coarse cells"
} else {
  techmap
  opt_clean
}
check -assert
stat
write_verilog -noattr $out
