# ----------------------------------------------------------------------
# eco4.tcl                  fourth ECO round: last clock and data slews
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_routed.odb 6_1_fill.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set hb_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_dont_use $hb_cells
set_dont_use [get_lib_cells {*/SDF* */DFF*}]

# The SPEF is read for each corner. Read once without a corner, it leaves the fast corner with
# other values: eco-11's three slew misses at FF (75.3 to 75.9 ps in signoff-8) were not seen by
# the third round, which read it so.
proc read_spef_corners {file} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $file
    }
}

set spef $::env(RESULTS_DIR)/6_1_routed.spef
read_spef_corners $spef

proc eco4_report {label} {
    puts "ECO4 $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    puts "ECO4 $label: [sta::max_slew_violation_count] slew and\
          [sta::max_capacitance_violation_count] capacitance violations"
}
eco4_report "before repair"
report_check_types -max_slew -violators -digits 1

# ----------------------------------------------------------------------
# Snapshot of placement and connectivity
# ----------------------------------------------------------------------

proc inst_state {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "" footprint
    return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}

proc net_state {net} {
    return [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}

set inst_before [dict create]
foreach inst [$block getInsts] {
    dict set inst_before [$inst getName] [inst_state $inst]
}
set net_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set net_before [$net getName] [net_state $net]
    }
}

proc changed_nets {} {
    upvar #0 block block inst_before inst_before net_before net_before
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $inst_before $name] && [dict get $inst_before $name] eq [inst_state $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_state $net]} {
            dict set changed $name $net
        }
    }
    return $changed
}

# Changed nets take the placement estimate, every other net its routed extraction, at both
# corners. A changed net read from the whole SPEF would take the values of its old wire.
proc read_routed_parasitics {label names} {
    upvar #0 spef spef
    set list_file $::env(RESULTS_DIR)/6_4_estimated_nets.txt
    set handle [open $list_file w]
    puts $handle [join $names \n]
    close $handle
    set kept $::env(RESULTS_DIR)/6_4_routed_kept.spef
    puts [exec python3 $::env(PROJECT_ROOT)/flow/spef_without.py $spef $list_file $kept]
    estimate_parasitics -placement
    read_spef_corners $kept
    puts "ECO4 parasitics $label: [llength $names] nets on the estimate"
}

proc pin_slew {iterm} {
    upvar #0 to_ps to_ps
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
        return 0.0
    }
    set slew [get_property $pin slew_max]
    return [expr {[string is double -strict $slew] ? $slew * $to_ps : 0.0}]
}

proc pin_arrival {iterm} {
    upvar #0 to_ps to_ps
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [expr {[get_property $pin arrival_max_rise] * $to_ps}]
}

proc distance {iterm_a iterm_b} {
    upvar #0 dbu dbu
    lassign [[$iterm_a getInst] getLocation] ax ay
    lassign [[$iterm_b getInst] getLocation] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

proc new_name {stem} {
    upvar #0 block block
    regsub -all {[^A-Za-z0-9_]} $stem "_" stem
    set name $stem
    for {set index 1} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} \
        {incr index} {
        set name ${stem}_$index
    }
    return $name
}

# A size is better if it moves the arrival less, or if it is narrower and both stay within 3 ps.
# Every added width must be found among locked neighbours (make_room below).
proc better_size {candidate shift best} {
    if {$best eq {}} {
        return 1
    }
    lassign $best best_master best_shift
    if {abs($shift) <= 3 && abs($best_shift) <= 3} {
        return [expr {[$candidate getWidth] < [$best_master getWidth]}]
    }
    return [expr {abs($shift) < abs($best_shift)}]
}

# ----------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_wire_rc -clock -layer M5

