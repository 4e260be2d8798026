source flow/settings.tcl
set layout_def $result_dir/3_place.def
set floorplan_def $result_dir/2_floorplan.def
set chain_file $result_dir/scan_chains.tsv
set pin_order_file flow/pin_order.txt
foreach {variable name} {layout_def CHECK_DEF floorplan_def CHECK_FLOORPLAN_DEF chain_file CHECK_CHAINS
        pin_order_file CHECK_PIN_ORDER} {
    if {[info exists env($name)]} {
        set $variable $env($name)
    }
}

# targets of the floorplan and scan
set target_aspect 1.6
set target_utilization 62.0
set target_macros 40
set target_chains 16
set target_tod_chain 15
set target_top_layer M7
set target_reserved_every 3
set target_supply_layer M9

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_def $layout_def

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        puts "PASS $name: $detail"
        incr passed
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# flow settings against the targets
set layers_ok 1
foreach range [list $signal_layers $clock_layers] {
    set high [lindex [split $range -] 1]
    if {[[$tech findLayer $high] getRoutingLevel] > [[$tech findLayer $target_top_layer] getRoutingLevel]} {
        set layers_ok 0
    }
}
set settings_ok [expr {abs($core_aspect - $target_aspect) < 1e-6 && abs(100 * $core_utilization - $target_utilization) < 1e-6
    && $scan_chains == $target_chains && $scan_tod_chain == $target_tod_chain
    && $reserved_layer eq $target_top_layer && $reserved_every == $target_reserved_every && $layers_ok
    && $macro_halo >= 1.5 && $macro_halo <= 3.0 && $macro_pin_halo > $macro_halo}]
judge "flow settings" $settings_ok \
    "aspect $core_aspect, utilization $core_utilization, $scan_chains chains, every $reserved_every $reserved_layer track, signals $signal_layers, halo $macro_halo and $macro_pin_halo um"

# outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
judge "outline ratio" [expr {abs($ratio / $target_aspect - 1) <= 0.01}] \
    [format "core %.3f x %.3f um, %.4f:1 against %.2f:1" $core_width $core_height $ratio $target_aspect]

# starting utilization, from the cells of the floorplan stage
set cell_area 0.0
set macro_area 0.0
set counted 0
set stream [open $floorplan_def]
set in_components 0
while {[gets $stream line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        if {[string match TAPCELL* $master_name]} {
            continue
        }
        set master [$db findMaster $master_name]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
        incr counted
    }
}
close $stream
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
judge "starting utilization" [expr {$counted > 0 && abs($utilization - $target_utilization) <= 1.0}] \
    [format "%.2f%% (cells %.1f um2, macros %.1f um2) against %.0f%%" $utilization $cell_area $macro_area $target_utilization]

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
judge "macro count" [expr {[llength $macros] == $target_macros}] "[llength $macros] macros of $macro_masters"

set wrong {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend wrong "[plain [$inst getName]] [$inst getOrient]"
    }
}
judge "macro orientation" [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "all N or FN"}]

set outside {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend outside [plain [$inst getName]]
    }
}
judge "macros inside core" [expr {[llength $outside] == 0}] [expr {[llength $outside] ? [join $outside ", "] : "all [llength $macros]"}]

# columns stack from the north and the south core edges without gaps
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set columns {}
foreach inst $macros {
    dict lappend columns [[$inst getBBox] xMin] $inst
}
set loose {}
dict for {x members} $columns {
    set north {}
    set south {}
    foreach inst $members {
        set box [$inst getBBox]
        if {[$box yMin] >= $middle} {
            lappend north [list [$box yMax] [$box yMin] $inst]
        } else {
            lappend south [list [$box yMin] [$box yMax] $inst]
        }
    }
    # the inner macro of a pair may stand off the outer one by the pair gap of the floorplan
    set gap [expr {round(0.096 * [$block getDbUnitsPerMicron])}]
    set edge [$core yMax]
    set first 1
    foreach entry [lsort -integer -decreasing -index 0 $north] {
        lassign $entry top bottom inst
        if {$top != $edge && ($first || $top != $edge - $gap)} {
            lappend loose [plain [$inst getName]]
        }
        set edge $bottom
        set first 0
    }
    set edge [$core yMin]
    set first 1
    foreach entry [lsort -integer -index 0 $south] {
        lassign $entry bottom top inst
        if {$bottom != $edge && ($first || $bottom != $edge + $gap)} {
            lappend loose [plain [$inst getName]]
        }
        set edge $top
        set first 0
    }
}
judge "macros flush with core edges" [expr {[llength $loose] == 0}] \
    [expr {[llength $loose] ? "not stacked from an edge: [join $loose {, }]" : "[dict size $columns] columns, each stacked from the north and south edges"}]

