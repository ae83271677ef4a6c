# ----------------------------------------------------------------------
# ci_checks.tcl             constraints, macros and supplies in CI
# ----------------------------------------------------------------------

# Each check prints "CI FAIL <reason>"; the last line is CI PASS only when none failed.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    upvar #0 failures failures
    puts "CI FAIL $message"
    incr failures
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The project's own SDC is read, not the flow's rewritten copy, so that a name matching nothing
# shows as an STA warning in this log.
puts "CI CONSTRAINTS"
read_sdc $::env(PROJECT_ROOT)/constraints/butterwort_mc_$::env(CHECK_MODE).sdc
estimate_parasitics -placement

# In shift, scan_en holds the SE pin of every clock gate at 1, and OpenSTA then passes no clock
# edge through the gate, so the registers behind gates look unclocked here although sign-off
# times them. Only the functional mode is held to check_setup.
if {$::env(CHECK_MODE) eq "func" &&
    ![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
    fail "func: unconstrained endpoints or unclocked registers"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 9} {
    fail "[llength $macros] macros, expected 9"
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name stands in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % 1 || [$box yMin] % 1} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        fail "supply net $net_name is missing"
        continue
    }
    if {![psm::check_connectivity_cmd [psm::find_net $net_name] 1 "" 0]} {
        fail "supply net $net_name has unconnected grid or macro pins"
    }
}

set loose_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose_supplies]} {
    fail "[llength $loose_supplies] supply pins on no supply net: [lrange $loose_supplies 0 9]"
}

if {$failures} {
    puts "CI FAILED $failures"
} else {
    puts "CI PASS"
}
