# Holds the last checkpoint of a level to the flow's bars: constrained endpoints, legal
# macros, connected supplies, routed nets, router DRC and slack. Misses that signoff/pending
# lists under DESIGN-flow-CHECK are printed but do not fail, and a slack miss only down to
# the figure that its row lists at that corner.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
set stage $::env(STAGE)
load_design $corners
# once the tree is built, its clocks are propagated
set ::clock_tree_built [expr {$stage in {cts grt route finish}}]
read_constraints

# parasitics of the stage: the flow's own extraction once routed, else an estimate
if {$stage in {route finish}} {
    set spef [expr {$stage eq "route" ? "route.spef" : "$design.spef"}]
    foreach corner $corners {
        read_spef -corner $corner $::env(RESULTS_DIR)/$spef
    }
} elseif {$stage eq "grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set pending {}
set rows [open signoff/pending]
foreach line [split [read $rows] \n] {
    if {[regexp {^(\S+)\s*(.*)$} $line -> key text]} {
        dict set pending $key $text
    }
}
close $rows
set failed 0
proc judge {check ok text} {
    global design pending failed
    if {$ok} {
        puts "pass $check: $text"
    } elseif {[dict exists $pending $design-flow-$check]} {
        puts "open $check: $text (listed in signoff/pending)"
    } else {
        puts "FAIL $check: $text"
        incr failed
    }
}

# constraints
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
# an input that nothing reads is no endpoint; sign-off lists those by name
set unconstrained {}
foreach name [regexp -all -inline -line {^\s+\S+$} $text] {
    set name [string trim $name]
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"
            && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]] == 0} {
        continue
    }
    lappend unconstrained $name
}
judge unconstrained [expr {[llength $unconstrained] == 0}] \
    "[llength $unconstrained] unconstrained or unclocked endpoints [lrange $unconstrained 0 4]"

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set outside {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
            || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend outside [$inst getName]
    }
}
judge macros [expr {[llength $outside] == 0}] "[llength $outside] macros outside the die or not fixed: [lrange $outside 0 4]"
set overlaps [catch {check_placement -verbose} message]
judge placement [expr {!$overlaps}] [expr {$overlaps ? $message : "legal"}]

# supplies
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
judge supplies [expr {$loose == 0}] "$loose supply pins on no net"

# routing
if {$stage in {route finish}} {
    set open_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            incr open_nets
        }
    }
    judge unrouted [expr {$open_nets == 0}] "$open_nets signal nets without wires"
    set markers 0
    set report $::env(RESULTS_DIR)/reports/route_drc.rpt
    if {[file exists $report]} {
        set markers [regexp -all {violation type} [read [open $report]]]
    }
    judge drc [expr {[file exists $report] && $markers == 0}] "$markers router DRC markers"
}

# slack
# A slack row begins with its figure at each corner that it allows, in the form
# "-0.9 ps at SS and -2.4 ps at FF".
foreach corner $corners {
    set corner_name [dict get {slow SS typical TT fast FF} $corner]
    foreach {check path} {setup max hold min} {
        set slack [worst_slack -$path -corner $corner]
        set figure [format %.1f $slack]
        set text "worst $check slack $figure ps at $corner_name"
        set listed {}
        if {[dict exists $pending $design-flow-$check]} {
            set rest [dict get $pending $design-flow-$check]
            while {[regexp {^\s*(?:and\s+|,\s*)?(-?[0-9]+(?:\.[0-9]+)?) ps at ([A-Z]+)(.*)$} $rest -> value name rest]} {
                dict set listed $name $value
            }
        }
        if {$slack >= 0} {
            puts "pass $check: $text"
        } elseif {![dict exists $listed $corner_name]} {
            puts "FAIL $check: $text, and signoff/pending lists no figure at $corner_name"
            incr failed
        } elseif {$figure < [dict get $listed $corner_name]} {
            puts "FAIL $check: $text, worse than the [dict get $listed $corner_name] ps that signoff/pending lists"
            incr failed
        } else {
            puts "open $check: $text (signoff/pending lists [dict get $listed $corner_name] ps)"
        }
    }
}

puts "$design $stage: [expr {$failed ? "$failed checks failed" : "all checks passed"}]"
exit [expr {$failed ? 1 : 0}]
