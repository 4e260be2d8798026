# arrival of the rising clock edge at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no clock edge reaches $pin"
    }
    return [expr {($early + $late) / 2}]
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# registers that feed an SRAM, straight or through at most two gates and any buffers
proc fan_in_registers {net depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
        return [list $inst]
    }
    set inputs [lmap input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
        }
        set input
    }]
    # buffers, hold buffers among them, do not count as gates
    if {[llength $inputs] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
        return [fan_in_registers [[lindex $inputs 0] getNet] $depth]
    }
    set registers {}
    if {$depth > 0} {
        foreach input $inputs {
            lappend registers {*}[fan_in_registers [$input getNet] [expr {$depth - 1}]]
        }
    }
    return $registers
}

proc sram_registers {sram} {
    set registers {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
            lappend registers {*}[fan_in_registers [$iterm getNet] 2]
        }
    }
    return [lsort -unique $registers]
}

proc register_arrival {sram corner} {
    return [median [lmap inst [sram_registers $sram] {clock_arrival [pin_name [$inst findITerm CLK]] $corner}]]
}

# lead of each SRAM clock pin over its registers, the cell that drives the pin, and the setup slack of a clock gate's
# enable, a full-cycle path into a clock pin ahead of the SRAM's
proc report_sram_clocks {file_name} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::macro_master} {
            lappend srams $inst
        }
    }
    set report [open $file_name w]
    puts $report [format "%-40s %9s %6s %7s %6s  %-20s %7s %s" sram registers slow typical fast driver enable "tap net"]
    set leads {}
    set enables {}
    foreach sram $srams {
        set pin [$sram findITerm clk]
        set lead [lmap corner {slow typical fast} {
            expr {[register_arrival $sram $corner] - [clock_arrival [pin_name $pin] $corner]}
        }]
        lappend leads [lindex $lead 2]
        set driver [[driver_of [$pin getNet]] getInst]
        set input [$driver findITerm CLK]
        set enable -
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        } else {
            set enable [format %.1f [get_property [get_pins [pin_name [$driver findITerm ENA]]] slack_max]]
            lappend enables $enable
        }
        set tap [[$input getNet] getName]
        puts $report [format "%-40s %9d %6.1f %7.1f %6.1f  %-20s %7s %s" [string map {\\ {}} [$sram getName]] \
            [llength [sram_registers $sram]] {*}$lead [[$driver getMaster] getName] $enable $tap]
    }
    close $report
    set leads [lsort -real $leads]
    puts [format "sram clocks: lead at the fast corner %.1f to %.1f ps, median %.1f ps" \
        [lindex $leads 0] [lindex $leads end] [median $leads]]
    if {[llength $enables] > 0} {
        puts [format "sram clocks: gate enable setup slack %.1f ps at worst" [lindex [lsort -real $enables] 0]]
    }
}

# registers on port paths against their clock's mean arrival, and clock pin slew at the typical corner
# these are the measures of sign-off's clock check, with macros and clock gates left out of the mean.
proc report_clock_spread {file_name} {
    set data_inputs [lmap port [all_inputs] {
        if {[get_full_name $port] in {clk tod_clk}} {
            continue
        }
        set port
    }]
    set at_ports {}
    foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        set inst [get_full_name [get_property $pin instance]]
        dict set at_ports $inst 1
    }
    set report [open $file_name w]
    foreach clock {clk tod_clk} {
        set period [get_property [get_clocks $clock] period]
        set bar [expr {max(0.05 * $period, 30.0)}]
        set sinks {}
        foreach pin [get_pins -hierarchical */CLK] {
            set cell [get_property [get_property $pin instance] ref_name]
            # the spare flip-flops' clock pins are tied, so they carry no clock
            set clocks [get_property $pin clocks]
            if {![string match SDFH* $cell] || $clocks eq "" || [lsearch -exact [get_full_name $clocks] $clock] < 0} {
                continue
            }
            lappend sinks [get_full_name $pin]
        }
        foreach corner {slow typical fast} {
            set arrivals [lmap pin $sinks {clock_arrival $pin $corner}]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set worst {0.0 none}
            set over 0
            set counted 0
            foreach pin $sinks arrival $arrivals {
                if {![dict exists $at_ports [file dirname $pin]]} {
                    continue
                }
                incr counted
                set off [expr {abs($arrival - $mean)}]
                if {$off > $bar} {
                    incr over
                }
                if {$off > [lindex $worst 0]} {
                    set worst [list $off $pin]
                }
            }
            set line [format "clock %s %s: %d registers, mean %.1f ps, spread %.1f ps, %d port registers, farthest %.1f ps from the mean (%s), %d over %.1f ps" \
                $clock $corner [llength $sinks] $mean [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
                $counted {*}$worst $over $bar]
            puts $report $line
            puts $line
        }
    }
    set slews {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![string match SDFH* [get_property [get_property $pin instance] ref_name]]} {
            continue
        }
        with_output_to_variable text {report_slews -scenes typical -digits 2 $pin}
        if {[regexp {\^ [-\d.]+:([-\d.]+)} $text -> slew]} {
            lappend slews $slew
        }
    }
    set line [format "clock pin slew at the typical corner: at most %.1f ps" [tcl::mathfunc::max {*}$slews]]
    puts $report $line
    puts $line
    close $report
}

# worst setup and hold slack of each corner, from the end of each path group
proc corner_slack {corner side} {
    with_output_to_variable text {report_checks -scenes $corner -path_delay $side -format end -group_path_count 1}
    set worst ""
    foreach {match slack} [regexp -all -inline {\s(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $side path is timed at the $corner corner"
    }
    return $worst
}

proc report_corner_slack {file_name} {
    set report [open $file_name w]
    foreach corner {slow typical fast} {
        set line [format "%s setup %.1f ps hold %.1f ps" $corner [corner_slack $corner max] [corner_slack $corner min]]
        puts $report $line
        puts "slack: $line"
    }
    close $report
}

# hold buffers by the kind of pin that their chain of buffers ends at
proc hold_sink_class {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match hold* [$inst getName]] && [$inst findITerm Y] ne "NULL"} {
            return [hold_sink_class [[$inst findITerm Y] getNet]]
        }
        if {[[$inst getMaster] isBlock]} {
            return sram
        }
        switch -glob -- $pin {
            SI {return scan}
            D {return data}
            ENA - SE {return gate}
        }
        return other
    }
    return none
}

proc report_hold_buffers {file_name} {
    array set count {scan 0 data 0 gate 0 sram 0 other 0 none 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]] || [$inst findITerm Y] eq "NULL"} {
            continue
        }
        incr count([hold_sink_class [[$inst findITerm Y] getNet]])
        incr total
    }
    set summary [format "hold buffers: %d (scan inputs %d, functional D pins %d, clock gates %d, SRAM inputs %d, other pins %d)" \
        $total $count(scan) $count(data) $count(gate) $count(sram) [expr {$count(other) + $count(none)}]]
    set stream [open $file_name w]
    puts $stream $summary
    close $stream
    puts $summary
}
