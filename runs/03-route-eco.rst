Run 03: routing, the notch pins and the routed ECO
==================================================

The router of the place-and-route tool left 186 markers, two at each of the
93 input pins on the notch's inner edge (an end-of-line spacing and a short
against an obstruction at x = 100.872 um). It takes the area outside the L
for an obstruction. OpenROAD's own checker, run on the routed DEF over the
notch's edge (x 90 to 110 um, y 60 to 134 um), reported two markers::

    violation type: Lef58EolKeepOut    srcs: net:_17605_ net:net989     (92.32, 105.74) on M3
    violation type: Corner Spacing      srcs: net:net2195 net:u_post_rf._06854_  (95.57, 89.77) on M2
    MARKERS 2

Neither marker is at a pin, and sign-off's routing check, which runs the
same checker over the whole die, found nothing there. The pins therefore
stay on their M4 tracks at the notch's edge, and the router's 186 markers
are counted as its own.

The route stage repaired timing on global routes and reported on
extracted wires. At first the stages read the extraction without loading
it into the timer, so the route and ECO reports showed slack with no wires.
Once the SPEF was written and read back for each corner, the route stage
with one clock buffer per SRAM showed a real setup miss, which the ECO stage
then repaired (922 cells changed, 1,806 nets routed again)::

    route       worst setup slack -28.8 ps, total -286.4 ps, 10 endpoints; worst hold 8.7 ps
    eco         worst setup slack 34.1 ps, total 0.0 ps; worst hold 10.1 ps

With a clock buffer for each SRAM pin (see the clock tree record) the routed design met setup
before the ECO, which still ran as a stage.

=================  =========  ======  =========  ============================
stage              WNS (ps)   TNS     hold (ps)  note
=================  =========  ======  =========  ============================
cts (estimate)     +31.0      0       +9.9       placement parasitics
global route       +30.3      0       +10.4      global-route parasitics
route              +45.8      0       +9.7       extracted, SS and FF loaded
eco                +45.8      0       +10.2      extracted, SS and FF loaded
=================  =========  ======  =========  ============================

Global routing ended with 306 tracks over the adjusted capacity (0.25) on 305
gcell edges, all of which still had free tracks, so no edge overflowed its
real capacity. The antenna check found 0 net and 0 pin violations, as the
kit's LEF has no antenna rules.
