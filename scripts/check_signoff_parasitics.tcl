# Sign-off parasitics that a configuration's hand-off views are written from

package require json

proc fail {text} {
    puts "FAIL $::name: $text"
    exit 1
}

if {[llength $argv] != 4} {
    puts "FAIL usage: check_signoff_parasitics.tcl NAME CONFIGURATION SIGNOFF_FOLDER DEF"
    exit 1
}
lassign $argv name configuration folder def

# The layout that the configuration signs off
if {![file isfile $configuration]} {
    fail "$configuration is missing"
}
set signed {}
set section {}
set channel [open $configuration]
foreach line [split [read $channel] \n] {
    regexp {^\s*\[+([^\]]+)\]+} $line -> section
    if {$section eq "files"} {
        regexp {^\s*def\s*=\s*"([^"]+)"} $line -> signed
    }
}
close $channel
if {$signed eq ""} {
    fail "$configuration names no DEF under \[files\]"
}

set report $folder/report.json
if {![file isfile $report]} {
    fail "$report is missing, so the sign-off has not finished there"
}
if {[catch {
    set channel [open $report]
    set data [json::json2dict [read $channel]]
    close $channel
    set verdict [dict get $data verdict]
    set signoff_name [dict get $data name]
    set inputs [dict get $data inputs]
} error]} {
    fail "$report cannot be read ($error)"
}
if {$signoff_name ne [file rootname [file tail $configuration]]} {
    fail "$folder holds the sign-off of $signoff_name, not of $configuration"
}
if {$verdict ni {PASS OPEN}} {
    fail "the sign-off in $folder says $verdict, not PASS or OPEN"
}

# The sign-off lists the digest of every file it read
if {![file isfile $def]} {
    fail "$def is missing"
}
if {![dict exists $inputs $signed]} {
    fail "the report in $folder gives no digest of $signed"
}
if {[lindex [exec sha256sum $def] 0] ne [dict get $inputs $signed]} {
    fail "$def is not the layout $signed that the sign-off in $folder read"
}

foreach corner {SS TT FF} {
    set spef $folder/parasitics/$corner.spef
    if {![file isfile $spef] || [file size $spef] == 0} {
        fail "$spef is missing or empty"
    }
}
puts "PASS $name: sign-off $verdict in $folder, on this DEF, with SS, TT and FF parasitics"
