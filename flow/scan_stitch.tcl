source [file dirname [info script]]/setup.tcl
hold_synchronizers 0

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to, through buffers, inverters and
# clock gates.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "cell"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set iterm $input
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

set scan_masters [dict values $scan_flops]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [string match $spare_prefix* [$inst getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $inst [microns $x] [microns $y]]
}
foreach port [dict keys $flops] {
    puts "SCAN domain $port: [llength [dict get $flops $port]] flops"
}
if {[lsort [dict keys $flops]] ne {clk pclk}} {
    error "scan flops must trace to clk or pclk, found domains [dict keys $flops]"
}

# ORDER BY LOCATION
# Flops are taken in a snake over bands of the core, so neighbours in a chain are neighbours on the
# die, and each domain's snake is cut into its chains.
proc snake {entries band_height} {
    set bands {}
    foreach entry $entries {
        dict lappend bands [expr {int([lindex $entry 2] / $band_height)}] $entry
    }
    set order {}
    set forward 1
    foreach band [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index 1 [dict get $bands $band]]
        if {!$forward} {
            set row [lreverse $row]
        }
        lappend order {*}[lmap entry $row {lindex $entry 0}]
        set forward [expr {!$forward}]
    }
    return $order
}

proc cut {order count} {
    set chains {}
    set total [llength $order]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [lrange $order $first $last]
    }
    return $chains
}

set core_height [microns [[$block getCoreArea] dy]]
set chains [concat \
    [cut [snake [dict get $flops clk] [expr {$core_height / 32.0}]] $scan_chains_core] \
    [cut [snake [dict get $flops pclk] [expr {$core_height / 8.0}]] $scan_chains_apb]]

# SYNCHRONIZERS
# Each synchronizer's first stage is followed in its chain by its own second stage, which its output
# already feeds, so that no chain ends on a first stage and the first stage feeds nothing else.
proc first_stage_successor {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $::scan_masters} {
            return [$iterm getInst]
        }
    }
    return ""
}

set successor {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || ![string match $sync_first_stage [plain_name $inst]]} continue
    set second [first_stage_successor $inst]
    if {$second eq ""} {
        error "synchronizer stage [plain_name $inst] drives no second stage"
    }
    dict set successor $inst $second
}
set moved [dict values $successor]
set chains [lmap chain $chains {
    set ordered {}
    foreach inst $chain {
        if {$inst in $moved} continue
        lappend ordered $inst
        if {[dict exists $successor $inst]} {
            lappend ordered [dict get $successor $inst]
        }
    }
    set ordered
}]
puts "SCAN [dict size $successor] synchronizer first stages followed by their second stage"

# STITCH
# Chain n runs from scan_in[n] to scan_out[n]. The RTL ties scan_out low, so each port leaves its tie
# net for the output of the last flop of its chain, and ties left without a load are removed.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "the netlist has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set report [open $::env(FLOW_REPORTS)/scan_chains.rpt w]
set tie_nets {}
foreach chain $chains index [lsearch -all $chains *] {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set previous [output_net $inst]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        lappend tie_nets $old_net
    }
    $scan_out connect $previous

    set first [lindex $chain 0]
    set last [lindex $chain end]
    puts $report [format "chain %d clock %s flops %d first %s last %s" $index \
        [clock_port [$first findITerm CLK]] [llength $chain] [plain_name $first] [plain_name $last]]
}
close $report

foreach net [lsort -unique $tie_nets] {
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $net
    }
}

hold_synchronizers 1
connect_supplies
save_stage