# column order, banks west and lanes eastward
set order {}
set index 0
foreach x [lsort -integer [dict keys $columns]] {
    foreach inst [dict get $columns $x] {
        set box [$inst getBBox]
        set name [plain [$inst getName]]
        set row [expr {[$box yMax] == [$core yMax] || [$box yMin] == [$core yMin] ? "edge" : "spine"}]
        if {[regexp {^u_walker\.u_bank\[\d+\]\.} $name]} {
            set ok [expr {$index < 2}]
        } elseif {[regexp {^u_lane\[(\d+)\]\.u_unit\.u_(leg_state|definition|sequence|result)\.} $name -> lane kind]} {
            set ok [expr {$index == $lane + 2 && (($kind in {leg_state definition}) == ($row eq "spine"))}]
        } else {
            set ok 0
        }
        if {!$ok} {
            lappend order "$name in column $index ($row)"
        }
    }
    incr index
}
judge "macro data flow" [expr {[llength $order] == 0}] \
    [expr {[llength $order] ? [join $order ", "] : "banks west, lanes 0 to 7 eastward, leg state and definition by the spine"}]

# keep-outs free of rows and under a blockage
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [$blockage getBBox]
}
set bare {}
foreach inst $macros {
    set box [$inst getBBox]
    set pin_west [expr {[$inst getOrient] eq "R0"}]
    set west [expr {round(($pin_west ? $macro_pin_halo : $macro_halo) * $dbu)}]
    set east [expr {round(($pin_west ? $macro_halo : $macro_pin_halo) * $dbu)}]
    set halo [expr {round($macro_halo * $dbu)}]
    set x0 [expr {max([$box xMin] - $west, [$core xMin])}]
    set x1 [expr {min([$box xMax] + $east, [$core xMax])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    set covered 0
    foreach other $blockages {
        if {[$other xMin] <= $x0 && [$other xMax] >= $x1 && [$other yMin] <= $y0 && [$other yMax] >= $y1} {
            set covered 1
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            set covered 0
        }
    }
    if {!$covered} {
        lappend bare [plain [$inst getName]]
    }
}
judge "macro keep-outs" [expr {[llength $bare] == 0}] \
    [expr {[llength $bare] ? [join $bare ", "] : [format "%.1f um, %.1f um on the pin edge, no rows and a blockage under each" $macro_halo $macro_pin_halo]}]

# taps
# the wells end where a macro cuts a row, so only a tap in the cell's own row piece counts.
set reach [expr {round(30.0 * $dbu)}]
array set pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend pieces([$box yMin]) [list [$box xMin] [$box xMax] {}]
}
set taps 0
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [$box yMin]
        if {![info exists pieces($y)]} {
            continue
        }
        set updated {}
        foreach piece $pieces($y) {
            lassign $piece x0 x1 xs
            if {$x >= $x0 && $x <= $x1} {
                lappend xs $x
            }
            lappend updated [list $x0 $x1 $xs]
        }
        set pieces($y) $updated
        incr taps
    }
}
set far 0
set first_far ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest ""
    if {[info exists pieces([$box yMin])]} {
        foreach piece $pieces([$box yMin]) {
            lassign $piece x0 x1 xs
            if {$x >= $x0 && $x <= $x1} {
                foreach tap $xs {
                    if {$nearest eq "" || abs($tap - $x) < $nearest} {
                        set nearest [expr {abs($tap - $x)}]
                    }
                }
            }
        }
    }
    if {$nearest eq "" || $nearest > $reach} {
        incr far
        if {$first_far eq ""} {
            set first_far [plain [$inst getName]]
        }
    }
}
judge "taps" [expr {$taps > 0 && $far == 0}] \
    "$taps taps, $far cells beyond 30 um of a tap in their row[expr {$far ? " (first $first_far)" : ""}]"

