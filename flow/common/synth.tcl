# Synthesis: yosys -c flow/common/synth.tcl, settings from the environment and flow/<level>/config.tcl
yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
source build/platform/platform.tcl
source flow/common/config.tcl
source flow/$level/config.tcl
foreach {name value} $::env(FLOW_OVERRIDES) {
    set $name $value
}

# Cell views
foreach lib $platform(lib,SS) {
    read_liberty -lib $lib
}
foreach lib $platform(macro_lib,SS) {
    read_liberty -lib $lib
}

# RTL
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top $design(top)]
foreach module $synth(blackboxes) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design(top)
setattr -unset init

# Coarse synthesis, flat
synth -top $design(top) -flatten -run :fine

# Synchronizer flops must stay plain, so their instance paths go to the scan swap.
set handle [open $out/synchronizers.txt w]
foreach scope [tee -q -s result.string select -list t:\$scopeinfo] {
    set cell [lindex [split $scope /] 1]
    set module [rtlil::get_attr -string $design(top) $cell module]
    if {[regexp {^(wleq_sync|wleq_reset_sync)(\$|$)} $module]} {
        puts $handle $cell
    }
}
close $handle

# Fine synthesis without the adder map and without the generic ABC pass, which cost delay on this kit
synth -top $design(top) -run fine: -noabc
chformal -remove
delete t:\$print

# Flops keep the names of their registers
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# Flops first, in the Vt that leads
set dont_use {}
foreach pattern $synth(dont_use) {
    lappend dont_use -dont_use $pattern
}
set flop_libs {}
foreach lib $platform(lib,SS) {
    if {[string match *SEQ_$synth(flop_vt)_* $lib]} { lappend flop_libs -liberty $lib }
}
dfflibmap {*}$flop_libs {*}$dont_use
opt

# Delay-driven mapping at the real period, over LVT and RVT
setundef -zero
set liberty_args {}
foreach lib $platform(lib,SS) {
    lappend liberty_args -liberty $lib
}
set handle [open $out/abc.constr w]
puts $handle "set_driving_cell $synth(abc_driver)"
puts $handle "set_load $synth(abc_load)"
close $handle
abc -script flow/common/abc.script -D $synth(period) {*}$liberty_args {*}$dont_use -constr $out/abc.constr

# Clean up and tie constants
splitnets
opt_clean -purge
# One tie cell per constant bit, so that no two ports share a net and scan stitching can take each output alone
hilomap -hicell {*}$synth(tiehi) -locell {*}$synth(tielo)
insbuf -buf {*}$synth(buffer)
opt_clean -purge

# Reports and netlist
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $platform(macro_lib,SS) {list -liberty $lib}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
