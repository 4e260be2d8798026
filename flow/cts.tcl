source flow/settings.tcl
set start_db $result_dir/3_place.odb
set tree_built 0
source flow/corners.tcl
source flow/timing_reports.tcl
set_thread_count $thread_count

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# tree
set clock_buffer BUFx12_ASAP7_75t_L
set tree_options {}

# SRAM clock gates leave the clock while the tree is built
# each SRAM's clock runs through a clock gate of its own; the tree builder would give those gates a tree of their own,
# clocked far ahead of the SRAM's registers. each gate is hung on the tree afterwards, beside its SRAM's clock pin.
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set gate [[driver_of [[$inst findITerm clk] getNet]] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: the clock pin of [$inst getName] is driven by [$gate getName], not by a clock gate"
        }
        lappend srams $inst
        dict set sram_gates [$gate getName] $inst
        [$gate findITerm CLK] disconnect
    }
}

# clock gates on port paths
# the tree sizes each gate for its load, and left the ingress and output gates at x1 high in the tree, 175 ps ahead
# of the registers that the port budgets count from, where their enables missed setup by up to 41 ps; a strong gate
# that the tree keeps drives its registers through a shallower branch.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set port_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $sram_gates [$inst getName]]} {
        continue
    }
    foreach start [get_fanin -to [get_pins [pin_name [$inst findITerm ENA]]] -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            $inst swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
            set_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
            lappend port_gates [string map {\\ {}} [$inst getName]]
            break
        }
    }
}
puts "cts: [llength $port_gates] clock gates on port paths at ICGx5: [join $port_gates {, }]"
# spares stand free while the tree is built and go back to their sites after it
# with the spares locked in the rows the tree builder made leaves of 8 to 13 registers: 3,043 buffers in layout L20
# against 2,184 with the same placement and the spares free, and 1,797 in L6, which had none. The spares keep their
# dont_touch, so the tree uses and resizes none of them; the few that it moves aside go back, and legalization moves
# the tree's cells off them.
set spare_sites {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        dict set spare_sites $inst [list [$inst getLocation] [$inst getOrient]]
        $inst setPlacementStatus PLACED
    }
}
run_hook cts
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] {*}$tree_options
set spares_moved 0
dict for {inst site} $spare_sites {
    lassign $site location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr spares_moved
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus LOCKED
}
detailed_placement
puts "cts: [dict size $spare_sites] spares free for the tree, $spares_moved of them put back on their sites"
estimate_parasitics -placement

# SRAM clock taps
# the SRAM pin should see the edge this much ahead of its registers, at the fast corner
set sram_lead_low 15.0
set sram_lead_high 30.0
set sram_lead_aim 22.0
set sram_tap_reach 80.0
set sram_tap_tries 6
set sram_taps_per_net 2
set sram_gate_delay 35.0
set sram_gate_offset 5.0
# the gate that drives the 25 fF pin, and weaker ones that take back lead where the tree's stages leave too much
set sram_gate_cell ICGx4_ASAP7_75t_L
set sram_slower_gates {ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx1_ASAP7_75t_L}
# slow corner slew at the SRAM pin, about 50 ps at the typical corner
set sram_slew_limit 75.0

# ungated nets of the core clock, from its port through the tree's buffers alone
set ungated {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend ungated $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [[$inst getMaster] getName] eq $clock_buffer} {
            lappend frontier [[$inst findITerm Y] getNet]
        }
    }
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ungated nets within reach of an SRAM clock pin, each with its pin nearest the SRAM
# a net takes few SRAM buffers, because each one adds its stub of wire to the net and delays the others.
proc tap_candidates {sram gate reach} {
    global ungated dbu sram_taps_per_net sram_gates
    lassign [center [[$sram findITerm clk] getBBox]] pin_x pin_y
    set candidates {}
    foreach net $ungated {
        set nearest {}
        set taps 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $gate} {
                continue
            }
            if {[dict exists $sram_gates [$inst getName]]} {
                incr taps
            }
            lassign [center [$inst getBBox]] x y
            set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $iterm]
            }
        }
        if {$nearest ne "" && [lindex $nearest 0] <= $reach && $taps < $sram_taps_per_net} {
            lappend candidates [list $net {*}$nearest]
        }
    }
    if {[llength $candidates] == 0} {
        error "cts: no ungated clock net within $reach um of [$sram getName]"
    }
    return $candidates
}

