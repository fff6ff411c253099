# Settings that both grades of chiusi_ldpc share, included by
# signoff/chiusi_ldpc.toml (1.0625 GHz) and signoff/chiusi_ldpc_1125.toml
# (1.125 GHz). Each grade's own file gives its limits, design file, layout
# and constraints.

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
reason = "outside reset pin, asserted asynchronously and released through the two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the synchronizer stages stay off the scan chains, so in shift too the raw reset reaches only them"

# The chip's bumps are assumed on a 50 um grid for each rail, VDD's offset by
# 25 um in x and y from VSS's, so that the two alternate, with VSS's grid
# through (12.5, 17) um. A bump is a 16 um pad, which covers two or three of
# its rail's M9 straps (6 um pitch), and feeds each at four points 4 um apart
# under it. Sites whose pad would leave the L are dropped. The sources lines
# are written by scripts/bump_sources.py (make bump-sources) from the final DEF.
[power]
# bump sources: begin
sources.VDD = [["M9", 32.16, 36], ["M9", 32.16, 40], ["M9", 32.16, 44], ["M9", 32.16, 48], ["M9", 32.16, 86], ["M9", 32.16, 90],
               ["M9", 32.16, 94], ["M9", 32.16, 98], ["M9", 38.16, 36], ["M9", 38.16, 40], ["M9", 38.16, 44], ["M9", 38.16, 48],
               ["M9", 38.16, 86], ["M9", 38.16, 90], ["M9", 38.16, 94], ["M9", 38.16, 98], ["M9", 44.16, 36], ["M9", 44.16, 40],
               ["M9", 44.16, 44], ["M9", 44.16, 48], ["M9", 44.16, 86], ["M9", 44.16, 90], ["M9", 44.16, 94], ["M9", 44.16, 98],
               ["M9", 86.16, 36], ["M9", 86.16, 40], ["M9", 86.16, 44], ["M9", 86.16, 48], ["M9", 86.16, 86], ["M9", 86.16, 90],
               ["M9", 86.16, 94], ["M9", 86.16, 98], ["M9", 92.16, 36], ["M9", 92.16, 40], ["M9", 92.16, 44], ["M9", 92.16, 48],
               ["M9", 92.16, 86], ["M9", 92.16, 90], ["M9", 92.16, 94], ["M9", 92.16, 98], ["M9", 134.16, 36], ["M9", 134.16, 40],
               ["M9", 134.16, 44], ["M9", 134.16, 48], ["M9", 140.16, 36], ["M9", 140.16, 40], ["M9", 140.16, 44], ["M9", 140.16, 48],
               ["M9", 182.16, 36], ["M9", 182.16, 40], ["M9", 182.16, 44], ["M9", 182.16, 48], ["M9", 188.16, 36], ["M9", 188.16, 40],
               ["M9", 188.16, 44], ["M9", 188.16, 48], ["M9", 194.16, 36], ["M9", 194.16, 40], ["M9", 194.16, 44], ["M9", 194.16, 48]]
sources.VSS = [["M9", 11.16, 11], ["M9", 11.16, 15], ["M9", 11.16, 19], ["M9", 11.16, 23], ["M9", 11.16, 61], ["M9", 11.16, 65],
               ["M9", 11.16, 69], ["M9", 11.16, 73], ["M9", 11.16, 111], ["M9", 11.16, 115], ["M9", 11.16, 119], ["M9", 11.16, 123],
               ["M9", 17.16, 11], ["M9", 17.16, 15], ["M9", 17.16, 19], ["M9", 17.16, 23], ["M9", 17.16, 61], ["M9", 17.16, 65],
               ["M9", 17.16, 69], ["M9", 17.16, 73], ["M9", 17.16, 111], ["M9", 17.16, 115], ["M9", 17.16, 119], ["M9", 17.16, 123],
               ["M9", 59.16, 11], ["M9", 59.16, 15], ["M9", 59.16, 19], ["M9", 59.16, 23], ["M9", 59.16, 61], ["M9", 59.16, 65],
               ["M9", 59.16, 69], ["M9", 59.16, 73], ["M9", 59.16, 111], ["M9", 59.16, 115], ["M9", 59.16, 119], ["M9", 59.16, 123],
               ["M9", 65.16, 11], ["M9", 65.16, 15], ["M9", 65.16, 19], ["M9", 65.16, 23], ["M9", 65.16, 61], ["M9", 65.16, 65],
               ["M9", 65.16, 69], ["M9", 65.16, 73], ["M9", 65.16, 111], ["M9", 65.16, 115], ["M9", 65.16, 119], ["M9", 65.16, 123],
               ["M9", 107.16, 11], ["M9", 107.16, 15], ["M9", 107.16, 19], ["M9", 107.16, 23], ["M9", 113.16, 11], ["M9", 113.16, 15],
               ["M9", 113.16, 19], ["M9", 113.16, 23], ["M9", 119.16, 11], ["M9", 119.16, 15], ["M9", 119.16, 19], ["M9", 119.16, 23],
               ["M9", 161.16, 11], ["M9", 161.16, 15], ["M9", 161.16, 19], ["M9", 161.16, 23], ["M9", 167.16, 11], ["M9", 167.16, 15],
               ["M9", 167.16, 19], ["M9", 167.16, 23]]
# bump sources: end
