# Spare cells of the border change's database, used or free

read_db $::env(FIX_BASE)
set block [ord::get_db_block]

# Every spare as the base placed it. A spare flop that the border change
# took was renamed after its register, so it is found again by its place.
set start {}
set file [open $::env(FIX_START_DEF)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*- (spare_\w+) (\w+) .*\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)} $line -> name master x y] && ![string match TIE* $master]} {
        lappend start [list $name $master $x $y]
    }
}
close $file
if {![llength $start]} {
    error "no spare cells in $::env(FIX_START_DEF)"
}

proc net_label {net} {
    if {$net eq "NULL"} {
        return "open"
    }
    return [$net getName]
}

# A spare is free when every input but its clock is open or driven by a
# tie cell, and no output drives anything. The flow gave the spare flops'
# inputs tie cells of their own (spare_*_SDFHx1_*_NNNN).
proc is_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc spare_status {inst} {
    set used {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $pin ne "CLK"} {
            if {$net ne "NULL" && ![is_tied $net]} {
                lappend used "$pin <- [$net getName]"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads > 0} {
                lappend used "$pin -> [$net getName] ($loads loads)"
            }
        }
    }
    if {[llength $used]} {
        return [list used [join $used ", "]]
    }
    return [list free "inputs tied low, output unloaded"]
}

set rows {}
set free {}
foreach spare $start {
    lassign $spare name master x y
    regexp {^spare_([a-z]+)_} $name -> group
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lassign [spare_status $inst] status reason
    } else {
        set status used
        set reason "taken as a register and renamed"
        foreach other [$block getInsts] {
            lassign [$other getLocation] other_x other_y
            if {$other_x == $x && $other_y == $y && [[$other getMaster] getName] eq $master} {
                set reason "taken as register [$other getName]"
                break
            }
        }
    }
    lappend rows [list $group $name $master $status $reason]
    if {$status eq "free"} {
        regsub {x\d+(p\d+)?f?_ASAP7_75t_(R|L|SL)$} $master {} function
        dict lappend free $group $function
    }
}

set report [open $::env(FIX_SPARES) w]
puts $report "Spare cells of [file tail $::env(FIX_BASE)] by group, before the lsl_fix run"
puts $report ""
puts $report [format "%-9s %-26s %-22s %-5s %s" group spare cell state reason]
foreach row [lsort -index 0 $rows] {
    puts $report [format "%-9s %-26s %-22s %-5s %s" {*}$row]
}
puts $report ""
puts $report "Free spares by group"
foreach group [lsort -unique [lmap row $rows {lindex $row 0}]] {
    set counts {}
    if {[dict exists $free $group]} {
        foreach function [lsort -unique [dict get $free $group]] {
            lappend counts "[llength [lsearch -all [dict get $free $group] $function]] $function"
        }
    }
    set total [llength [lsearch -all -index 0 $rows $group]]
    set number [expr {[dict exists $free $group] ? [llength [dict get $free $group]] : 0}]
    puts $report [format "%-9s %2d of %2d free: %s" $group $number $total [join $counts ", "]]
}
close $report
puts "Spares: [llength $rows], free: [llength [lsearch -all -index 3 $rows free]]"
