# =============================================================================
# gentian_ec.toml  Sign-off configuration of the flat block gentian_ec
# =============================================================================

include  = "signoff/gentian_ec.limits.toml"
design   = "design.json"
patience = 3                     # 4.7 mm2 of core, 50,000 cells and 14 macros

[vars]
flow = "build/flow"

[files]
synth = "build/synth/gentian_ec.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# =============================================================================
# Port budgets beyond the specification's
# =============================================================================

# Clock, reset and test pins carry no budget but are driven like the others
[[timing.port]]
name   = ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "test_mode"]
driver = "sg13g2_buf_4"

# In shift the stream and ring ports keep their functional budgets
[[timing.port]]
name      = ["in_*", "out_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Outside shift the ring_clk chain keeps the ring ports' budget and the
# core_clk chains the stream ports'
[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/gentian_sram_fault_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/gentian_sram_fault_model.sv"]

# =============================================================================
# Crossings
# =============================================================================

# Request and acknowledge levels of the two four-phase handshakes
[[crossing]]
scheme = "synchroniser"
from   = [
    "u_ring.u_configuration_source.request_reg",
    "u_ring.u_configuration_destination.acknowledge_reg",
    "u_ring.u_status_source.request_reg",
    "u_ring.u_status_destination.acknowledge_reg",
]
reason = "four-phase request and acknowledge, each a level held until the far side answers"

# The ring side resends the configuration while the core needs it
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_core.configuration_needed_reg"]
reason = "level that changes only with a core reset or a completed configuration load"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_configuration_source.held_data*", "u_ring.u_status_source.held_data*"]
reason = "held words, stable from before the request rises until the acknowledge returns, loaded only on the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous reset pins, each taken only by its own domain's reset synchronizer"

# =============================================================================
# Power
# =============================================================================

# Sustained three-erasure decode, in which every macro and both sets are busy
[power]
workload = "test=decode_workload"

# =============================================================================
# Decks
# =============================================================================

# The kit's extra rules run too, although a release run leaves them out at
# this size
[decks]
extra_rules = true

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped before the grid and stitched after global placement"
