# Synthesis: RTL to a slow-corner netlist of sg13g2 cells
yosys -import
source flow/settings.tcl
set out $::env(BUILD_DIR)
set reports $::env(BUILD_DIR)/reports

# Kit views
set libs [list $stdcell_lib(slow)]
foreach master $sram_masters {
  lappend libs $sram_dir/lib/${master}_$sram_corner(slow).lib
}
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}

# RTL
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I$dir
}
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Generic synthesis
# Registers are named inside their own modules before the hierarchy is flattened.
# Flattened first, a register took the name of the top-level net that it drives
# (u_fold.magnitude_s7 became candidate_magnitude) and lost its pipeline stage.
# Multipliers and adder chains as set in the settings (synth_coarse_options)
set coarse_options $synth_coarse_options
if {[info exists ::env(SYNTH_COARSE_OPTIONS)]} { set coarse_options $::env(SYNTH_COARSE_OPTIONS) }
synth -top $design -run :fine {*}$coarse_options
opt -fast -full
memory_map
opt -full
techmap
opt -fast
yosys rename -wire
flatten
opt -purge
synth -top $design -run fine:

# Mapping
set dont_use {}
foreach cell [concat $dont_use_cells $delay_cells] {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdcell_lib(slow) {*}$dont_use
opt
setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $stdcell_lib(slow) {*}$dont_use \
  -constr $constraints -D [expr {[info exists ::env(SYNTH_PERIOD_PS)] ? $::env(SYNTH_PERIOD_PS) : $clock_period_ps}]

splitnets
opt_clean -purge

# Ties, one cell for each constant pin, which the floorplan shares among macro pins
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Checks and reports
tee -o $reports/1_synth_check.txt check -mapped
tee -o $reports/1_synth_stat.txt stat -liberty $stdcell_lib(slow)
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
