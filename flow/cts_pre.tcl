# ----------------------------------------------------------------------
# cts_pre.tcl               macro clock pins off the tree builder
# ----------------------------------------------------------------------

# The tree builder puts the register files on a macro branch of their own, clocked well before
# the flops. Their clock pins leave the net here, with the flops that shared it, and the step
# after the tree hangs each on a strong buffer at the flops' latency.
set block [ord::get_db_block]
set ::macro_clock_pins {}

foreach inst [$block getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin_name {rclk wclk} {
        set iterm [$inst findITerm $pin_name]
        set net   [$iterm getNet]
        if {$net eq "NULL"} {
            error "macro clock pin [$inst getName]/$pin_name is not connected"
        }

        # Flops on the same net, by instance name, since their pins move to new nets
        set flops {}
        foreach load [$net getITerms] {
            set master [[[$load getInst] getMaster] getName]
            if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
                lappend flops [[$load getInst] getName]
            }
        }
        lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName] $flops]
        $iterm disconnect
    }
}

puts "Macro clock pins taken off the tree builder: [llength $::macro_clock_pins]"

# Clock estimates use M5, where the trunk runs.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------

# The refresh activate counters are clocked through the bank gates but read the APB parameters,
# and the placer puts them by the APB strip, up to 175 um from the rest of their bank. With one
# gate for both groups the tree builder hangs registers of both on one leaf net (180 um long,
# clock pins up to 179.5 ps at SS in trial r5nb). Moving the counters to their bank added 16 to 19%
# of wire (grt-5). Instead each gate whose registers fall into two groups farther apart than
# GATE_CLONE_DISTANCE gets a copy, with the same clock, enable and test enable, placed at the
# smaller group and clocking it, so that each group has a subtree of its own. A distance of 0
# clones nothing.
proc sink_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Two groups by k-means, seeded with the first sink and the sink farthest from it. Returns the
# two lists of iterms and their centres.
proc split_sinks {iterms} {
    set points {}
    foreach iterm $iterms {
        lappend points [sink_center $iterm]
    }
    set center_a [lindex $points 0]
    set center_b $center_a
    set farthest -1
    foreach point $points {
        if {[manhattan $point $center_a] > $farthest} {
            set farthest [manhattan $point $center_a]
            set center_b $point
        }
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set group_a {}
        set group_b {}
        set points_a {}
        set points_b {}
        foreach iterm $iterms point $points {
            if {[manhattan $point $center_a] <= [manhattan $point $center_b]} {
                lappend group_a $iterm
                lappend points_a $point
            } else {
                lappend group_b $iterm
                lappend points_b $point
            }
        }
        if {[llength $points_b] == 0} {
            break
        }
        set center_a [centroid $points_a]
        set center_b [centroid $points_b]
    }
    return [list $group_a $center_a $group_b $center_b]
}

set dbu      [$block getDbUnitsPerMicron]
set distance [expr {$::env(GATE_CLONE_DISTANCE) * $dbu}]
set clones   0
set report   [open $::env(REPORTS_DIR)/4_gate_clones.rpt w]
if {$::env(GATE_CLONE_DISTANCE) > 0} {
    set work {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend work $inst
        }
    }

    # A gate and its copy are looked at again, so that a group left with registers far apart
    # is split once more.
    while {[llength $work] > 0} {
        set gate [lindex $work 0]
        set work [lrange $work 1 end]
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated eq "NULL"} {
            continue
        }
        set sinks {}
        foreach load [$gated getITerms] {
            if {[$load getIoType] eq "INPUT"} {
                lappend sinks $load
            }
        }
        if {[llength $sinks] < 2} {
            continue
        }
        lassign [split_sinks $sinks] group_a center_a group_b center_b
        if {[llength $group_b] == 0 || [manhattan $center_a $center_b] <= $distance} {
            continue
        }

        # The clone takes the smaller group.
        if {[llength $group_b] > [llength $group_a]} {
            lassign [list $group_a $center_a $group_b $center_b] group_b center_b group_a center_a
        }
        regsub -all {[^A-Za-z0-9_]} "[$gate getName]_clone_$clones" "_" name
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} {
                continue
            }
            [$clone findITerm [[$iterm getMTerm] getName]] connect $net
        }
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach load $group_b {
            $load disconnect
            $load connect $net
        }
        $clone setLocation [expr {round([lindex $center_b 0])}] [expr {round([lindex $center_b 1])}]
        $clone setPlacementStatus PLACED
        puts $report [format "%-60s %4d sinks kept, %4d to the clone at %.1f %.1f um, %.1f um away" \
            [$gate getName] [llength $group_a] [llength $group_b] \
            [expr {[lindex $center_b 0] / $dbu}] [expr {[lindex $center_b 1] / $dbu}] \
            [expr {[manhattan $center_a $center_b] / $dbu}]]
        incr clones
        lappend work $gate $clone
    }
}
close $report
global_connect
puts "Clock gate clones: $clones"

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
