# ------------------------------------------------------------------------------
# scan_stitch.tcl  Eight scan chains stitched by location
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Clock root of a register: back through clock gates and buffers to a port
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Net on a pin, made where there is none
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Flops by clock, in serpentine order over bands of the core
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / 16}]
set flops [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    if {![string match $::env(SCAN_CELLS) [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
        error "scan flop [$inst getName] is clocked from '$root'"
    }
    set box [$inst getBBox]
    set band [expr {([$box yMin] - [$core yMin]) / $band_height}]
    set x [expr {$band % 2 ? -[$box xMin] : [$box xMin]}]
    dict lappend flops $root [list $band $x $inst]
}
# lsort is stable, so the sort by band keeps the order along each band.
foreach root [dict keys $flops] {
    set entries [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $root]]]
    dict set flops $root [lmap entry $entries { lindex $entry 2 }]
}

set core_flops [dict get $flops clk]
set config_flops [dict get $flops cfg_clk]
set total [expr {[llength $core_flops] + [llength $config_flops]}]
set length [expr {($total + $chain_count - 1) / $chain_count}]

# Chains 0 to 6 hold clk flops, chain 7 the rest of them and then the cfg_clk
# flops behind a lockup latch.
set chains {}
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    lappend chains [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains [concat [lrange $core_flops [expr {($chain_count - 1) * $length}] end] LOCKUP $config_flops]

# A chain never ends on the first stage of a synchronizer: such a last flop
# trades places with the nearest flop before it that may end a chain.
proc may_end {member} {
    expr {$member ne "LOCKUP" && ![string match $::env(SYNC_FIRST_STAGE) [$member getName]]}
}
set chains [lmap members $chains {
    if {![may_end [lindex $members end]]} {
        set index [expr {[llength $members] - 2}]
        while {$index >= 0 && ![may_end [lindex $members $index]]} {
            incr index -1
        }
        set last [lindex $members end]
        lset members end [lindex $members $index]
        lset members $index $last
    }
    set members
}]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set lockup_master [[ord::get_db] findMaster $::env(LOCKUP_CELL)]
set chain 0
foreach members $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set last_clock ""
    foreach member $members {
        if {$member eq "LOCKUP"} {
            # Latch on the clk branch of the flop before it, open while that clock is low
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect $last_clock
            set previous [net_of [$latch findITerm Q] scan_lockup_q_$chain]
            lassign [[lindex $members [expr {[lsearch -exact $members LOCKUP] + 1}]] getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            continue
        }
        [$member findITerm SI] connect $previous
        set last_clock [[$member findITerm CLK] getNet]
        set previous [net_of [$member findITerm QN] "[$member getName]_scan_q"]
    }

    # The port was tied low until now.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set source [[$driver findITerm A] getNet]
                odb::dbInst_destroy $driver
                if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
                    odb::dbInst_destroy [[lindex [$source getITerms] 0] getInst]
                }
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }

    puts [format "scan chain %d: %4d cells, ends at %s" $chain [llength $members] \
        [expr {[lindex $members end] eq "LOCKUP" ? "lockup" : [[lindex $members end] getName]}]]
    incr chain
}
global_connect
