source flow/settings.tcl
source flow/timing_reports.tcl

set start_dir build/ips
set kit_dir build/kit
set eco_dir build/ips_eco
foreach {variable name} {start_dir ECO_START kit_dir ECO_KIT eco_dir ECO_BUILD} {
    if {[info exists env($name)]} {
        set $variable $env($name)
    }
}
file mkdir $eco_dir/reports

# margins
# the repair runs on global-route estimates, and the ECO of release 1.1 lost 2.7 ps of its 20 ps when its nets were
# routed again, so the repair aims 5 ps higher
set setup_margin 25.0
# hold keeps the frozen level's aim of 5 ps at both levels: E9 read 4.0 ps at sign-off where the ECO's repair had
# upsized a flop ahead of a scan input, and its own estimate read 0.3 ps more, so ends under 6 ps are padded
set hold_margin 6.0
set late_net_length 40.0
set late_net_layers M6-M7

# updated libraries
set nldm $kit_dir/lib/NLDM
define_corners slow typical fast
foreach {corner stem} {slow SS typical TT fast FF} {
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_LVT_${stem}_nldm_220123.lib
    foreach vt {LVT SLVT RVT} {
        read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${stem}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $nldm/asap7sc7p5t_${group}_${vt}_${stem}_nldm_211120.lib.gz
        }
    }
    read_liberty -corner $corner $nldm/$macro_master.lib
}

read_db $start_dir/5_route.odb
set_routing_layers -signal M1-M7 -clock M4-M7
set_global_routing_layer_adjustment M1 0.6
set_global_routing_layer_adjustment M2-M7 0.25
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* DFFASRHQN* *_ASAP7_75t_R}
set_dont_use $dont_use
run_hook eco

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_names {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match FILLER* $master]} {
            dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $cells
}
set start_cells [cell_names]

