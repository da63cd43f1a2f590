yosys -import
source flow/config.tcl

set slow_cells [lindex $libs(slow) 0]
set dont_use_args {}
foreach pattern $synth_dont_use { lappend dont_use_args -dont_use $pattern }
foreach lib $libs(slow) { read_liberty -lib $lib }

# the monitor as the patched rtl has it, and the patch's own register fields
read_slang --top pcc_lockmon_patch --ignore-assertions $::env(MONITOR_RTL) $::env(WRAPPER_RTL)
hierarchy -check -top pcc_lockmon_patch

# as the frozen script, with register names kept
splitnets t:*dff* %x:+\[Q\] w:* %i
setattr -set rtl_register 1 t:*dff* %x:+\[Q\] w:* %i
synth -top pcc_lockmon_patch -flatten -noabc -nordff
opt_clean -purge
splitnets
yosys rename -wire t:\$_*DFF*

# No clock gates: a register with an enable keeps its value through a multiplexer, so the ECO adds
# no gate and no level to the frozen clock tree.
dfflibmap -liberty $slow_cells {*}$dont_use_args
opt
set abc_script [list strash dch "map -B 0.9 -D 8510" topo "stime -c" "buffer -c" "upsize -c -D 8510" "dnsize -c -D 8510"]
abc -script +[string map {" " ,} [join $abc_script ";"]] -liberty $slow_cells {*}$dont_use_args
opt_clean -purge

setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
opt_clean -purge
check -assert

tee -o $build_dir/patch_cells.stat stat -liberty $slow_cells
write_verilog -noattr -noexpr -nohex -nodec $build_dir/patch_cells.v
