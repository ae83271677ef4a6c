# ----------------------------------------------------------------------
# clock_roots.tcl           clock ports and gates mended to the transition limit
# ----------------------------------------------------------------------

# Two kinds of clock net are left out of the buffer mend (clock_leaves.tcl), which mends only
# nets that a buffer drives, and both broke the 45 ps limit at SS on r8b's routed database:
#
# * The clock port drove the tree's root buffer and the top delay buffer of the ungated
#   register branch, 104 um apart, so that the root buffer's input saw 69.6 ps behind the
#   port's driving cell. A port net with a load slower than the limit now drives one buffer
#   placed at the port, which drives the former loads; loads farther than CLOCK_PORT_REACH
#   from the port hang on a second buffer halfway to them, since a buffer at the port alone
#   still left 56.5 ps at the root buffer 100 um away (placement estimate). Both branches
#   keep the buffer at the port in common.
# * A bank's clock gate (ICGx2) drove the two top buffers of its subtree (BUFx24), 43 um apart,
#   at 60 to 68 ps in five banks. A gate with a load slower than the limit is made the largest
#   gate of its family of the same height (ICGx5), whose function and pins are the same.

proc clock_root_worst {net} {
    set to_ps [expr {[sta::unit_scale time] / 1e-12}]
    set worst 0.0
    set worst_pin ""
    set loads {}
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
            continue
        }
        lappend loads $load
        set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {[llength $pin] != 1} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew * $to_ps > $worst} {
            set worst [expr {$slew * $to_ps}]
            set worst_pin [get_full_name $pin]
        }
    }
    return [list $loads $worst $worst_pin]
}

# A buffer that drives the given loads from the given net, placed at x, y
proc clock_root_buffer {master name net loads x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set out    [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc mend_clock_roots {limit ports} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {$::env(CLOCK_PORT_REACH) * $dbu}]
    set port_master [$db findMaster BUFx12f_ASAP7_75t_L]
    set gate_master [$db findMaster ICGx5_ASAP7_75t_L]
    sta::find_timing_cmd 1

    set buffered 0
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock port $name not found"
        }
        set net [$bterm getNet]
        lassign [clock_root_worst $net] loads worst worst_pin
        if {$worst <= $limit} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set core [$block getCoreArea]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
        set buffer [clock_root_buffer $port_master clock_port_buffer_$name $net $loads $x $y]

        # Loads farther than CLOCK_PORT_REACH (um) from the port get a repeater halfway to them.
        set near {}
        set far  {}
        foreach load $loads {
            lassign [clock_load_centre [list $load]] load_x load_y
            if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
                lappend far $load
            } else {
                lappend near $load
            }
        }
        set repeated ""
        if {[llength $far] > 0} {
            lassign [clock_load_centre $far] far_x far_y
            set repeater [clock_root_buffer $port_master clock_port_repeater_$name \
                              [[$buffer findITerm Y] getNet] $far \
                              [expr {($x + $far_x) / 2}] [expr {($y + $far_y) / 2}]]
            set repeated ", [llength $far] behind a repeater at [expr {($x + $far_x) / 2 / $dbu}] [expr {($y + $far_y) / 2 / $dbu}] um"
        }
        puts [format "Clock port %-6s %5.1f ps at %s, %d loads, buffered at the port%s" \
            $name $worst $worst_pin [llength $loads] $repeated]
        incr buffered
    }

    set resized 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match ICG* [$master getName]] || $master eq $gate_master ||
            [string match *DC_* [$master getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [clock_root_worst $net] loads worst worst_pin
        if {$worst <= $limit} {
            continue
        }
        puts [format "Clock gate %-50s %5.1f ps at %s, %s to %s" [$inst getName] $worst $worst_pin \
            [$master getName] [$gate_master getName]]
        $inst swapMaster $gate_master
        incr resized
    }
    puts "Clock ports buffered: $buffered, clock gates upsized: $resized"
}
