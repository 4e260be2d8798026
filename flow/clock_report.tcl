source flow/settings.tcl
set start_db $result_dir/5_route.odb
set tree_built 1
if {![file exists $start_db]} {
    error "clock report: no routed database $start_db"
}
source flow/corners.tcl
source flow/timing_reports.tcl

# timing on extracted wires
# the timer takes an extraction only through SPEF. The route stage's own reports time on the wires that its routed
# repair extracted last, which a fresh session does not have.
set spef_file $result_dir/6_final.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

# the route stage's figures of the same registers
# they must agree to 1 ps, or these wires are not the ones that the route stage timed.
set route_report $result_dir/reports/6_final_clocks.rpt
if {![file exists $route_report]} {
    error "clock report: no $route_report of the route stage"
}
set channel [open $route_report]
set route_figures [read $channel]
close $channel

set block [ord::get_db_block]
set corners {slow typical fast}
set lines [list "layout $result_dir, clock arrivals in ps from the edge at the clock port, midway between early and late"]

proc arrival_figures {pins corner} {
    set arrivals [lmap pin $pins {clock_arrival $pin $corner}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $low $high [expr {$high - $low}]]
}

proc clock_skew {clock corner side} {
    with_output_to_variable text {report_clock_skew -$side -clocks $clock -scenes $corner -digits 1}
    set pattern {([-\d.]+) source latency (\S+) [\^v]\s.*\s([-\d.]+) target latency (\S+) [\^v]\s.*}
    append pattern {\s([-\d.]+) clock uncertainty\s.*\s([-\d.]+) CRPR}
    if {![regexp $pattern $text -> source launch target capture uncertainty crpr]} {
        error "clock report: no $side skew of $clock at the $corner corner in:\n$text"
    }
    # the skew report adds the clock uncertainty of the constraints, which is left out here
    set skew [expr {$source + $target + $crpr}]
    return [list $skew $launch $source $capture [expr {-$target}] [expr {abs($crpr)}]]
}

proc skew_line {clock corner side ends} {
    lassign [clock_skew $clock $corner $side] skew launch source capture target crpr
    return [format "%-8s %-5s %-10s %7.1f   %7.1f %s -> %.1f %s, CRPR %.1f" \
        $corner $side $ends $skew $source $launch $target $capture $crpr]
}

# late launch against early capture, beyond the midway arrivals and after CRPR
proc early_late_cost {launch capture common} {
    lassign [edge_arrivals $launch] launch_early launch_late
    lassign [edge_arrivals $capture] capture_early capture_late
    lassign [edge_arrivals $common] common_early common_late
    return [expr {($launch_late - $launch_early) / 2 + ($capture_late - $capture_early) / 2 \
        - ($common_late - $common_early)}]
}

proc edge_arrivals {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "clock report: no clock edge reaches $pin"
    }
    return [list $early $late]
}