# withdrawn cells
# the list names its columns in a comment line, else it holds a cell and its class; the last column may hold spaces
set withdrawn [dict create]
set columns {cell class}
set listing [open $kit_dir/withdrawn.txt]
foreach line [split [read $listing] \n] {
    if {[regexp {^#\s*cell\s} $line]} {
        set columns [lrange [regexp -all -inline {\S+} $line] 1 end]
        continue
    }
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < [llength $columns] || "class" ni $columns} {
        error "eco: the line '$line' of $kit_dir/withdrawn.txt does not fit the columns $columns"
    }
    dict set withdrawn [lindex $fields 0] [lindex $fields [lsearch -exact $columns class]]
}
close $listing
if {[dict size $withdrawn] == 0} {
    error "eco: $kit_dir/withdrawn.txt lists no cell"
}

proc withdrawn_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::withdrawn [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc report_withdrawn {label found} {
    set counts [dict create]
    foreach class [lsort -unique [dict values $::withdrawn]] {
        dict set counts $class 0
    }
    foreach inst $found {
        dict incr counts [dict get $::withdrawn [[$inst getMaster] getName]]
    }
    set classes [join [lmap {class count} $counts {format "%s %d" $class $count}] ", "]
    puts "eco: $label holds [llength $found] withdrawn cells ($classes; [dict size $::withdrawn] masters withdrawn)"
}

set found [withdrawn_cells]
report_withdrawn "the start" $found
if {[llength $found] == 0} {
    puts "eco: no withdrawn cell in the start, as the flow's dont-use list and LVT sequential cells promise"
}

# legal equivalents
# a cell keeps its function and pins: first its LVT twin at the same drive, then the next drive up in its own
# threshold voltage, then the next drive up in LVT. Cells that the flow bars come in only where nothing else fits.
proc drive_of {name} {
    if {![regexp {^(.+?x)(p?\d+(?:p\d+)?)([A-Za-z]*)_ASAP7_75t_([A-Z]+)$} $name -> stem drive tail vt]} {
        return {}
    }
    return [list $stem [expr {double([string map {p .} $drive])}] $tail $vt $drive]
}

proc usable {name barred} {
    if {[dict exists $::withdrawn $name] || [get_lib_cells -quiet */$name] eq ""} {
        return 0
    }
    foreach pattern $barred {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

proc replacement {name} {
    lassign [drive_of $name] stem drive tail vt token
    if {$stem eq ""} {
        return ""
    }
    foreach barred [list $::dont_use {}] {
        if {$vt ne "L" && [usable ${stem}${token}${tail}_ASAP7_75t_L $barred]} {
            return ${stem}${token}${tail}_ASAP7_75t_L
        }
        foreach flavour [expr {$vt eq "L" ? "L" : [list $vt L]}] {
            set best ""
            foreach cell [get_lib_cells -quiet */${stem}*${tail}_ASAP7_75t_$flavour] {
                set candidate [get_name $cell]
                lassign [drive_of $candidate] other_stem other_drive other_tail
                if {$other_stem eq $stem && $other_tail eq $tail && $other_drive > $drive && [usable $candidate $barred]
                    && ($best eq "" || $other_drive < [lindex [drive_of $best] 1])} {
                    set best $candidate
                }
            }
            if {$best ne ""} {
                return $best
            }
        }
    }
    return ""
}

proc pin_names {master} {
    return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

foreach inst $found {
    set old [$inst getMaster]
    set name [replacement [$old getName]]
    set new [expr {$name eq "" ? "NULL" : [$db findMaster $name]}]
    if {$new eq "NULL" || [pin_names $new] ne [pin_names $old]} {
        error "eco: no legal equivalent of [$old getName] for [$inst getName]"
    }
    $inst swapMaster $new
    puts "eco: [$inst getName] [$old getName] -> $name"
}

# timing on the start, old and new kit
set start_report [open $start_dir/reports/6_final_slack.rpt]
set start_slack [read $start_report]
close $start_report
foreach corner {slow typical fast} {
    if {![regexp -line "^$corner setup .*\$" $start_slack line]} {
        error "eco: no $corner line in $start_dir/reports/6_final_slack.rpt"
    }
    puts "eco: start, old kit: $line"
}

source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

proc extract {} {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $::eco_dir/7_eco.spef
    read_spef $::eco_dir/7_eco.spef
}

proc report_slack {label file_name} {
    set report [open $file_name w]
    foreach corner {slow typical fast} {
        set line [format "%s setup %.1f ps hold %.1f ps" $corner [corner_slack $corner max] [corner_slack $corner min]]
        puts $report $line
        puts "eco: $label: $line"
    }
    close $report
}

extract
report_slack "start, new kit" $eco_dir/reports/7_eco_start_slack.rpt
report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout net} -digits 1 \
    > $eco_dir/reports/7_eco_start_setup_slow.rpt

# worst ends at the slow corner, and the long nets on their paths
set late_nets [dict create]
set shown 0
foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $setup_margin -sort_by_slack] {
    set long {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set box [$net getTermBBox]
        set length [expr {double([$box dx] + [$box dy]) / $dbu}]
        if {[$net getSigType] eq "SIGNAL" && $length > $late_net_length} {
            dict set late_nets [$net getName] $net
            lappend long [format "%s %.0f um" [$net getName] $length]
        }
    }
    if {[incr shown] <= 5} {
        puts [format "eco: late at the slow corner: %.1f ps %s -> %s%s" [expr {[$path_end slack] * 1e12}] \
            [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]] \
            [expr {[llength $long] ? ", long nets [join $long {, }]" : ""}]]
    }
}
puts "eco: $shown ends under $setup_margin ps at the slow corner, [dict size $late_nets] nets over $late_net_length um on their paths"

# long buses
# the broadcast write starts at the ingress and the east spine stage, the distribution at the walker's banks
# and lane words and the west spine stage
set buses {
    write {u_ingress.write_word* u_ingress.write_valid* u_spine_write.*}
    distribution {u_walker.u_bank*.word* u_walker.u_lane*.word* u_walker.u_lane*.valid* u_lane*.u_spine_in.*}
}

proc bus_nets {patterns} {
    set nets [dict create]
    set queue {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name] && [$inst findITerm QN] ne "NULL" && [[$inst findITerm QN] getNet] ne "NULL"} {
                lappend queue [[$inst findITerm QN] getNet]
                break
            }
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set output [[$iterm getInst] findITerm Y]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]
                && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return [dict values $nets]
}

