Chiusi-LDPC runs
================

Each row is one run of the flow, with the stage it reached and the figures
read from its reports. WNS and TNS are setup slack in mode ``func`` at the
slow corner, hold is the worst hold slack over the slow and fast corners, and
area is the placed cell area in um2. A figure on an SRAM path is an estimate,
because the SRAMs have only a typical timing model. A run that decided
something also has a short record of its own in this folder.

===  ===========  ================  ==========  ==========  ==========  ========  ==========  =====
run  commit       stage reached     WNS (ps)    TNS (ps)    hold        overflow  DRC count   area
===  ===========  ================  ==========  ==========  ==========  ========  ==========  =====
01   dcbaf6b      legal placement   -23.0       -71.0       ideal       none      not run     9,038
02   uncommitted  route             +24.4       0           +11.3       0         186 router  9,395
03   uncommitted  sign-off (whole)  +32.0       0           +8.0        0         0           9,470
04   uncommitted  eco               +34.1       0           +10.1       0         186 router  9,470
05   uncommitted  eco               +45.8       0           +10.2       0         186 router  9,493
06   uncommitted  eco               +20.6       0           +10.3       0         186 router  not kept
07   6c8a175      sign-off (whole)  +38.9       0           +9.8        0         0           9,450
08   750460a      sign-off, record  +38.9       0           +9.8        0         0           9,450
===  ===========  ================  ==========  ==========  ==========  ========  ==========  =====

From run 02 on, overflow counts gcell edges over their real capacity at the
end of global routing (every edge over the adjusted capacity still had free
tracks). The DRC count is sign-off's routing and deck markers where a
sign-off ran, else the router's own markers, all 186 of which sit at the
notch pins (run 03's record). Run 02 is the first routed layout, timed on
global-route estimates. Runs 03 and 07 give sign-off's figures (setup at SS,
hold at FF), the others the flow's own on extracted wires at SS and FF. Run
03 had each SRAM on one clock buffer and the first grid; run 04 is that
layout timed on extracted wires, run 05 gives each SRAM clock pin a buffer
of its own, run 06 adds the wider M8 and M9 mesh and the denser M7, and run
07 the denser SRAM straps and the moved bump grid. Their records are
02-clock-tree.rst, 03-route-eco.rst, 04-power-grid.rst and 05-signoff.rst.

Run 08 is sign-off run again on run 07's layout with ``--record``, which
wrote ``runs/signoff.csv``. Its figures equal run 07's; its verdict was FAIL
only because the pending list still held the row for the missing record,
which is now removed, so the open items are the static drop and the
register file's wire rule.
