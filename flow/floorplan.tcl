source flow/settings.tcl
source flow/setup.tcl
set_thread_count $thread_count
run_hook setup

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# area of the netlist, every flop counted at its scan twin's size
array set twin $scan_swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^([A-Za-z0-9]+)(_.*)$} [$master getName] -> base suffix] && [info exists twin($base)]} {
        set scan_master [$db findMaster $twin($base)$suffix]
        set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# outline
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# tracks
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macro columns, west to east
set macro [$db findMaster $macro_master]
set macro_width [expr {double([$macro getWidth]) / $dbu}]
set macro_height [expr {double([$macro getHeight]) / $dbu}]
set strip_scale [expr {($core_width - 10 * $macro_width) / ($west_strip + 8 * $lane_strip + $east_band)}]
set walker_width [expr {$west_strip * $strip_scale}]
set lane_width [expr {$lane_strip * $strip_scale}]
set spine_height [expr {$core_height - 4 * $macro_height - 2 * $macro_pair_gap}]
puts [format "floorplan: west band %.2f um, lane slice %.2f um, east band %.2f um, spine %.2f um" \
    [expr {2 * $macro_width + $walker_width}] [expr {$macro_width + $lane_width}] \
    [expr {$east_band * $strip_scale}] $spine_height]

# bottom edge of each row of macros, north edge first
# the inner macro of each pair stands two M4 pitches off the outer one: the outer macro's M4 blockage counts as
# wide metal, and the lowest read pin of the macro above it would otherwise sit 48 nm from it against 72 nm of spacing
set macro_rows [list \
    [expr {$core_y1 - $macro_height}] \
    [expr {$core_y1 - 2 * $macro_height - $macro_pair_gap}] \
    [expr {$core_y0 + $macro_height + $macro_pair_gap}] \
    $core_y0]

set columns {}
lappend columns [list $core_x0 MY {u_walker.u_bank[0] u_walker.u_bank[1] u_walker.u_bank[2] u_walker.u_bank[3]}]
lappend columns [list [expr {$core_x0 + $macro_width + $walker_width}] R0 \
    {u_walker.u_bank[4] u_walker.u_bank[5] u_walker.u_bank[6] u_walker.u_bank[7]}]
for {set lane 0} {$lane < 8} {incr lane} {
    set x [expr {$core_x0 + 2 * $macro_width + $walker_width + $lane * ($lane_width + $macro_width) + $lane_width}]
    set unit "u_lane\[$lane\].u_unit"
    lappend columns [list $x R0 [list $unit.u_sequence $unit.u_leg_state $unit.u_definition $unit.u_result]]
}

# macros by name, which the database writes with escaped brackets
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
    }
}
set placed 0
foreach column $columns {
    lassign $column x orientation paths
    foreach path $paths y $macro_rows {
        set found {}
        foreach inst $macros {
            if {[string first "$path." [string map {\\ {}} [$inst getName]]] == 0} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "floorplan: [llength $found] macros under $path"
        }
        set inst [lindex $found 0]
        $inst setOrient $orientation
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        incr placed
    }
}
if {$placed != [llength $macros]} {
    error "floorplan: $placed of [llength $macros] macros placed"
}

# macro keep-outs
# rows are cut by hand, because cut_rows takes one halo for every side and the pin edge needs a wider one
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    set pin_west [expr {[$inst getOrient] eq "R0"}]
    set west [expr {$pin_west ? $macro_pin_halo : $macro_halo}]
    set east [expr {$pin_west ? $macro_halo : $macro_pin_halo}]
    set x0 [expr {max([$box xMin] - round($west * $dbu), round($core_x0 * $dbu))}]
    set x1 [expr {min([$box xMax] + round($east * $dbu), round($core_x1 * $dbu))}]
    set y0 [expr {max([$box yMin] - round($macro_halo * $dbu), round($core_y0 * $dbu))}]
    set y1 [expr {min([$box yMax] + round($macro_halo * $dbu), round($core_y1 * $dbu))}]
    lappend keepouts [list $x0 $y0 $x1 $y1]
    create_blockage -region [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

foreach row [$block getRows] {
    set row_box [$row getBBox]
    set cuts {}
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin]} {
            lappend cuts [list $x0 $x1]
        }
    }
    if {[llength $cuts] == 0} {
        continue
    }
    set site [$row getSite]
    set site_step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$row_box yMin]
    set start [$row_box xMin]
    set end [$row_box xMax]
    odb::dbRow_destroy $row
    set piece 0
    foreach cut [concat [lsort -integer -index 0 $cuts] [list [list $end $end]]] {
        lassign $cut cut_start cut_end
        set sites [expr {($cut_start - $start) / $site_step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$piece $site $start $y $orient HORIZONTAL $sites $site_step
            incr piece
        }
        if {$cut_end > $start} {
            set start [expr {$start + (($cut_end - $start + $site_step - 1) / $site_step) * $site_step}]
        }
    }
}
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x 0 -halo_width_y 0

