yosys -import

source $::env(FLOW_DIR)/common/platform.tcl

set design  texel_bank
set out_dir $::env(BUILD_DIR)
set period  943

# LIBRARIES
set libs [liberty_files $base_vt SS]
set seq_lib [lsearch -inline $libs *_SEQ_*]
foreach lib $libs { read_liberty -lib $lib }
read_liberty -lib $ram_dir/lib/NLDM/fakeram7_64x256.lib

# RTL
# The RAM models under rtl/macros are left out, so that the macro stays the Liberty black box.
read_slang --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc
opt -fast -purge

# FLOP NAMES
# Flops keep their register names, so that equivalence matches them one by one.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constr $out_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $libs { lappend liberty_args -liberty $lib }
abc {*}$liberty_args {*}$dont_use_args -constr $constr -D $period
opt_clean -purge

# CLEAN-UP
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args -liberty $ram_dir/lib/NLDM/fakeram7_64x256.lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
