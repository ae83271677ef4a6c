# ----------------------------------------------------------------------
# port_hold.tcl             delay cells on input-port hold paths
# ----------------------------------------------------------------------

# Input budgets count from the mean arrival at the port registers, so a register clocked late by
# its gated subtree misses hold by its own lateness. Hold repair stalled on these paths at
# -54.2 ps (u_request_queue.input_write, cts-20). Ahead of hold repair, each such endpoint gets a
# delay cell in front of its pin, one round at a time, while its setup slack covers the cell.
proc pad_port_hold {prefix parasitics} {
    set margin     $::env(HOLD_SLACK_MARGIN)
    set cell       [lindex [get_lib_cells */$::env(PORT_HOLD_CELL)] 0]
    set setup_room 150
    set total      0
    set dbu        [[ord::get_db_block] getDbUnitsPerMicron]

    for {set round 1} {$round <= $::env(PORT_HOLD_ROUNDS)} {incr round} {
        # Path ends are read to names first, since a setup query can free them.
        set ends {}
        foreach path [find_timing_paths -path_delay min -group_path_count 5000 \
                          -endpoint_path_count 1 -slack_max $margin] {
            lappend ends [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]
        }
        set pins {}
        foreach {start end} $ends {
            if {[llength [get_ports -quiet $start]] == 0 || [llength [get_ports -quiet $end]] > 0} {
                continue
            }
            if {[get_property [get_pins $end] slack_max] < $setup_room} {
                continue
            }
            lappend pins $end
        }
        if {[llength $pins] == 0} {
            break
        }

        foreach pin_name [lsort -unique $pins] {
            set pin  [get_pins $pin_name]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set box  [$inst getBBox]
            set x    [expr {double([$box xMin]) / $dbu}]
            set y    [expr {double([$box yMin]) / $dbu}]
            insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
                -buffer_name ${prefix}_port_hold_$total -net_name ${prefix}_port_hold_${total}_net
            incr total
        }
        if {$parasitics ne ""} {
            estimate_parasitics $parasitics
        }
        puts "Port hold round $round: [llength [lsort -unique $pins]] delay cells"
    }
    puts "Port hold delay cells: $total"
}
