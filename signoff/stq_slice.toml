include = "signoff/stq_slice.limits.toml"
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

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement order after global placement"
