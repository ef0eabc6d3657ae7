include = "signoff/stq_top.limits.toml"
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

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement order after global placement"