# Leaf nets (only register, gate and macro clock pins, and the tree builder's dummy loads) with a
# load pin slower than ECO4_CLOCK_SLEW (routed, with via resistance). The tree stays as it is: a driver whose own output is slow is swapped for the size that keeps its delay
# closest, and loads beyond ECO4_CLOCK_REACH um of their driver are given a copy of that driver,
# fed from the same net and placed among them. Buffers above the leaves and the flops are not
# touched, since eco-10 broke hold by changing both (closure-8).
sta::find_timing_cmd 1
set clock_limit $::env(ECO4_CLOCK_SLEW)
set reach       $::env(ECO4_CLOCK_REACH)
set slow_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set worst 0.0
    set leaf  1
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
            continue
        }
        set worst [expr {max($worst, [pin_slew $load])}]
        set inst  [$load getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] &&
            ![string match clkload* [$inst getName]]} {
            set leaf 0
        }
    }
    if {$leaf && $worst > $clock_limit} {
        lappend slow_nets $net
    }
}
puts "ECO4: [llength $slow_nets] clock nets with a load pin over $clock_limit ps"

# Clock arrivals of the mended nets' loads, to show what the mends move
set clock_arrivals [dict create]
foreach net $slow_nets {
    foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT"} {
            dict set clock_arrivals "[[$load getInst] getName]/[[$load getMTerm] getName]" [pin_arrival $load]
        }
    }
}

proc report_clock_arrivals {} {
    upvar #0 clock_arrivals clock_arrivals to_ps to_ps
    dict for {name before} $clock_arrivals {
        set pin   [get_pins $name]
        set after [expr {[get_property $pin arrival_max_rise] * $to_ps}]
        puts [format "Clock pin %-60s arrival %6.1f to %6.1f ps (%+5.1f), slew %5.1f ps" $name $before \
            $after [expr {$after - $before}] [expr {[get_property $pin slew_max] * $to_ps}]]
    }
}

