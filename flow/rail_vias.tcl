# rail vias beside a cell's own V1 cuts
# the LEF of the scan flops and clock gates leaves out V1 cuts 27 nm from the rail, which the grid's rail vias
# break the corner spacing of. the grid's via goes wherever a cell stands so, and the rail keeps the vias of the
# other straps.
source $result_dir/rail_cuts.tcl
set v1 [[ord::get_db_tech] findLayer V1]
set spacing [expr {$v1_corner_spacing * $dbu}]

array set rail_vias {}
set via_corner {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} {
                continue
            }
            set cuts [lmap box [$via getBoxes] {
                if {[$box getTechLayer] ne $v1} {
                    continue
                }
                list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }]
            if {$cuts eq {}} {
                continue
            }
            lassign [$sbox getViaXY] via_x via_y
            set x0 [expr {$via_x + [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]}]
            set y0 [expr {$via_y + [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]]}]
            set x1 [expr {$via_x + [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]]}]
            set y1 [expr {$via_y + [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]]}]
            lappend rail_vias([expr {($y0 + $y1) / 2}]) [list $x0 $y0 $x1 $y1 $sbox]
            dict set via_corner $sbox [list $x0 $y0]
        }
    }
}

set blockages {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $v1} {
        dict set blockages "[$box xMin] [$box yMin]" $obstruction
    }
}

set keepout [expr {round($v1_keepout * $dbu)}]

