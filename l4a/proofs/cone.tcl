yosys -import

# SOURCES
# Each lane is read alone with the clock gate and the phasor macro as black boxes, so the cone
# below holds only the lane's own logic.
set stubs $::env(PROOF_WORK)/stubs.sv
set handle [open $stubs w]
foreach module {ft_clock_gate ft_sram_512x32} {
    set source [open $::env(RELEASED_RTL)/$module.sv]
    set text [read $source]
    close $source
    regexp {module\s+\w+\s*\([^;]*\);} $text header
    puts $handle "$header\nendmodule"
}
close $handle

foreach {version directory} [list released $::env(RELEASED_RTL) derived $::env(DERIVED_RTL)] {
    read_verilog -sv -lib $stubs
    read_slang --top ft_lane -G LANES=4 $directory/ft_lane.sv
    yosys rename ft_lane ${version}_lane
    design -stash $version
}
design -copy-from released released_lane
design -copy-from derived derived_lane
yosys proc

# CONE
set inputs [lmap name $::env(CONE_INPUTS) {string cat */w:$name}]
set outputs [lmap name $::env(CONE_OUTPUTS) {string cat */w:$name}]
expose -input {*}$inputs
expose {*}$outputs
select -set cone {*}$outputs {*}[lrepeat [expr {[llength $outputs] - 1}] %u] %ci*:-\$dff\[CLK\]
select -set clocks @cone t:\$dff %i %ci1:+\$dff\[CLK\]
delete @cone @clocks %u %n
opt_clean
write_json $::env(PROOF_WORK)/registered.json

# REGISTERS MADE TRANSPARENT
# The stages are compared from registered.json first, so that a register taken out here
# cannot hide a change of latency.
techmap -map $::env(PROOF_DIR)/transparent.v
opt_clean
write_json $::env(PROOF_WORK)/cone.json
write_verilog -noattr $::env(PROOF_WORK)/cone.v
