# ----------------------------------------------------------------------
# clock_leaves.tcl          clock buffers mended to the transition limit
# ----------------------------------------------------------------------

# The tree builder places some leaf buffers at its tree's nodes rather than among their loads, up
# to 40 um away, and gives some leaf nets loads spread over 40 to 70 um. Leaf nets also route on
# M2 to M4, which the placement estimate (M5) does not see. A leaf buffer with a load pin slower
# than the limit is made a BUFx12f and moved to the middle of its loads. Where those loads span
# more than CLOCK_SPLIT_SPAN (half perimeter, um), they are parted in two by location and the
# farther half gets a BUFx12f of its own, fed from the same net as the first. A slow buffer above
# the leaf level is first made a BUFx24, and parted in the same way only if that is not enough.

proc clock_load_centre {loads} {
    set xs {}
    set ys {}
    foreach load $loads {
        set box [[$load getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    return [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}] \
                [expr {$x_max - $x_min + $y_max - $y_min}]]
}

# Two groups split at the median along the longer side of the loads' box
proc clock_load_halves {loads} {
    set xs {}
    set ys {}
    set keyed {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    foreach load $loads {
        lappend keyed [list [lindex [[$load getInst] getLocation] $axis] $load]
    }
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc mend_clock_buffers {limit} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set span   [expr {$::env(CLOCK_SPLIT_SPAN) * $dbu}]
    set to_ps  [expr {[sta::unit_scale time] / 1e-12}]

    # Slews of every pin, then the nets, since new buffers add nets
    sta::find_timing_cmd 1
    set slow {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads {}
        set worst 0.0
        set worst_pin ""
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
        if {$worst > $limit && [llength $loads] > 0} {
            lappend slow [list $net [$driver getInst] $loads $worst $worst_pin]
        }
    }

    set moved 0
    set split 0
    foreach entry $slow {
        lassign $entry net buffer loads worst worst_pin

        # A buffer above the leaf level is upsized first, since moving it shifts whole subtrees.
        # Most drive 16 to 24 buffers of the next level.
        set leaf 1
        foreach load $loads {
            if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
        set size $master
        if {!$leaf} {
            set size $strong
            if {[$buffer getMaster] ne $strong} {
                puts [format "Clock buffer %-50s %5.1f ps at %s, upsized" [$buffer getName] $worst $worst_pin]
                $buffer swapMaster $strong
                incr moved
                continue
            }
        }

        lassign [clock_load_centre $loads] x y extent
        set action "moved"
        if {(!$leaf || $extent > $span) && [llength $loads] > 1} {
            lassign [clock_load_halves $loads] near far
            regsub -all {[^A-Za-z0-9_]} "[$buffer getName]_split" "_" stem
            set name $stem
            for {set index 1} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} \
                {incr index} {
                set name ${stem}_$index
            }
            set sibling  [odb::dbInst_create $block $size $name]
            set far_net  [odb::dbNet_create $block ${name}_net]
            $far_net setSigType CLOCK
            [$sibling findITerm A] connect [[$buffer findITerm A] getNet]
            [$sibling findITerm Y] connect $far_net
            foreach load $far {
                $load disconnect
                $load connect $far_net
            }
            lassign [clock_load_centre $far] far_x far_y
            $sibling setLocation $far_x $far_y
            $sibling setPlacementStatus PLACED
            lassign [clock_load_centre $near] x y
            set action "split"
            incr split
        }
        puts [format "Clock buffer %-50s %5.1f ps at %s, %d loads over %.1f um, %s" [$buffer getName] \
            $worst $worst_pin [llength $loads] [expr {$extent / double($dbu)}] $action]
        $buffer swapMaster $size
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr moved
    }
    puts "Clock buffers mended: $moved, split: $split"
}