set clock_changed {}
foreach net $slow_nets {
    set driver [$net getFirstOutput]
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    set loads  [lmap load [$net getITerms] {expr {[$load getIoType] eq "INPUT" ? $load : [continue]}}]

    # Slow at its own output: the sizes of the same function, judged at the slowest load
    if {[pin_slew $driver] > $clock_limit - 2} {
        set probe [lindex [lsort -real -decreasing -index 0 \
            [lmap load $loads {list [pin_slew $load] $load}]] 0 1]
        set arrival [pin_arrival $probe]
        regsub {x[0-9]+[a-z]*_ASAP7_75t_(L|R|SL)$} [$master getName] "" function
        set best {}
        set target [expr {$::env(ECO4_CLOCK_SLEW) - 3}]
        foreach size {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f} {
            foreach flavour {L R SL} {
                set candidate [[ord::get_db] findMaster ${function}${size}_ASAP7_75t_$flavour]
                if {$candidate eq "NULL"} {
                    continue
                }
                $buffer swapMaster $candidate
                set slew  [pin_slew $probe]
                set shift [expr {[pin_arrival $probe] - $arrival}]
                if {$slew <= $target && [better_size $candidate $shift $best]} {
                    set best [list $candidate $shift $slew]
                }
            }
        }
        $buffer swapMaster $master
        if {$best ne {}} {
            lassign $best candidate shift slew
            $buffer swapMaster $candidate
            puts [format "Clock driver %-50s %s to %s, %.1f ps at %s, arrival %+.1f ps" [$buffer getName] \
                [$master getName] [$candidate getName] $slew [[$probe getInst] getName] $shift]
            lappend clock_changed [$buffer getName]
        } else {
            puts "Clock driver [$buffer getName]: no size meets the limit, left"
        }
        continue
    }

    # Far loads, clustered by location; a cluster with a pin over the limit gets its own copy
    set far [lmap load $loads {expr {[distance $load $driver] > $reach ? $load : [continue]}}]
    set clusters {}
    foreach load $far {
        set placed 0
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            set members [lindex $clusters $index]
            if {[distance $load [lindex $members 0]] <= $reach} {
                lset clusters $index [linsert $members end $load]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend clusters [list $load]
        }
    }
    foreach members $clusters {
        set over [lmap load $members {expr {[pin_slew $load] > $clock_limit ? $load : [continue]}}]
        if {[llength $over] == 0} {
            continue
        }

        # A dummy load of the tree builder is moved beside its driver instead.
        if {[llength $members] == 1 && [string match clkload* [[[lindex $members 0] getInst] getName]]} {
            set dummy [[lindex $members 0] getInst]
            lassign [$buffer getLocation] x y
            $dummy setLocation $x $y
            $dummy setPlacementStatus PLACED
            puts [format "Clock dummy load %s at %.1f ps moved to its driver %s" [$dummy getName] \
                [pin_slew [lindex $members 0]] [$buffer getName]]
            lappend clock_changed [$dummy getName]
            continue
        }

        set far_arrival 0.0
        foreach load $members {
            set far_arrival [expr {max($far_arrival, [pin_arrival $load])}]
        }
        set name    [new_name "[$buffer getName]_far"]
        set copy    [odb::dbInst_create $block $master $name]
        set far_net [odb::dbNet_create $block ${name}_net]
        $far_net setSigType CLOCK
        [$copy findITerm A] connect [[$buffer findITerm A] getNet]
        [$copy findITerm Y] connect $far_net
        set xs {}
        set ys {}
        set worst 0.0
        foreach load $members {
            set worst [expr {max($worst, [pin_slew $load])}]
            lassign [[$load getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
            $load disconnect
            $load connect $far_net
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED

        # The copy's size is the one whose loads' arrival stays closest to their old one, so that
        # the mend moves no register against its neighbours.
        regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] whole flavour
        set best {}
        foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f} {
            set candidate [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
            if {$candidate eq "NULL"} {
                continue
            }
            $copy swapMaster $candidate
            set arrival 0.0
            set slew    0.0
            foreach load $members {
                set arrival [expr {max($arrival, [pin_arrival $load])}]
                set slew    [expr {max($slew, [pin_slew $load])}]
            }
            set shift [expr {$arrival - $far_arrival}]
            if {$slew <= $clock_limit - 3 && [better_size $candidate $shift $best]} {
                set best [list $candidate $shift $slew]
            }
        }
        if {$best eq {}} {
            set best [list $master 0.0 0.0]
        }
        lassign $best candidate shift slew
        $copy swapMaster $candidate
        puts [format "Clock leaf %-50s %d of %d loads, worst %.1f ps, to copy %s (%s) at (%.1f, %.1f),\
            %.1f ps, arrival %+.1f ps" [$net getName] [llength $members] [llength $loads] $worst $name \
            [$candidate getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $slew $shift]
        lappend clock_changed $name
    }
}
puts "ECO4: [llength $clock_changed] clock cells added, moved or resized"

# ----------------------------------------------------------------------
# Data nets
# ----------------------------------------------------------------------

# A net with a load pin slower than ECO4_DATA_SLEW gets a strong buffer. Where the driver itself
# is slow, the buffer stands beside it: the drivers left by the earlier rounds are scan flops (held
# in this round), HB delay cells (barred from design repair) and small buffers far from their
# load, and design repair would only resize the driver. Where the driver is fast and the wire
# slows the far loads (a BUFx16f 38 um from four loads read 75.9 ps at FF in signoff-8), the
# buffer stands among the slow loads and drives them alone.
set data_limit $::env(ECO4_DATA_SLEW)
set strong     [[ord::get_db] findMaster $::env(ECO4_DATA_BUFFER)]
sta::find_timing_cmd 1
set slow_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set worst 0.0
    foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT"} {
            set worst [expr {max($worst, [pin_slew $load])}]
        }
    }
    if {$worst > $data_limit} {
        lappend slow_nets [list $net $worst]
    }
}

