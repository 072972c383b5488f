# Each tool's time-out is tripled for a die of 4.2 mm2, whose decks run over an hour at the default.
patience = 3

# Recovery without contention, from the steer to the re-issued read (bench run test=branch)
[[goal]]
figure = "bench_recovery_cycles"
max = 6

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Port budgets beside the locked ones: drivers of the clock and reset inputs, the functional ports
# in shift mode at their functional budgets, and the scan ports in functional mode at a quarter
# of the core period.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "hclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "hresetn"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_ahb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement; functional mode holds both test controls low"

[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_arid"]
reason = "a single AXI ID keeps reads in order"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_awlen"]
reason = "reads are always 64-byte bursts of four beats and writes 32-byte bursts of two beats"

[[allow]]
what = "constant_output"
names = [
  "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
  "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
]
reason = "every burst starts on a multiple of its own size, so the low address bits are zero"

[[allow]]
what = "constant_output"
names = [
  "m_axi_wdata[12]", "m_axi_wdata[13]", "m_axi_wdata[14]", "m_axi_wdata[15]", "m_axi_wdata[28]", "m_axi_wdata[29]",
  "m_axi_wdata[30]", "m_axi_wdata[31]", "m_axi_wdata[44]", "m_axi_wdata[45]", "m_axi_wdata[46]", "m_axi_wdata[47]",
  "m_axi_wdata[60]", "m_axi_wdata[61]", "m_axi_wdata[62]", "m_axi_wdata[63]", "m_axi_wdata[76]", "m_axi_wdata[77]",
  "m_axi_wdata[78]", "m_axi_wdata[79]", "m_axi_wdata[92]", "m_axi_wdata[93]", "m_axi_wdata[94]", "m_axi_wdata[95]",
  "m_axi_wdata[108]", "m_axi_wdata[109]", "m_axi_wdata[110]", "m_axi_wdata[111]", "m_axi_wdata[124]", "m_axi_wdata[125]",
  "m_axi_wdata[126]", "m_axi_wdata[127]",
]
reason = "a result pixel is 12 bits in a 16-bit container whose upper bits are written as zero"

[[allow]]
what = "unread_input"
names = [
  "m_axi_rdata[12]", "m_axi_rdata[13]", "m_axi_rdata[14]", "m_axi_rdata[15]", "m_axi_rdata[28]", "m_axi_rdata[29]",
  "m_axi_rdata[30]", "m_axi_rdata[31]", "m_axi_rdata[44]", "m_axi_rdata[45]", "m_axi_rdata[46]", "m_axi_rdata[47]",
  "m_axi_rdata[60]", "m_axi_rdata[61]", "m_axi_rdata[62]", "m_axi_rdata[63]", "m_axi_rdata[76]", "m_axi_rdata[77]",
  "m_axi_rdata[78]", "m_axi_rdata[79]", "m_axi_rdata[92]", "m_axi_rdata[93]", "m_axi_rdata[94]", "m_axi_rdata[95]",
  "m_axi_rdata[108]", "m_axi_rdata[109]", "m_axi_rdata[110]", "m_axi_rdata[111]", "m_axi_rdata[124]", "m_axi_rdata[125]",
  "m_axi_rdata[126]", "m_axi_rdata[127]",
]
reason = "an input pixel is 12 bits in a 16-bit container whose upper bits are ignored"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "the manager counts the beats of each read burst, whose length it sets itself"

[[allow]]
what = "unread_input"
names = ["s_ahb_htrans[0]"]
reason = "the subordinate treats NONSEQ and SEQ transfers alike, so only htrans[1] is read"

# Taken ahead of the synchroniser entry below, which would otherwise claim hresetn's path into
# the held request's load enable as well.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.*"]
reason = "the fabric releases hresetn on an hclk edge, so the hclk registers take it directly (make check-reset-release times their recovery and removal against hclk with the AHB-Lite budget), and its low level blocks the held request's load while the core may still copy that request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.state[0]", "u_regs.ack_q", "u_regs.ready_q", "u_regs.irq_q", "hresetn"]
reason = "the request and acknowledge of the four-phase handshake, the core's ready and interrupt levels and the fabric's reset state each cross through a two-flop synchronizer (u_*sync*)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.addr_q", "u_ahb.write_q", "u_ahb.wdata_q"]
reason = "address, direction and write data are held while the request is high, and the core loads them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q", "u_regs.err_q"]
reason = "read data and the error flag are loaded on the edge that raises the acknowledge and held while it is high, and they have no reset, so neither changes while the fabric side samples them once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is released into the core through u_rst_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer, so the core reset comes from the port while scan shifts"
