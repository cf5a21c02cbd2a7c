# ============================================================================
# sdm_cluster.toml : sign-off configuration of the cluster top
# ============================================================================

include = ["signoff/sdm_cluster.limits.toml", "signoff/sdm_cluster_sources.toml"]
design = "designs/sdm_cluster.json"
patience = 4

[files]
synth = "build/flow_cluster/results/asap7/sdm_cluster/base/1_2_yosys.v"
odb   = "build/flow_cluster/results/asap7/sdm_cluster/base/6_final.odb"
gds   = "build/flow_cluster/results/asap7/sdm_cluster/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/cluster/sdm_cluster.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/cluster/sdm_cluster.sdc"]

# ----------------------------------------------------------------------------
# Scan port budgets
# ----------------------------------------------------------------------------
# Scan data are ignored while scan_en is low, so in func each scan pin keeps
# half a period outside, counted from the registers' mean arrival: 0.555 ns
# on clk_core (bits 0 to 50) and 0.938 ns on clk_fab (bits 51 to 53).
[[timing.port]]
name      = ["scan_in[0]", "scan_out[0]", "scan_in[1]", "scan_out[1]", "scan_in[2]", "scan_out[2]", "scan_in[3]", "scan_out[3]", "scan_in[4]", "scan_out[4]", "scan_in[5]", "scan_out[5]", "scan_in[6]", "scan_out[6]", "scan_in[7]", "scan_out[7]", "scan_in[8]", "scan_out[8]", "scan_in[9]", "scan_out[9]", "scan_in[10]", "scan_out[10]", "scan_in[11]", "scan_out[11]", "scan_in[12]", "scan_out[12]", "scan_in[13]", "scan_out[13]", "scan_in[14]", "scan_out[14]", "scan_in[15]", "scan_out[15]", "scan_in[16]", "scan_out[16]", "scan_in[17]", "scan_out[17]", "scan_in[18]", "scan_out[18]", "scan_in[19]", "scan_out[19]", "scan_in[20]", "scan_out[20]", "scan_in[21]", "scan_out[21]", "scan_in[22]", "scan_out[22]", "scan_in[23]", "scan_out[23]", "scan_in[24]", "scan_out[24]", "scan_in[25]", "scan_out[25]", "scan_in[26]", "scan_out[26]", "scan_in[27]", "scan_out[27]", "scan_in[28]", "scan_out[28]", "scan_in[29]", "scan_out[29]", "scan_in[30]", "scan_out[30]", "scan_in[31]", "scan_out[31]", "scan_in[32]", "scan_out[32]", "scan_in[33]", "scan_out[33]", "scan_in[34]", "scan_out[34]", "scan_in[35]", "scan_out[35]", "scan_in[36]", "scan_out[36]", "scan_in[37]", "scan_out[37]", "scan_in[38]", "scan_out[38]", "scan_in[39]", "scan_out[39]", "scan_in[40]", "scan_out[40]", "scan_in[41]", "scan_out[41]", "scan_in[42]", "scan_out[42]", "scan_in[43]", "scan_out[43]", "scan_in[44]", "scan_out[44]", "scan_in[45]", "scan_out[45]", "scan_in[46]", "scan_out[46]", "scan_in[47]", "scan_out[47]", "scan_in[48]", "scan_out[48]", "scan_in[49]", "scan_out[49]", "scan_in[50]", "scan_out[50]"]
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = ["scan_in[51]", "scan_out[51]", "scan_in[52]", "scan_out[52]", "scan_in[53]", "scan_out[53]"]
modes     = ["func"]
input_ns  = [0.0, 0.938]
output_ns = [0.0, 0.938]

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

# The tile partition, hardened on its own and placed six times. Its views
# are written from the tile's database by the cluster flow.
[[macro]]
name = "sdm_tile"
lef  = "build/flow_cluster/abstract/sdm_tile.lef"
gds  = "build/flow_tile/results/asap7/sdm_tile/base/6_final.gds"
lib  = { slow = "build/flow_cluster/abstract/sdm_tile_slow.lib", typical = "build/flow_cluster/abstract/sdm_tile_typical.lib", fast = "build/flow_cluster/abstract/sdm_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow; the RTL declares the ports only"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "sdm_seq"
text   = ["if (levels_after != 2'd3) begin"]
reason = "a fourth nested LOOP is not allowed and its outcome is undefined (interface, section 3.3); the guard only keeps the stack from being overwritten, so no test can expect an outcome"

[[coverage.exclude]]
module = "sdm_cfg"
text   = ["default: begin"]
reason = "the router sends only the five defined packet ops, so no cluster input reaches the answer to an undefined op; the tile bench drives undefined ops and covers it"

[[coverage.exclude]]
module = "sdm_router"
text   = ["default: begin"]
reason = "no input leads to an unused state code: the state register resets to IDLE and every transition names a defined state"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_tile*.rst_core_n"]
modes  = ["func", "shift"]
reason = "each tile synchronizes rst_core_n itself (specification, section 2.2), and the tile's own sign-off checks that synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fab_n"]
modes  = ["func", "shift"]
reason = "asynchronous resets, released through the top's reset synchronizers of each domain (specification, section 2.2)"

[[crossing]]
scheme = "reset"
from   = ["u_fab_reset.rst_async_n"]
modes  = ["func", "shift"]
reason = "the fabric reset's asserted edge, which clears the core side of the crossing control and is released through its own synchronizer (specification, section 2.3)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing.core_ready", "u_crossing.fab_ready"]
modes  = ["func", "shift"]
reason = "each domain's ready flag, taken into the other domain through a two-flop synchronizer (specification, section 2.3)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_aw_fifo.wr_gray", "u_aw_fifo.rd_gray", "u_w_fifo.wr_gray", "u_w_fifo.rd_gray", "u_ar_fifo.wr_gray", "u_ar_fifo.rd_gray", "u_r_fifo.wr_gray", "u_r_fifo.rd_gray", "u_b_fifo.wr_gray", "u_b_fifo.rd_gray"]
modes  = ["func", "shift"]
gated_by = ["u_crossing.core_ready", "u_crossing.fab_ready", "u_crossing.u_core_ready.data_out", "u_crossing.u_fab_ready.data_out"]
reason = "Gray-coded pointers of the clock-crossing FIFOs, each bit through a two-flop synchronizer, which each side clears once both sides have stopped (specification, section 2.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_aw_fifo.g_entry[*].entry_data", "u_w_fifo.g_entry[*].entry_data", "u_ar_fifo.g_entry[*].entry_data", "u_r_fifo.g_entry[*].entry_data", "u_b_fifo.g_entry[*].entry_data"]
modes  = ["func", "shift"]
reason = "FIFO words, read only while the synchronized write pointer shows them written"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "every beat is 16 bytes and address bits 3:0 are ignored (interface, section 5.1)"