# the rail vias that come too near one cell's own V1 cuts
proc cut_conflicts {inst} {
    global rail_cuts rail_vias dbu spacing
    set master [$inst getMaster]
    if {![dict exists $rail_cuts [$master getName]]} {
        return {}
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    lassign [$inst getLocation] inst_x inst_y
    set box [$inst getBBox]
    set found {}
    foreach cut [dict get $rail_cuts [$master getName]] {
        lassign [lmap value $cut {expr {round($value * $dbu)}}] cx0 cy0 cx1 cy1
        if {$orient in {MY R180}} {
            lassign [list [expr {$width - $cx1}] [expr {$width - $cx0}]] cx0 cx1
        }
        if {$orient in {MX R180}} {
            lassign [list [expr {$height - $cy1}] [expr {$height - $cy0}]] cy0 cy1
        }
        set cx0 [expr {$inst_x + $cx0}]
        set cx1 [expr {$inst_x + $cx1}]
        set cy0 [expr {$inst_y + $cy0}]
        set cy1 [expr {$inst_y + $cy1}]
        foreach rail [list [$box yMin] [$box yMax]] {
            if {![info exists rail_vias($rail)]} {
                continue
            }
            foreach entry $rail_vias($rail) {
                lassign $entry vx0 vy0 vx1 vy1 sbox
                set dx [expr {max(0, $cx0 - $vx1, $vx0 - $cx1)}]
                set dy [expr {max(0, $cy0 - $vy1, $vy0 - $cy1)}]
                if {hypot($dx, $dy) < $spacing && $sbox ni $found} {
                    lappend found $sbox
                }
            }
        }
    }
    return $found
}

set removed {}
set culprits {}
foreach inst [$block getInsts] {
    foreach sbox [cut_conflicts $inst] {
        dict set removed $sbox [dict get $via_corner $sbox]
        dict lappend culprits $sbox $inst
    }
}

# a rail keeps at least one via: a short rail between macros may meet a single strap, and without its via its cells
# lose their supply. there the cells beside the via are mirrored, which moves their cuts and keeps their footprint.
# a new orientation turns the cell about its origin, so its corner is put back.
set m1 [[ord::get_db_tech] findLayer M1]
set rails {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $m1 && [$sbox getDX] > [$sbox getDY]} {
                lappend rails [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}
# where a mirrored cell still meets the via, the cell moves along its row to the nearest free place that leaves the
# via clear, in either orientation, or else changes places with the next cell of its row
proc clears_via {inst sbox} {
    global removed
    foreach other [cut_conflicts $inst] {
        if {$other eq $sbox || ![dict exists $removed $other]} {
            return 0
        }
    }
    return 1
}

proc move_clear {inst sbox} {
    global block removed swapped
    set swapped {}
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set width [expr {[$box xMax] - [$box xMin]}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_box {}
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMin] == [$box yMin]} {
            set row_box [list [$bounds xMin] [$bounds xMax]]
        }
    }
    set neighbours {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]
                && [$other_box xMax] > $x - 40 * $site && [$other_box xMin] < $x + $width + 40 * $site} {
            lappend neighbours [list [$other_box xMin] [$other_box xMax]]
        }
    }
    set orient [$inst getOrient]
    foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20 25 -25 30 -30} {
        set new_x [expr {$x + $step * $site}]
        if {$row_box eq {} || $new_x < [lindex $row_box 0] || $new_x + $width > [lindex $row_box 1]} {
            continue
        }
        set free 1
        foreach span $neighbours {
            if {[lindex $span 1] > $new_x && [lindex $span 0] < $new_x + $width} {
                set free 0
                break
            }
        }
        if {!$free} {
            continue
        }
        foreach turn [list $orient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]] {
            $inst setOrient $turn
            $inst setLocation $new_x $y
            if {[clears_via $inst $sbox]} {
                return 1
            }
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y

    # no room: the cell changes places with the next cell of its row, whose own cuts must stay clear too
    foreach side {left right} {
        set next {}
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box yMin] != [$box yMin] || [$other_box yMax] != [$box yMax]} {
                continue
            }
            if {$side eq "left" && [$other_box xMax] <= [$box xMin] && [$other_box xMax] > [$box xMin] - 2 * $site} {
                set next $other
            }
            if {$side eq "right" && [$other_box xMin] >= [$box xMax] && [$other_box xMin] < [$box xMax] + 2 * $site} {
                set next $other
            }
        }
        if {$next eq {} || [[$next getMaster] getType] ne "CORE"} {
            continue
        }
        set next_box [$next getBBox]
        set next_location [$next getLocation]
        set next_width [expr {[$next_box xMax] - [$next_box xMin]}]
        if {$side eq "left"} {
            set low [$next_box xMin]
            set high [$box xMax]
            $next setLocation [expr {$high - $next_width}] $y
            set new_x $low
        } else {
            set low [$box xMin]
            set high [$next_box xMax]
            $next setLocation $low $y
            set new_x [expr {$high - $width}]
        }
        set next_clear 1
        foreach via [cut_conflicts $next] {
            if {$via eq $sbox || ![dict exists $removed $via]} {
                set next_clear 0
            }
        }
        if {$next_clear} {
            foreach turn [list $orient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]] {
                $inst setOrient $turn
                $inst setLocation $new_x $y
                if {[clears_via $inst $sbox]} {
                    set swapped [list $next [$next getOrient] $next_location]
                    return 1
                }
            }
        }
        $next setLocation {*}$next_location
        $inst setOrient $orient
        $inst setLocation $x $y
    }
    return 0
}