set data_changed {}
set data_buffers [dict create]
foreach entry $slow_nets {
    lassign $entry net worst
    set driver [$net getFirstOutput]
    set source [$driver getInst]
    set drive  [pin_slew $driver]

    # An HB delay cell is swapped in place for a buffer no wider than itself where its path
    # keeps hold slack. hold70047 (146 ps at its load in signoff-8) stands in the write queue,
    # where no room for a buffer was found within 5 um in a try of this round, and its path
    # held 201 ps of hold slack at SS.
    set original [$source getMaster]
    if {[regexp {^HB.*_ASAP7_75t_(L|R|SL)$} [$original getName] whole flavour]} {
        set output [get_pins "[$source getName]/[[$driver getMTerm] getName]"]
        set best {}
        foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5} {
            set candidate [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
            if {$candidate eq "NULL" || [$candidate getWidth] > [$original getWidth]} {
                continue
            }
            $source swapMaster $candidate
            set slew 0.0
            foreach load [$net getITerms] {
                if {[$load getIoType] eq "INPUT"} {
                    set slew [expr {max($slew, [pin_slew $load])}]
                }
            }
            set hold [expr {[get_property $output slack_min] * $to_ps}]
            if {$hold >= $::env(ECO4_HOLD_MARGIN) + 10 && $slew <= $data_limit - 10 &&
                ($best eq {} || $slew < [lindex $best 1])} {
                set best [list $candidate $slew $hold]
            }
        }
        $source swapMaster $original
        if {$best ne {}} {
            lassign $best candidate slew hold
            $source swapMaster $candidate
            puts [format "Data net %-40s %5.1f ps, delay cell %s made %s: %.1f ps, hold slack %.1f ps" \
                [$net getName] $worst [$source getName] [$candidate getName] $slew $hold]
            lappend data_changed [$source getName]
            continue
        }
    }

    set name   [new_name "eco4_slew_[$source getName]"]
    set buffer [odb::dbInst_create $block $strong $name]
    set inner  [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $inner
    if {$drive > 0.6 * $worst} {
        $driver disconnect
        $driver connect $inner
        [$buffer findITerm Y] connect $net
        lassign [$source getLocation] x y
        set kind "beside its driver"
    } else {
        set loads [lmap load [$net getITerms] {expr {[$load getIoType] eq "INPUT" ? $load : [continue]}}]
        set slowest [lindex [lsort -real -decreasing -index 0 \
            [lmap load $loads {list [pin_slew $load] $load}]] 0 1]
        set slow_loads [lmap load $loads {
            expr {[pin_slew $load] > $data_limit - 10 && [distance $load $slowest] <= $reach ? $load : [continue]}
        }]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        set xs {}
        set ys {}
        foreach load $slow_loads {
            lassign [[$load getInst] getLocation] load_x load_y
            lappend xs $load_x
            lappend ys $load_y
            $load disconnect
            $load connect $inner
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set kind "among [llength $slow_loads] slow loads"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set data_buffers $name [list $net $inner [expr {$drive > 0.6 * $worst ? "driver" : "loads"}]]
    puts [format "Data net %-40s %5.1f ps (driver %.1f ps), driver %s (%s), buffer %s %s" [$net getName] \
        $worst $drive [$source getName] [[$source getMaster] getName] $name $kind]
    lappend data_changed $name
}
puts "ECO4: [llength $data_changed] data nets buffered"

# ----------------------------------------------------------------------
# Timing of the changes, and repair
# ----------------------------------------------------------------------

# The copies' input pins join routed nets whose extraction lacks them; those nets keep their
# routed values, since placing a trunk net on the estimate moves every subtree below it.
set changed_names [dict keys [changed_nets]]
set estimated {}
foreach name $changed_names {
    set net [$block findNet $name]
    set fed_copy 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match *_far* [[$iterm getInst] getName]]} {
            set fed_copy 1
        }
    }
    if {!$fed_copy} {
        lappend estimated $name
    }
}
read_routed_parasitics "after the mends" $estimated
eco4_report "after the mends"
report_clock_arrivals
report_check_types -max_slew -violators -digits 1

