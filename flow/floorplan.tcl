# ----------------------------------------------------------------------
# floorplan.tcl             outline, macro rows and pin edges
# ----------------------------------------------------------------------

# The floorplan step sources this file twice: before initialize_floorplan, while the block has
# no rows, to size the outline, and again once rows and tracks exist, to place macros and pins.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Row height 0.27 um and M4 pitch 0.048 um meet every 2.16 um; site 0.054 um, M4 0.036 um and
# M5 0.048 um meet every 0.432 um.
set x_grid      0.432
set y_grid      2.16
set core_margin 2.16

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

if {[llength [$block getRows]] == 0} {
    set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
    set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]

    set cell_area  0.0
    set macro_area 0.0
    set flops      0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
            incr flops
            set cell_area [expr {$cell_area + $scan_area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }

    # Every flop counts at the scan flop's area, since the swap follows right after. Once the
    # outline is frozen, CORE_OUTLINE gives the core, and the bumps and grid stay where they are.
    if {[info exists ::env(CORE_OUTLINE)] && $::env(CORE_OUTLINE) ne ""} {
        lassign $::env(CORE_OUTLINE) width height
    } else {
        set core_area [expr {($cell_area + $macro_area) / $::env(STARTING_UTILIZATION)}]
        set width     [snap [expr {sqrt($core_area / $::env(OUTLINE_ASPECT))}] $x_grid]
        set height    [snap [expr {$width * $::env(OUTLINE_ASPECT)}] $y_grid]
    }
    set die_x     [expr {$width + 2 * $core_margin}]
    set die_y     [expr {$height + 2 * $core_margin}]

    set ::env(DIE_AREA)  "0 0 $die_x $die_y"
    set ::env(CORE_AREA) "$core_margin $core_margin [expr {$die_x - $core_margin}] [expr {$die_y - $core_margin}]"
    unset -nocomplain ::env(CORE_UTILIZATION)

    puts [format "Outline: %d flops, cells %.1f um2 (flops as SDFHx1), macros %.1f um2" \
        $flops $cell_area $macro_area]
    puts [format "Outline: core %.3f x %.3f um, starting utilization %.2f%%" \
        $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
    return
}

# ----------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set halo    $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

set write_macros {}
set read_macros  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set key [list [[$inst getMaster] getName] [$inst getName] $inst]
    switch -glob -- [$inst getName] {
        u_write_queue* { lappend write_macros $key }
        u_read_buffer* { lappend read_macros $key }
        default        { error "macro [$inst getName] belongs to neither data queue" }
    }
}
if {[llength $write_macros] != 5 || [llength $read_macros] != 4} {
    error "expected 5 write queue and 4 read buffer macros,\
        found [llength $write_macros] and [llength $read_macros]"
}

# Pairs stand back to back, R0 with its pins west and MY with its pins east, and every pin edge
# faces a channel. The write queue's odd macro (the byte enables) closes its row facing east.
proc place_macro_row {keys row_y core_x0 core_x1 channel x_grid dbu} {
    set insts [lmap key [lsort -index 1 [lsort -index 0 -decreasing $keys]] {lindex $key 2}]
    set width [expr {[[[lindex $insts 0] getMaster] getWidth] / double($dbu)}]
    set pairs [expr {[llength $insts] / 2}]
    set units [expr {$pairs + [llength $insts] % 2}]
    set row_width [expr {[llength $insts] * $width + ($units - 1) * $channel}]
    set x [snap [expr {$core_x0 + ($core_x1 - $core_x0 - $row_width) / 2}] $x_grid]

    set index 0
    foreach inst $insts {
        set paired [expr {$index < 2 * $pairs}]
        set orientation [expr {$paired && $index % 2 == 0 ? "R0" : "MY"}]
        place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation
        set x [expr {$x + $width}]
        if {!$paired || $index % 2 == 1} {
            set x [snap [expr {$x + $channel}] $x_grid]
        }
        incr index
    }
}

set macro_height [expr {[[[lindex $read_macros 0 2] getMaster] getHeight] / double($dbu)}]
set read_row_y   [expr {ceil(($core_y0 + $::env(APB_STRIP) + $halo) / $y_grid) * $y_grid}]
set write_row_y  [expr {ceil(($read_row_y + $macro_height + 2 * $halo) / $y_grid) * $y_grid}]
place_macro_row $read_macros  $read_row_y  $core_x0 $core_x1 $channel $x_grid $dbu
place_macro_row $write_macros $write_row_y $core_x0 $core_x1 $channel $x_grid $dbu
set band_top [expr {$write_row_y + $macro_height + $halo}]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set die    [$block getDieArea]
set die_x  [expr {[$die xMax] / double($dbu)}]
set die_y  [expr {[$die yMax] / double($dbu)}]
set middle [expr {$die_x / 2}]

proc port_names {block args} {
    set names {}
    foreach pattern $args {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -dictionary -unique $names]
}

set pin_groups [list \
    [port_names $block noc_req_* noc_wack_*]             "left:[expr {$band_top}]-$core_y1" \
    [port_names $block noc_wdata_* noc_rsp_*]            "left:$core_y0-$band_top" \
    [port_names $block dfi_row_* dfi_col_* dfi_init_*]   "right:[expr {$band_top}]-$core_y1" \
    [port_names $block dfi_wrdata* dfi_rddata*]          "right:$core_y0-$band_top" \
    [port_names $block apb_*]                            "bottom:$core_x0-[expr {$middle - 4}]" \
    [port_names $block clk]                              "bottom:[expr {$middle - 1}]-[expr {$middle + 1}]" \
    [port_names $block pclk rst_n presetn scan_* test_*] "bottom:[expr {$middle + 4}]-$core_x1"]

set placed_names {}
foreach {names region} $pin_groups {
    set_io_pin_constraint -pin_names $names -region $region
    lappend placed_names {*}$names
}
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed_names} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose]} {
    error "ports without an edge: $loose"
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
