source flow/settings.tcl

set start_dir build/ips
set fix_dir build/ips_fix
set changes flow/spare_fix.txt
foreach {variable name} {start_dir FIX_START fix_dir FIX_BUILD changes FIX_CHANGES} {
    if {[info exists env($name)]} {
        set $variable $env($name)
    }
}
file mkdir $fix_dir/reports

read_db $start_dir/5_route.odb
set_routing_layers -signal M1-M7 -clock M4-M7
set_global_routing_layer_adjustment M1 0.6
set_global_routing_layer_adjustment M2-M7 0.25
set_thread_count $thread_count

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_states {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set start_cells [cell_states]

# a spare is free while no output of it drives a net
proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc nearest_spare {master x y} {
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master || ![free_spare $inst]} {
            continue
        }
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        error "spare fix: no free $master left"
    }
    return [lindex $best 1]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

# changes: a net, then the spare cells that go into it in order from its driver; every load of the net moves
# behind the last of them
global_route -start_incremental
set touched [dict create]
set added_nets 0
set listing [open $changes]
foreach line [split [read $listing] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    set net_name [lindex $fields 0]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength $fields] < 2} {
        error "spare fix: cannot read '$line'"
    }
    set loads {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            lassign [[$iterm getInst] getLocation] lx ly
            incr x $lx
            incr y $ly
        }
    }
    if {[llength $loads] == 0} {
        error "spare fix: $net_name has no load"
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    dict set touched [$net getName] $net

    set feed $net
    foreach master [lrange $fields 1 end] {
        set spare [nearest_spare $master $x $y]
        $spare setDoNotTouch 0
        set inputs {}
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} {
                set tie [$iterm getNet]
                dict set touched [$tie getName] $tie
                $tie setDoNotTouch 0
                $iterm disconnect
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            error "spare fix: [$spare getName] has [llength $inputs] inputs, and a change gives one"
        }
        [lindex $inputs 0] connect $feed
        set feed [odb::dbNet_create $block eco_fix_net_[incr added_nets]]
        [output_of $spare] connect $feed
        dict set touched [$feed getName] $feed
        $spare setDoNotTouch 1
        lassign [$spare getLocation] sx sy
        puts [format "spare fix: %s (%s) at %.3f %.3f um into %s" [$spare getName] $master \
            [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] $net_name]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $feed
    }
}
close $listing
dict for {name net} $touched {
    if {[string match spare_*_low $name] || [string match spare_*_high $name]} {
        $net setDoNotTouch 1
    }
}

# metal only: the touched nets lose their wires and are routed again, every cell and fill stays as it was
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "spare fix: [dict size $touched] nets to route, $added_nets of them new"
global_route -end_incremental
detailed_route -output_drc $fix_dir/reports/5_route_drc.rpt -verbose 1

# a call of the router that ends with violations can be followed by another, which goes on from its wires: on layout
# L24 the first call left six; the stage stops if any are left after three
proc fix_route_violations {report} {
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    return $count
}
set fix_route_calls 1
while {[set violations [fix_route_violations $fix_dir/reports/5_route_drc.rpt]] > 0 && $fix_route_calls < 3} {
    puts "spare fix: $violations router violations after call $fix_route_calls, routed on from its wires"
    incr fix_route_calls
    detailed_route -output_drc $fix_dir/reports/5_route_drc.rpt -verbose 1
}
set violations [fix_route_violations $fix_dir/reports/5_route_drc.rpt]
puts "spare fix: $violations router violations left"
if {$violations > 0} {
    error "spare fix: the route of the change left $violations violations"
}

# no cell may have moved, changed or come in
set end_cells [cell_states]
set changed 0
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $state} {
        incr changed
    }
}
incr changed [expr {[dict size $start_cells] - [dict size $end_cells]}]
puts "spare fix: $changed cells added, moved, changed or removed"
if {$changed != 0} {
    error "spare fix: the change is not metal only"
}

write_db $fix_dir/5_route.odb
write_def $fix_dir/6_final.def
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $fix_dir/6_final.v
