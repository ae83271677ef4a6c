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
# Bank registers together
# ----------------------------------------------------------------------

# The refresh activate counters are clocked through the bank gates but read the APB parameters,
# and the placer puts them by the APB strip, up to 160 um from the rest of their bank. One leaf
# net then spans both groups and the bank's registers see two arrivals. Every register of a bank
# subtree farther than BANK_REACH from the bank's median is moved to it, and legalized. A reach of
# 0 leaves every register where the placer put it.
proc gated_sinks {net} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        lappend found $inst
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend found {*}[gated_sinks $gated]
            }
        }
    }
    return $found
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($::env(BANK_REACH) * $dbu)}]
set moved 0
if {$::env(BANK_REACH) > 0} {
    foreach gate [$block getInsts] {
        if {![string match {u_bank_array.g_bank*u_gate*} [$gate getName]] ||
            ![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set sinks [gated_sinks [[$gate findITerm GCLK] getNet]]
        set xs {}
        set ys {}
        foreach inst $sinks {
            if {[string match u_bank_array* [$inst getName]]} {
                lassign [center [$inst getBBox]] x y
                lappend xs $x
                lappend ys $y
            }
        }
        set median_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
        set median_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
        foreach inst $sinks {
            lassign [center [$inst getBBox]] x y
            if {abs($x - $median_x) + abs($y - $median_y) > $reach} {
                $inst setLocation $median_x $median_y
                $inst setPlacementStatus PLACED
                incr moved
            }
        }
    }
}
puts "Bank registers moved to their bank: $moved"

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
