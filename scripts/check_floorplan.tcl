# ----------------------------------------------------------------------
# check_floorplan.tcl       placed design against floorplan and scan targets
# ----------------------------------------------------------------------

# Run in openroad with the flow's environment. Reads the placed database (CHECK_ODB), the
# floorplan database (CHECK_FLOORPLAN_ODB) and the flow's resolved settings (vars.tcl).

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

set target_utilization 0.54
set utilization_range  0.01
set target_aspect      1.5
set aspect_range       0.01
set target_halo        2.0
set least_channel      10.0
set target_chains      9
set signal_layers      {M1 M7}
set supply_layers      {M8 M9}

set failures 0
proc check {name passed detail} {
    upvar #0 failures failures
    if {$passed} {
        puts "PASS  $name  $detail"
    } else {
        puts "FAIL  $name  $detail"
        incr failures
    }
}

proc microns {value} {
    upvar #0 dbu dbu
    return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

set settings [dict create]
set handle [open $::env(OBJECTS_DIR)/vars.tcl]
foreach line [split [read $handle] \n] {
    if {[regexp {^set env\((\w+)\) (.*)$} $line -> name value]} {
        dict set settings $name [string trim $value "\"{}"]
    }
}
close $handle

proc setting {name} {
    upvar #0 settings settings
    return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}

check settings_utilization [expr {[setting STARTING_UTILIZATION] == $target_utilization}] \
    "STARTING_UTILIZATION [setting STARTING_UTILIZATION]"
check settings_aspect [expr {[setting OUTLINE_ASPECT] == $target_aspect}] \
    "OUTLINE_ASPECT [setting OUTLINE_ASPECT]"
check settings_halo [expr {[setting MACRO_HALO] == $target_halo &&
                           [setting MACRO_ROWS_HALO_X] == $target_halo &&
                           [setting MACRO_ROWS_HALO_Y] == $target_halo}] \
    "MACRO_HALO [setting MACRO_HALO], rows [setting MACRO_ROWS_HALO_X] [setting MACRO_ROWS_HALO_Y]"
check settings_chains [expr {[setting SCAN_CHAINS] == $target_chains}] \
    "SCAN_CHAINS [setting SCAN_CHAINS]"
check settings_routing_layers [expr {[setting MIN_ROUTING_LAYER] in {M1 M2} &&
                                     [setting MAX_ROUTING_LAYER] eq [lindex $signal_layers 1]}] \
    "signal routing [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"

# ----------------------------------------------------------------------
# Starting utilization and outline
# ----------------------------------------------------------------------

# The floorplan database holds the design right after the scan swap, before taps and repair.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
set dbu       [$floorplan getDbUnitsPerMicron]
set scan_master [$floorplan_db findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]

set used_area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        set area $scan_area
    } else {
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set used_area [expr {$used_area + $area}]
}
set core        [$floorplan getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {$used_area / ($core_width * $core_height)}]
check starting_utilization [expr {abs($utilization - $target_utilization) <= $utilization_range}] \
    [format "%.2f%% of %.1f x %.1f um" [expr {100 * $utilization}] $core_width $core_height]
check aspect [expr {abs($core_height / $core_width - $target_aspect) <= $aspect_range}] \
    [format "%.3f" [expr {$core_height / $core_width}]]
odb::dbDatabase_destroy $floorplan_db

# ----------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set write_macros {}
set read_macros  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    switch -glob -- [$inst getName] {
        u_write_queue* { lappend write_macros $inst }
        u_read_buffer* { lappend read_macros $inst }
    }
}
set macros [concat $write_macros $read_macros]
check macro_count [expr {[llength $write_macros] == 5 && [llength $read_macros] == 4}] \
    "[llength $write_macros] write queue, [llength $read_macros] read buffer"

# ----------------------------------------------------------------------
# Macro rows and orientation
# ----------------------------------------------------------------------

proc row_bottoms {insts} {
    return [lsort -unique [lmap inst $insts {[$inst getBBox] yMin}]]
}
set write_rows [row_bottoms $write_macros]
set read_rows  [row_bottoms $read_macros]
check macro_rows [expr {[llength $write_rows] == 1 && [llength $read_rows] == 1 &&
                        [lindex $write_rows 0] > [lindex $read_rows 0]}] \
    "write queue row at [lmap y $write_rows {microns $y}], read buffer row at [lmap y $read_rows {microns $y}] um"

# Pins face west in R0 and east in MY; backs of a pair touch.
set bad_orientation {}
foreach row [list $write_macros $read_macros] {
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    set index 0
    foreach inst $ordered {
        set expected [expr {$index % 2 == 0 && $index + 1 < [llength $ordered] ? "R0" : "MY"}]
        if {[$inst getOrient] ne $expected} {
            lappend bad_orientation "[$inst getName] [$inst getOrient]"
        }
        if {$expected eq "MY" && $index % 2 == 1} {
            set partner [lindex $ordered [expr {$index - 1}]]
            if {[[$partner getBBox] xMax] != [[$inst getBBox] xMin]} {
                lappend bad_orientation "[$inst getName] apart from its pair"
            }
        }
        incr index
    }
}
check macro_orientation [expr {![llength $bad_orientation]}] [join $bad_orientation ", "]

# ----------------------------------------------------------------------
# Channels and keep-outs
# ----------------------------------------------------------------------