set ::env(SETUP_SLACK_MARGIN) $::env(ECO4_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(ECO4_HOLD_MARGIN)
if {[sta::worst_slack_cmd max] < 0} {
    set ::sta_crpr_enabled 0
    repair_timing_helper -setup -skip_buffer_removal
    set ::sta_crpr_enabled 1
    eco4_report "after setup repair"
}
if {[sta::worst_slack_cmd min] < $::env(ECO4_HOLD_MARGIN) * 1e-12 / [sta::unit_scale time]} {
    unset_dont_use $hb_cells
    if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) \
                    -max_passes 2} message]} {
        puts "Hold repair stopped: $message"
    }
    set_dont_use $hb_cells
    eco4_report "after hold repair"
}
set ::env(SLEW_MARGIN) $::env(ECO4_SLEW_MARGIN)
set ::env(CAP_MARGIN)  $::env(ECO4_SLEW_MARGIN)
repair_design_helper
eco4_report "after design repair"

# ----------------------------------------------------------------------
# Room for the new and resized cells
# ----------------------------------------------------------------------

# The write queue's rows near the mended nets are 96% full, with no gap wider than 0.216 um
# within 10 um, and a try of this round with every unchanged cell locked saw the legaliser put
# the new buffers 17 to 26 um from where they were meant to stand, as far as the wire they were
# to shorten. Each new or resized cell is therefore given room by
# pushing its logic neighbours along the row into the nearest gaps, in the nearest of 21 rows
# and within 5 um along them. Registers, clock cells and fixed cells are never pushed, and
# no neighbour moves more than ECO4_PUSH um.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set push_limit [expr {round($::env(ECO4_PUSH) * $dbu)}]

proc pushable {inst} {
    upvar #0 to_ps to_ps
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch] ||
        [[$inst getMaster] getType] ne "CORE" ||
        [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }

    # A pushed cell's nets are routed again. eco-12 lost 5.9 ps of setup that way, and routed
    # the 32 um net of the pushed _082629_ at 81.8 ps (66.7 ps before).
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[pin_slew $iterm] > $::env(ECO4_PUSH_SLEW)} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            set slack [expr {[llength $pin] == 1 ? [get_property $pin slack_max] : "INF"}]
            if {[string is double -strict $slack] && $slack * $to_ps < $::env(ECO4_PUSH_SLACK)} {
                return 0
            }
        }
    }
    return 1
}

proc build_rows {placing} {
    upvar #0 block block rows rows row_cells row_cells row_height row_height
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set row_cells [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $placing [$inst getName]] || [string match FILL* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            if {[dict exists $rows $y]} {
                dict lappend row_cells $y [list [$box xMin] [$box xMax] $inst [pushable $inst]]
            }
        }
    }
    dict for {y cells} $row_cells {
        dict set row_cells $y [lsort -integer -index 0 $cells]
    }
}

# Moves that open [start, start + width) in one row segment, pushing to one side, or {} if the
# row cannot give the room within the limits
proc room_in_row {y x width side} {
    upvar #0 rows rows row_cells row_cells site_width site_width push_limit push_limit
    set cells  [expr {[dict exists $row_cells $y] ? [dict get $row_cells $y] : {}}]
    set moves  {}
    set cost   0
    foreach segment [dict get $rows $y] {
        lassign $segment x_min x_max orient
        if {$x >= $x_min && $x < $x_max} {
            break
        }
        set x_min {}
    }
    if {$x_min eq {}} {
        return {}
    }
    set start [expr {$x_min + (($x - $x_min) / $site_width) * $site_width}]
    set start [expr {min($start, $x_max - $width)}]
    if {$side eq "right"} {
        set after [lmap cell $cells {expr {[lindex $cell 0] >= $start ? $cell : [continue]}}]
        foreach cell $cells {
            lassign $cell left right
            if {$left < $start && $right > $start} {
                set start $right
            }
        }
        set end [expr {$start + $width}]
        foreach cell $after {
            lassign $cell left right inst movable
            if {$left >= $end} {
                break
            }
            set shift [expr {$end - $left}]
            if {!$movable || $shift > $push_limit} {
                return {}
            }
            lappend moves [list $inst [expr {$left + $shift}] $y]
            incr cost $shift
            set end [expr {$right + $shift}]
        }
        if {$end > $x_max} {
            return {}
        }
    } else {
        set end [expr {$start + $width}]
        set before [lreverse [lmap cell $cells {expr {[lindex $cell 0] < $end ? $cell : [continue]}}]]
        foreach cell $cells {
            lassign $cell left right
            if {$left < $end && $left >= $start && $right > $end} {
                set end $left
            }
        }
        set start [expr {$end - $width}]
        set begin $start
        foreach cell $before {
            lassign $cell left right inst movable
            if {$left >= $end} {
                continue
            }
            if {$right <= $begin} {
                break
            }
            set shift [expr {$right - $begin}]
            if {!$movable || $shift > $push_limit} {
                return {}
            }
            lappend moves [list $inst [expr {$left - $shift}] $y]
            incr cost $shift
            set begin [expr {$left - $shift}]
        }
        if {$begin < $x_min} {
            return {}
        }
    }
    if {[llength $moves] > 16} {
        return {}
    }
    return [list $cost $start $orient $moves]
}

