# ----------------------------------------------------------------------
# scan_replace.tcl          flops to scan flops, gates to scan_en
# ----------------------------------------------------------------------

# ORFS's scan_replace crashes on this platform, so the swap is done here in odb.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Synchronizer instances
# ----------------------------------------------------------------------

# Reset and clock-crossing synchronizers stay out of the chains. Their instance names come from
# the RTL that instantiates the synchronizer modules.
set sync_instances {}
set instantiation "\\m([join $::env(SYNC_MODULES) |])\\M\\s*(?:#\\s*\\((?:\[^()\]|\\(\[^()\]*\\))*\\))?\\s*(\\w+)\\s*\\("
foreach file [glob -directory $::env(RTL_DIR) *.sv] {
    set handle [open $file]
    set text   [read $handle]
    close $handle
    foreach {match module name} [regexp -all -inline $instantiation $text] {
        lappend sync_instances $name
    }
}
set sync_instances [lsort -unique $sync_instances]
if {![llength $sync_instances]} {
    error "no instance of $::env(SYNC_MODULES) found in $::env(RTL_DIR)"
}

proc is_sync_flop {name sync_instances} {
    foreach level [lrange [split [string map {\\ {}} $name] .] 0 end-1] {
        if {$level in $sync_instances} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ----------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------

set swapped  0
set kept     {}
set others   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        continue
    }
    if {[is_sync_flop [$inst getName] $sync_instances]} {
        lappend kept "[$inst getName] [$master getName]"
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive threshold]} {
        lappend others "[$inst getName] [$master getName]"
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    if {$scan_master eq "NULL"} {
        error "no scan twin for [$master getName]"
    }
    set name  [$inst getName]
    set nets  [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# ----------------------------------------------------------------------
# Inferred clock gates
# ----------------------------------------------------------------------

# Synthesis ties the SE pin of each gate it infers to a tie-low cell; scan needs it on scan_en.
set gates_tied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq "NULL" || $net eq $scan_enable} {
        continue
    }
    set ties {}
    foreach iterm [$net getITerms] {
        if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        }
    }
    if {![llength $ties]} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    if {[llength [$net getITerms]] == [llength $ties] && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
    incr gates_tied
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/2_scan_replace.rpt w]
puts $report "Scan flops swapped:        $swapped"
puts $report "Synchronizer flops kept:   [llength $kept]"
puts $report "Clock gates tied to SE:    $gates_tied"
puts $report "Other sequential cells:    [llength $others]"
puts $report "Synchronizer instances:    $sync_instances"
foreach entry [lsort $kept] {
    puts $report "  kept   $entry"
}
foreach entry [lsort $others] {
    puts $report "  other  $entry"
}
close $report
puts "Scan replace: $swapped flops swapped, [llength $kept] synchronizer flops kept,\
    $gates_tied clock gates on scan_en, [llength $others] other sequential cells"