# pins, on tracks along each edge in the order of the pin order file
proc place_side {side layer names start step} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$side eq "west" || $side eq "east"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set offset [expr {double([lindex $tracks 0]) / $dbu}]
    set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
    set position $start
    foreach name $names {
        set along [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        switch $side {
            west  {set location [list 0 $along]}
            east  {set location [list [expr {double([$die xMax]) / $dbu}] $along]}
            north {set location [list $along [expr {double([$die yMax]) / $dbu}]]}
            south {set location [list $along 0]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# centre of each place that a group of pins stands around
set pin_step 0.192
set centre(spine) [expr {($core_y0 + $core_y1) / 2}]
set centre(walker) [expr {$core_x0 + $macro_width + $walker_width / 2}]
for {set lane 0} {$lane < 8} {incr lane} {
    set centre(lane$lane) [expr {$core_x0 + 2 * $macro_width + $walker_width + $lane * ($lane_width + $macro_width) + $lane_width / 2}]
}
set centre(east_band) [expr {($core_x1 + $core_x0 + 2 * $macro_width + $walker_width + 8 * ($lane_width + $macro_width)) / 2}]

# read the pin order, one group for each run of rows with the same edge and place
set pin_order_file flow/pin_order.txt
set edge_layer [dict create west $pin_layer_across east $pin_layer_across north $pin_layer_along south $pin_layer_along]
set groups {}
set placed_pins {}
set edge_count {}
set stream [open $pin_order_file]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line] || [lindex $line 0] eq "edge"} {
        continue
    }
    if {[llength $line] != 5} {
        error "floorplan: unreadable line in $pin_order_file: $line"
    }
    lassign $line edge layer order place port
    if {![dict exists $edge_layer $edge]} {
        error "floorplan: unknown edge $edge for $port in $pin_order_file"
    }
    if {[dict get $edge_layer $edge] ne $layer} {
        error "floorplan: $port on $layer in $pin_order_file, where the $edge edge takes [dict get $edge_layer $edge]"
    }
    if {$place ne "span" && ![info exists centre($place)]} {
        error "floorplan: unknown place $place for $port in $pin_order_file"
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
        set names {}
        set bit_step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $bit_step} {incr bit $bit_step} {
            lappend names "$bus\[$bit\]"
        }
    } else {
        set names [list $port]
    }
    dict incr edge_count $edge 0
    if {$order != [dict get $edge_count $edge] + 1} {
        error "floorplan: $port has order $order on the $edge edge in $pin_order_file, after [dict get $edge_count $edge] pins"
    }
    dict incr edge_count $edge [llength $names]
    set key [list $edge $layer $place]
    if {[llength $groups] && [lindex $groups end 0] eq $key} {
        lset groups end 1 [concat [lindex $groups end 1] $names]
    } else {
        lappend groups [list $key $names]
    }
    lappend placed_pins {*}$names
}
close $stream

set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_pins [$bterm getName]
    }
}
if {[lsort $placed_pins] ne [lsort $signal_pins]} {
    error "floorplan: $pin_order_file lists [llength $placed_pins] pins ([llength [lsort -unique $placed_pins]] distinct), the netlist has [llength $signal_pins]"
}

foreach group $groups {
    lassign $group key names
    lassign $key edge layer place
    if {$place eq "span"} {
        if {$edge eq "west" || $edge eq "east"} {
            set low $core_y0
            set length $core_height
        } else {
            set low $core_x0
            set length $core_width
        }
        set step [expr {($length - 2 * $macro_halo) / ([llength $names] - 1)}]
        place_side $edge $layer $names [expr {$low + $macro_halo}] $step
    } else {
        place_side $edge $layer $names [expr {$centre($place) - $pin_step * ([llength $names] - 1) / 2}] $pin_step
    }
}
puts "floorplan: [llength $placed_pins] pins in [llength $groups] groups from $pin_order_file"

source flow/grid.tcl

# reserved M7 tracks
# the obstructions go in after the grid, because pdngen drops every M5 to M8 stack that comes near one.
# the M5 straps sit on free tracks instead.
set layer [[$db getTech] findLayer $reserved_layer]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set index 0
foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$index % $reserved_every == 0} {
        odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    }
    incr index
}

source flow/scan_swap.tcl

# output registers beside the imp_ pins, held there through global placement
set core [$block getCoreArea]
set east_cells {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getBBox] xMax] > [$core xMax] - round($macro_pin_halo * $dbu)} {
        lappend east_cells [$inst getBBox]
    }
}
set held 0
foreach bterm [$block getBTerms] {
    if {![string match imp_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    set register NULL
    while {$register eq "NULL" && $net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
            set register $driver
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$register eq "NULL" || [$register findITerm SI] eq "NULL"} {
        error "floorplan: no register drives [$bterm getName]"
    }
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set width [[$register getMaster] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] > $pin_y || [$box yMax] <= $pin_y || [$box xMax] != [$core xMax]} {
            continue
        }
        set site_step [[$row getSite] getWidth]
        set x [expr {[$box xMax] - $width}]
        set moved 1
        while {$moved} {
            set moved 0
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_step) * $site_step}]
            foreach other $east_cells {
                if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMin] < $x + $width && [$other xMax] > $x} {
                    set x [expr {[$other xMin] - $width}]
                    set moved 1
                }
            }
        }
        $register setOrient [$row getOrient]
        $register setLocation $x [$box yMin]
        $register setPlacementStatus FIRM
        lappend east_cells [$register getBBox]
        incr held
        break
    }
}
puts "floorplan: $held output registers beside their pins"

write_db $result_dir/2_floorplan.odb
write_def $result_dir/2_floorplan.def
