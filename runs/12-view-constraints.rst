Runs 31 and 32: port constraints and wires of the views
=======================================================

In the read-back of release 1.0's views (run 25) the inputs' hold at FF
read -6.6 ps with the views' func SDC, where sign-off passed with +16.5 ps.
Two things were wrong, and neither lay in the port budgets themselves.

Run 31 read release 1.0's layout back with the old and the new views' SDC
and compared the port slacks by group with sign-off's report of the same
layout (run 26). Most of the -6.6 ps came from the read-back timing the
block without the constraints' ``BUFx2`` drivers on the inputs and on
``clk``: with the drivers, the old SDC already read +16.5 ps. The rest lay
in the reference register. The constraints name the register nearest the
registers' mean, and a timer takes its early arrival for a minimum delay and
its late one for a maximum. Several registers lie within 0.01 ps of the mean
but differ by about 2.6 ps between early and late, so the register that
happens to be named moves the budgets by that much. The views' SDC now
holds each port delay as a number at each corner (chiusi_ldpc_func_SS.sdc
and the like): the budget plus the registers' mean early arrival for
``-min`` and their mean late arrival for ``-max``, and less the same at the
outputs.

With the new SDC the port slacks still differed from sign-off's by up to
8.7 ps at SS on the views' SPEF, and by at most 1.5 ps on sign-off's own
SPEF. The views' SPEF came from the router's extraction, which held 79.1 pF
of wire capacitance on run 30's layout, against 71.4 pF in sign-off's.
OpenROAD's extractor, with the same rules file and the platform's layer and
via resistances, wrote a SPEF equal to sign-off's line for line but for its
date, so it now writes the views' SPEF from the final DEF.

Run 32 built the views of run 30's layout that way and read them back
against run 30's trial sign-off. Worst slack by port group, in ps, run 31
on release 1.0's layout:

==================  ==========  ==========  ==========  ==========  ==========
ports, FF           old SDC,    old SDC,    new SDC,    new SDC,    sign-off
                    no drivers  drivers     views'      sign-off's
                                            SPEF        SPEF
==================  ==========  ==========  ==========  ==========  ==========
in_data hold        -6.6        +16.5       +18.3       +16.2       +16.5
in_tag hold         -2.3        +16.9       +18.6       +16.0       +16.2
in_valid hold       +10.6       +31.1       +32.8       +32.3       +32.6
out_ready hold      +19.5       +37.5       +39.3       +39.8       +40.0
in_data setup       +402.6      +396.8      +392.2      +393.2      +393.6
==================  ==========  ==========  ==========  ==========  ==========

Worst difference from sign-off over the 18 port groups:

=======================================  =====  =====  =====  =====
run                                      SS     SS     FF     FF
                                         setup  hold   setup  hold
=======================================  =====  =====  =====  =====
31, old SDC with drivers                 7.8    7.2    6.9    3.3
31, new SDC on the router's SPEF         8.7    7.1    2.8    2.4
31, new SDC on sign-off's SPEF           1.5    1.5    0.4    0.2
32, new SDC on OpenROAD's SPEF           1.4    1.6    0.1    0.0
=======================================  =====  =====  =====  =====

Run 32's read-back ended::

    PASS ports func SS against sign-off: 18 groups, worst difference 1.4 ps setup, 1.6 ps hold (tolerance 2 ps, no slack below 0)
    PASS ports func FF against sign-off: 18 groups, worst difference 0.1 ps setup, 0.0 ps hold (tolerance 2 ps, no slack below 0)
    views check: 4 failed

The four failures are run 25's listed misses: the notch placement, the
models at SS and FF (``rst_n`` and ``in_valid``), and sta timing 9 of 188
ports in shift. The comparison was seen to fail on a slack raised by 5 ps in
a copy of sign-off's table, on a negative slack, on a DEF of another layout,
on a table cut short, on a missing report folder and on a slack that is not
a number.

``in_valid``: the router times two inputs of one gate on the same net as
switching together by default and OpenSTA times them one by one, and
``in_valid``'s hold path runs through an AO33 with two inputs on one net.
With that default off, the router's hold there equals OpenSTA's within
0.1 ps (run 31). The default lies in the router, not in the project's
scripts, so the flow keeps it (tools/README.rst). The models' setup at
``in_valid`` still reads about 10 ps more than the flat block's. Both timers
agree on the flat block's setup there, so the difference lies in how the
router writes the model, and its cause was not found.

Not compared: mode ``shift``, the TT corner, and a port path hidden behind a
worse path to the same endpoint, since sign-off's table lists the worst path
at each endpoint.
