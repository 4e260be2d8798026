source flow/settings.tcl
set layout_def $result_dir/6_final.def
set report_dir $result_dir/reports
set pending_file signoff/pending
# the ECO's layout is read with its own reports and pending rows
set level ips
set drc_report 5_route_drc.rpt
set slack_report 6_final_slack.rpt
set wiring_report 6_final_wiring.rpt
foreach {variable name} {layout_def CHECK_DEF report_dir CHECK_REPORTS pending_file CHECK_PENDING level CHECK_LEVEL
        drc_report CHECK_DRC_REPORT slack_report CHECK_SLACK_REPORT wiring_report CHECK_WIRING_REPORT} {
    if {[info exists env($name)]} {
        set $variable $env($name)
    }
}

# open items
set pending {}
if {[file exists $pending_file]} {
    set stream [open $pending_file]
    while {[gets $stream line] >= 0} {
        if {[regexp "^${level}:flow:(\\S+)\\s+(.*)\$" $line -> item reason]} {
            dict set pending $item $reason
        }
    }
    close $stream
}

set passed 0
set failed 0
set open 0
proc judge {name ok detail} {
    global passed failed open pending
    if {$ok} {
        puts "PASS $name: $detail"
        incr passed
        if {[dict exists $pending $name]} {
            puts "NOTE $name passes, so its row in the pending list can go"
        }
    } elseif {[dict exists $pending $name]} {
        puts "OPEN $name: $detail (pending: [dict get $pending $name])"
        incr open
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

# a report of the router's that is missing fails its item
proc read_report {name} {
    set path [file join $::report_dir $name]
    if {![file exists $path]} {
        return ""
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# layout and slow libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
set nldm $platform/lib/NLDM
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT RVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
read_liberty $nldm/$macro_master.lib
read_def $layout_def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints, each name lookup counted
# the lookups of the SDC go through these wrappers, so a pattern that matches nothing is caught by name.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::check_inner_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::check_inner_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "COMMAND [lindex $args end]"
        }
        return $found
    }]
}
set ::clock_tree_built 1
set sdc_error [catch {read_sdc $sdc_file} sdc_message]
set_propagated_clock [all_clocks]
judge "sdc" [expr {!$sdc_error && [llength $unmatched] == 0}] \
    [expr {$sdc_error ? "reading $sdc_file failed: $sdc_message" : [llength $unmatched] ? "matching nothing: [join [lrange $unmatched 0 5] {; }]" : "every name in $sdc_file matches"}]

# check_setup also lists registers that only a set_max_delay from an input times, so each listed end is tried
# a pin held by a tie cell carries neither clock nor data, as the spare flip-flops' clock pins
proc tied {name} {
    set iterm [$::block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock}
set unconstrained {}
set tied_pins 0
foreach line [split $setup_text \n] {
    if {[regexp {^\s+(\S+/\S+)\s*$} $line -> pin] && [llength [find_timing_paths -to [get_pins $pin] -path_delay max]] == 0} {
        if {[tied $pin]} {
            incr tied_pins
        } else {
            lappend unconstrained $pin
        }
    }
}
set unclocked [regexp -all {no clock} $setup_text]
judge "constrained" [expr {[llength $unconstrained] == 0 && $unclocked == 0}] \
    [expr {[llength $unconstrained] || $unclocked ? "[llength $unconstrained] unconstrained endpoints ([join [lrange $unconstrained 0 3] {, }]), $unclocked warnings of registers without a clock" : "every endpoint is timed and every register clocked, $tied_pins pins held by tie cells"}]

# placement and macros
# check_placement stops with an error where it finds faults
set placement_error [catch {with_output_to_variable placement_text {check_placement -verbose}} placement_message]
set placement_faults [expr {$placement_error ? 1 : [regexp -all -line {^\[ERROR|violation|overlap} $placement_text]}]
judge "placement" [expr {$placement_faults == 0}] \
    [expr {$placement_error ? $placement_message : $placement_faults ? [string trim $placement_text] : "check_placement is clean"}]

set core [$block getCoreArea]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name leaves the core"
    }
    if {[$box xMin] % ($dbu / 1000) || [$box yMin] % ($dbu / 1000)} {
        lappend macro_faults "$name is off the manufacturing grid"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        set b [$second getBBox]
        if {$first < $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend macro_faults "[string map {\\ {}} [$first getName]] overlaps [string map {\\ {}} [$second getName]]"
        }
    }
}
judge "macros" [expr {[llength $macros] == 40 && [llength $macro_faults] == 0}] \
    [expr {[llength $macro_faults] ? [join [lrange $macro_faults 0 5] "; "] : "[llength $macros] macros fixed inside the core, apart"}]

# supply
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend loose "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        }
    }
}
set grid_faults {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file [file join $report_dir check_flow_grid_$net.rpt]} message]} {
        lappend grid_faults "$net: $message"
    }
}
judge "supply" [expr {[llength $loose] == 0 && [llength $grid_faults] == 0}] \
    [expr {[llength $loose] || [llength $grid_faults] ? "[llength $loose] supply pins off VDD and VSS ([join [lrange $loose 0 3] {, }]) [join $grid_faults {; }]" : "every supply pin on its net, VDD and VSS each in one piece"}]

# wiring
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [string map {\\ {}} [$net getName]]
    }
}
set wiring_text [read_report $wiring_report]
set wiring_ok [regexp {wiring faults: (\d+)} $wiring_text -> wiring_faults]
judge "wiring" [expr {$wiring_ok && $wiring_faults == 0 && [llength $unrouted] == 0}] \
    [expr {!$wiring_ok ? "no result in $wiring_report" : "[llength $unrouted] nets without wires[expr {[llength $unrouted] ? " ([join [lrange $unrouted 0 3] {, }])" : ""}], $wiring_faults faults by the router's wiring check"}]

if {[catch {check_antennas -report_file [file join $report_dir check_flow_antenna.rpt]} antenna_faults]} {
    judge "antenna" 0 "check_antennas could not run: $antenna_faults"
} else {
    judge "antenna" [expr {$antenna_faults == 0}] "$antenna_faults nets over the antenna rules of the technology LEF"
}

# router DRC
set drc_text [read_report $drc_report]
set markers [regexp -all -line {^\s*violation type:} $drc_text]
judge "drc" [expr {[file exists [file join $report_dir $drc_report]] && $markers == 0}] \
    [expr {[file exists [file join $report_dir $drc_report]] ? "$markers markers in the router's report" : "no router report $drc_report"}]

# slack on extracted wires, as the route stage measured it
set slack_text [read_report $slack_report]
foreach corner {slow fast} {
    foreach side {setup hold} {
        set found [regexp -line "^$corner setup (\\S+) ps hold (\\S+) ps" $slack_text -> setup hold]
        set value [expr {$found ? [set $side] : ""}]
        judge "${side}_$corner" [expr {$found && $value >= 0}] \
            [expr {$found ? "worst $side slack $value ps" : "no $corner line in $slack_report"}]
    }
}

puts "$passed passed, $failed failed, $open open"
exit [expr {$failed > 0}]