# a short lead costs hold, a long one only setup into the SRAM, which a weaker buffer can win back
proc lead_miss {lead} {
    global sram_lead_aim sram_lead_low
    return [expr {$lead < $sram_lead_low ? 3.0 * ($sram_lead_aim - $lead) : abs($lead - $sram_lead_aim)}]
}

proc sram_lead {sram} {
    return [expr {[register_arrival $sram fast] - [clock_arrival [pin_name [$sram findITerm clk]] fast]}]
}

# each SRAM's clock gate stands beside the SRAM's clock pin, fed from the tree ahead of its registers' leaf buffers
# hung straight on a net of the tree, the 25 fF pin would slow every register below that net. the lead is judged at
# the fast corner, where the SRAM inputs' 50 ps of hold binds. taps are tried again with the measured delay of the
# gate and its wires until the lead lies in the window, and the best try is kept.
proc hang_sram {sram} {
    global db dbu sram_gate_cell sram_gate_offset sram_gate_delay sram_tap_reach sram_tap_tries sram_lead_low
    global sram_lead_high sram_slower_gates sram_slew_limit
    set pin [$sram findITerm clk]
    set gate [[driver_of [$pin getNet]] getInst]
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} {
        $gate swapMaster [$db findMaster $sram_gate_cell]
        lassign [center [$pin getBBox]] pin_x pin_y
        set macro_box [$sram getBBox]
        set side [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) ? -1 : 1}]
        $gate setLocation [expr {$pin_x + $side * round($sram_gate_offset * $dbu)}] [expr {$pin_y - $dbu}]
        $gate setPlacementStatus PLACED
    }
    set registers [register_arrival $sram fast]
    set delay $sram_gate_delay
    set tried {}
    set kept {}
    # where the tree near the SRAM holds only its last levels, the reach doubles once
    foreach reach [list $sram_tap_reach [expr {2 * $sram_tap_reach}]] {
        for {set try 0} {$try < $sram_tap_tries} {incr try} {
            set best {}
            foreach candidate [tap_candidates $sram $gate $reach] {
                lassign $candidate net distance iterm
                if {[dict exists $tried $net]} {
                    continue
                }
                set score [expr {[lead_miss [expr {$registers - [clock_arrival [pin_name $iterm] fast] - $delay}]] + 0.2 * $distance}]
                if {$best eq "" || $score < [lindex $best 0]} {
                    set best [list $score $net $iterm]
                }
            }
            if {$best eq ""} {
                break
            }
            lassign $best score net iterm
            if {[$clock_pin getNet] ne "NULL"} {
                $clock_pin disconnect
            }
            $clock_pin connect $net
            estimate_parasitics -placement
            set arrival [clock_arrival [pin_name $pin] fast]
            set lead [expr {$registers - $arrival}]
            set delay [expr {$arrival - [clock_arrival [pin_name $iterm] fast]}]
            dict set tried $net $lead
            if {$kept eq "" || [lead_miss $lead] < [lead_miss [lindex $kept 1]]} {
                set kept [list $net $lead]
            }
            if {$lead >= $sram_lead_low && $lead <= $sram_lead_high} {
                break
            }
        }
        if {[lindex $kept 1] >= $sram_lead_low} {
            break
        }
    }
    if {[lindex $kept 0] ne [$clock_pin getNet]} {
        $clock_pin disconnect
        $clock_pin connect [lindex $kept 0]
    }

    # where the tree's stages leave too much lead, a weaker gate takes some back
    if {[lindex $kept 1] > $sram_lead_high} {
        set kept [list [[$gate getMaster] getName] [lindex $kept 1]]
        foreach cell $sram_slower_gates {
            $gate swapMaster [$db findMaster $cell]
            estimate_parasitics -placement
            set lead [expr {$registers - [clock_arrival [pin_name $pin] fast]}]
            set slew [get_property [get_pins [pin_name $pin]] slew_max_rise]
            if {$slew <= $sram_slew_limit && [lead_miss $lead] < [lead_miss [lindex $kept 1]]} {
                set kept [list $cell $lead]
            }
        }
        $gate swapMaster [$db findMaster [lindex $kept 0]]
    }
    estimate_parasitics -placement
}

