# ----------------------------------------------------------------------
# buffer_chains.tcl         buffer chains on failing setup paths, taken out
# ----------------------------------------------------------------------

# The first ECO round of r10 (eco-14) ended at -46.9 ps on u_request_queue.recent_command[1]
# after its setup repair had stalled at -33.6 to -41.7 ps over a thousand moves. Of that path's
# 1,190 ps of data delay, 502 ps were buffers, and nine buffers in series (wire80484 to
# wire80491, 174 ps) joined a gate to the flop 20.7 um away along 61.2 um of detour. Every
# failing endpoint of clk had such a chain (two to nine buffers, 50 to 174 ps, 17 to 68 um
# apart; scratch timing session on eco-14's database and SPEF, closure-11). Global routing's
# design repair put them along long routes that legalisation and detailed routing left, and no
# repair takes a buffer out (eco.tcl gives the reason for -skip_buffer_removal).
#
# bypass_buffer_chains takes each chain of at least min_count buffers in series, each driving one
# input pin and no port, on a setup path of clk with less than slack_ps of slack, whose head
# driver and end load stand at most reach_um apart (Manhattan, pin to pin). The end load is
# connected to the head net and the chain's cells and inner nets are deleted by the timer's
# netlist edits, not by the resizer's buffer removal, which joins global routes and stops
# incremental global routing (GRT-0703). Design repair then buffers the head net again on the
# estimate. It returns the head nets, whose routed parasitics no longer hold.

proc bypass_buffer_chains {slack_ps min_count reach_um} {
    set to_ps  [expr {[sta::unit_scale time] / 1e-12}]
    set limit  [expr {$slack_ps / $to_ps}]
    set paths  [find_timing_paths -path_delay max -path_group clk -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $limit]
    set chains {}
    set taken  [dict create]
    foreach path_end $paths {
        set points [get_property $path_end points]
        set count  [llength $points]
        set run    {}
        for {set k 0} {$k < $count} {incr k} {
            set pin [get_property [lindex $points $k] pin]
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set cell   [get_cells -of_objects $pin]
            set master [get_property [get_lib_cells -of_objects $cell] name]
            set single 0
            if {[string match BUF* $master] && $k + 1 < $count} {
                set out_net [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
                set loads   [get_pins -quiet -of_objects $out_net -filter "direction==input"]
                set ports   [get_ports -quiet -of_objects $out_net]
                set inst    [[ord::get_db_block] findInst [get_full_name $cell]]
                set single  [expr {[llength $loads] == 1 && [llength $ports] == 0 &&
                                   ![$inst isDoNotTouch] &&
                                   [[$inst findITerm Y] getNet] ne "NULL" &&
                                   [[[$inst findITerm Y] getNet] getSigType] eq "SIGNAL"}]
            }
            if {$single} {
                lappend run [get_full_name $cell]
                continue
            }
            if {[llength $run] >= $min_count} {
                lappend chains $run
            }
            set run {}
        }
    }

    set block     [ord::get_db_block]
    set head_nets {}
    set removed   0
    foreach chain $chains {
        if {[lsearch -exact [lmap name $chain {dict exists $taken $name}] 1] >= 0} {
            continue
        }
        set first     [$block findInst [lindex $chain 0]]
        set last      [$block findInst [lindex $chain end]]
        set head_net  [[$first findITerm A] getNet]
        set end_net   [[$last findITerm Y] getNet]
        set driver    [$head_net getFirstOutput]
        set end_loads [$end_net getITerms]
        set end_load  ""
        foreach iterm $end_loads {
            if {[$iterm getInst] ne $last} {
                set end_load $iterm
            }
        }
        if {$driver eq "NULL" || $end_load eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$end_load getAvgXY] found load_x load_y
        set dbu  [$block getDbUnitsPerMicron]
        set span [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / double($dbu)}]
        if {$span > $reach_um} {
            puts [format "Buffer chain of %d from %s/%s left: %.1f um to its load" \
                [llength $chain] [[$driver getInst] getName] [[$driver getMTerm] getName] $span]
            continue
        }
        set load_pin  [get_pins -quiet "[[$end_load getInst] getName]/[[$end_load getMTerm] getName]"]
        set head_name [$head_net getName]
        if {[llength $load_pin] != 1 || [llength [get_nets -quiet $head_name]] != 1 ||
            [llength [get_nets -quiet [$end_net getName]]] != 1} {
            puts "Buffer chain of [llength $chain] from $head_name left: names not found by the timer"
            continue
        }
        set inner     {}
        foreach name $chain {
            dict set taken $name 1
            lappend inner [[[$block findInst $name] findITerm Y] getNet]
        }
        disconnect_pin [get_nets [$end_net getName]] $load_pin
        connect_pin [get_nets $head_name] $load_pin
        foreach name $chain {
            delete_instance [get_cells $name]
            incr removed
        }
        foreach net $inner {
            set net_name [$net getName]
            if {[llength [get_nets -quiet $net_name]] == 1} {
                delete_net [get_nets $net_name]
            }
        }
        lappend head_nets $head_name
        puts [format "Buffer chain of %d from %s/%s to %s/%s taken out (%.1f um)" [llength $chain] \
            [[$driver getInst] getName] [[$driver getMTerm] getName] \
            [[$end_load getInst] getName] [[$end_load getMTerm] getName] $span]
    }
    puts "Buffer chains taken out: [llength $head_nets], $removed buffers"
    return [lsort -unique $head_nets]
}