# pins by side
set die [$block getDieArea]
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] <= [$die xMin]} {
                return west
            } elseif {[$box xMax] >= [$die xMax]} {
                return east
            } elseif {[$box yMax] >= [$die yMax]} {
                return north
            } elseif {[$box yMin] <= [$die yMin]} {
                return south
            }
        }
    }
    return inside
}
set macro_height [[$db findMaster $macro_master] getHeight]
set spine_low [expr {[$core yMin] + 2 * $macro_height}]
set spine_high [expr {[$core yMax] - 2 * $macro_height}]
set east_band [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
set misplaced {}
set sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side [pin_side $bterm]
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[regexp {^(upd_|clk$|rst_n$)} $name]} {
        set ok [expr {$side eq "west" && $y > $spine_low && $y < $spine_high}]
    } elseif {[string match imp_* $name]} {
        set ok [expr {$side eq "east"}]
    } elseif {[string match tod_* $name]} {
        set ok [expr {$side eq "north" && $x > $east_band}]
    } elseif {[string match scan_* $name]} {
        set ok [expr {$side eq "south"}]
        foreach inst $macros {
            set macro_box [$inst getBBox]
            if {$x >= [$macro_box xMin] && $x <= [$macro_box xMax]} {
                set ok 0
            }
        }
    } else {
        set ok 0
    }
    dict incr sides $side
    if {!$ok} {
        lappend misplaced "$name ($side)"
    }
}
judge "pin sides" [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "by prefix: $sides"}]

