# ============================================================================
# synth.tcl -- Yosys synthesis at the slow corner
# ============================================================================

yosys -import

set top     $::env(DESIGN)
set out     $::env(OUT)
set reports $out/reports/synth
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries and sources
# ----------------------------------------------------------------------------

set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}

set dont_use_args {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

# Macros and hardened blocks stay black boxes with their Liberty pins
foreach lib $::env(MACRO_LIBS_SS) {
  read_liberty -lib $lib
}

set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top]
foreach dir $::env(VERILOG_INCLUDE_DIRS) {
  lappend slang_args -I$dir
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

if {$::env(SYNTH_HIERARCHY)} {
  synth -top $top -noabc
} else {
  synth -top $top -flatten -noabc
}
opt -purge

# Flops are named after the register bit that they hold, so that equivalence
# and scan keep the RTL's names.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt

set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$::env(VT_TAG)"
puts $file "set_load 3.898"
close $file
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args -constr $constr -D $::env(CLOCK_PERIOD)
opt_clean -purge

tee -q -o $reports/units.txt stat {*}$liberty_args

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

flatten
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$::env(VT_TAG) H -locell TIELOx1_ASAP7_75t_$::env(VT_TAG) L
insbuf -buf BUFx2_ASAP7_75t_$::env(VT_TAG) A Y

tee -o $reports/check.txt check -assert -mapped
tee -q -o $reports/stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