proc make_room {inst x y} {
    upvar #0 rows rows row_cells row_cells row_height row_height dbu dbu
    set width [[$inst getMaster] getWidth]
    set candidates [lsort -integer -index 1 [lmap row_y [dict keys $rows] {
        list $row_y [expr {abs($row_y - $y)}]
    }]]
    set best {}
    foreach candidate [lrange $candidates 0 20] {
        set row_y [lindex $candidate 0]
        foreach offset {0 -0.5 0.5 -1 1 -1.5 1.5 -2 2 -3 3 -4 4 -5 5} {
            foreach side {right left} {
                set room [room_in_row $row_y [expr {$x + round($offset * $dbu)}] $width $side]
                if {$room eq {}} {
                    continue
                }
                lassign $room cost start orient moves
                set cost [expr {$cost + 2 * (abs($start - $x) + abs($row_y - $y))}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $row_y $start $orient $moves]
                }
            }
        }
    }
    if {$best eq {}} {
        puts "ECO4: no room for [$inst getName] within 5 um"
        return 0
    }
    lassign $best cost row_y start orient moves
    foreach move $moves {
        lassign $move neighbour new_x
        $neighbour setLocation $new_x $row_y
    }
    $inst setOrient $orient
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED

    # The row's list is rebuilt with the new positions
    set cells {}
    foreach cell [dict get $row_cells $row_y] {
        lassign $cell left right neighbour movable
        set box [$neighbour getBBox]
        lappend cells [list [$box xMin] [$box xMax] $neighbour $movable]
    }
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box xMax] $inst 0]
    dict set row_cells $row_y [lsort -integer -index 0 $cells]
    puts [format "ECO4 room for %-60s at (%.2f, %.2f), %d neighbours pushed, %.2f um from its mark" \
        [$inst getName] [expr {$start / double($dbu)}] [expr {$row_y / double($dbu)}] [llength $moves] \
        [expr {(abs($start - $x) + abs($row_y - $y)) / double($dbu)}]]
    return 1
}

# New and changed cells are given room, then legalised with every unchanged cell locked.
proc place_changed {} {
    upvar #0 block block inst_before inst_before data_buffers data_buffers
    set placing [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match FILL* [[$inst getMaster] getName]]} {
            continue
        }
        if {![dict exists $inst_before $name] || [dict get $inst_before $name] ne [inst_state $inst]} {
            dict set placing $name $inst
        }
    }
    build_rows $placing
    dict for {name inst} $placing {
        lassign [$inst getLocation] x y
        if {[make_room $inst $x $y] || ![dict exists $data_buffers $name]} {
            continue
        }

        # A slew buffer without room would be legalised as far away as the wire it was to
        # shorten, so it is taken out again and its net left as routed.
        lassign [dict get $data_buffers $name] net inner kind
        if {$kind eq "driver"} {
            set driver [lindex [lmap iterm [$inner getITerms] {
                expr {[$iterm getInst] ne $inst && [$iterm isOutputSignal] ? $iterm : [continue]}
            }] 0]
            $driver disconnect
            $driver connect $net
        } else {
            foreach iterm [$inner getITerms] {
                if {[$iterm getInst] ne $inst} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $inner
        dict unset data_buffers $name
        puts "ECO4: slew buffer $name taken out, [$net getName] left as routed"
    }

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $inst_before $name] &&
            [dict get $inst_before $name] eq [inst_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "ECO4: [llength $locked] unchanged cells locked for legalisation"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# The changed nets, less those that feed a clock copy, which keep their routed values
proc estimated_nets {} {
    set estimated {}
    dict for {name net} [changed_nets] {
        set fed_copy 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [string match *_far* [[$iterm getInst] getName]]} {
                set fed_copy 1
            }
        }
        if {!$fed_copy} {
            lappend estimated $name
        }
    }
    return $estimated
}

