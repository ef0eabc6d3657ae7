include = ["signoff/stq_slice.limits.toml", "signoff/stq_slice.sources.toml"]
design = "designs/stq_slice.json"
patience = 4

[files]
synth = "build/stq_slice/synth.v"
odb = "build/stq_slice/final.odb"
gds = "build/stq_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stq_slice_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/stq_slice_scan.sdc"]

# Port budgets of the slice, derived from the top's registers beside its edges
# (see the functional SDC): 30% of the period where the far side is a top
# register, 50% where it is top logic, and the ring split between neighbours.
[[timing.port]]
name = ["db_valid", "db_data*", "post_valid", "post_index*", "post_data*", "core_rst_n", "desc_ready", "cevt_valid", "cevt_status*"]
modes = ["func"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = ["crec_ready"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["db_ready", "post_ready", "post_done", "crec_valid", "crec_data*", "cevt_ready"]
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["desc_valid", "desc_data*"]
modes = ["func"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = ["ring_rst_n", "scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# scan shift: the top's 2.0 ns and 0.5 ns of top wiring
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# used by the top's skid FIFOs, which the slice's bench instantiates around it
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Register ring: ring_clk node against the core-domain registers
[[crossing]]
scheme = "synchroniser"
from = ["running_reg", "u_ring_node.acknowledge_reg", "u_ring_node.request_reg"]
reason = "the core-ready flag into the ring domain, and the four-phase handshake's request and acknowledge, each through two flops"

[[crossing]]
scheme = "reset"
from = ["ring_rst_reg"]
reason = "the ring reset, synchronized into the core domain to clear the core side of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address[*]_reg", "u_ring_node.access_write_reg", "u_ring_node.access_data[*]_reg"]
reason = "the access is held in ring-domain flops from a cycle before the request rises until the acknowledge is seen, and the core takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_hold[*]_reg", "u_ring_node.read_error_hold_reg"]
reason = "the read answer is held in core-domain flops before the acknowledge rises, and the ring side takes it only on the synchronized acknowledge"

# Doorbell entries carry four reserved bits that the top always drives to zero
[[allow]]
what = "unread_input"
names = ["db_data[51]", "db_data[52]", "db_data[53]", "db_data[54]"]
reason = "bits 54 to 51 of a doorbell FIFO entry are reserved and always zero"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# Each SRAM carries at least the specification's power in the IR run. The pool SRAM's
# own model draws 1.34 mW at the peak workload (run power-1) against 2.5 mW, so each
# pool instance is topped up by 1.2 mW. The counter SRAMs draw 2.74 mW against 1.8 mW
# and need nothing.
macro_mw.fakeram_256x128 = 1.2

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement order after global placement"