# tree of each clock
# the walk goes from the port through every cell whose input the clock reaches, and stops at register clock pins,
# SRAM clock pins and other inputs; a clock gate passes the clock on from CLK to GCLK.
foreach clock {clk tod_clk} {
    set cells {}
    set sinks {register {} sram {} gate {} other {}}
    set levels {}
    set sram_levels {}
    set nets {}
    set fanouts {"1 load" 0 "2 loads" 0 "3 to 8 loads" 0 "9 or more loads" 0}
    set frontier [list [list [[$block findBTerm $clock] getNet] 0]]
    while {[llength $frontier] > 0} {
        lassign [lindex $frontier 0] net depth
        set frontier [lrange $frontier 1 end]
        lappend nets [string map {\\ {}} [$net getName]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                dict lappend sinks sram [pin_name $iterm]
                lappend sram_levels $depth
                continue
            }
            if {[string match ICG* $master] && $pin eq "CLK"} {
                dict lappend sinks gate [pin_name $iterm]
                dict set cells [$inst getName] $master
                lappend frontier [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
                continue
            }
            if {$pin eq "CLK"} {
                dict lappend sinks register [pin_name $iterm]
                dict incr levels $depth
                continue
            }
            set outputs [lmap output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                set output
            }]
            if {[$inst findITerm CLK] ne "NULL" || [llength $outputs] == 0} {
                dict lappend sinks other [pin_name $iterm]
                continue
            }
            dict set cells [$inst getName] $master
            foreach output $outputs {
                lappend frontier [list [$output getNet] [expr {$depth + 1}]]
                set loads [llength [lmap load [[$output getNet] getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set load
                }]]
                dict incr fanouts [expr {$loads > 8 ? "9 or more loads" : ($loads > 2 ? "3 to 8 loads" : \
                    ($loads > 1 ? "2 loads" : "1 load"))}]
            }
        }
    }

    # the walk must find exactly the register clock pins that the timer clocks
    set timed [lmap pin [all_registers -clock $clock -clock_pins] {
        if {[string match */clk [get_full_name $pin]]} {
            continue
        }
        get_full_name $pin
    }]
    if {[lsort [dict get $sinks register]] ne [lsort $timed]} {
        error "clock report: the walk of $clock reaches [llength [dict get $sinks register]] register clock pins,\
            the timer clocks [llength $timed]"
    }

    set kinds {buffer 0 inverter 0 gate 0 other 0}
    set masters {}
    dict for {name master} $cells {
        switch -glob -- $master {
            BUF* {dict incr kinds buffer}
            INV* - CKINV* {dict incr kinds inverter}
            ICG* {dict incr kinds gate}
            default {dict incr kinds other}
        }
        dict incr masters [regsub {_ASAP7_75t_.*} $master {}]
    }
    # capacitance that the tree switches, pins at their late value
    set wire 0.0
    set pin 0.0
    foreach net $nets {
        with_output_to_variable text {report_net -digits 4 $net}
        if {![regexp {Pin capacitance: ([\d.]+)-?([\d.]*)} $text -> low high] ||
            ![regexp {Wire capacitance: ([\d.]+)} $text -> net_wire]} {
            error "clock report: no capacitance of $net in:\n$text"
        }
        set pin [expr {$pin + ($high eq "" ? $low : $high)}]
        set wire [expr {$wire + $net_wire}]
    }

    set by_master [join [lmap {master count} [lsort -stride 2 -index 0 $masters] {list $master $count}] ", "]
    set histogram [join [lmap {level count} [lsort -stride 2 -integer -index 0 $levels] {list $level: $count}] ", "]
    set deepest [tcl::mathfunc::max {*}[dict keys $levels]]
    set shallowest [tcl::mathfunc::min {*}[dict keys $levels]]

    lappend lines "" "clock $clock" \
        [format "sinks: %d registers, %d SRAM clock pins, %d clock gates, %d other pins" [llength [dict get $sinks register]] \
            [llength [dict get $sinks sram]] [llength [dict get $sinks gate]] [llength [dict get $sinks other]]] \
        [format "tree: %d cells, %d buffers, %d inverters, %d clock gates, %d other (%s)" [dict size $cells] \
            [dict get $kinds buffer] [dict get $kinds inverter] [dict get $kinds gate] [dict get $kinds other] $by_master] \
        [format "levels to register clock pins: %d to %d (%s)" $shallowest $deepest $histogram]
    if {[llength $sram_levels] > 0} {
        lappend lines [format "levels to SRAM clock pins: %d to %d" [tcl::mathfunc::min {*}$sram_levels] \
            [tcl::mathfunc::max {*}$sram_levels]]
    }
    lappend lines "buffers and inverters by loads: [join [lmap {loads count} $fanouts {string cat "$loads: $count"}] {, }]" \
        [format "nets: %d, wire %.2f pF, pins %.2f pF" [llength $nets] [expr {$wire / 1000}] [expr {$pin / 1000}]]
    puts "clock $clock: [llength [dict get $sinks register]] registers, [dict size $cells] tree cells, levels $shallowest to $deepest"

    # insertion delay
    lappend lines "" [format "%-8s %-10s %6s %7s %7s %7s %7s" corner sinks count mean min max spread]
    foreach corner $corners {
        foreach kind {register sram gate} label {registers srams "clock gates"} {
            set pins [dict get $sinks $kind]
            if {[llength $pins] == 0} {
                continue
            }
            lassign [arrival_figures $pins $corner] mean low high spread
            lappend lines [format "%-8s %-10s %6d %7.1f %7.1f %7.1f %7.1f" $corner $label [llength $pins] $mean $low $high $spread]
            if {$kind ne "register"} {
                continue
            }
            puts [format "clock %s %s: mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" $clock $corner $mean $low $high $spread]
            set pattern "clock $clock $corner: (\\d+) registers, mean (\\S+) ps, spread (\\S+) ps"
            if {![regexp $pattern $route_figures -> route_count route_mean route_spread]} {
                error "clock report: $route_report has no line for $clock at the $corner corner"
            }
            if {$route_count != [llength $pins] || abs($route_mean - $mean) > 1.0 || abs($route_spread - $spread) > 1.0} {
                error [format "clock report: %s %s reads mean %.1f ps and spread %.1f ps over %d registers,\
                    the route stage %s ps and %s ps over %d" $clock $corner $mean $spread [llength $pins] \
                    $route_mean $route_spread $route_count]
            }
        }
    }
    if {$clock eq "clk"} {
        set gate_pins [dict get $sinks gate]
        set sram_pins [dict get $sinks sram]
    }
}

