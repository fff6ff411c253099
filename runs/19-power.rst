Power of release 2.0
====================

Release 2.0 must draw at most 46.5 mW in the steady state of the sustained
workload, and at most 1,396 pJ a decoded position. These runs start from
release 1.2's function built as a base from RTL with 1.1's flow (run 45) and
add the specification's power changes one at a time (section Power). Every
figure is sign-off's power check at SS over 800 to 4,000 ns of
``+case=workload +figure``, with the SRAMs' typical views and 1.5 mW for
each SRAM, so every figure is an estimate. ``make power-breakdown`` splits a
run's power report by group and by unit, and measures the flip-flops' clock
pins in OpenSTA with their other pins held still. ``make power-enables``
counts each SRAM's clock enables by cause in the same window with a monitor
bound into the design in Verilator.

Where the power went
--------------------

Run 45 is a whole sign-off of the new base, at commit ad359f5 with the RTL
of release 1.2. It failed only the two power goals and the run record, whose
figures had moved::

    fail power_mw: 49.686, recorded as 48.368 (within 0.967)
    SIGNOFF FAIL chiusi_ldpc (not signed off): 27 passed; failed: goals, record

So the steady state of 1.2's function is 49.69 mW and 1,491 pJ a position at
31.89 cycles, which replaces the plan's 50.0 mW estimate. The SRAMs' own
power was 21.0 mW of it, and the monitor gave each posterior macro 1.203
enabled cycles a cycle, 0.953 from layers and 0.250 from arrivals, of which
0.125 fell outside the arrival's write mask. Each message macro had 0.624
enabled read cycles a cycle, of which 0.167 read a slot whose valid bit was
clear and whose data the units replace by zero.

The monitor also found writes that are never read (0.118 a cycle on each
posterior macro and 0.159 on each message macro), 994 clock gates on 472
enables, and read lanes 2 and 3 passing new data through their
multiplexers and shifters on store groups, when they capture nothing.

Changes and their savings
-------------------------

=====  =========================================  ========  ===========  ======
run    change                                     power mW  SRAMs' own   gates
=====  =========================================  ========  ===========  ======
45     release 1.2's function, 1.1's flow         49.69     21.01        1.75
46     arrivals enable only the macros under      48.13     18.61        1.87
       their half, no read of an empty slot
47     read lanes 2 and 3 hold over store groups  46.90     18.62        1.74
48     up to 32 bits behind each inferred gate    46.31     18.65        1.20
54     the clock tree, sign-off's extraction and  46.41     18.65        1.20
       sizing in the ECO stage
59     south and west pins where 1.1 has them     46.16     18.65        1.11
       (the release layout; record *Runs 52
       to 62: release 2.0*)
=====  =========================================  ========  ===========  ======

Run 46 saved 2.39 mW in the SRAMs, as the monitor's counts predict
(0.125 enables a cycle on four posterior macros and 0.167 on two message
macros, at 2.858 mW for one enable a cycle), but the layout came out with
508 more buffers and 519 more gates than run 45, and the standard cells drew
0.84 mW more. The standard cells of one RTL thus move by about half a
milliwatt from one layout to the next. After the change the monitor counts
0.598 posterior write enables and 0.458 message read enables a cycle, with
no arrival outside its mask and no read of an empty slot.

Run 47's lanes took the combinational logic from 7.26 to 6.56 mW, more than
the 0.4 mW that the activity had promised, part of it the layout's spread.

Run 48 is synthesis with ``-max_bits 32`` on its clock gating. It left 462
gates where there were 930, the gates drew 1.20 mW in place of 1.74 and the
tree 2.72 mW in place of 2.94, since the tree reaches half as many gates.
The registers' clock pins are the same. This change cost the clock spread
(record *Runs 52 to 62: release 2.0*).

The assertions that hold the two SRAM changes to their causes each failed
once on a copy of the RTL with its qualifier taken out::

    %Error: ldpc_post_store.sv:54: Assertion failed in chiusi_ldpc_tb.dut.u_post_store.g_macro[2].write_enable_by_cause: write enable of posterior macro 2 is 1 with eviction 0, arrival 1, half 0
    %Error: ldpc_window_ctrl.sv:911: Assertion failed in chiusi_ldpc_tb.dut.u_ctrl.msg_read_by_slot: message read enable 1 for a request 1 of slot 0, valid 0

Sign-off's mutants run without the RTL's assertions, so a mutant that only
enables a macro whose mask is zero changes no output, and one survived
(``u_post_store.ar_half`` stuck at 1 in macro 3's write enable). A checker
bound into the design from an extra bench caught it in Verilator, but the
mutants check builds its benches on a flattened netlist, where the bound
paths do not exist, so that bench could not stay (``error run: the bench
does not build``). The survivor is listed in the README.

Before and after by group and by unit
-------------------------------------

Run 45 is release 1.2's function on 1.1's flow and run 59 is release 2.0's
release layout, both split by ``make power-breakdown`` (mW, SS, steady
state):

===========================================  =======  =======  =======
group                                        run 45   run 59   change
===========================================  =======  =======  =======
SRAM macros, own dynamic power                21.007   18.645   -2.362
SRAM allowance of the drop analysis            9.000    9.000        0
tree buffers and buffers on clock nets         3.089    2.946   -0.143
clock gates                                    1.753    1.114   -0.639
flip-flop clock pins                           2.211    2.208   -0.003
registers, less their clock pins              3.140    3.173   +0.033
combinational logic                            8.177    7.807   -0.370
leakage                                        1.309    1.268   -0.041
total                                         49.686   46.161   -3.525
===========================================  =======  =======  =======

==============  =======  =======  =======
unit            run 45   run 59   change
==============  =======  =======  =======
u_post_rf         4.459    4.031   -0.428
u_ctrl            1.216    1.102   -0.114
CNUs              8.908    8.476   -0.432
u_post_store     14.937   13.558   -1.379
u_msg_store       7.764    6.787   -0.977
u_unpack          0.141    0.123   -0.018
u_output          0.158    0.125   -0.033
reset tree        0.009    0.009        0
clock tree        3.092    2.949   -0.143
spares            0.001    0.001        0
SRAM allowance    9.000    9.000        0
total            49.686   46.161   -3.525
==============  =======  =======  =======

Run 59 draws 46.16 mW against the goal of 46.5 mW and 1,385.5 pJ a position
against 1,396 pJ, at 31.89 cycles a position, so both goals pass with
0.34 mW and 10.5 pJ to spare. That margin is smaller than the half
milliwatt by which one RTL's standard cells moved between layouts (run 46),
so a later change of the layout can take the block over the goal again.
The tree's target of fewer buffers was not reached: it has 660 buffers
against 525 in run 45, because the 462 larger gates need branches of their
own, yet it draws less, since half as many gates are reached.

Not run
-------

Changes 1 to 6 were measured in the order above on layouts of their own, so
each step also carries the layouts' spread. The writes that are never read
(about 2.3 mW) and the registers that load but hold (at most 0.3 mW) were
not changed (the specification, section Power). Runs 46 to 48 ran only the
power, timing and clock checks of sign-off.
