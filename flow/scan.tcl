source [file join [file dirname [info script]] common.tcl]
load_stage 2_pdn

set block [ord::get_db_block]
set scan_enable [port_net $scan_enable_port]

# SCAN FLOPS
# Each flop of a scanned clock is replaced by its scan twin, which has the same pins plus the
# scan data and enable, under the same name. The scan enable goes to every twin now, and the
# scan inputs are stitched after placement.
proc replace_master {inst master} {
    set name [$inst getName]
    set twin [odb::dbInst_create [ord::get_db_block] $master ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    return $twin
}

set twins [dict create {*}$scan_twins]
dict for {clock flops} [scan_domains [dict keys $twins]] {
    foreach inst $flops {
        set twin [replace_master $inst [[ord::get_db] findMaster [dict get $twins [[$inst getMaster] getName]]]]
        [$twin findITerm SCE] connect $scan_enable
    }
    puts "$clock: [llength $flops] scan flops"
}
connect_supplies

# CLOCK GATES
# Clock gates of the scanned clocks open in shift. Synthesis ties the test input of the gates
# that it adds; those from the RTL already take scan_en.
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_masters} continue
    lassign [clock_root [$inst findITerm CLK]] clock
    if {$clock in $unscanned_clocks} continue
    set enable [$inst findITerm SCE]
    set tie [$enable getNet]
    if {$tie eq $scan_enable} continue
    $enable disconnect
    $enable connect $scan_enable
    incr opened
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
        set driver [lindex [$tie getITerms] 0]
        if {[[$driver getInst] getMaster] ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $tie
    }
}
puts "clock gates opened by $scan_enable_port: $opened"

# Scan flops are larger; the core must still take them.
set cell_area 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cell_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
}
puts [format "cell area with scan flops: %.0f um2" [um [um $cell_area]]]

check_supply_pins
save_stage 3_scan
