# ----------------------------------------------------------------------
# scan_hold.tcl             delay cells on hold paths with setup room
# ----------------------------------------------------------------------

# On r7, 588 of the 596 hold misses at SS after routing end on a scan input, and at FF 9,240 scan
# inputs have less than 30 ps of hold slack (signoff-3). A scan hop joins two registers that the
# stitch put side by side, but often under two subtrees: the routed clock arrivals of the
# subtrees moved by -35.6 to -5.0 ps from the global-route estimate (r7, per register), and the
# aged early and late derates widen any skew between them. A delay cell in front of the scan
# input costs nothing in func mode, where the scan enable is held low, and the shift paths have
# most of the period to spare. Hold repair stalls on such endpoints (cts-20), so they get the
# cells directly: each round reads the endpoints below the margin once and puts in front of each
# the smallest HB cell whose fast-corner delay covers its deficit.
#
# Register and register-file data inputs below their own, smaller margin get the same treatment
# where their setup slack covers the cell; the rest is left to hold repair. The worst hold miss
# of r7 at FF was a register-file data input (wdata_in[59], -46.5 ps, signoff-3), which the hold
# repair at the tree had left at the same figure.

# Fast-corner delays (ps) of the HB cells at a small load, from the kit's RVT Liberty
set ::scan_hold_cells {
    11 HB1xp67_ASAP7_75t_R
    18 HB2xp67_ASAP7_75t_R
    25 HB3xp67_ASAP7_75t_R
    33 HB4xp67_ASAP7_75t_R
}

proc scan_hold_cell {deficit} {
    foreach {delay name} $::scan_hold_cells {
        if {$delay >= $deficit} {
            return $name
        }
    }
    return [lindex $::scan_hold_cells end]
}

# kind "scan": endpoints on a scan input (lib pin SI); kind "data": any other register pin.
proc pad_hold_endpoints {prefix parasitics kind margin_ps rounds} {
    # Slacks and margins are in the constraints' unit, ps.
    set margin     $margin_ps
    set setup_room 150
    set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
    set total      0
    set cells      {}

    for {set round 1} {$round <= $rounds} {incr round} {
        # Path ends are read to names first, since a setup query can free them.
        set ends {}
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $margin] {
            lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
        }
        set picked {}
        foreach {end slack} $ends {
            set pin [get_pins -quiet $end]
            if {[llength $pin] == 0} {
                continue
            }
            set lib_pin [get_property $pin lib_pin_name]
            if {($kind eq "scan") != ($lib_pin eq "SI")} {
                continue
            }
            if {[get_property $pin slack_max] < $setup_room} {
                continue
            }
            dict set picked $end [expr {$margin - $slack}]
        }
        if {[dict size $picked] == 0} {
            break
        }

        dict for {pin_name deficit} $picked {
            set pin  [get_pins $pin_name]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set box  [$inst getBBox]
            set x    [expr {double([$box xMin]) / $dbu}]
            set y    [expr {double([$box yMin]) / $dbu}]
            # A register file's pin gets its cell just outside the halo on the pin's side.
            if {[[$inst getMaster] isBlock]} {
                set pin_box [[sta::sta_to_db_pin $pin] getBBox]
                set y [expr {double([$pin_box yMin]) / $dbu}]
                if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
                    set x [expr {double([$box xMin]) / $dbu - $::env(MACRO_HALO) - 2.0}]
                } else {
                    set x [expr {double([$box xMax]) / $dbu + $::env(MACRO_HALO) + 1.0}]
                }
            }
            set cell [scan_hold_cell $deficit]
            insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pin \
                -location [list $x $y] -buffer_name ${prefix}_${kind}_hold_$total \
                -net_name ${prefix}_${kind}_hold_${total}_net
            dict incr cells $cell
            incr total
        }
        if {$parasitics ne ""} {
            estimate_parasitics $parasitics
        }
        puts "Hold delay cells on $kind inputs, round $round: [dict size $picked]"
    }
    puts "Hold delay cells on $kind inputs: $total ($cells)"
}
