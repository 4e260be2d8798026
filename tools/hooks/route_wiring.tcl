# laypnr's wiring check (check_wiring) on the routed nets, after the repair on routed wires
# its last call of the router left the wire of one net in a loop on M1 (layout L21), which the flow check fails:
# each net that the check lists loses its wires and is routed again, up to two rounds. The check's report lines read
# "KIND NET LAYER (X, Y)"; a count that differs from the lines read, or a name that is no net, stops the stage.
proc wiring_fault_nets {} {
    set block [ord::get_db_block]
    with_output_to_variable text {
        set faults [check_wiring -verbose]
    }
    set nets {}
    set listed 0
    foreach line [split $text \n] {
        if {[regexp {^[A-Za-z][A-Za-z ]* (\S+) (M[0-9]|V[0-9]) \(} $line -> net]} {
            if {[$block findNet $net] eq "NULL"} {
                error "route: the wiring check names $net, which is no net of the block: $line"
            }
            lappend nets $net
            incr listed
        }
    }
    if {$listed != $faults} {
        error "route: the wiring check counts $faults faults and lists $listed"
    }
    return [lsort -unique $nets]
}
for {set round 1} {$round <= 2 && [llength [set fault_nets [wiring_fault_nets]]] > 0} {incr round} {
    puts "route: wiring faults on [llength $fault_nets] net(s), routed again: [join $fault_nets {, }]"
    global_route -start_incremental
    foreach name $fault_nets {
        odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $result_dir/reports/5_route_drc.rpt -verbose 1
}
