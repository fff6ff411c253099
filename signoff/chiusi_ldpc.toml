include = "signoff/chiusi_ldpc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/chiusi_ldpc.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Kit macros with our own models, since the kit's have other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 32 chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside reset pin, asserted asynchronously and released through the two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the synchronizer stages stay off the scan chains, so in shift too the raw reset reaches only them"

# Activity from the clean back-to-back frames, not from the held-output run of the same case
[power]
workload = "case=workload,figure"
