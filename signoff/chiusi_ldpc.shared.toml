# Settings that the three designs of chiusi_ldpc share, included by
# signoff/chiusi_ldpc.toml (the L at 1.0625 GHz), signoff/chiusi_ldpc_1125.toml
# (the L at 1.125 GHz) and signoff/chiusi_ldpc_compact.toml (the square
# derivative). Each design's own files give its limits, design file, layout,
# constraints and feed points (signoff/DESIGN.feed.toml).

# Kit macros with our own models, since the kit's have other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# More runs of the locked bench for release 2.0's power logic: arrivals that
# meet evictions under output stalls, and first message reads at every kind
# of turnaround, restart and reset. The enables' assertions sit in the RTL.
[[extra_bench]]
top = "chiusi_ldpc_tb"
files = ["tb/chiusi_ldpc_tb.sv"]
plusargs = [
  "+case=turnarounds +out_ready=random +in_gaps=random +seed=21",
  "+case=stalls +out_ready=long +seed=22",
  "+case=ends +scramble +out_ready=random +seed=23",
  "+case=reset +reset=mid +out_ready=long +seed=24",
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 32 chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside reset pin, asserted asynchronously and released through the two-stage synchronizer; in_ready and out_valid fall with it asynchronously, so the distributor's and the RS decoder's registers that sample them must be held in reset whenever rst_n is low (integration notes, section Reset)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the synchronizer stages stay off the scan chains, so in shift too the raw reset reaches only them"