set mirrored 0
set moved 0
set kept 0
set kept_beside {}
set bare 0
foreach rail $rails {
    lassign $rail rx0 ry0 rx1 ry1
    set y [expr {($ry0 + $ry1) / 2}]
    if {![info exists rail_vias($y)]} {
        incr bare
        continue
    }
    set on_rail {}
    foreach entry $rail_vias($y) {
        lassign $entry vx0 vy0 vx1 vy1 sbox
        if {$vx0 >= $rx0 && $vx1 <= $rx1} {
            lappend on_rail $sbox
        }
    }
    set staying 0
    foreach sbox $on_rail {
        if {![dict exists $removed $sbox]} {
            incr staying
        }
    }
    if {[llength $on_rail] == 0 || $staying > 0} {
        continue
    }
    # every via of this rail would go: the first via, in order of the fewest cells beside it, whose cells can all be
    # mirrored or moved clear of it stays
    set order [lsort -command {apply {{a b} {
        expr {[llength [dict get $::culprits $a]] - [llength [dict get $::culprits $b]]}}}} $on_rail]
    set staying {}
    foreach sbox $order {
        set changes {}
        set turned 0
        set shifted 0
        foreach inst [lsort -unique [dict get $culprits $sbox]] {
            set orient [$inst getOrient]
            set location [$inst getLocation]
            lappend changes [list $inst $orient $location]
            $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
            $inst setLocation {*}$location
            if {[clears_via $inst $sbox]} {
                incr turned
                continue
            }
            $inst setOrient $orient
            $inst setLocation {*}$location
            if {[move_clear $inst $sbox]} {
                if {$swapped ne {}} {
                    lappend changes $swapped
                }
                incr shifted
                continue
            }
            set changes [lreverse $changes]
            break
        }
        if {$turned + $shifted == [llength [lsort -unique [dict get $culprits $sbox]]]} {
            set staying $sbox
            incr mirrored $turned
            incr moved $shifted
            break
        }
        foreach change $changes {
            lassign $change inst orient location
            $inst setOrient $orient
            $inst setLocation {*}$location
        }
    }
    if {$staying eq {}} {
        set staying [lindex $order 0]
        incr kept
        lappend kept_beside [list $staying [dict get $removed $staying] $on_rail]
    }
    dict unset removed $staying
}

# vias kept by mirroring their cells
# a via goes only where mirroring the cells beside it cannot clear it. taken out freely, the short VSS rails between
# the SRAM columns lost three vias of four, and a clock buffer at a rail's end drew its current through 5 um of M1.
set culprits {}
foreach inst [$block getInsts] {
    foreach sbox [cut_conflicts $inst] {
        dict lappend culprits $sbox $inst
    }
}
set rescued 0
set turned_total 0
foreach sbox [dict keys $removed] {
    set cells {}
    # a via whose cells the pass above mirrored or moved may have none beside it now, and stays
    if {[dict exists $culprits $sbox]} {
        foreach inst [lsort -unique [dict get $culprits $sbox]] {
            if {$sbox in [cut_conflicts $inst]} {
                lappend cells $inst
            }
        }
    }
    set changes {}
    set clear 1
    foreach inst $cells {
        # locked cells, the spares among them, stay as placed
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            set clear 0
            break
        }
        set location [$inst getLocation]
        lappend changes [list $inst [$inst getOrient] $location]
        $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
        $inst setLocation {*}$location
        if {![clears_via $inst $sbox]} {
            set clear 0
            break
        }
    }
    if {$clear} {
        foreach inst $cells {
            foreach other [cut_conflicts $inst] {
                dict lappend culprits $other $inst
            }
        }
        dict unset removed $sbox
        incr rescued
        incr turned_total [llength $cells]
        continue
    }
    foreach change [lreverse $changes] {
        lassign $change inst orient location
        $inst setOrient $orient
        $inst setLocation {*}$location
    }
}
puts "route: $rescued rail vias kept by mirroring $turned_total cells"

# a via kept beside a cut goes again where the mirroring above kept another on its rail
foreach entry $kept_beside {
    lassign $entry sbox corner on_rail
    foreach other $on_rail {
        if {$other ne $sbox && ![dict exists $removed $other]} {
            dict set removed $sbox $corner
            incr kept -1
            break
        }
    }
}

dict for {sbox corner} $removed {
    lassign $corner vx0 vy0
    set key "[expr {$vx0 - $keepout}] [expr {$vy0 - $keepout}]"
    if {[dict exists $blockages $key]} {
        odb::dbObstruction_destroy [dict get $blockages $key]
    }
    odb::dbSBox_destroy $sbox
}
puts "route: [dict size $removed] rail vias taken out beside the V1 cuts of cells, $mirrored cells mirrored, $moved moved and $kept vias kept beside a cut to leave each of [llength $rails] rails a via ($bare rails with none from the grid)"
