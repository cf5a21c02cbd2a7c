# ============================================================================
# sdm_tile.toml : sign-off configuration of the tile partition
# ============================================================================

include = "signoff/sdm_tile.limits.toml"
design = "designs/sdm_tile.json"

[files]
synth = "build/flow_tile/results/asap7/sdm_tile/base/1_2_yosys.v"
odb   = "build/flow_tile/results/asap7/sdm_tile/base/6_final.odb"
gds   = "build/flow_tile/results/asap7/sdm_tile/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/tile/sdm_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/tile/sdm_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Derived from the cluster's budgets (specification, section 8): the tile's
# execution share is 220 ps of path delay, so 1.111 - 0.033 - 1.05 x 0.220 =
# 0.847 ns lie outside. The configuration link is registered on both sides and
# each side has half the cycle.
[[timing.port]]
name      = ["ex_*"]
modes     = ["func"]
input_ns  = [0.0, 0.847]
output_ns = [0.0, 0.847]

[[timing.port]]
name      = ["cfg_*", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

# Scan shift: tester timing, as at the cluster
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model ORs write data into the word, so each SRAM has its own.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow; the RTL declares the ports only"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func", "shift"]
reason = "asynchronous reset, released through the tile's reset synchronizer"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cfg_req_addr[11]", "cfg_req_addr[12]", "cfg_req_addr[13]", "cfg_req_addr[14]", "cfg_req_addr[15]"]
reason = "no packet op reads address bits above 10, which the interface ignores (interface, section 4.1); the link keeps 16 address bits for every tile"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "sdm_seq"
text   = ["if (levels_after != 2'd3) begin"]
reason = "a fourth nested LOOP is not allowed and its outcome is undefined (interface, section 3.3); the guard only keeps the stack from being overwritten, so no test can expect an outcome"
