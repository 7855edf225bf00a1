source flow/config.tcl
source flow/views.tcl

set database $::env(CHECK_DATABASE)
set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set insertion_limit [expr {[info exists ::env(CHECK_INSERTION_LIMIT)] ? $::env(CHECK_INSERTION_LIMIT) : ""}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set report_file $::env(CHECK_REPORT)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# DESIGN AND TIMING
# One corner a session, so that no latency mixes corners.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The SDC may limit slew on clock paths. Only that limit is judged here.
set slew_limit ""
set sdc_text [read [open $sdc]]
foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
        if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> slew_limit]} {
            fail "unparsed clock slew limit in $sdc: $line"
        }
    }
}

# CLOCK NETWORK
# Buffers, inverters and clock gates pass the clock on; any other input pin on a clock net is a sink.
proc is_gate {master} {
    string match sg13g2_*lgcp_* [$master getName]
}

proc passes_clock {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_gate $master]} {
        return [is_gate $master]
    }
    regexp {^sg13g2_(buf|inv)_} [$master getName]
}

proc pin_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

set sinks {}
set tree_pins {}
set sources {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $port]]
        lappend sources [get_name $clock] [$bterm getNet]
    }
}
foreach {clock_name root} $sources {
    set work [list [list $root ungated]]
    set seen [dict create]
    while {[llength $work]} {
        lassign [lindex $work 0] net group
        set work [lrange $work 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                lappend tree_pins [pin_name $iterm]
                continue
            }
            if {![$iterm isInputSignal]} continue
            if {[passes_clock $inst]} {
                if {[is_gate [$inst getMaster]] && [[$iterm getMTerm] getName] ne "CLK"} continue
                lappend tree_pins [pin_name $iterm]
                set next_group [expr {[is_gate [$inst getMaster]] ? [string map {\\ {}} [$inst getName]] : $group}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend work [list [$output getNet] $next_group]
                    }
                }
            } else {
                set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
                lappend sinks [list $clock_name $kind [pin_name $iterm] $group]
            }
        }
    }
}
if {[llength $sinks] == 0} {
    fail "no clock sinks found"
}

# INSERTION DELAY
# The late arrival of the rising edge, with the late derate, is taken as the insertion delay.
set out [open $report_file w]
puts $out "database $database"
puts $out "constraints $sdc, corner $corner, parasitics [expr {$spef ne {} ? $spef : {placement estimate}}]"
puts $out ""
puts $out [format "%-6s %-9s %6s %8s %8s %8s" clock kind sinks min mean max]
set latency [dict create]
set groups [dict create]
foreach sink $sinks {
    lassign $sink clock_name kind name group
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "no arrival at $name"
        continue
    }
    dict lappend latency "$clock_name $kind" [list $arrival $name]
    dict lappend groups "$clock_name $group" $arrival
    if {$insertion_limit ne "" && $arrival > $insertion_limit} {
        fail [format "insertion %.3f ns at %s over %.3f ns" $arrival $name $insertion_limit]
    }
}
dict for {key values} $latency {
    lassign $key clock_name kind
    set sorted [lsort -real -index 0 $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + [lindex $value 0]}]
    }
    set mean [expr {$total / [llength $values]}]
    dict set means $key $mean
    puts $out [format "%-6s %-9s %6d %8.3f %8.3f %8.3f" $clock_name $kind [llength $values] \
        [lindex $sorted 0 0] $mean [lindex $sorted end 0]]
}

# CLOCK GATE GROUPS
puts $out ""
puts $out [format "%-6s %-60s %6s %8s %8s %8s" clock "clock gate" sinks min mean max]
dict for {key values} $groups {
    lassign $key clock_name group
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    puts $out [format "%-6s %-60s %6d %8.3f %8.3f %8.3f" $clock_name $group [llength $values] \
        [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

# SRAM ADVANCE
# Each SRAM clock pin against the mean arrival at its clock's registers.
puts $out ""
puts $out [format "%-60s %8s %8s" "SRAM clock pin" arrival advance]
dict for {key values} $latency {
    lassign $key clock_name kind
    if {$kind ne "sram" || ![dict exists $means "$clock_name register"]} continue
    set register_mean [dict get $means "$clock_name register"]
    foreach value [lsort -index 1 $values] {
        lassign $value arrival name
        puts $out [format "%-60s %8.3f %8.3f" $name $arrival [expr {$register_mean - $arrival}]]
    }
}

# CLOCK SLEW
set worst_slew 0.0
set worst_pin ""
foreach name $tree_pins {
    set slew [get_property [get_pins $name] slew_max]
    if {![string is double -strict $slew]} {
        fail "no slew at $name"
        continue
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
        fail [format "clock slew %.3f ns at %s over %.3f ns" $slew $name $slew_limit]
    }
}
puts $out ""
puts $out [format "clock tree pins %d, worst slew %.3f ns at %s, limit %s" [llength $tree_pins] \
    $worst_slew $worst_pin [expr {$slew_limit ne "" ? "$slew_limit ns" : "none in the SDC"}]]

puts $out ""
if {[llength $failures]} {
    puts $out "FAIL [llength $failures] items"
    foreach message [lrange $failures 0 49] {
        puts $out "  $message"
    }
} else {
    puts $out "PASS"
}
close $out
exit [expr {[llength $failures] ? 1 : 0}]
