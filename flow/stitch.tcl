# =============================================================================
# stitch.tcl  Scan chains stitched by location
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock domain of each scan flop
# -----------------------------------------------------------------------------

# Walks from a clock pin back through buffers and clock gates to the port
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst  [$driver getInst]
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

# A first synchronizer stage takes its D, through buffers and inverters at
# most, from an input port or from a flop of another clock domain. A chain
# must not end on one. Synthesis drives u_ring's configuration_needed
# synchronizer through an inverter, and a walk through buffers alone let
# chain 7 end on its first stage (run r13).
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        set clock [$driver findITerm CLK]
        return [expr {$clock ne "NULL" && [$driver findITerm SCD] ne "NULL" && [clock_source $clock] ne $domain}]
    }
    return 0
}

set flops(core_clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set domain [clock_source [$inst findITerm CLK]]
    if {![info exists flops($domain)]} {
        utl::error FLW 60 "scan flop [$inst getName] is clocked from '$domain'"
    }
    lappend flops($domain) $inst
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------

# Serpentine over horizontal stripes: west to east in one, east to west in
# the next, so that neighbours in a chain are neighbours on the die
proc serpentine {insts stripe} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / $stripe}]
        set key  [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set stripe [expr {round($scan_stripe_height * $dbu)}]
set core_order [serpentine $flops(core_clk) $stripe]
set ring_order [serpentine $flops(ring_clk) $stripe]

# Core flops in equal runs of the serpentine, ring flops in their own chain
set core_chains [expr {$scan_chain_count - 1}]
set total [llength $core_order]
for {set k 0} {$k < $core_chains} {incr k} {
    set first [expr {$k * $total / $core_chains}]
    set last  [expr {($k + 1) * $total / $core_chains - 1}]
    set chain($k) [lrange $core_order $first $last]
}
set chain($ring_scan_chain) $ring_order

# -----------------------------------------------------------------------------
# Connect
# -----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
file mkdir $build_dir/reports
set chain_report [open $build_dir/reports/scan_chains.rpt w]
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set insts $chain($k)
    set domain [expr {$k == $ring_scan_chain ? "ring_clk" : "core_clk"}]

    # Move a first synchronizer stage off the end of the chain
    set moved 0
    while {[first_stage [lindex $insts end] $domain] && $moved < [llength $insts]} {
        set insts [linsert [lrange $insts 0 end-1] 0 [lindex $insts end]]
        incr moved
    }
    if {$moved == [llength $insts]} {
        utl::error FLW 61 "chain $k holds only first synchronizer stages"
    }

    set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    foreach inst $insts {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
        }
        set previous [$q getNet]
    }

    # The RTL ties scan_out low; the tie goes and the port joins the last Q
    set port [$block findBTerm "scan_out\[$k\]"]
    set old  [$port getNet]
    foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
            odb::dbInst_destroy $driver
        }
    }
    if {[llength [$old getITerms]] > 0} {
        utl::error FLW 62 "scan_out\[$k\] has a driver other than a tie cell"
    }
    $port connect $previous
    odb::dbNet_destroy $old

    utl::report [format "Scan chain %d: %5d %s flops" $k [llength $insts] $domain]

    # Flops in shift order, scan_in first
    puts $chain_report "chain $k $domain [llength $insts]"
    foreach inst $insts {
        puts $chain_report "  [$inst getName]"
    }
}
close $chain_report
