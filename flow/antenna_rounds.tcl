# =============================================================================
# antenna_rounds.tcl  Antenna rounds after a detailed route, sourced by
#                     antennas.tcl and eco_reroute.tcl
# =============================================================================

# The first round may bridge a long wire to a higher layer (a jumper) as well
# as add diodes; later rounds add diodes only. In trial r15g a first round's
# jumper cut net9806's Metal2 wire so that the diodes of the next two rounds,
# placed beside the gate, joined it only over the Metal3 bridge and never
# counted for the gate's Metal2 ratio (275 against 200 after three rounds);
# one round with diodes only on the same database cleared it, and the
# detailed route after it ended with no violation (trial r16a).
set antenna_rounds 4
proc antenna_round_options {round} {
    return [expr {$round == 0 ? {} : {-diode_only}}]
}
