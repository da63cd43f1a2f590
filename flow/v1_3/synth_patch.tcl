yosys -import
source flow/config.tcl
package require json

set design [json::json2dict [read [open $design_json]]]
set slow_cells [lindex $libs(slow) 0]
set dont_use_args {}
foreach pattern $synth_dont_use { lappend dont_use_args -dont_use $pattern }
foreach lib $libs(slow) { read_liberty -lib $lib }

# the patched rtl, read and named as the frozen script does
read_slang --top $design_top --ignore-assertions {*}[dict get $design files]
hierarchy -check -top $design_top
delete t:\$print
splitnets t:*dff* %x:+\[Q\] w:* %i
setattr -set rtl_register 1 t:*dff* %x:+\[Q\] w:* %i
synth -top $design_top -flatten -noabc -nordff
opt_clean -purge
splitnets
yosys rename -wire t:\$_*DFF*

# No fine clock gates: every register with an enable keeps its value through a multiplexer, as the
# changed registers of the released database do, so that their new cones can take the place of the old.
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

tee -o $build_dir/patch_full.stat stat -liberty $slow_cells
write_verilog -noattr -noexpr -nohex -nodec $build_dir/patch_full.v
