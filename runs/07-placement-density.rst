Run 12: spreading the placement over the whole L
================================================

Run 07's picture shows no cells in about the east seventh of the south arm
(x above roughly 172 um), while the rest of the L is placed at the global
placement's target density of 0.62 over a core that is 46% used. The
placer packs every cell to its target density as near its connections as it
can. What the cells connect to lies west of x = 125 um: the register-file
fence at the inner corner of the L, the six SRAMs, the input pins on the
notch's inner edge above the fence, the output pins on the south edge
between x = 48.7 and 99.5 um, and the clock, reset and scan pins on the west
edge. The check-node units gather round the fence, since every layer moves
posteriors between them and the fence's read and write lanes, and these are
the paths that set the clock (run 01's record). Nothing pulls a cell to the
east end, so the free quarter of the core collects there.

To see what the free area would buy, run 12 placed the same netlist and
floorplan at a target density of 0.52, which spreads the cells over nearly
all of the L, and took it through the clock tree, routing and the ECO with
the scripts of run 11. Only the density differs. Sign-off's power and drop
checks were run on its ECO database.

=================================  ===============  ===============
figure                             0.62 (base)      0.52 (run 12)
=================================  ===============  ===============
setup after global placement       +8.2 ps          +3.7 ps
setup after legal placement        -8.1 ps          -15.8 ps
setup after the clock tree         +18.7 ps         +4.8 ps
setup after the ECO                +23.6 ps         +21.6 ps
hold after the ECO                 +10.0 ps         +10.1 ps
routed signal wire                 422,312 um       463,926 um
global-route congestion markers    348              332
power (sign-off)                   48.26 mW         48.96 mW
drop VDD / VSS (sign-off)          1.83% / 1.48%    1.84% / 1.49%
=================================  ===============  ===============

The base column is run 11 at every stage up to the ECO, whose scripts run
12 shares, except the routed wire length, the markers, the power and the
drop, which are run 16's, on the same placement. Spreading costs 10% more wire and 7 to 14 ps
of setup at every stage before the ECO, and it does not clear the markers,
which sit at the notch's inner edge by the fence (x = 99 um), where the
input pins and the register file's lanes meet. The drop stays where the
SRAMs are (VDD's worst point on ``u_post_store.g_macro[0]``, VSS's on
``u_msg_store.g_macro[1]``), because the logic's own current is small
beside the SRAMs' (run 16's record), so the spread logic gives no margin at
the worst points. The density stays at 0.62, and the reason is in the
specification's floorplan section.
