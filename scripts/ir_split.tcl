# The static drops of the top and of a bank add on each rail, so each level is held to its
# share and their sum to the specification's 3%.
package require json

set reports [lindex $argv 0]
set total_limit 3.0
set shares {l2p 2.5 l2p_bank 0.5}
set failed 0

proc judge {check ok text} {
    global failed
    puts "[expr {$ok ? "pass" : "FAIL"}] $check: $text"
    if {!$ok} {
        incr failed
    }
}

# drop of each rail from the items drop/NET of the check ir
set drops [dict create]
dict for {level share} $shares {
    set path $reports/$level/report.json
    if {[catch {json::json2dict [read [open $path]]} report]} {
        judge ir_$level 0 "cannot read the sign-off report $path"
        continue
    }
    if {![dict exists $report checks ir items] || [dict get $report checks ir status] ni {pass fail}} {
        set status [expr {[dict exists $report checks ir status] ? [dict get $report checks ir status] : "absent"}]
        judge ir_$level 0 "the check ir did not run in $path (status $status)"
        continue
    }
    foreach item [dict get $report checks ir items] {
        if {![regexp {^drop/(\S+)$} [dict get $item name] -> net]} {
            continue
        }
        if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> value]} {
            judge ir_$level 0 "$net: no drop in '[dict get $item text]'"
            continue
        }
        dict set drops $net $level $value
        judge ir_$level/$net [expr {$value <= $share}] [format "%.2f%% (share %.1f%%)" $value $share]
    }
}

# sum of both levels on each rail
if {[dict size $drops] == 0} {
    judge ir_split 0 "no rail has a drop at both levels"
}
dict for {net levels} $drops {
    if {[dict size $levels] != [dict size $shares]} {
        judge ir_split/$net 0 "a drop at [join [dict keys $levels] { and }] only"
        continue
    }
    set top [dict get $levels l2p]
    set bank [dict get $levels l2p_bank]
    judge ir_split/$net [expr {$top + $bank <= $total_limit}] \
        [format "top %.2f%% + bank %.2f%% = %.2f%% (at most %.1f%%)" $top $bank [expr {$top + $bank}] $total_limit]
}

puts "ir split: [expr {$failed ? "$failed checks failed" : "all checks passed"}]"
exit [expr {$failed ? 1 : 0}]