# skew
# first over every timing check of the clock, enables of clock gates and SRAMs included, then between flops alone. The
# skew report takes no list of ends, so the checks of the gates and every arc from an SRAM clock pin are switched off
# for the second, and on again before the path report.
set skew_lines [dict create clk {} tod_clk {}]
foreach clock {clk tod_clk} {
    foreach corner $corners {
        dict lappend skew_lines $clock [skew_line $clock $corner setup "all ends"]
    }
}
set gates [get_cells -of_objects [get_pins $gate_pins]]
set macros [get_cells -of_objects [get_pins $sram_pins]]
set macro_pins [lmap mterm [[[ord::get_db] findMaster $macro_master] getMTerms] {
    if {[$mterm getName] eq "clk" || [$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    $mterm getName
}]
set_disable_timing -from CLK -to ENA $gates
set_disable_timing -from CLK -to SE $gates
foreach pin $macro_pins {
    set_disable_timing -from clk -to $pin $macros
}
foreach clock {clk tod_clk} {
    foreach corner $corners {
        foreach side {setup hold} {
            dict lappend skew_lines $clock [skew_line $clock $corner $side flops]
        }
    }
    lappend lines "" "skew of $clock: late launch against early capture latency at setup, early launch against late capture at\
        hold, after CRPR, without the uncertainty" \
        [format "%-8s %-5s %-10s %7s   %s" corner check ends skew "launch -> capture latency"] {*}[dict get $skew_lines $clock]
}
unset_disable_timing -from CLK -to ENA $gates
unset_disable_timing -from CLK -to SE $gates
foreach pin $macro_pins {
    unset_disable_timing -from clk -to $pin $macros
}

# worst setup path between registers of clk at the slow corner
with_output_to_variable text {
    report_checks -path_delay max -scenes slow -path_group clk -group_path_count 1 \
        -from [all_registers -clock clk -clock_pins] -format full_clock_expanded -digits 1
}
set start ""
set end ""
set crpr ""
set slack ""
set section launch
set tree_pins {launch {} capture {}}
foreach line [split $text \n] {
    regexp {^Startpoint: (\S+)} $line -> start
    regexp {^Endpoint: (\S+)} $line -> end
    regexp {([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $line -> crpr
    regexp {([-\d.]+)\s+slack} $line -> slack
    if {[string match "*data arrival time*" $line] && $section eq "data"} {
        set section capture
        continue
    }
    if {$section in {launch capture} && [regexp {^\s*[-\d.]+\s+([-\d.]+) [\^v] (\S+) \(} $line -> time pin]} {
        dict lappend tree_pins $section [list $pin $time]
        if {$section eq "launch" && [string first $start/ $pin] == 0} {
            set section data
        } elseif {$section eq "capture" && [string first $end/ $pin] == 0} {
            set section done
        }
    }
}
if {$section ne "done" || $crpr eq "" || $slack eq ""} {
    error "clock report: no setup path of clk at the slow corner in:\n$text"
}
lassign [lindex [dict get $tree_pins launch] end] launch_pin launch_time
lassign [lindex [dict get $tree_pins capture] end] capture_pin capture_time
set capture_time [expr {$capture_time - [get_property [get_clocks clk] period]}]
set shared 0
foreach launch [dict get $tree_pins launch] capture [dict get $tree_pins capture] {
    if {[lindex $launch 0] ne [lindex $capture 0]} {
        break
    }
    incr shared
}
set common [lindex [dict get $tree_pins launch] [expr {$shared - 1}] 0]

set launch_midway [clock_arrival $launch_pin slow]
set capture_midway [clock_arrival $capture_pin slow]
set common_midway [clock_arrival $common slow]
set cost [early_late_cost $launch_pin $capture_pin $common]
# the early and late analyses differ without derates too, by the low and high ends of the pin capacitance in Liberty
unset_timing_derate
set cost_without_derates [early_late_cost $launch_pin $capture_pin $common]

lappend lines "" "worst setup path of clk between registers, slow corner: $start -> $end, slack [format %.1f $slack] ps" \
    [format "launch clock pin %s: %.1f ps late, %.1f ps midway, %d levels" $launch_pin $launch_time $launch_midway \
        [expr {[llength [dict get $tree_pins launch]] - 2}]] \
    [format "capture clock pin %s: %.1f ps early, %.1f ps midway, %d levels" $capture_pin $capture_time $capture_midway \
        [expr {[llength [dict get $tree_pins capture]] - 2}]] \
    [format "common point %s: %.1f ps midway, %d levels shared, CRPR %.1f ps" $common $common_midway [expr {$shared - 1}] $crpr] \
    [format "below the common point: %.1f ps to the launch pin, %.1f ps to the capture pin, midway" \
        [expr {$launch_midway - $common_midway}] [expr {$capture_midway - $common_midway}]] \
    [format "late launch against early capture after CRPR: %.1f ps, %.1f ps of it without derates, %.1f ps from the derates" \
        $cost $cost_without_derates [expr {$cost - $cost_without_derates}]]
puts [format "clock path of the worst setup path, slow: launch %.1f ps, capture %.1f ps, CRPR %.1f ps, early and late %.1f ps" \
    $launch_time $capture_time $crpr $cost]

file mkdir $result_dir/reports
set report [open $result_dir/reports/clock_tree.rpt w]
puts $report [join $lines \n]
close $report