proc report_buses {label} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach {bus patterns} $::buses {
        set nets [bus_nets $patterns]
        set worst ""
        set lengths [dict create M1 0 M2 0 M3 0 M4 0 M5 0 M6 0 M7 0]
        foreach net $nets {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                set pin [get_pins [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
                set slack [get_property $pin slack_max]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {[$net getWire] eq "NULL"} {
                continue
            }
            $shapes begin [$net getWire]
            while {[$shapes next $shape]} {
                if {![$shape isVia]} {
                    dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
                }
            }
        }
        set total [tcl::mathop::+ {*}[dict values $lengths]]
        set upper [expr {[dict get $lengths M6] + [dict get $lengths M7]}]
        puts [format "eco: %s: %s bus, %d nets, %.0f um of wire, %.0f%% on M6 and M7, worst setup %.1f ps" $label $bus \
            [llength $nets] [expr {double($total) / $::dbu}] [expr {100.0 * $upper / max($total, 1)}] $worst]
    }
}

report_buses "start, new kit"

# repair on the routed layout
# the scan enable goes free for the slew repair, because its case analysis hides the tree behind it
remove_fillers
global_route -start_incremental
run_hook eco_layers
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
# the port buffers, which the flow holds dont-touch, may take a stronger drive here: the new kit took 5.5 ps from the
# gating check of the ingress tail gate behind upd_data in E6, where no other cell on the path gains by its drive
source flow/gating.tcl
size_gating_paths slow $setup_margin 10 port_buffer_*
# hold repair pads ends that meet hold narrowly, so it runs only where an end falls under the margin
set worst_hold [tcl::mathfunc::min {*}[lmap corner {slow typical fast} {corner_slack $corner min}]]
if {$worst_hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
}
detailed_placement
check_placement

# wires of every net whose pin moved or changed shape, and of the late long nets
# a swap of threshold voltage keeps every pin shape, so its nets keep their wires
proc pin_shapes {master name} {
    set shapes {}
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

set routed [dict create]
dict for {name state} [cell_names] {
    set inst [$block findInst $name]
    set start_state [expr {[dict exists $start_cells $name] ? [dict get $start_cells $name] : ""}]
    if {$start_state eq $state} {
        continue
    }
    set old_master [expr {$start_state eq "" ? "NULL" : [$db findMaster [lindex $start_state 0]]}]
    set moved [expr {$start_state eq "" || [lrange $start_state 1 end] ne [lrange $state 1 end]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {$moved || [pin_shapes $old_master $pin] ne [pin_shapes [$inst getMaster] $pin]} {
            dict set routed [$net getName] $net
        }
    }
}
set routed [dict merge $routed $late_nets]
set destroyed 0
dict for {name net} $routed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [dict size $routed] nets to route again, $destroyed of them had wires"
global_route -end_incremental

# an ECO route can stop on a pin that it finds no way into, on a net that the ECO did not touch: that net loses
# its wires as well and the route runs once more
if {[catch {detailed_route -output_drc $eco_dir/reports/7_eco_drc.rpt -verbose 1} message]} {
    set stuck {}
    foreach name [regexp -all -inline {[^\s:,()]+/[^\s:,()]+} $message] {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
            odb::dbWire_destroy [[$iterm getNet] getWire]
            lappend stuck $name
        }
    }
    if {[llength $stuck] == 0} {
        error $message
    }
    puts "eco: the route stopped at [join $stuck {, }], routed again without their wires"
    detailed_route -output_drc $eco_dir/reports/7_eco_drc.rpt -verbose 1
}
set drc_report [open $eco_dir/reports/7_eco_drc.rpt]
puts "eco: [regexp -all -line {^\s*violation type} [read $drc_report]] router violations left"
close $drc_report

# fill
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
global_connect
check_placement

# the DEF goes out before any extraction, which drops the router's patches
write_db $eco_dir/7_eco.odb
write_def $eco_dir/7_eco.def
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $eco_dir/7_eco.v

# changes
set end_cells [cell_names]
set added 0
set resized 0
set removed 0
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $state 0]} {
        incr resized
    }
}
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name]} {
        incr removed
    }
}
puts "eco: cells added $added, resized $resized, removed $removed, of [dict size $start_cells] in the start"

set found [withdrawn_cells]
report_withdrawn "the ECO" $found
if {[llength $found] > 0} {
    error "eco: withdrawn cells remain"
}

# timing on extracted wires of the new kit
extract
report_design_area
foreach corner {slow typical fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
        > $eco_dir/reports/7_eco_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
        > $eco_dir/reports/7_eco_hold_$corner.rpt
}
report_slack "ECO, new kit" $eco_dir/reports/7_eco_slack.rpt
report_buses "ECO, new kit"
run_hook eco_reports
