# Scan flop swap

source flow/common.tcl
open_stage 1_7_rules

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    fail "port $scan_enable_port has no net"
}

# Each plain flop becomes its scan twin of the same drive and flavor, with SE on the scan enable.
# SI reads the flop's own QN until the chains are stitched, so that every pin stays timed.
# The twin has more pins than the plain flop, so it is a new instance that takes over the name and the nets.
set swapped 0
set flavors {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]*x[0-9]+)(_ASAP7_75t_.*)$} $name -> plain flavor]} continue
    if {![dict exists $scan_master_map $plain]} {
        fail "flop [$inst getName] of $name has no scan twin"
    }
    set twin [$db findMaster [dict get $scan_master_map $plain]$flavor]
    if {$twin eq "NULL"} {
        fail "flop [$inst getName] has no master [dict get $scan_master_map $plain]$flavor"
    }
    set inst_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "$inst_name.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $inst_name
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
    dict incr flavors [$twin getName]
    incr swapped
}
dict for {master count} $flavors {
    puts "$count flops are now $master"
}

# No plain flop is left.
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        fail "flop [$inst getName] of [[$inst getMaster] getName] was not swapped"
    }
}
puts "$swapped flops swapped to scan flops"

save_stage 1_8_scan
