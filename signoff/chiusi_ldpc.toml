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

# Activity from the clean back-to-back frames, not from the held-output run of the same case.
# Each rail is fed at bump sites on a 50 um grid, VSS's offset by 25 um in x
# and y from VDD's, so that the two alternate. A bump is a 16 um pad, which
# covers one or two of its rail's M9 straps, and feeds each of them at three
# points 6 um apart under it. Sites whose pad would leave the L are dropped.
[power]
workload = "case=workload,figure"
sources.VDD = [["M9", 21.96, 19], ["M9", 21.96, 25], ["M9", 21.96, 31], ["M9", 21.96, 69], ["M9", 21.96, 75], ["M9", 21.96, 81],
               ["M9", 21.96, 119], ["M9", 21.96, 125], ["M9", 21.96, 131], ["M9", 75.96, 19], ["M9", 75.96, 25], ["M9", 75.96, 31],
               ["M9", 75.96, 69], ["M9", 75.96, 75], ["M9", 75.96, 81], ["M9", 75.96, 119], ["M9", 75.96, 125], ["M9", 75.96, 131],
               ["M9", 119.16, 19], ["M9", 119.16, 25], ["M9", 119.16, 31], ["M9", 129.96, 19], ["M9", 129.96, 25], ["M9", 129.96, 31],
               ["M9", 173.16, 19], ["M9", 173.16, 25], ["M9", 173.16, 31]]
sources.VSS = [["M9", 50.76, 44], ["M9", 50.76, 50], ["M9", 50.76, 56], ["M9", 50.76, 94], ["M9", 50.76, 100], ["M9", 50.76, 106],
               ["M9", 93.96, 44], ["M9", 93.96, 50], ["M9", 93.96, 56], ["M9", 104.76, 44], ["M9", 104.76, 50], ["M9", 104.76, 56],
               ["M9", 93.96, 94], ["M9", 93.96, 100], ["M9", 93.96, 106], ["M9", 147.96, 44], ["M9", 147.96, 50], ["M9", 147.96, 56]]
