set block [ord::get_db_block]

source flow/scan_trace.tcl

# chains from the placement, for their clocks
set stream [open $result_dir/scan_chains_place.tsv]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line \t] chain position name clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan reorder: [string trim $name] of chain $chain is not in the layout"
    }
    lappend domains($clock) $inst
    set domain_of($inst) $clock
}
close $stream

# leaf groups in the order of the clock tree, depth first from the port, with the branches of each net taken
# in a snake over the die. neighbouring groups then hang on one buffer or on siblings, so a hop between them
# sees little skew, and a hop within a group none.
proc leaf_order {clock flops band} {
    foreach inst $flops {
        lappend leaf([[$inst findITerm CLK] getNet]) $inst
    }
    set groups {}
    set pending [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[info exists leaf($net)]} {
            lappend groups $leaf($net)
            unset leaf($net)
        }
        set keyed {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [inst_center $inst] x y
                    set row [expr {$y / $band}]
                    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$output getNet]]
                }
            }
        }
        set children {}
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend children [lindex $entry 2]
        }
        set pending [concat $children $pending]
    }
    if {[array size leaf] > 0} {
        error "scan reorder: [array size leaf] leaf nets of $clock are not reached from its port"
    }
    return $groups
}

# within a leaf, nearest neighbour from the end of the chain so far
proc walk {groups} {
    set order {}
    set here {}
    foreach group $groups {
        set left $group
        while {[llength $left] > 0} {
            set best 0
            if {$here ne ""} {
                set best_distance {}
                set index 0
                foreach inst $left {
                    lassign [inst_center $inst] x y
                    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best_distance $distance
                        set best $index
                    }
                    incr index
                }
            }
            set inst [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $inst
            set here [inst_center $inst]
        }
    }
    return $order
}

set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_leaf_band * $dbu)}]
set core_chains [expr {$scan_chains - 1}]
set sequence [walk [leaf_order clk $domains(clk) $band]]
set total [llength $sequence]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $core_chains}]
    set chains($chain) [lrange $sequence $start [expr {$end - 1}]]
    set start $end
}
set chains($scan_tod_chain) [walk [leaf_order tod_clk $domains(tod_clk) $band]]

# no chain may end on a first stage, whose output may still be settling
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order $chains($chain)
    for {set last [expr {[llength $order] - 1}]} {$last >= 0 && [first_stage [lindex $order $last]]} {incr last -1} {}
    if {$last < 0} {
        error "scan reorder: chain $chain holds only first stages"
    }
    set chains($chain) [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

# the old chains come apart, with the buffers that only they used
proc driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

set loose {}
foreach clock {clk tod_clk} {
    foreach inst $domains($clock) {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            lappend loose [$si getNet]
        }
        $si disconnect
    }
}

# the first cell of each scan-out path that serves the path alone, which the new last flop will drive
set inverted 0
# the walk back from the port stops at a net with other loads: the placement's repairs may have put the old last
# flop's functional loads and the path behind one buffer, and that buffer stays on the old flop.
# where that stop leaves an odd count of inverters on the path, the path starts past its inverter nearest the flop,
# or the chain would come out inverted.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set head NULL
    set path {}
    while {[loads_of $net] == 1 && [set driver [driver_of_net $net]] ne "NULL" && ![is_scan_flop [$driver getInst]]} {
        set head [[$driver getInst] findITerm A]
        if {$head eq "NULL"} {
            error "scan reorder: scan_out\[$chain\] is driven through [[$driver getInst] getName], which is no buffer"
        }
        lappend path [$driver getInst]
        set net [$head getNet]
    }
    if {$head eq "NULL"} {
        error "scan reorder: scan_out\[$chain\] has no buffer of its own"
    }
    set inverters [lsearch -all -regexp [lmap inst $path {[$inst getMaster] getName}] {^(INV|CKINV)}]
    if {[llength $inverters] % 2 == 1} {
        set last [lindex $inverters end]
        if {$last == 0} {
            error "scan reorder: scan_out\[$chain\] has an odd count of inverters and no buffer past them"
        }
        set head [[lindex $path [expr {$last - 1}]] findITerm A]
        set net [$head getNet]
        incr inverted
    }
    set out_head($chain) $head
    lappend loose $net
    $head disconnect
}

set removed 0
while {[llength $loose] > 0} {
    set net [lindex $loose 0]
    set loose [lrange $loose 1 end]
    if {[loads_of $net] > 0} {
        continue
    }
    set driver [driver_of_net $net]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
        $driver disconnect
        odb::dbNet_destroy $net
        continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
    }
    if {[$input getNet] ne "NULL"} {
        lappend loose [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}

# stitching
set same_leaf 0
set hops 0
set chain_file [open $result_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tclock"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_leaf NULL
    set position 0
    foreach inst $chains($chain) {
        [$inst findITerm SI] connect $previous
        set leaf [[$inst findITerm CLK] getNet]
        if {$position > 0} {
            incr hops
            if {$leaf eq $previous_leaf} {
                incr same_leaf
            }
        }
        set previous_leaf $leaf
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_hop_${chain}_$position"]
            $qn connect $previous
        }
        puts $chain_file "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t$domain_of($inst)"
        incr position
    }
    $out_head($chain) connect $previous
}
close $chain_file
puts [format "scan reorder: %d of %d hops within one leaf net, %d chain buffers removed, %d scan-out paths started past an inverter" $same_leaf $hops $removed $inverted]
