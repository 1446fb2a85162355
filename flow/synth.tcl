# =============================================================================
# synth.tcl  Yosys synthesis to SG13G2 cells, flat netlist
# =============================================================================

yosys -import
package require json

set build_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
file mkdir $build_dir

# =============================================================================
# Sources and views
# =============================================================================

set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Kit cells that the RTL instantiates (the clock gate) and the SRAMs stay
# black boxes with their Liberty pins.
read_liberty -lib $cell_lib
foreach macro [dict get $design macros] {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set outbuf_depth [expr {[info exists ::env(OUTBUF_DEPTH)] ? [list -G OUTBUF_DEPTH=$::env(OUTBUF_DEPTH)] : {}}]
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$outbuf_depth {*}[dict get $design files]
hierarchy -check -top $top

# =============================================================================
# Generic synthesis
# =============================================================================

# Each unit under the top keeps its boundary until the cells are mapped, so
# the cell report gives counts by unit. Units meet at registers, so little is
# lost across a boundary, and the netlist is flattened before it is written.
setattr -mod -set keep_hierarchy 1 $top/c:* %M
synth -top $top -flatten -noabc

# Synthesis must infer no latch and no clock gate of its own
select -assert-none {t:$*dlatch*} {t:$_DLATCH*} {t:$_SR_*}

# =============================================================================
# Register naming and flop mapping
# =============================================================================

# Each flop is named after its output bit, so that the SDC, the equivalence
# check and the scan scripts find registers as the RTL names them.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Every kit flop has a reset pin. Only the single-drive reset flops are used,
# because scan insertion swaps each of them for its scan twin.
set flop_dont_use {-dont_use sg13g2_dfrbp_2 -dont_use sg13g2_dfrbpq_2 -dont_use sg13g2_sdf*}
dfflibmap -liberty $cell_lib {*}$flop_dont_use
opt -purge
setundef -zero

# =============================================================================
# Logic mapping
# =============================================================================

# Choice-network mapping biased to delay (map -B 0.9) with gate sizing and no
# buffering: placement repairs fanout with real wire loads. On the whole
# block, placed and repaired with ideal clocks, the worst flop endpoint (in
# the solver) kept 0.95 ns with it, against 0.36 ns with five rounds of
# &syn2, &if and &nf, for 1% less area and 20% more cells. ABC's own buffer
# pass added cells and no slack once placement had repaired.
set abc_script [expr {[info exists ::env(ABC_SCRIPT)] ? $::env(ABC_SCRIPT) : "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"}]
set cell_dont_use {-dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2}
abc -liberty $cell_lib {*}$cell_dont_use -script $abc_script
opt_clean -purge

# Ties
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# =============================================================================
# Reports and netlist
# =============================================================================

set stat_libs [list -liberty $cell_lib]
foreach macro [dict get $design macros] {
    lappend stat_libs -liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
tee -o $build_dir/cells_by_unit.txt stat {*}$stat_libs

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets
check -assert -mapped
select -assert-none t:sg13g2_dlh* t:sg13g2_dll*
tee -o $build_dir/cells.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $build_dir/$top.v
