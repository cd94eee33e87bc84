include = "signoff/staysail_awb.limits.toml"
design = "design.json"
patience = 4

[vars]
final = "build/final"

[files]
synth = "build/synth/staysail_awb.synth.v"
odb = "$final/staysail_awb.odb"
gds = "$final/staysail_awb.gds"

# MODES

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/capture.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# SHIFT-MODE CLOCKS
# In shift mode the functional clocks still reach the clock controllers'
# own flops, so they keep their functional period and uncertainty there.

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "host_clk"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# SCAN PORTS
# In shift the chain ports are timed on scan_clk at its pin, from the test
# controller's timing in doc/integration.rst: inputs change 0.5 to 1.5 ns
# after the falling edge, outputs are strobed 1 ns before the rising edge
# with 0.5 ns either side. signoff counts these budgets from the mean
# scan_clk arrival at the registers, 230 to 330 ps after the pin on the
# final database, so each window below is the part of the SDC's window
# that holds both before the tree and from that mean at every corner.

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.5, 1.1]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.5, 1.1]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.9, 1.5]

# POWER FEED
# The chip's grid meets the block's vertical M9 strap pins at the north
# and south die edges, so each strap is fed at both ends, 1 um inside the
# die. Generated: the two lines below are the output of
# scripts/power_sources.tcl on the final database.

[power]
sources.VDD = [["M9", 303.160, 1.000], ["M9", 303.160, 77.030], ["M9", 292.360, 1.000], ["M9", 292.360, 77.030], ["M9", 281.560, 1.000], ["M9", 281.560, 77.030], ["M9", 270.760, 1.000], ["M9", 270.760, 77.030], ["M9", 259.960, 1.000], ["M9", 259.960, 77.030], ["M9", 249.160, 1.000], ["M9", 249.160, 77.030], ["M9", 238.360, 1.000], ["M9", 238.360, 77.030], ["M9", 227.560, 1.000], ["M9", 227.560, 77.030], ["M9", 216.760, 1.000], ["M9", 216.760, 77.030], ["M9", 205.960, 1.000], ["M9", 205.960, 77.030], ["M9", 195.160, 1.000], ["M9", 195.160, 77.030], ["M9", 184.360, 1.000], ["M9", 184.360, 77.030], ["M9", 173.560, 1.000], ["M9", 173.560, 77.030], ["M9", 162.760, 1.000], ["M9", 162.760, 77.030], ["M9", 151.960, 1.000], ["M9", 151.960, 77.030], ["M9", 141.160, 1.000], ["M9", 141.160, 77.030], ["M9", 130.360, 1.000], ["M9", 130.360, 77.030], ["M9", 119.560, 1.000], ["M9", 119.560, 77.030], ["M9", 108.760, 1.000], ["M9", 108.760, 77.030], ["M9", 97.960, 1.000], ["M9", 97.960, 77.030], ["M9", 87.160, 1.000], ["M9", 87.160, 77.030], ["M9", 76.360, 1.000], ["M9", 76.360, 77.030], ["M9", 65.560, 1.000], ["M9", 65.560, 77.030], ["M9", 54.760, 1.000], ["M9", 54.760, 77.030], ["M9", 43.960, 1.000], ["M9", 43.960, 77.030], ["M9", 33.160, 1.000], ["M9", 33.160, 77.030], ["M9", 22.360, 1.000], ["M9", 22.360, 77.030], ["M9", 11.560, 1.000], ["M9", 11.560, 77.030]]
sources.VSS = [["M9", 310.560, 1.000], ["M9", 310.560, 77.030], ["M9", 299.760, 1.000], ["M9", 299.760, 77.030], ["M9", 288.960, 1.000], ["M9", 288.960, 77.030], ["M9", 278.160, 1.000], ["M9", 278.160, 77.030], ["M9", 267.360, 1.000], ["M9", 267.360, 77.030], ["M9", 256.560, 1.000], ["M9", 256.560, 77.030], ["M9", 245.760, 1.000], ["M9", 245.760, 77.030], ["M9", 234.960, 1.000], ["M9", 234.960, 77.030], ["M9", 224.160, 1.000], ["M9", 224.160, 77.030], ["M9", 213.360, 1.000], ["M9", 213.360, 77.030], ["M9", 202.560, 1.000], ["M9", 202.560, 77.030], ["M9", 191.760, 1.000], ["M9", 191.760, 77.030], ["M9", 180.960, 1.000], ["M9", 180.960, 77.030], ["M9", 170.160, 1.000], ["M9", 170.160, 77.030], ["M9", 159.360, 1.000], ["M9", 159.360, 77.030], ["M9", 148.560, 1.000], ["M9", 148.560, 77.030], ["M9", 137.760, 1.000], ["M9", 137.760, 77.030], ["M9", 126.960, 1.000], ["M9", 126.960, 77.030], ["M9", 116.160, 1.000], ["M9", 116.160, 77.030], ["M9", 105.360, 1.000], ["M9", 105.360, 77.030], ["M9", 94.560, 1.000], ["M9", 94.560, 77.030], ["M9", 83.760, 1.000], ["M9", 83.760, 77.030], ["M9", 72.960, 1.000], ["M9", 72.960, 77.030], ["M9", 62.160, 1.000], ["M9", 62.160, 77.030], ["M9", 51.360, 1.000], ["M9", 51.360, 77.030], ["M9", 40.560, 1.000], ["M9", 40.560, 77.030], ["M9", 29.760, 1.000], ["M9", 29.760, 77.030], ["M9", 18.960, 1.000], ["M9", 18.960, 77.030], ["M9", 8.160, 1.000], ["M9", 8.160, 77.030]]