# ----------------------------------------------------------------------
# Legalisation with unchanged cells locked
# ----------------------------------------------------------------------

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
place_changed
foreach name [concat $clock_changed $data_changed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    puts [format "ECO4 cell %-60s at (%.2f, %.2f)" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
read_routed_parasitics "after legalisation" [estimated_nets]
eco4_report "after legalisation"

# Nets whose cells were added or pushed are timed on the estimate, which eco-12's routes
# exceeded by up to 1.2 times (the net of _082629_, pushed aside in its row, routed at 81.8 ps).
# Each changed data net slower than ECO4_CHANGED_SLEW on the estimate is repaired once more at
# a margin of ECO4_CHANGED_MARGIN percent, and its new cells are placed as above.
set repaired 0
foreach name [estimated_nets] {
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set worst 0.0
    foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT"} {
            set worst [expr {max($worst, [pin_slew $load])}]
        }
    }
    if {$worst <= $::env(ECO4_CHANGED_SLEW)} {
        continue
    }
    puts [format "ECO4 changed net %-40s %5.1f ps on the estimate, repaired again" $name $worst]
    set driver [$net getFirstOutput]
    set pin    [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {[catch {rsz::repair_net_cmd [get_nets -of_objects $pin] 0 \
                    $::env(ECO4_CHANGED_MARGIN) $::env(ECO4_CHANGED_MARGIN)} message]} {
        puts "ECO4 repair of $name stopped: $message"
    }
    incr repaired
}

# Hold once more if the placed cells broke it (a try of this round read -8.36 ps here after a
# first hold repair to +5.29 ps), with the HB cells free
if {[sta::worst_slack_cmd min] < 0} {
    unset_dont_use $hb_cells
    if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) \
                    -max_passes 2} message]} {
        puts "Second hold repair stopped: $message"
    }
    set_dont_use $hb_cells
    incr repaired
}
if {$repaired > 0} {
    place_changed
    read_routed_parasitics "after the second legalisation" [estimated_nets]
    eco4_report "after the second legalisation"
}
report_clock_arrivals
report_check_types -max_slew -violators -digits 1
set changed [changed_nets]
orfs_write_db $::env(RESULTS_DIR)/6_1_repaired.odb
if {[env_var_equals ECO4_STOP_BEFORE_ROUTE 1]} {
    exit
}

# ----------------------------------------------------------------------
# Routing of the changed nets, and fill
# ----------------------------------------------------------------------

set rewired 0
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "ECO4: [dict size $changed] nets changed, $rewired wires removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco4.rpt

source $::env(PROJECT_ROOT)/flow/eco_route.tcl
eco_detailed_route ECO4 $::env(REPORTS_DIR)/6_4_eco_drc.rpt $::env(LOG_DIR)/6_4_eco.log

filler_placement $::env(FILL_CELLS)
set held [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
    $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

# Written before the cut resistances are set, which the database is not to keep
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

source $::env(PROJECT_ROOT)/flow/cut_rc.tcl
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
read_spef_corners $::env(RESULTS_DIR)/6_1_fill.spef
eco4_report "after routing, extracted with via resistance"
report_clock_arrivals
report_check_types -max_slew -violators -digits 1
