include = ["signoff/stq_top.limits.toml", "signoff/stq_top.sources.toml"]
design = "designs/stq_top.json"
patience = 8

[files]
synth = "build/stq_top/synth.v"
odb = "build/stq_top/final.odb"
gds = "build/stq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stq_top_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/stq_top_scan.sdc"]

# Scan ports in the functional mode: scan_en is held at 0, so nothing samples them
# outside shift, and they take the west interface's budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "stq_slice"
lef = "build/stq_slice/stq_slice.lef"
gds = "build/stq_slice/final.gds"
lib = { slow = "build/stq_slice/stq_slice_ss.lib", typical = "build/stq_slice/stq_slice_tt.lib", fast = "build/stq_slice/stq_slice_ff.lib" }

# The flag word's low half is the sequence number, zero-extended to 64 bits
[[allow]]
what = "constant_output"
names = ["m_axi_wdata[24]", "m_axi_wdata[25]", "m_axi_wdata[26]", "m_axi_wdata[27]", "m_axi_wdata[28]", "m_axi_wdata[29]", "m_axi_wdata[30]", "m_axi_wdata[31]", "m_axi_wdata[32]", "m_axi_wdata[33]", "m_axi_wdata[34]", "m_axi_wdata[35]", "m_axi_wdata[36]", "m_axi_wdata[37]", "m_axi_wdata[38]", "m_axi_wdata[39]", "m_axi_wdata[40]", "m_axi_wdata[41]", "m_axi_wdata[42]", "m_axi_wdata[43]", "m_axi_wdata[44]", "m_axi_wdata[45]", "m_axi_wdata[46]", "m_axi_wdata[47]", "m_axi_wdata[48]", "m_axi_wdata[49]", "m_axi_wdata[50]", "m_axi_wdata[51]", "m_axi_wdata[52]", "m_axi_wdata[53]", "m_axi_wdata[54]", "m_axi_wdata[55]", "m_axi_wdata[56]", "m_axi_wdata[57]", "m_axi_wdata[58]", "m_axi_wdata[59]", "m_axi_wdata[60]", "m_axi_wdata[61]", "m_axi_wdata[62]", "m_axi_wdata[63]"]
reason = "bits 63 to 24 of the flag write are the zero extension of the 24-bit sequence number"

# Inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["s_axi_wlast", "cevt_data[32]", "cevt_data[33]", "cevt_data[34]", "cevt_data[35]", "cevt_data[36]", "cevt_data[37]", "cevt_data[38]", "cevt_data[39]", "cevt_data[40]", "cevt_data[41]", "cevt_data[42]", "cevt_data[43]", "cevt_data[44]", "cevt_data[45]", "cevt_data[46]", "cevt_data[47]", "cevt_data[48]", "cevt_data[49]", "cevt_data[50]", "cevt_data[51]", "cevt_data[52]", "cevt_data[53]", "cevt_data[54]", "cevt_data[55]", "cevt_data[56]", "cevt_data[57]", "cevt_data[58]", "cevt_data[59]", "cevt_data[60]", "cevt_data[61]", "cevt_data[62]", "cevt_data[63]"]
reason = "a burst's length is taken from AWLEN, so WLAST is not read; bits 63 to 32 of a completion event are reserved"

# Resets: each asynchronous reset pin enters its own reset synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_reg"]
reason = "the core reset pin, asserted asynchronously and released through two core_clk flops"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1_reg"]
reason = "the ring reset pin, asserted asynchronously and released through two ring_clk flops"

[[crossing]]
scheme = "reset"
from = ["ring_rst_sync_n_reg"]
reason = "the synchronized ring reset, synchronized again into the core domain to clear the core side of the ring handshake"

# Register ring: ring_clk node against the core-domain registers
[[crossing]]
scheme = "synchroniser"
from = ["core_ready_reg", "u_ring_node.acknowledge_reg", "u_ring_node.request_reg"]
reason = "the core-ready flag into the ring domain, and the four-phase handshake's request and acknowledge, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address[*]_reg", "u_ring_node.access_write_reg", "u_ring_node.access_data[*]_reg", "u_ring_node.g_stage.stage[*][*]_reg"]
reason = "the access is held in ring-domain flops from a cycle before the request rises until the acknowledge is seen, the staging words were written by earlier accesses, and the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_hold[*]_reg", "u_ring_node.read_error_hold_reg"]
reason = "the read answer is held in core-domain flops before the acknowledge rises, and the ring side takes it only on the synchronized acknowledge"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# Each SRAM carries at least the specification's power in the IR run. A skid FIFO SRAM's
# own model draws 0.129 mW at the peak workload (run power-1), since the FIFOs are
# bypassed there, against 1.2 mW, so each is topped up by 1.1 mW. The completion buffer
# draws 4.97 mW against 1.8 mW and needs nothing.
macro_mw.fakeregfile_64x64 = 1.1

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement order after global placement"