# STRUCTURE

[[allow]]
what = "unread_input"
names = [
  "ahb_htrans[0]", "desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[50]",
  "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]",
  "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]",
  "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[64]", "desc_data[65]",
  "desc_data[66]", "desc_data[67]", "desc_data[68]", "desc_data[69]", "desc_data[70]",
  "desc_data[71]", "desc_data[72]", "desc_data[73]", "desc_data[74]", "desc_data[75]",
  "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]", "desc_data[80]",
  "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]",
  "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]",
  "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]",
  "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]",
  "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]",
  "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]",
  "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]",
  "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]",
  "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]",
  "desc_data[126]", "desc_data[127]", "resp_data[83]", "resp_data[84]", "resp_data[85]",
  "resp_data[86]", "resp_data[87]", "resp_data[88]", "resp_data[89]", "resp_data[90]",
  "resp_data[91]", "resp_data[92]", "resp_data[93]", "resp_data[94]", "resp_data[95]",
  "resp_data[96]", "resp_data[97]", "resp_data[98]", "resp_data[99]", "resp_data[100]",
  "resp_data[101]", "resp_data[102]", "resp_data[103]", "resp_data[104]", "resp_data[105]",
  "resp_data[106]", "resp_data[107]", "resp_data[108]", "resp_data[109]", "resp_data[110]",
  "resp_data[111]", "resp_data[112]", "resp_data[113]", "resp_data[114]", "resp_data[115]",
  "resp_data[116]", "resp_data[117]", "resp_data[118]", "resp_data[119]", "resp_data[120]",
  "resp_data[121]", "resp_data[122]", "resp_data[123]", "resp_data[124]", "resp_data[125]",
  "resp_data[126]", "resp_data[127]"
]
reason = "reserved descriptor and response bits, and HTRANS[0], which only tells SEQ from NONSEQ, a difference this single-transfer slave does not need"

# CROSSINGS

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "host_rst_n", "fab_rst_n"]
reason = "asynchronous reset ports, asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["core_rst_n", "host_rst_n", "fab_rst_n"]
reason = "in test mode the reset synchronizers are bypassed so that the tester drives reset directly; it holds the reset ports steady while clocks pulse"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_ahb_regs.ack", "u_ahb_regs.core_in_reset", "u_ahb_regs.u_core_sync.d[0]",
  "u_host_writer.held_write",
  "u_cpl_queue.u_fifo.read_bin[4]", "u_cpl_queue.u_fifo.read_gray",
  "u_cpl_queue.u_fifo.u_write_gray_sync.d", "u_drain_queue.u_fifo.read_bin[5]",
  "u_drain_queue.u_fifo.read_gray", "u_drain_queue.u_fifo.u_write_gray_sync.d",
  "u_line_queue.u_fifo.read_bin[5]", "u_line_queue.u_fifo.read_gray",
  "u_line_queue.u_fifo.u_write_gray_sync.d"
]
reason = "Gray-coded queue pointers, the register handshake levels and the host writer's held-write flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_drain_queue.u_fifo.words", "u_line_queue.u_fifo.words", "u_cpl_queue.u_fifo.words"]
reason = "queue words are written before the Gray write pointer that makes them visible passes its synchronizer, and are read only behind it"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.req_addr", "u_ahb_regs.req_wdata", "u_ahb_regs.req_write", "u_ahb_regs.ack_rdata"]
reason = "register address, write flag and data are held while the request is high, and read data while the acknowledge is high, in the four-phase handshake"

[[crossing]]
scheme = "static"
modes = ["shift"]
from = ["desc_valid", "desc_data", "resp_valid", "resp_data", "host_wr_ready", "ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready"]
reason = "functional inputs are not timed in shift mode; the tester holds them at fixed values while scan_clk pulses"

[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready"]
reason = "the AHB ports have no budget at speed; the tester holds them at fixed values while the capture pulses run"

[[crossing]]
scheme = "synchroniser"
modes = ["capture"]
from = ["scan_trigger"]
reason = "the capture trigger comes from the test controller and passes a two-flop synchronizer in each clock controller"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched by location after placement; the clock gates' test enables join scan_en there"
