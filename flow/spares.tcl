set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cluster contents
set spare_cells {}
set listing [open flow/spares.txt]
foreach line [split [read $listing] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 2} {
        set spare_plan([lindex $fields 0]) [lindex $fields 1]
        continue
    }
    lassign $fields label kind cell tie
    if {[$db findMaster $cell] eq "NULL"} {
        error "spares: no master $cell for $label"
    }
    lappend spare_cells [list $label $kind $cell $tie]
}
close $listing

# cluster sites from the macro columns
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set columns [dict create]
set spine_y0 $core_y0
set spine_y1 $core_y1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    dict set columns $x0 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {($y0 + $y1) / 2 < ($core_y0 + $core_y1) / 2} {
        set spine_y0 [expr {max($spine_y0, $y1)}]
    } else {
        set spine_y1 [expr {min($spine_y1, $y0)}]
    }
}
set edges {}
foreach x0 [lsort -real [dict keys $columns]] {
    lappend edges [list $x0 [dict get $columns $x0]]
}
if {[llength $edges] != 10} {
    error "spares: [llength $edges] macro columns, not 10"
}

# two clusters in each half of every strip between macro columns, at the quarter points of the half
set strip_names {walker lane0 lane1 lane2 lane3 lane4 lane5 lane6 lane7}
set north_height [expr {$core_y1 - $spine_y1}]
set south_height [expr {$spine_y0 - $core_y0}]
set clusters {}
set spine_xs [list [expr {([lindex $edges 0 0] + [lindex $edges 0 1]) / 2}]]
for {set index 0} {$index < 9} {incr index} {
    set x [expr {([lindex $edges $index 1] + [lindex $edges [expr {$index + 1}] 0]) / 2}]
    lappend spine_xs $x
    set name [lindex $strip_names $index]
    lappend clusters ${name}_south_0 $x [expr {$core_y0 + $south_height / 4}]
    lappend clusters ${name}_south_1 $x [expr {$core_y0 + 3 * $south_height / 4}]
    lappend clusters ${name}_north_0 $x [expr {$spine_y1 + $north_height / 4}]
    lappend clusters ${name}_north_1 $x [expr {$spine_y1 + 3 * $north_height / 4}]
}

# the spine in two rows, under the west end, the walker strip and each lane strip
set spine_height [expr {$spine_y1 - $spine_y0}]
foreach x $spine_xs index {0 1 2 3 4 5 6 7 8 9} {
    lappend clusters spine_${index}_south $x [expr {$spine_y0 + $spine_height / 4}]
    lappend clusters spine_${index}_north $x [expr {$spine_y0 + 3 * $spine_height / 4}]
}

# the east band, seven over the core's height
set east_x [expr {([lindex $edges end 1] + $core_x1) / 2}]
for {set index 0} {$index < 7} {incr index} {
    lappend clusters east_$index $east_x [expr {$core_y0 + ($index + 0.5) * ($core_y1 - $core_y0) / 7}]
}

# free runs of sites
# a run may not cross a fixed cell (taps, macros), a placement blockage or a spare placed before it
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_obstacles {box} {
    set found {}
    foreach obstacle $::obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$y0 < [$box yMax] && [$box yMin] < $y1} {
            lappend found [list $x0 $x1]
        }
    }
    return $found
}

# the run of width dbu nearest to x in the rows nearest to y, other than the rows in skip
proc find_run {x y width skip} {
    set candidates {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < 40 * [$box dy] && [$box yMin] ni $skip} {
            lappend candidates [list $distance [$box yMin] [$box xMin] $row]
        }
    }
    foreach candidate [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $candidates]]] {
        set row [lindex $candidate 3]
        set box [$row getBBox]
        set step [[$row getSite] getWidth]
        set blocked [row_obstacles $box]
        set origin [lindex [$row getOrigin] 0]
        set start [expr {$x - $width / 2}]
        set start [expr {$origin + (($start - $origin) / $step) * $step}]
        for {set shift 0} {$shift < 400} {incr shift} {
            foreach offset [list [expr {$shift * $step}] [expr {-$shift * $step}]] {
                set x0 [expr {$start + $offset}]
                set x1 [expr {$x0 + $width}]
                if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
                    continue
                }
                set free 1
                foreach span $blocked {
                    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    return [list $row $x0]
                }
            }
        }
    }
    return {}
}

# each cluster: flops, clock gate and ties in the row nearest its site, gates in the row beside it
set groups {sequential {flop clock_gate tie} logic {inverter buffer nand nor aoi oai mux xor xnor}}
set count 0
set untouchable {}
foreach {cluster x y} $clusters {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set used_rows {}
    set nets [dict create]
    foreach tie {low high} {
        set net [odb::dbNet_create $block spare_${cluster}_$tie]
        $net setSigType SIGNAL
        dict set nets $tie $net
    }
    foreach {group kinds} $groups {
        set members {}
        set width 0
        foreach entry $spare_cells {
            lassign $entry label kind cell tie
            if {$kind in $kinds} {
                lappend members $entry
                incr width [[$db findMaster $cell] getWidth]
            }
        }
        set found [find_run $x $y $width $used_rows]
        if {$found eq ""} {
            error "spares: no free run of [expr {double($width) / $dbu}] um for the $group cells of $cluster"
        }
        lassign $found row x0
        set row_y [[$row getBBox] yMin]
        lappend used_rows $row_y
        lappend obstacles [list $x0 $row_y [expr {$x0 + $width}] [[$row getBBox] yMax]]
        foreach entry $members {
            lassign $entry label kind cell tie
            set master [$db findMaster $cell]
            set inst [odb::dbInst_create $block $master spare_${cluster}_$label]
            $inst setOrient [$row getOrient]
            $inst setLocation $x0 $row_y
            $inst setPlacementStatus LOCKED
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [dict get $nets $tie]
                } elseif {$kind eq "tie" && [$iterm isOutputSignal]} {
                    $iterm connect [dict get $nets $tie]
                }
            }
            incr x0 [$master getWidth]
            incr count
            lappend untouchable $inst
        }
    }
    foreach net [dict values $nets] {
        lappend untouchable $net
    }
}

# repair may neither resize nor buffer them; the ODB refuses connections to such cells, so this comes last
foreach object $untouchable {
    $object setDoNotTouch 1
}
if {[llength $clusters] / 3 != $spare_plan(clusters)} {
    error "spares: [expr {[llength $clusters] / 3}] clusters against the plan's $spare_plan(clusters)"
}
global_connect
puts "spares: [expr {[llength $clusters] / 3}] clusters, $count cells"