# Each pin edge needs a clear channel to the next macro or to the core edge.
set narrow {}
foreach inst $macros {
    set box [$inst getBBox]
    set pins_west [expr {[$inst getOrient] eq "R0"}]
    set edge [expr {$pins_west ? [$box xMin] : [$box xMax]}]
    set gap  [expr {$pins_west ? $edge - [$core xMin] : [$core xMax] - $edge}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax] || $other eq $inst} {
            continue
        }
        if {$pins_west && [$other_box xMax] <= $edge} {
            set gap [expr {min($gap, $edge - [$other_box xMax])}]
        } elseif {!$pins_west && [$other_box xMin] >= $edge} {
            set gap [expr {min($gap, [$other_box xMin] - $edge)}]
        }
    }
    if {[microns $gap] < $least_channel} {
        lappend narrow "[$inst getName] [format %.2f [microns $gap]] um"
    }
}
check macro_channels [expr {![llength $narrow]}] [join $narrow ", "]

# Global placement leaves cells where rows are missing, so cells are judged only once the
# design is legalized; rows are judged always.
set legalized [expr {[info exists ::env(CHECK_LEGALIZED)] && $::env(CHECK_LEGALIZED)}]
set halo [expr {round($target_halo * $dbu)}]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            lappend intruders "row [$row getName] in the keep-out of [$inst getName]"
        }
    }
    foreach cell [$block getInsts] {
        if {!$legalized || [[$cell getMaster] isBlock] || ![$cell isPlaced]} {
            continue
        }
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
            lappend intruders "[$cell getName] in the keep-out of [$inst getName]"
        }
    }
}
check macro_keepouts [expr {![llength $intruders]}] \
    "[llength $intruders] intrusions [join [lrange $intruders 0 4] ", "][expr {$legalized ? "" : " (rows only)"}]"

# ----------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------

set die       [$block getDieArea]
set band_top  [expr {[tcl::mathfunc::max {*}[lmap inst $write_macros {[$inst getBBox] yMax}]] + $halo}]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box   [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side north
    }
    set part [expr {$y > $band_top ? "north" : "south"}]
    switch -glob -- $name {
        noc_req_* - noc_wack_*   { set wanted "west north" }
        noc_*                    { set wanted "west south" }
        dfi_row_* - dfi_col_* - dfi_init_* { set wanted "east north" }
        dfi_*                    { set wanted "east south" }
        default                  { set wanted "south" }
    }
    set found [expr {$side eq "south" ? "south" : "$side $part"}]
    set wanted_layer [expr {$side in {west east} ? "M4" : "M5"}]
    if {$found ne $wanted || $layer ne $wanted_layer} {
        lappend misplaced "$name on $found $layer"
    }
}
check pin_sides [expr {![llength $misplaced]}] \
    "[llength $misplaced] misplaced [join [lrange $misplaced 0 4] ", "]"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# A chain is followed from its scan_in port through SI and QN, across port buffers, to its
# scan_out port, and each flop's clock is traced to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach pin {CLK A} {
                    set source [$driver findITerm $pin]
                    if {$source ne "NULL"} {
                        set next [$source getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# Scan connections may pass through buffers that placement repair inserted.
proc scan_successors {net} {
    set flops {}
    set ports {}
    set nets  [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $flops $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set chain_lengths {}
set chain_faults  {}
set stitched      0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] missing"
        continue
    }
    set net    [$bterm getNet]
    set length 0
    set clocks {}
    set ends_at_port 0
    while {$length <= $scan_flops} {
        lassign [scan_successors $net] flops ports
        if {[llength $flops] == 1} {
            set flop [lindex $flops 0]
            incr length
            lappend clocks [clock_port [[$flop findITerm CLK] getNet]]
            set net [[$flop findITerm QN] getNet]
            continue
        }
        set ends_at_port [expr {![llength $flops] && "scan_out\[$chain\]" in $ports}]
        break
    }
    set clocks [lsort -unique $clocks]
    set wanted_clock [expr {$chain < $target_chains - 1 ? "clk" : "pclk"}]
    if {!$ends_at_port} {
        lappend chain_faults "chain $chain does not end at scan_out\[$chain\]"
    }
    if {$clocks ne [list $wanted_clock]} {
        lappend chain_faults "chain $chain clocked by {$clocks}"
    }
    lappend chain_lengths $length
    incr stitched $length
}

set core_lengths [lrange $chain_lengths 0 end-1]
# Chains 0 to 7 may differ by one flop or 2% of their mean length, whichever is larger.
set balanced 0
if {[llength $core_lengths] == $target_chains - 1} {
    set mean   [expr {[tcl::mathop::+ {*}$core_lengths] / double([llength $core_lengths])}]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    set balanced [expr {$spread <= max(1, 0.02 * $mean)}]
}
check scan_chains [expr {![llength $chain_faults] && [llength $chain_lengths] == $target_chains}] \
    "lengths $chain_lengths [join $chain_faults ", "]"
check scan_balance $balanced "clk chains [join $core_lengths " "]"
check scan_coverage [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops in chains"

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

set top_signal [[[$block getTech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
set high_signal {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                lappend high_signal [$bterm getName]
            }
        }
    }
}
set paths      [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set high 0
    $paths begin [$net getWire]
    while {!$high && [$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} {
                set high 1
                break
            }
        }
    }
    if {$high} {
        lappend high_signal [$net getName]
    }
}
check signal_layers [expr {![llength $high_signal]}] \
    "[llength $high_signal] signals above [lindex $signal_layers 1] [lrange $high_signal 0 4]"

set supply_found {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    foreach layer $supply_layers {
        if {$layer ni $layers} {
            lappend supply_found "$net_name lacks $layer"
        }
    }
}
check supply_layers [expr {![llength $supply_found]}] [join $supply_found ", "]

puts [expr {$failures ? "CHECK FAIL $failures" : "CHECK PASS"}]
