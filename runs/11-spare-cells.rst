Runs 27 to 30 and 33: spare cells
=================================

Release 1.0 had no spare cells, so a later change of function would have
needed new masks at every layer. The floorplan now places 64 groups of 12
cells on a 17 um grid over the L core, fixed and marked ``dont_touch``
before the first global placement (the specification, section Floorplan,
Spare cells). Every run below used the synthesized netlist of release 1.0
unchanged, and ran from the floorplan through the ECO at 4 or 8 threads.

Register-file wire rule
-----------------------

The first layout with spares (run 27) kept the register file's placement
bound of 400 ps. Six groups fell inside the fence, and the wire rule failed
on one path, an entry's fan-out net of 34.4 um followed by a capture
register 16.9 um from its shifter::

    FAIL rf_wires: 1792 entry flip-flops, 1 over 60 um, ...; longest 63.27 um
    from u_post_rf.g_entry[7].value[99]$_DFF_P_ to u_post_rf.g_read[3].captured[43]$_DFF_P_

Two runs then changed one thing each. Run 28 kept every group out of the
fence, and run 29 kept the six groups inside and bounded the paths at
370 ps. Both passed, so the fence keeps its spares and the bound is now
370 ps. Run 30 is the committed scripts (commits a79846c to 0295ebb), and
its layout equals run 29's.

===  =============================  =========  =========  ========  ==========
run  spares, bound                  rf wire    WNS (ps)   hold      area (um2)
===  =============================  =========  =========  ========  ==========
24   none, 400 ps (release 1.0)     54.88 um   +54.8      +9.9      9,603
27   6 groups in the fence, 400 ps  63.27 um   +36.9      +11.3     9,642
28   none in the fence, 400 ps      55.36 um   +28.9      +10.8     9,733
29   6 groups in the fence, 370 ps  55.81 um   +33.0      +10.1     9,691
30   as run 29, committed scripts   55.81 um   +33.0      +10.1     9,691
===  =============================  =========  =========  ========  ==========

WNS and hold are the router's figures after the ECO on its own extraction,
at SS and over SS and FF. The router's extraction reads about 11% more wire
capacitance than sign-off's (record *Runs 31 and 32: port constraints and wires of the views*), so sign-off reads setup better.

Run 33 built run 30's floorplan with the spare flip-flops marked
``dont_touch`` too, and ran placement and the clock-tree stage with its
repair, to see whether the tree builder stops on such a flip-flop. It did
not, so every spare cell carries the mark. Run 33 was made before run 30
and is numbered after it.

Sign-off with the spares
------------------------

A sign-off run on run 27's layout was stopped after 21 checks, once the
wire rule had failed. It failed only the port skew, by one register::

    FAIL  clocks       9 of 10 items passed
        fail port_skew/func/SS/clk: 0.0474 ns (at most 0.047059),
        g_cnu[5].g_low.u_cnu.wb_p[5]$_DFFE_PP_/CLK at 0.3132, mean 0.2658

Run 30's tree came out otherwise, with 38.2 ps of port skew. The whole
sign-off on run 30's layout, under a configuration of another name, passed
every check but the run record, which has no row under that name::

    PASS  slack        42 of 42 items passed, 507 s
    PASS  clocks       10 of 10 items passed, 995 s
    PASS  ir           2 of 2 items passed, 1228 s
    PASS  gatesim      24 of 24 items passed, 1393 s
    PASS  drc          3 of 3 items passed, 1409 s
    SIGNOFF FAIL so_c (not signed off): 28 passed; failed: record

Setup at SS was +44.1 ps, hold +30.5 ps at SS and +9.5 ps at FF, the drop
1.84% on VDD and 1.48% on VSS, power 48.37 mW, 47,118 placed cells.

What each check made of the spares, on run 30's layout:

===================  =========================================================
check                result
===================  =========================================================
layout check         ``spares``: 64 groups, 768 cells (1.6% of 47,118), no row
                     point more than 13.6 um from a group, each cell fixed in
                     its listed place, on the final DEF (final-targets)
equivalence          equivalent, with the registers unpaired; the 1,765
                     compare points are the 29 outputs, the register inputs
                     and the macro pins, and no spare reaches one. Sign-off's
                     ``equiv`` and ``rtl`` passed 6 of 6 items each, with no
                     entry for the spares
scan simulation      32 of 32 chains shift; 10,239 scan flip-flops on the
                     chains, and 64 spare flip-flops and 64 spare clock gates
                     left out
x-check              simulates the RTL, which has no spares, so it says
                     nothing of them; it passes in the release run
gate-level           sign-off's ``gatesim`` passed 24 of 24 on the synthesized
simulation           and the final netlist; the spare flip-flops start at a
                     random value and drive nothing
SLVT share           3,923 of 47,118 cells, 8.3%; the spares are all RVT, and
                     without them the share is 8.5%
structure            passed with no ``[[allow]]`` entry
===================  =========================================================

Repair left each group's tie net as it was in every stage, because of the
``dont_touch`` mark, and said so in its log. ``make test`` removed one
spare from the placed DEF and unfixed another, and the spares check failed
on each (14 passed, 0 failed). The own-check tests wired the first spare
flip-flop into chain 5, and the scan simulation named the spare and chain 5
(9 passed, 0 failed).

The frozen check
----------------

The ``[frozen]`` table that the specification gives for a metal-only change
(section Metal-only changes) was run once, with ``--only frozen``, against
release 1.0's final DEF on run 27's layout, which has new cells and pins.
It failed where it must and passed where nothing changed::

    FAIL  frozen       5 of 9 items passed
        pass ports: 0 changes
        fail placement: 46372 changes
        fail base_layers: 194821 changes
        fail pins: 93 changes
        fail pin_order: 25 changes
        pass outline: 0 changes
        pass layer/M8: 0 changes
        pass layer/M9: 0 changes
        pass layer/V8: 0 changes

The table of that trial had no V7. The check refuses a start that is the
final layout itself, so it was not run on an unchanged layout.

Not run: a metal-only change itself, which the next release makes.
