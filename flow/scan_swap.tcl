set block [ord::get_db_block]
set db [ord::get_db]
array set twin $scan_swap

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^([A-Za-z0-9]+)(_.*)$} [[$inst getMaster] getName] -> base suffix] && [info exists twin($base)]} {
        lappend flops [list [$inst getName] $inst $twin($base)$suffix]
    }
}

# swapMaster refuses SDFH, which has more pins than DFFHQN, so each flop is made anew under its own name.
# this session then drops the constraints that name the old pins, and the place stage reads them again.
# SI and SE are tied low until the chains are stitched, one tie cell to a group of flops in name order,
# so that the first placement sees no net of thousands of pins.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set count 0
foreach entry [lsort -dictionary -index 0 $flops] {
    lassign $entry name inst scan_name
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    if {$count % $scan_tie_group == 0} {
        set tie [odb::dbInst_create $block $tie_master scan_tie_$count]
        set tie_net [odb::dbNet_create $block scan_tie_$count]
        [$tie findITerm L] connect $tie_net
    }
    [$scan_inst findITerm SE] connect $tie_net
    [$scan_inst findITerm SI] connect $tie_net
    incr count
}
global_connect
puts "scan swap: $count flops"
