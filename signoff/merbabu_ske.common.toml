# ==============================================================================
# merbabu_ske.common.toml : sign-off settings shared by every layout
# ==============================================================================

# The modes, with each grade's constraints, stand in each configuration.

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit ships no behavioural model for two of the macros, and one whose
# writes OR into the old word, so all three use the project's models.
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
# Feed points at the chip's landing grid, written by scripts/ir_sources.py
sources.VDD = [["M9", 28.560, 17.000], ["M9", 28.560, 25.000], ["M9", 28.560, 33.000], ["M9", 71.760, 17.000], ["M9", 71.760, 25.000], ["M9", 71.760, 33.000], ["M9", 125.760, 17.000], ["M9", 125.760, 25.000], ["M9", 125.760, 33.000], ["M9", 179.760, 17.000], ["M9", 179.760, 25.000], ["M9", 179.760, 33.000], ["M9", 222.960, 17.000], ["M9", 222.960, 25.000], ["M9", 222.960, 33.000], ["M9", 276.960, 17.000], ["M9", 276.960, 25.000], ["M9", 276.960, 33.000], ["M9", 28.560, 67.000], ["M9", 28.560, 75.000], ["M9", 28.560, 83.000], ["M9", 71.760, 67.000], ["M9", 71.760, 75.000], ["M9", 71.760, 83.000], ["M9", 125.760, 67.000], ["M9", 125.760, 75.000], ["M9", 125.760, 83.000], ["M9", 179.760, 67.000], ["M9", 179.760, 75.000], ["M9", 179.760, 83.000], ["M9", 222.960, 67.000], ["M9", 222.960, 75.000], ["M9", 222.960, 83.000], ["M9", 276.960, 67.000], ["M9", 276.960, 75.000], ["M9", 276.960, 83.000], ["M9", 28.560, 117.000], ["M9", 28.560, 125.000], ["M9", 28.560, 133.000], ["M9", 71.760, 117.000], ["M9", 71.760, 125.000], ["M9", 71.760, 133.000], ["M9", 125.760, 117.000], ["M9", 125.760, 125.000], ["M9", 125.760, 133.000], ["M9", 179.760, 117.000], ["M9", 179.760, 125.000], ["M9", 179.760, 133.000], ["M9", 222.960, 117.000], ["M9", 222.960, 125.000], ["M9", 222.960, 133.000], ["M9", 276.960, 117.000], ["M9", 276.960, 125.000], ["M9", 276.960, 133.000]]
sources.VSS = [["M9", 25.760, 17.000], ["M9", 25.760, 25.000], ["M9", 25.760, 33.000], ["M9", 79.760, 17.000], ["M9", 79.760, 25.000], ["M9", 79.760, 33.000], ["M9", 122.960, 17.000], ["M9", 122.960, 25.000], ["M9", 122.960, 33.000], ["M9", 176.960, 17.000], ["M9", 176.960, 25.000], ["M9", 176.960, 33.000], ["M9", 220.160, 17.000], ["M9", 220.160, 25.000], ["M9", 220.160, 33.000], ["M9", 274.160, 17.000], ["M9", 274.160, 25.000], ["M9", 274.160, 33.000], ["M9", 25.760, 67.000], ["M9", 25.760, 75.000], ["M9", 25.760, 83.000], ["M9", 79.760, 67.000], ["M9", 79.760, 75.000], ["M9", 79.760, 83.000], ["M9", 122.960, 67.000], ["M9", 122.960, 75.000], ["M9", 122.960, 83.000], ["M9", 176.960, 67.000], ["M9", 176.960, 75.000], ["M9", 176.960, 83.000], ["M9", 220.160, 67.000], ["M9", 220.160, 75.000], ["M9", 220.160, 83.000], ["M9", 274.160, 67.000], ["M9", 274.160, 75.000], ["M9", 274.160, 83.000], ["M9", 25.760, 117.000], ["M9", 25.760, 125.000], ["M9", 25.760, 133.000], ["M9", 79.760, 117.000], ["M9", 79.760, 125.000], ["M9", 79.760, 133.000], ["M9", 122.960, 117.000], ["M9", 122.960, 125.000], ["M9", 122.960, 133.000], ["M9", 176.960, 117.000], ["M9", 176.960, 125.000], ["M9", 176.960, 133.000], ["M9", 220.160, 117.000], ["M9", 220.160, 125.000], ["M9", 220.160, 133.000], ["M9", 274.160, 117.000], ["M9", 274.160, 125.000], ["M9", 274.160, 133.000]]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_smp_n"]
to     = ["u_reset.u_smp_in_mgmt.first_stage", "u_reset.u_smp_in_smp.first_stage"]
reason = "asynchronous reset pin, synchronized into each domain by two flip-flops, assertion and release alike"

[[crossing]]
scheme = "reset"
from   = ["rst_mgmt_n"]
to     = ["u_reset.u_mgmt_in_mgmt.first_stage", "u_reset.u_mgmt_in_smp.first_stage"]
reason = "asynchronous reset pin, synchronized into each domain by two flip-flops, assertion and release alike"

[[crossing]]
scheme = "synchroniser"
from   = ["u_packet.u_in_fifo.read_gray", "u_packet.u_in_fifo.write_gray", "u_packet.u_out_fifo.read_gray", "u_packet.u_out_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changes a step, each bit through two flip-flops"

[[crossing]]
scheme = "qualified"
from   = ["u_packet.u_in_fifo.store", "u_packet.u_out_fifo.store"]
to     = ["u_packet.cmd_data", "u_packet.cmd_last", "u_packet.pkt_out_data", "u_packet.pkt_out_last"]
reason = "FIFO words, which cmd_data, cmd_last and pkt_out_last take only behind the synchronized write pointer of the same FIFO, while pkt_out_data is loaded whenever the output register is free, also from an empty FIFO and so while a word is written, and is offered only with pkt_out_valid, which rises from the synchronized write pointer"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "ske_command"
text   = ["if (!mem_req) begin"]
reason = "mem_req is low in READ_REQUEST, which is entered only from RESPOND, whose respond_go needs mem_req low, or from READ_SEND, entered on mem_ack, which clears mem_req"

[[coverage.exclude]]
module = "ske_command"
text   = ["default: state <= HEAD;"]
reason = "every transition names one of the twelve state codes and link_rst sets HEAD; the default only recovers from a code set by a scan load or an upset"