# pin order along each edge, from the lower coordinate, against the pin order file
set pin_listed {}
set order_faults {}
set stream [open $pin_order_file]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line] || [lindex $line 0] eq "edge"} {
        continue
    }
    if {[llength $line] != 5 || ![string is integer -strict [lindex $line 2]]} {
        lappend order_faults "unread line '$line'"
        continue
    }
    lassign $line edge layer order place port
    set names [list $port]
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
        set names {}
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend names "$bus\[$bit\]"
        }
    }
    foreach name $names {
        if {[dict exists $pin_listed $name]} {
            lappend order_faults "$name listed twice"
        }
        dict set pin_listed $name [list $edge $order $layer]
        incr order
    }
}
close $stream
set pin_along {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side [pin_side $bterm]
    set box [$bterm getBBox]
    set position [expr {$side in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    dict lappend pin_along $side [list $position [$bterm getName] $layer]
}
set pin_found {}
dict for {side pins} $pin_along {
    set order 1
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin position name layer
        dict set pin_found $name [list $side $order $layer]
        incr order
    }
}
dict for {name place} $pin_found {
    if {![dict exists $pin_listed $name]} {
        lappend order_faults "$name not in the file"
    } elseif {[dict get $pin_listed $name] ne $place} {
        lappend order_faults "$name at [join $place { }], listed at [join [dict get $pin_listed $name] { }]"
    }
}
dict for {name place} $pin_listed {
    if {![dict exists $pin_found $name]} {
        lappend order_faults "$name not in the layout"
    }
}
judge "pin order" [expr {[dict size $pin_found] > 0 && [llength $order_faults] == 0}] \
    [expr {[llength $order_faults] ? [join [lrange $order_faults 0 5] "; "] : "[dict size $pin_found] pins by edge, order and layer as in $pin_order_file"}]

# output registers beside the imp_ pins
set far_registers {}
set longest 0.0
set registers 0
foreach bterm [$block getBTerms] {
    if {![string match imp_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    set register NULL
    while {$net ne "NULL"} {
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
    set pin [$bterm getBBox]
    if {$register eq "NULL" || [$register findITerm SI] eq "NULL"} {
        lappend far_registers [$bterm getName]
        continue
    }
    set box [$register getBBox]
    set distance [um [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]]
    set longest [expr {max($longest, $distance)}]
    if {$distance > 10.0} {
        lappend far_registers [$bterm getName]
    }
    incr registers
}
judge "output registers" [expr {$registers > 0 && [llength $far_registers] == 0}] \
    [format "%d registers, the farthest %.1f um from its pin%s" $registers $longest \
        [expr {[llength $far_registers] ? ", beyond 10 um: [join [lrange $far_registers 0 5] {, }]" : ""}]]

# routing layers
set top [$tech findLayer $target_top_layer]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
# routed wires above M7, from the nets of the DEF
set high_wires 0
set stream [open $layout_def]
set in_nets 0
while {[gets $stream line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets && [regexp {(ROUTED|NEW) (M8|M9|Pad) } $line]} {
        incr high_wires
    }
}
close $stream
judge "signal layers" [expr {$layers_ok && [llength $high_pins] == 0 && $high_wires == 0}] \
    "signals $signal_layers, clocks $clock_layers, [llength $high_pins] pins and $high_wires wires above $target_top_layer"

# reserved M7 tracks
set layer [$tech findLayer $target_top_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set half_width [expr {[$layer getWidth] / 2}]
set obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $target_top_layer} {
        lappend obstructions [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set obstructions [lsort -integer -index 0 $obstructions]
set open {}
set reserved {}
set index 0
set next 0
foreach x $tracks {
    if {$index % $target_reserved_every == 0} {
        lappend reserved $x
        while {$next < [llength $obstructions] && [lindex $obstructions $next 1] < $x + $half_width} {
            incr next
        }
        set blocked 0
        if {$next < [llength $obstructions]} {
            lassign [lindex $obstructions $next] x0 x1 y0 y1
            set blocked [expr {$x0 <= $x - $half_width && $x1 >= $x + $half_width && $y0 <= [$die yMin] && $y1 >= [$die yMax]}]
        }
        if {!$blocked} {
            lappend open [um $x]
        }
    }
    incr index
}
judge "reserved M7 tracks" [expr {[llength $reserved] > 0 && [llength $open] == 0}] \
    "[llength $reserved] of [llength $tracks] tracks reserved, [llength $open] not blocked[expr {[llength $open] ? " (first at [lindex $open 0] um)" : ""}]"

set taken 0
set supply_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shapes {}
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set via_x [lindex [$box getViaXY] 0]
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq $target_top_layer} {
                        lappend shapes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}]]
                    }
                }
            } elseif {[[$box getTechLayer] getName] eq $target_top_layer} {
                lappend shapes [list [$box xMin] [$box xMax]]
            }
            foreach shape $shapes {
                incr supply_shapes
                lassign $shape x0 x1
                set step [expr {$target_reserved_every * ([lindex $tracks 1] - [lindex $tracks 0])}]
                set k [expr {int(floor(double($x0 - $half_width - [lindex $reserved 0]) / $step)) + 1}]
                if {[lindex $reserved 0] + $k * $step - $half_width < $x1} {
                    incr taken
                }
            }
        }
    }
}
judge "supply off reserved tracks" [expr {$supply_shapes > 0 && $taken == 0}] "$supply_shapes supply shapes on $target_top_layer, $taken on a reserved track"

# supply pins
set supply {}
set supply_ok 1
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set layers {}
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    set layers [lsort -unique $layers]
    if {$layers ne $target_supply_layer} {
        set supply_ok 0
    }
    lappend supply "$name on [expr {[llength $layers] ? [join $layers /] : "no pin"}]"
}
judge "supply pins" $supply_ok [join $supply ", "]

# scan chains, traced through the netlist and held to the chain file
# spare flip-flops stay off the chains by plan, and are counted apart
proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL" && ![string match spare_* [$inst getName]]}]
}

proc source_of {net} {
    global source_cache
    if {[info exists source_cache($net)]} {
        return $source_cache($net)
    }
    set source {logic {}}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
            set source [list flop $inst]
            continue
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs [[$pin getMTerm] getName] $pin
            }
        }
        array unset input_pin
        array set input_pin $inputs
        if {[info exists input_pin(CLK)]} {
            set through $input_pin(CLK)
        } elseif {[llength $inputs] == 2} {
            set through [lindex $inputs 1]
        } else {
            continue
        }
        if {[$through getNet] ne "NULL"} {
            set source [source_of [$through getNet]]
        }
    }
    set source_cache($net) $source
    return $source
}

proc clock_of {inst} {
    lassign [source_of [[$inst findITerm CLK] getNet]] kind name
    return [expr {$kind eq "port" ? $name : "none"}]
}

proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    lassign [source_of $net] kind source
    return [expr {$kind eq "port" || ($kind eq "flop" && [clock_of $source] ne [clock_of $inst])}]
}

# scan inputs and ports reached from a net, through buffers and inverters
proc scan_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend loads [list flop $inst]
        } elseif {![is_scan_flop $inst] && [llength [lsearch -all [lmap term [$inst getITerms] {$term isInputSignal}] 1]] == 1} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set loads [concat $loads [scan_loads [$output getNet]]]
                }
            }
        }
    }
    return $loads
}

array set listed {}
set stream [open $chain_file]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line \t] chain position name clock
    lappend listed($chain) $name
}
close $stream

set chain_faults {}
set lengths {}
set on_chain 0
array set chain_clock {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set traced {}
    set clocks {}
    set ended 0
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        set net [$bterm getNet]
        while {[llength $traced] <= 100000} {
            set loads [scan_loads $net]
            set flops [lsearch -all -inline -index 0 $loads flop]
            set ports [lsearch -all -inline -index 0 $loads port]
            if {[lsearch -exact $ports [list port "scan_out\[$chain\]"]] >= 0} {
                set ended 1
                break
            }
            if {[llength $flops] != 1} {
                lappend chain_faults "chain $chain branches or stops after [llength $traced] flops"
                break
            }
            set inst [lindex $flops 0 1]
            lappend traced $inst
            lappend clocks [clock_of $inst]
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend chain_faults "chain $chain stops at [plain [$inst getName]]"
                break
            }
        }
    }
    if {!$ended} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
        continue
    }
    set names [lmap inst $traced {plain [$inst getName]}]
    if {![info exists listed($chain)] || $names ne $listed($chain)} {
        lappend chain_faults "chain $chain differs from the chain file"
    }
    set clocks [lsort -unique $clocks]
    set chain_clock($chain) $clocks
    if {[llength $clocks] != 1} {
        lappend chain_faults "chain $chain mixes clocks $clocks"
    }
    if {[first_stage [lindex $traced end]]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [lindex $names end]"
    }
    lappend lengths $chain [llength $traced]
    incr on_chain [llength $traced]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}
set unscanned 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr unscanned
    } elseif {[string match spare_* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
        incr spare_flops
    }
}
judge "scan chain count" [expr {[dict size $lengths] == $target_chains && [llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] "; "] : "$target_chains chains from scan_in to scan_out, as in the chain file"}]
judge "scan coverage" [expr {$on_chain == $scan_flops && $unscanned == 0}] \
    "$on_chain of $scan_flops scan flops on chains, $unscanned flops without scan, $spare_flops spare flops off the chains"

set domain_ok 1
set core_lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set expected [expr {$chain == $target_tod_chain ? "tod_clk" : "clk"}]
    if {![info exists chain_clock($chain)] || $chain_clock($chain) ne $expected} {
        set domain_ok 0
    } elseif {$chain != $target_tod_chain} {
        lappend core_lengths [dict get $lengths $chain]
    }
}
judge "scan domains" $domain_ok "chains 0 to [expr {$target_chains - 2}] on clk, chain $target_tod_chain on tod_clk"

if {[llength $core_lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set mean [expr {double([tcl::mathop::+ {*}$core_lengths]) / [llength $core_lengths]}]
    set spread [expr {($longest - $shortest) / $mean}]
} else {
    set longest 0
    set shortest 0
    set spread 1
}
judge "scan balance" [expr {$spread <= 0.10}] \
    [format "clk chains %d to %d flops (%.1f%% spread)" $shortest $longest [expr {100 * $spread}]]

# scan enable reaches every SE and every clock gate's test enable through buffers only
# a spare's SE is tied by plan until a fix uses it
set enable_faults 0
set enable_pins 0
set spare_enables 0
foreach inst [$block getInsts] {
    set se [$inst findITerm SE]
    if {$se eq "NULL"} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_enables
        continue
    }
    incr enable_pins
    set net [$se getNet]
    if {$net eq "NULL" || [source_of $net] ne {port scan_en}} {
        incr enable_faults
    }
}
judge "scan enable" [expr {$enable_pins > 0 && $enable_faults == 0}] "$enable_pins enable pins, $enable_faults not driven from scan_en through buffers, $spare_enables spare pins tied"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
