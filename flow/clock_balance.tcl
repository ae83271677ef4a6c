# ----------------------------------------------------------------------
# clock_balance.tcl         latency balance of the gated subtrees
# ----------------------------------------------------------------------

# The clock arrival helpers come with the sign-off's constraint library, which the SDC also reads.
source /opt/signoff/sdc.tcl

set tolerance [expr {$::env(CLOCK_BALANCE_TOLERANCE) * 1e-12}]

proc gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return $inst }
        if {![regexp {^(BUF|HB)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc parent_gate {gate} { return [gate_above [$gate findITerm CLK]] }

# Mean latency of the registers under each gate, directly and through lower gates
proc subtree_means {} {
    set direct {}
    set total {}
    dict for {pin corners} [dict get [clock_arrival::latencies [clock_arrival::macros]] clk] {
        set time [lindex [dict values $corners] 0]
        set gate [gate_above [sta::sta_to_db_pin $pin]]
        dict lappend direct $gate $time
        while {$gate ne ""} {
            dict lappend total $gate $time
            set gate [parent_gate $gate]
        }
    }
    set means {}
    foreach kind {direct total} {
        dict for {gate times} [set $kind] {
            dict set means $kind $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }
    return $means
}

# Chain of delay cells in front of a gate's clock pin
proc delay_gate {gate cells} { delay_pin $gate [$gate findITerm CLK] $cells }

# Setup slack (ps) at each gate's enable pin, by gate name
proc enable_slacks {} {
    set slacks {}
    foreach pin [get_pins -quiet */ENA] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} {
            set slack 1e30
        }
        dict set slacks [$inst getName] $slack
    }
    return $slacks
}

# Chain of delay cells behind a gate's output, in front of its subtree. It switches only while
# the gate is open, where a chain in front of the clock pin switches with the clock through idle;
# it leaves the gate's clock pin where it was, so the enable keeps its slack and gains none. Its
# last cell drives the gate's subtree in the gate's place, so it is the buffer of the gate's
# drive (ICGx8DC: BUFx8) in place of the BUFx2 that a chain in front of a clock pin ends with.
# With BUFx2 there, a trial on r11's placement (s17a) added 288 cells in its first pass and 401
# in its second.
proc delay_output {gate cells} {
    set block [ord::get_db_block]
    if {[regexp {^ICGx([0-9]+)} [[$gate getMaster] getName] -> drive] &&
        [[ord::get_db] findMaster BUFx${drive}_ASAP7_75t_L] ne "NULL"} {
        set cells [lreplace $cells end end BUFx${drive}_ASAP7_75t_L]
    }
    set out [$gate findITerm GCLK]
    set loads [$out getNet]
    lassign [list [[$gate getBBox] xMin] [[$gate getBBox] yMin]] x y
    regsub -all {[^A-Za-z0-9_]} "[$gate getName]_after" "_" base
    set n 0
    while {[$block findInst ${base}_$n] ne "NULL"} { incr n }
    $out disconnect
    set net [odb::dbNet_create $block ${base}_${n}_in_net]
    $net setSigType CLOCK
    $out connect $net
    set count [llength $cells]
    foreach master_name $cells {
        while {[$block findInst ${base}_$n] ne "NULL"} { incr n }
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${base}_$n]
        [$cell findITerm A] connect $net
        incr count -1
        if {$count == 0} {
            [$cell findITerm Y] connect $loads
        } else {
            set net [odb::dbNet_create $block ${base}_${n}_net]
            $net setSigType CLOCK
            [$cell findITerm Y] connect $net
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}

# The ungated registers hang on a register tree of their own, whose top buffer is the last
# buffer above them before the clock port.
proc top_register_buffer {} {
    dict for {pin corners} [dict get [clock_arrival::latencies [clock_arrival::macros]] clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[gate_above $iterm] ne ""} continue
        set top ""
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set top [$driver getInst]
            set net [[$top findITerm A] getNet]
        }
        return $top
    }
    return ""
}

# The cells of a chain for a lag, from the input side. A BUFx2 drives the gate's clock pin, and
# HB cells give the rest of the delay. An HB4xp67 gives about 56 ps for 0.25 fJ per transition
# at TT, where BUFx2 cells give about 20 ps each for 0.53 fJ, and the balance cells switch with
# the clock through idle. They drive only the next cell of the chain, since their output slew
# reaches the 45 ps clock limit at about 1.4 fF.
proc chain_cells {lag} {
    set cells {}
    set rest [expr {$lag - $::env(CLOCK_DELAY_STEP) * 1e-12}]
    if {$rest < 0} {
        return $cells
    }
    foreach {master delay} $::env(CLOCK_CHAIN_CELLS) {
        set count [expr {int(floor($rest / ($delay * 1e-12)))}]
        for {set i 0} {$i < $count} {incr i} {
            lappend cells $master
        }
        set rest [expr {$rest - $count * $delay * 1e-12}]
    }
    lappend cells $::env(CLOCK_DELAY_CELL)
    return $cells
}

proc delay_pin {gate pin cells} {
    set block [ord::get_db_block]
    set net [$pin getNet]
    lassign [list [[$gate getBBox] xMin] [[$gate getBBox] yMin]] x y
    $pin disconnect
    foreach master_name $cells {
        regsub -all {[^A-Za-z0-9_]} "[$gate getName]_delay" "_" base
        set n 0
        while {[$block findInst ${base}_$n] ne "NULL"} { incr n }
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${base}_$n]
        set out  [odb::dbNet_create $block ${base}_${n}_net]
        $out setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $out
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set net $out
    }
    $pin connect $net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each pass lines the gates up from the leaves upward: a gate is brought to the latest mean
# among its siblings, which are the gates under the same parent gate.
for {set pass 0} {$pass < $::env(CLOCK_BALANCE_PASSES)} {incr pass} {
    set means [subtree_means]
    set children {}
    dict for {gate mean} [dict get $means total] { dict lappend children [parent_gate $gate] $gate }
    set added 0
    set behind 0
    set slacks [enable_slacks]
    dict for {parent gates} $children {
        set latest [expr {$parent ne "" && [dict exists $means direct $parent] ? [dict get $means direct $parent] : 0}]
        foreach gate $gates { set latest [expr {max($latest, [dict get $means total $gate])}] }
        foreach gate $gates {
            set lag [expr {$latest - [dict get $means total $gate]}]
            if {$lag < $tolerance} continue
            set cells [chain_cells $lag]
            if {[llength $cells] == 0} continue
            set name [$gate getName]
            if {[dict exists $slacks $name] &&
                [dict get $slacks $name] >= $::env(CLOCK_BALANCE_BEHIND_SLACK)} {
                delay_output $gate $cells
                incr behind [llength $cells]
            } else {
                delay_gate $gate $cells
            }
            incr added [llength $cells]
        }
        if {$parent eq "" && [dict exists $means direct ""]} {
            set lag [expr {$latest - [dict get $means direct ""]}]
            set cells [chain_cells $lag]
            set top [top_register_buffer]
            if {$lag >= $tolerance && [llength $cells] > 0 && $top ne ""} {
                delay_pin $top [$top findITerm A] $cells
                incr added [llength $cells]
            }
        }
    }
    estimate_parasitics -placement
    puts "Clock balance pass $pass: $added delay cells, $behind of them behind their gates"
    if {!$added} break
}
