# repair takes no clock gate's enable for an end, so the cells on the worst paths into an enable under the margin try
# the larger drives of their function, in their own threshold voltage and in SLVT, and each keeps the one that gains
# most slack at the enable. The rounds go on while the enable gains, since each round mends one path of several.
proc stronger_cells {master} {
    if {![regexp {^(.+?x)(p?\d+(?:p\d+)?)([A-Za-z]*)_ASAP7_75t_([A-Z]+)$} $master -> stem drive tail vt]} {
        return {}
    }
    set own [expr {double([string map {p .} $drive])}]
    set found {}
    foreach flavour [lsort -unique [list $vt SL]] {
        foreach cell [get_lib_cells -quiet */${stem}*${tail}_ASAP7_75t_$flavour] {
            set name [get_name $cell]
            if {$name eq $master || $name in $found || [get_property $cell dont_use]
                || ![regexp {^(.+?x)(p?\d+(?:p\d+)?)([A-Za-z]*)_ASAP7_75t_} $name -> other_stem other_drive other_tail]} {
                continue
            }
            if {$other_stem eq $stem && $other_tail eq $tail && double([string map {p .} $other_drive]) >= $own} {
                lappend found $name
            }
        }
    }
    return $found
}

# cells held dont-touch whose names match free_pattern may be resized too
proc size_gating_paths {scene margin rounds {free_pattern ""}} {
    set enables {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend enables [get_pins [string map {\\ {}} [$inst getName]]/ENA]
        }
    }
    set resized 0
    set ends [find_timing_paths -scenes $scene -to $enables -path_delay max -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    foreach path_end $ends {
        set end_pin [$path_end pin]
        set before [get_property $end_pin slack_max]
        for {set round 0} {$round < $rounds} {incr round} {
            set start [get_property $end_pin slack_max]
            if {$start >= $margin} {
                break
            }
            set path [lindex [find_timing_paths -scenes $scene -to $end_pin -path_delay max] 0]
            foreach pin [[$path path] pins] {
                if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                    continue
                }
                set inst [get_property $pin instance]
                set cell [get_property $inst ref_name]
                if {[regexp {^(ICG|SDFH|DFF|TIE)} $cell]} {
                    continue
                }
                set best [get_property $end_pin slack_max]
                set best_cell $cell
                set freed [expr {$free_pattern ne "" && [string match $free_pattern [get_full_name $inst]]}]
                if {$freed} {
                    unset_dont_touch $inst
                }
                foreach candidate [stronger_cells $cell] {
                    if {[catch {replace_cell $inst $candidate}]} {
                        break
                    }
                    set slack [get_property $end_pin slack_max]
                    if {$slack > $best + 0.1} {
                        set best $slack
                        set best_cell $candidate
                    }
                }
                catch {replace_cell $inst $best_cell}
                if {$freed} {
                    set_dont_touch $inst
                }
                if {$best_cell ne $cell} {
                    incr resized
                }
            }
            if {[get_property $end_pin slack_max] < $start + 0.2} {
                break
            }
        }
        puts [format "gating check at %s: %.1f to %.1f ps" [get_full_name $end_pin] $before [get_property $end_pin slack_max]]
    }
    puts "gating checks: [llength $ends] enables under $margin ps, $resized cells on their paths resized"
}