# the SRAMs with the fewest ungated nets near them choose first, since a net takes only a few taps
set order [lmap sram $srams {list [llength [tap_candidates $sram "" $sram_tap_reach]] $sram}]
foreach entry [lsort -integer -index 0 $order] {
    hang_sram [lindex $entry 1]
}

# the later taps move the earlier ones a little, so those out of the window are chosen again
foreach sram $srams {
    set lead [sram_lead $sram]
    if {$lead < $sram_lead_low || $lead > $sram_lead_high} {
        hang_sram $sram
    }
}
detailed_placement

# chains again, in the order of the leaf nets
source flow/scan_reorder.tcl

# constraints again, with port delays counted from the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port buffers
# an input that meets logic straight from its pin, not a buffer or an inverter, gets a buffer of its own, which the
# repairs must leave in place
set port_buffer BUFx2_ASAP7_75t_L
set index 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk tod_clk}} {
        continue
    }
    set logic 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {!$logic} {
        continue
    }
    lassign [center [$bterm getBBox]] x y
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] \
        -buffer_name port_buffer_$index -net_name port_buffer_$index \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set_dont_touch [get_cells [string map {\\ {}} [[[lindex [[$bterm getNet] getITerms] 0] getInst] getName]]]
    incr index
}
puts "cts: $index input ports buffered"

# port buffers ahead of clock gates
# the tree builder hung the ingress gates' clock pins 46 ps earlier in layout L7 than in L6, and the enable behind
# upd_data then met its gating check by 8 ps at the slow corner, with no cell on its path that a larger drive
# quickens but the port buffer. Where a port-path gate's enable has under the margin, the port buffers on its worst
# paths take a stronger SLVT drive, one a round. A buffer ahead of the gate's clock pin took the gate's registers
# later as well, and the layout then needed 520 more hold buffers (layout L16 against L17).
set port_gate_margin 40.0
set port_gate_rounds 8
set strong_port_buffer BUFx4_ASAP7_75t_SL
set strengthened {}
foreach gate $port_gates {
    set enable [get_pins $gate/ENA]
    set before [get_property $enable slack_max]
    for {set round 0} {$round < $port_gate_rounds && [get_property $enable slack_max] < $port_gate_margin} {incr round} {
        set path [lindex [find_timing_paths -scenes slow -to $enable -path_delay max] 0]
        set buffer ""
        foreach pin [[$path path] pins] {
            set name [get_full_name [get_property $pin instance]]
            if {![get_property $pin is_port] && [string match port_buffer_* $name]} {
                set buffer $name
            }
        }
        if {$buffer eq "" || [get_property [get_cells $buffer] ref_name] eq $strong_port_buffer} {
            break
        }
        unset_dont_touch [get_cells $buffer]
        replace_cell [get_cells $buffer] $strong_port_buffer
        set_dont_touch [get_cells $buffer]
        lappend strengthened $buffer
    }
    if {$before < $port_gate_margin} {
        puts [format "cts: enable of %s from %.1f to %.1f ps" $gate $before [get_property $enable slack_max]]
    }
}
puts "cts: [llength $strengthened] port buffers at $strong_port_buffer"

# repair at the slow and fast corners
# scan_en leaves its case analysis for the design repair, or the slew of its tree would go unseen. hold waits for
# the global routes: the tree's wires read differently there, and a repair on placement estimates had spent about
# 1,000 buffers on violations that the routes did not have.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# reports
estimate_parasitics -placement
file mkdir $result_dir/reports
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
foreach corner {slow typical fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
        > $result_dir/reports/4_cts_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
        > $result_dir/reports/4_cts_hold_$corner.rpt
}
report_corner_slack $result_dir/reports/4_cts_slack.rpt
report_sram_clocks $result_dir/reports/4_cts_sram_clocks.rpt
report_hold_buffers $result_dir/reports/4_cts_hold_buffers.rpt
report_clock_spread $result_dir/reports/4_cts_clocks.rpt
run_hook cts_reports

write_db $result_dir/4_cts.odb
write_def $result_dir/4_cts.def
