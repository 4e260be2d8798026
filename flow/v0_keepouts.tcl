# M1 keep-outs beside the V0 cuts of cell pins
# the deck wants every V0 flush with its M1 on two opposite sides. the cells' LEF has no V0, so the router may put
# a VIA12 pad or a jog of its own M1 against those sides where a pin's cut sits (seen on the short horizontal arms
# of input pins, with two VIA12 on M2 tracks just above and below the arm), and the cut is then enclosed all round.
# each such side of a signal pin's cut gets a thin obstruction of the cell on M1, so that the router keeps its own
# metal off it. written into the cells of the database, so that the ECO's routing keeps to them too.
source $result_dir/v0_keepouts.tcl
set m1 [[ord::get_db_tech] findLayer M1]
set keepout_cells 0
set keepout_boxes 0
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![dict exists $v0_keepouts $name]} {
            continue
        }
        set pin_boxes {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $m1} {
                        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        set strips {}
        foreach entry [dict get $v0_keepouts $name] {
            set entry [lmap box $entry {lmap value $box {expr {round($value * $dbu)}}}]
            lassign [lindex $entry 0] cx0 cy0 cx1 cy1
            set on_pin 0
            foreach box $pin_boxes {
                lassign $box px0 py0 px1 py1
                if {$cx0 >= $px0 && $cy0 >= $py0 && $cx1 <= $px1 && $cy1 <= $py1} {
                    set on_pin 1
                    break
                }
            }
            if {$on_pin} {
                lappend strips {*}[lrange $entry 1 end]
            }
        }
        set strips [lsort -unique $strips]
        foreach strip $strips {
            odb::dbBox_create $master $m1 {*}$strip
        }
        if {$strips ne {}} {
            incr keepout_cells
            incr keepout_boxes [llength $strips]
        }
    }
}
puts "route: $keepout_boxes M1 keep-outs beside the V0 cuts of signal pins in $keepout_cells cells"
