include = "signoff/dtlb.limits.toml"
design = "designs/dtlb.json"

[files]
synth = "build/dtlb/synth/dtlb.v"
def = "build/dtlb/final/dtlb.def"
gds = "build/dtlb/final/dtlb.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtlb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtlb_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"

[power]
mode = "func"
workload = "test=workload"
