Runs 19 to 23: the power grid and the bump map after the SRAM clock gates
==========================================================================

With the SRAM clocks gated, the drop on run 17's layout is 1.84% on VDD and
1.48% on VSS, so the grid was judged again. Run 04's record put two of its
three changes at a cost: the M7 straps at 10.8 um instead of 21.6 um took
routing tracks, and setup after the ECO fell by about 20 ps with them. Run
19 took the M7 straps back to 21.6 um on the same netlist and scripts as run
17, and sign-off's power and drop checks ran on both.

===============================  ==============  ==============
figure                           M7 at 10.8 um   M7 at 21.6 um
                                 (run 17)        (run 19)
===============================  ==============  ==============
setup after the ECO              +54.8 ps        +38.9 ps
hold after the ECO               +9.9 ps         +10.1 ps
routed signal wire               423,700 um      418,602 um
global-route congestion markers  221             294
drop VDD                         1.84%           2.13%
drop VSS                         1.48%           2.03%
===============================  ==============  ==============

The sparse M7 fails the drop on both rails, and the dense M7 no longer costs
setup on this layout, so the dense M7 stays. The wide M8 and M9 mesh carries
power alone and costs no signal track, and the SRAMs' own M5 straps on a
1.08 um pitch lie over macros that no signal crosses below M5. Both stay.

The bump map
------------

The chip's bump map is not the block's to choose, so sign-off's drop check
ran on run 17's layout with five placements of the same map: each rail's
bumps on a 50 um grid, VDD's offset by 25 um in x and y from VSS's, 16 um
pads, four feed points on each covered M9 strap. Only the grid's origin
differs (``make bump-sources`` with ``BUMP_VDD`` and ``BUMP_VSS``). The
worst point of each rail is listed with the distance from
``u_post_store.g_macro[0]``'s worst point, (6.34, 115.5) um, to that rail's
nearest bump.

===  =============  =============  ==============================  ==============================
run  VSS site       VDD site       VDD drop (nearest VDD bump)     VSS drop (nearest VSS bump)
===  =============  =============  ==============================  ==============================
17   (12.5, 17)     (37.5, 42)     1.84% at post g0 (39.1 um)      1.48% at msg g1 (6.3 um)
20   (0, 0)         (25, 25)       1.37% at msg g1 (20.9 um)       2.13% at post g0 (46.4 um)
21   (37.5, 42)     (12.5, 17)     1.46% at msg g1 (6.3 um)        1.84% at post g0 (39.1 um)
22   (25, 0)        (0, 25)        1.90% at post g0 (44.6 um)      1.27% at a buffer (24.4 um)
23   (0, 25)        (25, 0)        1.26% at post g2 (24.4 um)      1.93% at post g0 (44.6 um)
===  =============  =============  ==============================  ==============================

Here post g0 is ``u_post_store.g_macro[0]`` at the west end of the SRAM row,
post g2 its third neighbour, and msg g1 ``u_msg_store.g_macro[1]``. The
drop is set by the distance from the north-west SRAM to its rail's nearest
bump: up to 44.6 um it stays within 2% (1.93% at worst), at 46.4 um, with
only four VSS bumps left inside the L, it reaches 2.13%. The integration
notes therefore ask for a bump of each rail within 40 um of that point, on
a grid no coarser than the one assumed. Power and
drop rest on the SRAMs' typical-only views and are estimates.
