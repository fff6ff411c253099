Chiusi-LDPC specification
=========================

Chiusi-LDPC is a window decoder for a terminated spatially coupled LDPC code.
It sits in a short-reach optical DSP, which holds 72 copies fed frame by frame
by a frame distributor in this block's notch. The block is one flat level,
``chiusi_ldpc``, on ASAP7 at 1.0625 GHz (941.176 ps), planned at about 50,000
placed cells and six SRAM macros. Release 2.1 adds a grade of the same block
at 1.125 GHz (888.889 ps), ``chiusi_ldpc_1125`` (section The 1.125 GHz
grade), and release 2.2 a derivative in a square outline at 1.0625 GHz,
``chiusi_ldpc_compact`` (section The compact derivative). This document is
the specification. The
ports and handshakes are in the interface specification, and the Python
reference model follows this document bit for bit.

Code
----

A frame has 40 positions (0 to 39). A position holds eight variable blocks
(j = 0 to 7) of Z = 16 bits, so a frame carries 5,120 coded bits. There are
42 check rows (0 to 41) of 16 checks each. Row r connects to block j of
position p = r - c for c = 0, 1, 2, where p lies in 0 to 39, through a
circulant with shift S[c][j]: check i of row r reads bit (i + S[c][j]) mod 16
of that block. Inside the frame a row has 24 edges; rows 0 and 41 have 8 and
rows 1 and 40 have 16. Every variable bit has three checks. The design rate
is 278/320, but two of the 672 checks are dependent (for each residue of r
mod 3, the rows' checks add up to the parity of the whole frame), so a frame
carries 4,450 information bits.

=====  ===  ===  ===  ===  ===  ===  ===  ===
S      j=0  j=1  j=2  j=3  j=4  j=5  j=6  j=7
=====  ===  ===  ===  ===  ===  ===  ===  ===
c=0    6    2    12   13   2    3    15   5
c=1    3    14   1    5    13   10   15   15
c=2    9    12   4    4    1    3    0    1
=====  ===  ===  ===  ===  ===  ===  ===  ===

The lifted graph has no 4-cycle. Two checks of rows r and r + 1 meet two
blocks of the same position only if two differences S[c][j] - S[c'][j] agree
over j, and blocks of positions p and p + 1 only if some
S[1][j] - S[2][j] equals some S[0][j'] - S[1][j'] (mod 16). The table was drawn
at random until the three difference columns were each distinct and the
(1, 2) and (0, 1) columns were disjoint, and the model checks this on every
run.

An edge is named by its edge index e = 8c + j (0 to 23), the same in every
layer of the row whichever order the layer reads it in.

Arithmetic
----------

=====================  ==========================================================
value                  format
=====================  ==========================================================
channel LLR            5-bit two's complement, -16 to 15; positive means bit 0
posterior P            7-bit two's complement, saturated to -63 to +63 (symmetric)
check message R        sign and 4-bit magnitude, magnitude 0 to 15 (-0 is 0)
extrinsic Q = P - R    8-bit two's complement, exact (-78 to 78)
=====================  ==========================================================

A position enters with P equal to its LLRs and every R equal to zero. A layer
is one pass over one row, and for each check it computes:

* Q_e = P_e - R_e for every edge e of the check;
* the magnitude function f(Q) = min(max(abs(Q) - 1, 0), 15);
* m1 and m2, the smallest and second smallest of f(Q_e) over the check's
  edges, and x, the edge index of an edge that gives m1;
* the parity s, the exclusive OR of the signs of all Q_e (the sign of Q is 1
  when Q < 0);
* the new message of edge e, with magnitude m2 if e = x and m1 otherwise, and
  sign s XOR sign(Q_e);
* the new posterior P_e = sat63(Q_e + R_e(new)).

Because f does not decrease, the smallest f over the other edges equals f of
the smallest abs(Q) over them, so this is offset min-sum with an offset of one
LSB. When two edges tie for the minimum, m1 = m2 and the choice of x changes no
message. The units keep the first edge in read order that gives m1 and the
model keeps the lowest edge index, so stored message words are compared only
after decompression. The hard decision of a bit is 1 when its posterior is negative.

Each check keeps its messages compressed as m1 and m2 (4 bits each), x
(5 bits) and one new sign per edge, 37 bits a check and 592 bits a row.

Schedule
--------

Window and anchor
~~~~~~~~~~~~~~~~~

The anchor A is the oldest position that has not retired. Its rows are A,
A + 1 and A + 2, and its syndrome is that of those 48 checks on the current
hard decisions. The decoder sweeps a window of rows back and forth over the
frame. Every two consecutive layers are adjacent rows, so they share two
positions (or one at the frame's edges), and the register file holds exactly
those.

Sweeps
~~~~~~

A frame starts with A = 0 and a forward sweep over rows 0 to 3. Then the
sweeps alternate.

* A forward sweep ends at its top row T. The backward sweep that follows
  starts at T + 1, or at 40 when T is 41, and ends at the anchor as it stands
  after the forward sweep's decision.
* A backward sweep ends at the anchor A_b. The forward sweep that follows
  starts at A_b + 1 and ends at min(A + 3, 41), with A the anchor after the
  backward sweep's decision.

Each sweep ends with one decision, taken on the anchor from the hard
decisions as they stand after the sweep's last write-back.

* The anchor passes when all of its 48 checks are satisfied.
* It retires when it passes and early exit is enabled, or when its count of
  extra passes has reached the cap. Otherwise it stalls, and its count goes up
  by one.
* A retiring anchor leaves with its 128 hard decisions and an unconverged flag,
  which is set when it did not pass at the decision that retires it (section
  Frame status gives how the flags reach the output). A moves on to A + 1 and
  the new anchor's count starts at zero.
* When position 39 retires, the frame ends.

The cap (0 to 3, default 3) and early exit (default on) come from the
configuration in force for the frame. With early exit off every anchor makes
exactly cap extra passes. With no stall, a sweep has four rows and retires one
position, so a position takes four layers. A clean frame takes exactly 158
layers, because the sweep that decides position 38 runs 38 to 41 and the last
one is only 40, 39.

Example, with no stall: 0 1 2 3 (A = 0 retires), 4 3 2 1 (A = 1 retires),
2 3 4 5, 6 5 4 3, 4 5 6 7, and so on. If A = 4 stalls after 4 5 6 7, the
backward sweep is 8 7 6 5 4, and the next forward sweep is 5 6 7 if it stalls
again or 5 6 7 8 if it retires.

Freezing
~~~~~~~~

A retired position's hard decisions are frozen: they are the ones emitted, and
later write-backs no longer change them. Its posteriors and its rows' messages
keep being updated as for any other position, in the register file and in the
store. This replaces the plan's rule that a write-back to a frozen position
returns the posterior as read, because that rule leaves the extrinsic values
of a retired position's rows inconsistent with its posterior. A position retires at its decision, so the write-backs of the sweep that
decided it still update it, and those of the following sweep no longer do.

Because every rule above refers only to the order of layers and the hard
decisions after a sweep's last write-back, the decoded output depends only on
the frame's LLRs and configuration, never on back-pressure, input gaps or
pipeline stalls. The model computes the layers one after another in the same
order.

Output room
~~~~~~~~~~~

The output queue holds two positions. A sweep may start only while the
positions in the queue plus the places reserved for undecided sweeps are fewer
than two, and it reserves a place when it starts. Its decision frees the place,
and fills it with the position if the anchor retires. Otherwise the decoder
waits at the layer boundary, and the wait is not a pass. A position counts in
the queue until its last beat has left the queue for the output registers.

Frame status
~~~~~~~~~~~~

Every output beat carries its position's unconverged flag, except the last
beat of a frame (``out_last``), which is high when any of the frame's 40
positions retired unconverged. The RS decoder then learns a frame's status
from its last beat without counting flags. The first seven beats of position
39 still show that position alone.

The output queue keeps a frame flag for this. It is set when a beat whose
position is flagged leaves the queue, and cleared when the frame's last beat
leaves it and by reset. The last beat is sent with its own flag or the frame
flag. A flagged last beat both sets and clears the flag, and the clear wins,
so that a frame whose only unconverged position is 39 does not pass its
status on to the next frame. The flag's next value is
``!rst & !(issue & last) & (flag | (issue & unconverged))``. The flag is
taken where beats leave the queue, ahead of the output and skid registers, so
both registers hold the same value and back-pressure changes nothing. Every
frame, short, restarted and long ones included, leaves exactly 320 beats with
one last beat, so the flag clears once a frame.

For example, a frame whose only unconverged position is 0 has
``out_unconverged`` high on beats 0 to 7 and 319. A frame whose only
unconverged position is 39 has it high on beats 312 to 319, and a clean frame
after it has it high on no beat.

This is the rule of releases 1.2 and 2.0. Release 1.2 made it as a
metal-only change on release 1.1's layout (section Metal-only changes), and
release 2.0 has it in its RTL. In releases 1.0 and 1.1 the last beat carries
the flag of position 39 alone, and that is the only difference at the ports
between 1.1 and the later releases.

Pipeline
--------

Edges per cycle
~~~~~~~~~~~~~~~

Each check-node unit takes E = 4 edges a cycle (``EDGES_PER_CYCLE``). An edge
is one block of 16 posteriors (112 bits). E = 3 gives a 10-cycle layer and
about 40 cycles a position before frame ends, so it cannot meet the target.
E = 6 was estimated at half as many cells again, and E = 4 comes nearer the
planned size, so only E = 4 is built.

Stages
~~~~~~

A layer reads its blocks in groups. A group is either one store word (two
blocks of one position) or four blocks of one position from the register
file. Each group passes through the same stages, one cycle each.

=====  ===========================================================================
stage  work
=====  ===========================================================================
I      the controller issues the group: store read address, register-file
       entries, and the message sign word of the position if this is its first
       group
D      store data or register-file entries, multiplexer, circulant shift by
       S[c][j], capture register inside the register-file fence
Q      transport to the 16 units, R_old from the message staging,
       Q = P - R_old, registered with its control
M      running m1, m2, x and parity of the layer, and Q into the unit's
       extrinsic buffer
X      per write lane: Q from the buffer, new message, sat63(Q + R_new) into
       the write-back register (one X cycle handles up to six blocks)
W      transport back, inverse shift, register-file write or store write, and
       the hard-decision update
=====  ===========================================================================

With a layer's last group in D at cycle 0, its first X is cycle 3 and its first
write-back (W) is cycle 4. The read-to-write-back pipeline is therefore four
cycles, as the architecture fixes it.

Block routing
~~~~~~~~~~~~~

For a layer on row r that follows row r_prev and precedes row r_next, with
P(r) = {r - 2, r - 1, r} within 0 to 39:

* the register file holds P(r) and P(r_prev) in common, and the layer reads
  those positions from it, in ascending order;
* the other position (at most one) comes from the posterior store, and is read
  first;
* positions in P(r) and P(r_next) in common are written back to the register
  file, in ascending order, four blocks a cycle;
* the other position (at most one) is written back to the store, one word
  (two blocks) a cycle.

The first layer of a frame has no r_prev. The last layer of a sweep takes
r_next as the first row of the next sweep, even when the frame may end there,
because the register file is then simply not read again. A block of position p
lives in register-file entry 8 (p mod 2) + j, so a position that enters takes
the entries of the one that leaves.

Steady state
~~~~~~~~~~~~

With the previous layer's last group in D at cycle 0 and three positions a
layer:

==========  =================================================================
cycles      what happens
==========  =================================================================
1 to 4      D of the new layer's store position, one word (two blocks) a cycle
4 to 7      W of the previous layer: 16 shared blocks to the register file,
            four a cycle in the order in which the new layer reads them, and
            the leaving position to the store, one word a cycle
5 to 8      D of the new layer's shared blocks, each one cycle after its W
==========  =================================================================

That is an 8-cycle layer, 32 cycles a retired position and about 1,300 cycles
a frame. The turnaround 40, 41, 40 comes in two kinds: a forward sweep that
ends at 41 followed by a backward sweep from 40, or a forward sweep that ends
at 40 (the anchor is 37 after the backward sweep's decision) followed by a
backward sweep from 41. The decision falls after the first row 41 in the
first kind and after row 40 in the second. The target is 40 cycles a position
or better.

Write-back phase
~~~~~~~~~~~~~~~~

Each layer has an X phase of five cycles, X0 to X4. Write-back lanes are used
in X0 to X3 and land in W0 to W3 (X + 1). The message store writes the layer's
five message words in X0 to X4, one a cycle: the two minimum words first,
then the sign words for c = 0, 1 and 2. One layer is in its X phase at a time.

Interlocks
~~~~~~~~~~

The table above is the steady state, not a rule that the logic relies on. The
controller holds back a group, a layer or a phase until what it needs is ready:

* A register-file group waits until each of its four entries has no pending
  write. A layer sets the pending bits of the entries that it will write when
  its first group issues, and each W clears its entries. The group may issue
  in the cycle of that W, so its D reads the entry in the next cycle.
* A store group waits until its position has arrived.
* A layer's first group waits until the layer two before it has finished its
  X phase, so at most two layers are in flight and the two running minimum
  sets of each unit suffice.
* A layer's first group waits until its two minimum words have been read, and
  every message read waits until the layer that writes that word of that row
  has written it.
* A layer's X0 waits until its last group has passed M, the previous layer's
  X phase has ended, and, if the previous layer ended a sweep, the decision has
  been registered.
* While a decision is outstanding, the next sweep may run ahead only on rows
  that do not depend on it: a backward sweep down to row A + 2, a forward
  sweep up to row A + 2, and neither when A is 39. (A forward sweep's row
  A + 3 does not depend on the decision either, but whether it ends the sweep
  does, so the controller waits there too.)
* A sweep's first layer waits for room in the output queue, and the first
  layer of a frame waits until the previous frame's last decision.

RTL assertions check that at most two layers are in flight, that a layer's
last write-back lands at most ten cycles after its last D when nothing but the
previous X phase holds it, that no register-file group reads an entry with a
pending write, that no SRAM address is read and written in one cycle, and that
each decision is registered before the next layer's first write-back.

Decisions
~~~~~~~~~

The hard decisions of positions A - 2 to A + 2 stand in a five-entry window of
128 bits each, with positions outside the frame at zero. W updates an entry
only for A <= p <= A + 2, so frozen entries stay as they were. A sweep writes
back every position from A to A + 2, so the window is current at every
decision even though positions A + 3 and A + 4 are not kept. The cycle after a
sweep's last W registers whether all 48 checks pass, together with the
retirement choice, and the next edge carries out the decision. On a retirement the window moves down by one entry (a zero entry
enters at the top), the anchor's entry goes to the output queue, and the
message slot of row A is marked empty.

Memories
--------

Posterior store
~~~~~~~~~~~~~~~

Four ``fakeregfile_128x64`` macros side by side form one 256-bit word of 128
addresses. A word holds two blocks, block 2w in bits 0 to 111 and block
2w + 1 in bits 128 to 239, with bit i of a block at bits 7i to 7i + 6. A
position takes four words in one of 32 position slots, at address
4 * slot + w. The store has one read port and one write port. Write-backs own
the write port when they use it, and arrivals take it otherwise, one block a
cycle under the write mask.

Positions take slots in arrival order, counted by a 7-bit sequence number whose
low five bits give the slot. A slot is free once its position can no longer be
read, which is when A is at least p + 3, or when the frame has ended. The
unpacker starts a new position only into a free slot.

Message store
~~~~~~~~~~~~~

Two ``fakeregfile_64x64`` macros form one 128-bit word of 64 addresses. Row r
has slot r mod 8 and five words at address 8 (r mod 8) + k.

====  ==================================================================
word  contents
====  ==================================================================
0     checks 0 to 7, check i at bits 13i to 13i + 12: m1 (bits 0 to 3),
      m2 (4 to 7), x (8 to 12)
1     checks 8 to 15, in the same way
2+c   new signs of edges (c, j), check i at bit 16j + i
====  ==================================================================

Only rows A to A + 4 are live, so slots modulo 8 never collide. Each slot has a
valid bit in place of a clear. A layer's messages read as zero while the bit is
clear, the layer's X phase sets it, and it is cleared when its row drops below
the anchor and at the start of each frame.

Both macros read one cycle after the address. The kit ships no usable model
for them, so each wrapper has its own model, and it asserts that no address is
read and written in the same cycle.

Register file
~~~~~~~~~~~~~

Sixteen entries of 112 bits in flip-flops, each behind its own clock gate.
Read lane l of a register-file group reads block 4h + l of the position, and
write lane l writes the same block, so each entry has one write lane and each
read lane a four-way choice.

Check-node units
~~~~~~~~~~~~~~~~

Unit i handles check i of the current row. It holds two running minimum sets
(one per layer parity), two staged minimum words, the eight staged signs of
the group's position, four Q registers and an extrinsic buffer of 32 entries
of 8 bits. The buffer entry of block j of position p is 8 (p mod 4) + j, so
the positions of two consecutive layers never share an entry.

Budgets
-------

Full scan in 32 chains of at most 350 flops caps the design at 11,200 flops,
and the plan keeps 3% of that free (10,900). The table gives the count of the
first synthesis (runs, run 01).

=====================================================  ======
group                                                  flops
=====================================================  ======
register file, 16 x 112                                1,792
read capture, 4 x 112                                  448
extrinsic buffers, 16 units x 32 x 8                   4,096
Q registers, 16 units x 4 x 8                          512
M stage control, 16 units x 12                         192
running minimum sets, 16 x 2 x 14                      448
staged minimum words and signs, 16 x (2 x 13 + 8)      544
write-back registers, 16 units x 6 x 7                 672
hard-decision window, 5 x 128                          640
controller, other state                                317
unpacker (skid buffer 182)                             231
output queue and output stage                          341
reset synchronizer and tree                            9
total                                                  10,241
=====================================================  ======

Floorplan
---------

The outline follows from 46% utilization: cell area with every flop counted
as its scan twin, plus macro area, over the L-shaped core. The first synthesis
gives 7,120 um2 of cells, and the macros take 4 x 8.36 x 33.6 plus
2 x 8.36 x 28.0 = 1,592 um2, so the L core must be 18,940 um2. The die is a
bounding box W x H with W = 1.5 H and its northeast quarter removed for the
frame distributor, and the core keeps a margin m = 2.16 um on every edge, the
notch's included. The L core then has the area 1.125 H^2 - 5 m H + 4 m^2,
which gives H = 134.46 um and W = 201.69 um after rounding to rows and sites,
with the notch's corner at (100.872, 67.230) um and 18,908 um2 of L core
(46.1% used). After routing, the cells and macros fill 50.35% of the L core,
with taps and spare cells left out (run 34). The outline is a real six-point
die, so the notch needs no blockage.

=====================  ======================================================
object                 place
=====================  ======================================================
register-file fence    45 x 50 um at the inner corner of the L, across
                       y = H/2, ending at the notch's edge; it holds the
                       entries, read multiplexers, shifters and capture
                       registers
posterior SRAMs        upright in a row under the north edge of the west
                       quarter, mirrored (MY) so that their M4 pins face
                       east, with a 10 um channel kept free after each
message SRAMs          either side of the fence's southern half, facing it
check-node units       west and east of the fence in the southern half,
                       placed by the timing-driven placer
input pins             M4, along the notch's inner edge above the fence
output pins            south edge, where release 1.1 has them
clock, reset, scan     west edge, below the posterior SRAMs, where release
                       1.1 has them
=====================  ======================================================

The register-file rule is that routed wire from any entry flop to its capture
flop is at most 60 um, counted over every net along the path with each net's
whole route, branches to other loads included. The fence's diagonal is 67 um,
so the placer alone left 69 entry flops over the limit. During timing-driven
placement only, the flow bounds the entry-to-capture paths at 370 ps, and
removes the bound before repair. At 450 ps one path still came to 63.7 um,
from an entry whose output net runs 36.8 um to the four read lanes' first
multiplexers, through a capture register 17.1 um from its shifter output
(run 16), and at 400 ps the longest path was 54.9 um (run 17). The bound
came down to 370 ps when spare cells joined the fence (see Spare cells), and
the longest path is now 55.8 um, from ``u_post_rf.g_entry[7].value[27]`` to
``u_post_rf.g_read[3].captured[97]`` (run 34). In release 2.0 it is 55.78 um
(run 58). The register
file's own scan chains keep scan links off the entries' output nets (see
Scan).

Since release 2.0 the south and west pins are not placed by the placer but
taken from a table of release 1.1's pins (``flow/edge_pins.tsv``), so that
the abstract stays 1.1's. Placed by the placer after 2.0's netlist, 95 of
them moved, and the register clock spread and the register-file wire rule
both failed on that layout (runs 52 and 58).

The placer packs the cells at its target density of 0.62 round what they
connect to, which all lies west of the east message SRAM's east edge at
x = 110.1 um: the fence, the SRAMs, the input pins above the fence, the
output pins between x = 45.2 and 51.3 um on the south edge, and the west
edge's pins. The logic therefore ends at x = 176.5 um, and the east end of
the south arm beyond it holds only taps and spare cells. That end is the
largest free area of the L core, about 1,750 of the 4,800 um2 that hold no
logic, and most of the rest lies along the west edge and in the channels
between the posterior SRAMs. These figures are from run 34's placement, and
its final layout gives the same. Spreading the cells over the whole L at a
density of 0.52 cost 10% more wire and 7 to 14 ps of setup at every stage
from placement to the clock tree, cleared none of the congestion at the
notch's inner edge, and left the drop's worst points, which lie on the
SRAMs, where they were (run 12), so the density stays at 0.62.

Spare cells
~~~~~~~~~~~

A later change of function must be possible in the metal layers alone, so
the floorplan carries groups of spare cells. The mix follows the synthesized
netlist's 38,891 cells, counted by function:

=========  =====  ===========================  ====================================
cell       count  in the synthesized netlist   reason
=========  =====  ===========================  ====================================
INVx1      2      5,844 inverters              the most used gate; one can also
                                               complement a select or a result
BUFx2      1      32 (3,173 after repair)      drives a long patch wire or adds
                                               hold delay
NAND2x1    1      428                          small enables and qualifiers
NOR2x1     1      238                          small enables and qualifiers
AO32x1     1      5,336                        the most used AND-OR; with inputs
                                               joined it also serves as AO22 or
                                               AO21
OAI22x1    1      960                          the most used OR-AND-invert; as
                                               OAI21 with two inputs joined
XOR2x2     1      960, and 667 XNOR2           parity and syndrome logic; the size
                                               that synthesis uses most
AO22x1     1      230                          the kit has no two-input
                                               multiplexer, so AO22 with one of the
                                               inverters on its select is one
SDFHx1     1      10,239 flip-flops            a new state bit, as a scan flip-flop
ICGx2      1      930 clock gates              a gated clock for new registers
TIELOx1    1      --                           ties the group's 29 inputs low
=========  =====  ===========================  ====================================

A group is 12 cells in one row, 5.83 um long, with the tie cell in the
middle. Every input of the group, the clock pins of the flip-flop and the
clock gate included, is tied low by the group's own ``TIELOx1`` through a
net of its own (``spare_NN_low``), and no output drives anything. The spare
flip-flop is therefore on no scan chain, and no spare hangs on the clock
tree. The cells are in RVT, the flavour of three quarters of the netlist.

The groups stand on a square grid of 17 um pitch, centred on the L core's
bounding box. Each grid point gets a group at the nearest free stretch of a
row within half a pitch. A stretch is free where it is clear of the macros
and their 2 um halos, of the SRAMs' pin channels (10 um east of each
posterior SRAM, 3 um on the message SRAMs' pin sides) and of the taps, and a
group lies wholly inside the register-file fence or wholly outside it. Grid
points in the notch, in the row of posterior SRAMs and in the channels get
no group. The result is 64 groups and 768 cells, 1.6% of the 47,118 placed
cells, and no point of the rows lies farther than 13.6 um from a group's
centre (run 34, every fourth row sampled at 1 um steps; sampled on every row
every 0.25 um, two points beside the east posterior SRAM lie 13.75 um from
one, run 78). In a floorplan tried on an 18 um grid before run 27, the
point beside the last posterior SRAM fell in its pin channel and was
dropped, which left the channel's north end 17.8 um from a group, so the
pitch is 17 um.

Six groups lie inside the register-file fence, whose cells fill about 60% of
it. With them inside, the placement bound of 400 ps left one
entry-to-capture path at 63.3 um (run 27), against 55.4 um with none inside
(run 28). The bound is now 370 ps, which gives 55.8 um with the six groups
inside (run 29), so the fence keeps its spares.

The groups are placed after the scan flip-flops are swapped in and before
the first global placement, with status FIXED and a ``dont_touch`` mark on
every cell and tie net, so that placement, repair, the clock tree, the ECO
stage and fill leave them as they are. The floorplan writes their list
(``reports/spares.tsv``), and the layout check holds the final DEF to it:
every listed cell in its place and orientation, fixed, with the group's mix,
its inputs on its own tie cell and its outputs open, and no row point
farther than 15 um from a group. The spare cells are left out of the
starting utilization, since they came after the outline was frozen.

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit a7040b2 on, together with this outline:
a bounding box of 201.690 x 134.460 um (27,119 um2) with the notch's corner
at (100.872, 67.230) um, fixed in the flow's settings. A later RTL change
needs a reason from a report, a review or a failing test, and the design's
coverage is checked on every landing from here on. One such change followed
(commit 271f287): the SRAM wrappers gate the macros' clocks, because of the
sign-off report on static drop (section Clocks, modes and gating).

Release 2.0's RTL is frozen from commit 4d7bc1c on. It carries change 1 in
its sources (section Frame status) and the power changes of section Power,
with the same outline, and a later RTL change again needs a reason from a
report, a review or a failing test.

Power grid
----------

M1 and M2 carry the followpins. M5 and M6 carry straps of 0.12 and 0.288 um
on a 5.4 um pitch, M7 straps of 0.544 um every 10.8 um join M6 to M8, and
M8 and M9 form a mesh of 2 um straps, their widest, on a 6 um pitch, which
carries power alone. Each SRAM has its own M5 straps on a 1.08 um pitch over
its M4 rails, joined to the M6 straps. Signals route on M1 to M7.

Static drop must stay within 2% of the supply (12.6 mV at 0.63 V) on each
rail, with 1.5 mW for each SRAM on top of its own power. After the SRAM
clocks were gated, each SRAM draws about 3.5 mW of its own at the sustained
workload, so 5.0 mW with the 1.5 mW, or 7.9 mA at 0.63 V, out of the block's
48.37 mW (run 34). The SRAMs are the worst points on both rails, because
their current comes down a narrow stack to their M4 rails. With the M7
straps every 21.6 um the drop was 2.13% on VDD (run 19), so they stay at
10.8 um.

Sign-off feeds each rail at an assumed bump map: bumps of each rail on a
50 um grid, VDD's offset by 25 um in x and y from VSS's, 16 um pads on M9,
with VSS's grid through (12.5, 17) um (``make bump-sources`` writes the feed
points). The chip's bump map is not the block's, so the same map was placed
at five origins (runs 17 and 20 to 23). The worst point is always at the
north-west posterior SRAM, about (6.3, 115.5) um, and its drop follows the
distance from there to its rail's nearest bump: 1.84% at 39.1 um, 1.90% and
1.93% at 44.6 um, and 2.13% at 46.4 um, where only four VSS bumps remain
inside the L. On the release layout the map as stated gives 1.84% (11.6 mV)
on VDD and 1.48% (9.35 mV) on VSS (run 34). The integration notes state the
map, with a bump of each rail within 40 um of that point, as a requirement on
the chip.

Scan
----

After the floorplan every flop but the synchronizer's two becomes the kit's
``SDFHx1``, whose scan enable is ``scan_en``. After a first global placement
the chains are stitched by location. The register file's 2,240 flops form
seven chains of 320 of their own, inside its fence, and the other 7,999 form
the remaining 25 chains, 24 of 320 and one of 319 (run 34). Each set is
sorted from south to north into bands of equal count, and each chain runs
east along the lower half of its band and back west along the upper half, so
that ``scan_in`` and ``scan_out`` both sit on the west edge. A register-file
chain leaves the fence through its output buffer, which joins the fence, so
no entry's output net carries a scan link out of the fence (see the
register-file rule under Floorplan). ``SDFHx1`` has only an inverted output,
so a chain inverts at every link.

Resets
------

``rst_n`` asserts asynchronously and releases through ``ldpc_reset_sync``, a
two-stage synchronizer whose output asserts at once. It feeds a registered
reset tree, and every other flip-flop takes a synchronous reset from it, since
the kit's scan flip-flops have no reset pin. The datapath registers, the
register file and the buffers hold no state across layers that is read before
it is written, so they have no reset. ``rst_n`` must stay low for at least
four cycles of ``clk``. A reset empties every frame in flight and restores the
default configuration.

Clocks, modes and gating
------------------------

There is one clock, ``clk``. Mode ``func`` runs it at 941.176 ps (888.889 ps
in the 1.125 GHz grade, section The 1.125 GHz grade) and mode ``shift`` at 10
ns with ``scan_en`` at 1. Setup uncertainty is 28 ps and hold uncertainty 8 ps
in both, and timing takes 5% OCV on cells and nets. The SRAMs have a typical
view only, which every corner scales by how the kit's own flip-flops change
from TT (``scripts/sram_derate_basis.py`` reads them from the kit's Liberty):
its delays by 0.67 early and 1.40 late, and its timing checks by 1.0 early and
2.1 late. The flip-flops' clock-to-output is 0.67 to 0.81 times TT at FF and
1.32 to 1.58 times at SS (1.39 to 1.49 at the median), and their setup at SS
is up to 2.07 times TT at the tables' smallest slews. So the view's 218 ps
read counts as 146 ps early and 305 ps late, and each SRAM input has 105 ps of
setup and the view's 50 ps of hold at every corner, since no hold check is
taken below the view's (the flip-flops' hold at FF is 0.71 to 0.87 times TT at
the median). Every figure on an SRAM path is an estimate. Synthesis picks the
threshold of each cell from LVT, RVT and SLVT; most cells come out RVT, and
SLVT stays far under the limit of 35%. Clock gates use the kit's ICG cell
behind ``ldpc_clock_gate``, whose test enable is ``scan_en``: one per
register-file entry, one per buffer entry group, and more inferred by
synthesis.

The tree is built at the slow corner with a skew target of 30 ps, sinks
aimed at 50 ps of slew and M5 as its wire layer. In the release layout it
has 787 buffers, 689 of them leaves, and 237 of its buffers stand inside
the register-file fence. Sign-off reads a mean register clock arrival of
349 ps at SS, a skew of 66.1 ps across all registers, 38.2 ps at most
between a port register and the mean (the limit is 47.1 ps, 5% of the
period), and 30.3 ps of clock-pin slew at TT. The flow's own report at SS
puts the worst clock pin at 58.2 ps, the clock pin of the read clock gate of
``u_post_store.g_macro[3]``, against the tree's target of 60 ps (run 34).
In run 24's layout, read on its extracted wires, the late arrivals at SS lie
within 21.2 ps over the 385 ungated registers and within 16.4 ps behind any
one clock gate, but the mean arrival behind one gate differs from that
behind another by up to 58.5 ps, and this makes the spread of 65.7 ps over
the register clock pins. The tree
builder clocks a gate earlier the more buffer levels follow it (the 918
register gates' clock pins arrive from 221 to 319 ps), and the spread is
where this falls short. The five register-file entries whose gates drive two
buffer levels (entries 2, 7, 10, 11 and 14) take 111 to 118 ps below the gate
against 75 to 85 ps for the other eleven, yet their gates are clocked at most
14 ps earlier, so their 560 flip-flops arrive 15.5 to 36.5 ps after the
registers' late mean of 338.1 ps, while the early end (29.2 ps before it) is
check-node unit registers within 34 um of the south edge. The clock-tree
stage's DEF of the same layout, timed on placement estimates, already
spreads these pins over 70.6 ps with the same entries latest, so routing did
not cause the spread. In run 34's layout, read the same way, the register
clock pins spread over 70.6 ps late and 63.8 ps early at SS
(``flow/clock_report.tcl``).

Release 2.0 builds the tree from its 462 gates in the same way, with three
changes (record *Clock tree of release 2.0: the tree kept as built*): clock buffers that feed only fenced cells join the fence
at the nearest point inside instead of their loads' centre, an SRAM pair
whose leaf input comes less than 30 ps before the registers hangs one level
higher and the driver of each net that a pair joins takes the next size up
until its buffers are back within 2 ps, and repair leaves the tree's buffers
and gates as built. The clock report now extracts the final DEF as sign-off
does. On the release layout the tree has 660 buffers on 5 to 7 levels to a
register and 35.2 mm of clock wire, the register clock pins spread 39.4 ps
late and 37.7 ps early at SS, and no port register lies more than 20.0 ps
from the mean (run 58).

Each SRAM wrapper also gates the macro's two clocks, the read clock by the
read enable and the write clock by the write enable, each through its own
``ldpc_clock_gate`` with ``scan_en`` as test enable. The macros' view charges
1.345 pJ for every rising and every falling edge on ``rclk`` and on ``wclk``,
so with both pins on ``clk`` each macro drew about 5.7 mW at 1.0625 GHz
whether it was accessed or not, about 34 of the block's 62 mW in sign-off (run
07). The gate's latch takes the enable while ``clk`` is low, so the enable
must be set up at the gate, one gate delay ahead of the macro's pin, just as
the address is set up at the macro. The enables also stay on the macros'
``ren_in`` and ``wen_in``. A read therefore still returns the addressed word
one cycle after the address, the output still holds while no read is made, and
a write with the enable low still changes nothing. In shift mode ``scan_en``
opens all twelve gates, as it opens every other gate, and the macros' contents
are then undefined. This change was made after RTL freeze because of the sign-
off report on static IR drop, whose worst points on both rails lay on the
SRAMs.

The gates sit at the root of each macro's clock branch. The RTL's gate is
the kit's smallest, whose slew into a macro clock pin (25 fF, up to 56 um
from the nearest row of registers) would be about 370 ps at the slow corner,
so the clock-tree step puts a ``BUFx16f`` beside each of the twelve gates to
drive the pin. After the register tree is built, each gate's clock input is
fed from the same net as the nearest ungated leaf buffer of that tree, and
the pair is placed a third of the way from that leaf to the macro's clock
pin, which keeps both the tree's branch to the gate and the buffer's wire to
the pin within the tree's slew target. The pair takes the place of a leaf
buffer, so the macro sees about the registers' arrival, late by the
difference between the pair's delay and the leaf's.

Power
-----

Power is judged at SS in the steady state of the sustained workload
(``+case=workload +figure``), with activity counted from 800 to 4,000 ns of
the run, which lies between its first and last retirement at any speed from
22 to 40 cycles a position. Each SRAM counts its own power and another
1.5 mW. Release 2.0 must draw at most 46.5 mW there, and at most 1,396 pJ a
decoded position, which is the power times the cycles a position times the
period, so a slower decoder gains nothing.

Release 1.2's function, built from RTL with 1.1's flow, draws 49.69 mW in
that window (run 45), 1,491 pJ a position at 31.89 cycles. Sign-off's
instance report splits it as follows.

=====================================  ======  =====================================
group                                      mW  what drives it
=====================================  ======  =====================================
SRAM macros, their own                  21.01  clock edges of enabled cycles
SRAM macros, added for the drop          9.00  1.5 mW each
combinational logic                      8.31  data toggles
flip-flops, clock pins and data          5.35  clock edges behind open gates
clock tree buffers                       2.96  every edge of ``clk``
clock gates                              1.75  every edge of ``clk``
leakage                                  1.31  cells present
total                                   49.69
=====================================  ======  =====================================

Each macro draws 1.345 pJ on every edge of an enabled read or write clock,
2.69 pJ an enabled cycle, whatever it reads or writes, or 2.858 mW for one
enabled cycle a cycle. A posterior macro draws 3.445 mW of internal power
and a message macro 3.539 mW, which is 1.205 and 1.238 enabled cycles a
cycle. The macros' leakage, 0.13 mW each, is in the leakage row. A layer
reads one position of four words from the posterior store and writes one
back, and every word spans all four macros, so layers give each posterior
macro about 0.95 enabled cycles a cycle. An arriving block is half a word,
and the store enables the write clocks of all four macros for it, although
its mask covers two of them. Arrivals come at one block every four cycles in
the steady state, so half of their 0.25 enables a cycle are wasted in each
macro. Each layer reads and writes five message words a row, and the first
visit of a row reads a slot whose valid bit is clear, whose data the
check-node units replace by zero (``msg_rd_zero``). A row is visited about
four times in a frame.

The changes for release 2.0 and what each is expected to save:

#. An arrival enables only the two posterior macros that its half covers.
   In ``ldpc_post_store``, macro m's write enable becomes an eviction, or an
   arrival whose half selects m (``ar_half`` for macros 2 and 3, its
   complement for 0 and 1). ``ar_half`` comes straight from the unpacker's
   block counter flop. This saves 0.125 enables a cycle in each of four
   macros, 1.43 mW.
#. A message read of a slot whose valid bit is clear is not made. In
   ``ldpc_window_ctrl``, the read enable is the request (``sign_read`` or
   ``prefetch``) qualified by the slot's valid bit in the cycle of the read,
   which is the bit that ``msg_rd_zero`` registers, so the units see the
   same zero as before. In the workload 204 reads a frame of 1,276 cycles
   go from each macro, 0.91 mW.
#. The clock tree is built from the gate structure, each gate placed by its
   leaves and the levels above it balanced (section Clocks, modes and
   gating). Most of the tree's power is the edges at the flip-flops' and
   gates' clock pins, which every tree has: 1.1's 787 buffers drew 3.16 mW,
   and this build's 525 draw 2.96 mW. A tree of fewer levels is expected to
   save about 0.3 mW. It must also bring the register clock spread at SS to
   at most 40 ps (30 ps is the tree's own aim), as the flow's clock report
   reads it on sign-off's extraction, and port skew to at most 35 ps at
   every corner and mode, as sign-off's port-skew item reads it.
#. Cells off the critical paths are downsized after routing, on sign-off's
   extraction, without spending the hold margin at FF. The 4,450 repair and
   hold buffers draw 1.45 mW and the combinational cells 7.19 mW, so a
   tenth less input capacitance is worth about 0.5 mW.

The four add up to about 3.1 mW, 46.6 mW, which is short of the goal by
about 0.1 mW. The activity of the workload decides what else is built
(below). If the power or energy goal is still missed after three well-founded
attempts, it stays on the pending list with its best figure and cause, and
release 1.2 stays the signed-off release.

The first two change no port, cycle or result, and the bench runs bit for
bit as before. Neither adds state, since the mask half and the slot's valid
bit already exist. Each is checked by an assertion in the module that makes
it, like the wrappers' ``no_read_write_collision``, so that every bench run
catches a mutant that makes a skipped access or skips a needed one. The
posterior macros' write enables must equal an eviction, or an arrival whose
half covers the macro. A message read must be made exactly when one is
requested and its slot is valid, and ``msg_rd_zero`` must be high in the
cycle after a request exactly when no read was made. The assertions rest
while reset is applied or on its way down the tree, and the store's also
during scan shift, as the wrappers' check does. They compare the gates'
enable inputs, not their clocks. An extra bench beside the locked one runs the locked bench's
file with more runs (turnarounds and restarts under heavy arrival and
output stalls), so that the new logic meets evictions and arrivals in one
cycle and first visits at each kind of turnaround. The enables are counted
by cause in the power window by a monitor bound into the stores, which is a
measurement and not a bench. Changes 1 and 2 are measured by the six macro
rows of sign-off's power report, which depend only on the gated clocks'
edges, and changes 3 and 4 by the clock-buffer, clock-gate and
combinational rows on the same RTL.

Two more kinds of waste were measured from the workload's activity before
anything was built for them: registers that load every cycle but hold their
value, and shifters, read multiplexers and unit inputs that toggle while no
group issues. The controller registers the read selects and shift amounts
only when a group issues, so they already hold while nothing issues. But a
store group changes them too, and read lanes 2 and 3, which capture only on
register-file groups, then pass new entries through their multiplexers and
shifters to no one. Their data pins toggle 0.48 times a cycle while 0.24
captures are made, which is about 0.4 mW in the lanes and the units'
inputs behind them. So a fifth change is built:

5. Lanes 2 and 3 take their entry select and shift from a copy of the
   controller's that loads only on register-file groups
   (``d_rf_parity``, ``d_rf_half`` and ``d_rf_c``), so they hold over store
   groups. The copy adds four flip-flops and no gate in the read path, and
   the assertion ``rf_lane_selects`` holds it equal to the group's selects
   whenever those lanes capture.

The registers that load but hold are worth at most 0.3 mW before the cost
of their gates, most of it the units' M-stage control copies, so they were
not changed. The monitor also finds writes that are never read: the last
layer of a sweep that retires its anchor writes position A-2 to the store
and row A's messages, about 2.3 mW in all. Whether they are dead is known
only from the retirement decision, which comes after the write, so keeping
them would mean staging four store words and five message words until the
decision, and 2.0 does not do it. Clock gates that share an enable are
merged in synthesis instead:

6. Synthesis had put about six register bits behind each gate that it
   inferred, by the gate's drive, which gave 930 gates on 375 enables, and
   each gate draws power on every clock edge. It now puts up to 32 bits
   behind one gate, which leaves 462 gates, and the tree builds the branch
   below each. The gates' power falls from 1.74 to 1.20 mW and the tree's
   from 2.94 to 2.72 mW (runs 47 and 48), since the tree has half as many
   gates to reach.

With all six, release 2.0 draws 46.16 mW in the window and 1,385.5 pJ a
position (run 59), against 49.69 mW and 1,491 pJ for release 1.2's function.
The SRAMs' own power fell by 2.36 mW, the clock gates' by 0.64 mW, the
tree's by 0.14 mW and the combinational logic's by 0.37 mW. Record *Power of release 2.0* gives
the table by group and by unit.

The 1.125 GHz grade
-------------------

Release 2.1 adds a second grade of the same block for the DSP's 112.5 Gb/s
lanes, where the decoder runs at a hundredth of the lane rate, 1.125 GHz.
It is hardened from 2.0's frozen RTL (commit 4d7bc1c) in the same outline
with the same pins, so that the chip can take either grade's abstract into
the same slot. The 1.0625 GHz grade stays a product and is built from the
same sources, unchanged.

Names. The grade is signed off as ``chiusi_ldpc_1125``
(``signoff/chiusi_ldpc_1125.toml``, with the limits
``signoff/chiusi_ldpc_1125.limits.toml`` and the design file
``design_1125.json``, whose clock has a period of 0.888889 ns). The top,
the clock, the modes and the port prefixes are those of ``chiusi_ldpc``:
``chiusi_ldpc``, ``clk``, ``func`` and ``shift``, ``in_``, ``out_`` and
``scan_``. The 1.0625 GHz grade keeps the name ``chiusi_ldpc`` and its
limits. In make both are values of ``GRADE``.

Period and port delays. Mode ``func`` runs ``clk`` at 888.889 ps, with 28 ps
of setup and 8 ps of hold uncertainty as before, since the jitter does not
change with the rate, and the same derates: 5% OCV, and on the SRAMs' typical
views 0.67 early and 1.40 late on their delays and 1.0 early and 2.1 late on
their timing checks (section Clocks, modes and gating). Scan shift stays at 10
ns. The frame distributor and the RS decoder move to the same clock, and the
chip divides each cycle between the blocks in the same shares, so the port
budgets are the 1.0625 GHz grade's scaled by the clock: 376 ps x 888.889 /
941.176 = 355.1 ps on the inputs and 470 ps x 888.889 / 941.176 = 443.9 ps on
the outputs, rounded up to 356 and 444 ps. ``rst_n`` is bounded to one period,
888.889 ps.

=====================  ====================  =====================
                       ``chiusi_ldpc``       ``chiusi_ldpc_1125``
=====================  ====================  =====================
clock, mode ``func``   941.176 ps            888.889 ps
input budget           376 ps                356 ps
output budget          470 ps                444 ps
``rst_n`` bound        941.176 ps            888.889 ps
power, steady state    46.5 mW at most       49.2 mW at most
energy a position      1,396 pJ at most      1,396 pJ at most
=====================  ====================  =====================

Power budget. Power in the same steady-state window of the sustained
workload is at most 49.2 mW, which is 46.5 mW scaled by the clock
(49.24 mW), and energy a decoded position is at most 1,396 pJ as in 2.0.
Of the two, power binds first: 49.2 mW is 1,394.7 pJ at 31.89 cycles a
position. Release 2.0's 46.16 mW (run 59) holds 10.27 mW that does not
scale with the clock, 9.0 mW of SRAM allowance and 1.27 mW of leakage. The
rest, 35.89 mW, scales to 38.0 mW, so 2.0's cells at the new clock draw
about 48.3 mW and leave about 0.9 mW for closure. Leakage and the SRAM
allowance cost less a position at the shorter period, so the grade's
switching energy can rise by about 2% within both goals. SLVT is used on
failing paths only.

Shared and own. One RTL, one set of constraints and one flow serve both
grades. The functional constraints are in ``constraints/func_body.sdc``,
and each grade's own file (``constraints/chiusi_ldpc.sdc``,
``constraints/chiusi_ldpc_1125.sdc``) sets its period and port budgets as
numbers and then reads it. Shift, the derates, the drivers and the loads
are common to both. The sign-off configurations share
``signoff/chiusi_ldpc.shared.toml`` (macro models, the extra bench,
inserted scan ports and resets); since release 2.2 each design's feed points
stand in a file of its own (section The compact derivative). The outline,
the pins (``flow/edge_pins.tsv``), the grid, the fence, the spare cells,
the register file's 370 ps placement bound and the clock tree's settings
are the same. Every flow setting that 2.1 adds or changes is a grade
variable in ``flow/settings.tcl``, whose value there is 2.0's; the 1.125 GHz
grade's own values stand in ``flow/grade_chiusi_ldpc_1125.tcl``:

* ``sizing_needs_setup`` 1: the ECO stage downsizes no cell while setup
  fails after its repair.
* ``rf_scan_out_in_fence`` 1: the scan output buffers of the register-file
  chains join the fence, so that a chain's last entry drives a net inside
  it. In the grade's first layout (run 65) one entry drove the buffer at the
  west edge, and the register file's wire rule, which counts an entry's
  output net whole, read 63.19 um there.
* ``rf_scan_restitch`` 1: the register-file chains are stitched again on
  the legal placement, in bands and with the same scan inputs and outputs,
  so that no link runs across the fence after the timing-driven placement
  (58.55 um in run 65).
* ``clock_trim_spread`` 34: after the ECO stage, the clock cells that drive
  the latest and the earliest registers step in threshold flavour, one
  cell at a time on the ECO stage's extraction, until the registers' late
  arrivals at SS lie within 34 ps. A flavour has the same footprint and
  pins in every threshold, so no wire changes. Run 65's spread was 44.5 ps.
  A change stands only if hold keeps the flow's 10 ps margin.

How each is built. ``make GRADE=chiusi_ldpc`` (the default) builds the
1.0625 GHz grade in ``build/``, and ``make GRADE=chiusi_ldpc_1125`` builds
the other in ``build/chiusi_ldpc_1125/``, each from synthesis at its own
period. Until a change of their inputs rebuilds them, make stops each
grade's GDS, views and sign-off unless its final DEF and netlist have its
release's SHA-256 digests (``make digest-check``): since release 2.3 run
106's for both. ``make signoff`` builds and signs off
the grades (with the compact derivative since 2.2, side by side), and runs
the project's checks on each.
An RTL change would have to stay bit-exact and cycle for cycle at the ports,
rebuild both grades, and keep the flop limit (32 chains of 350).

Timing of the grade. Run 58's routed layout, timed at 888.889 ps on
sign-off's SS extraction (run 63, ``flow/path_groups.tcl``), has 21 failing
setup endpoints, worst -41.0 ps and -500.4 ps in all: ten SRAM write-mask
pins of ``u_post_store.g_macro[1]`` behind ``u_ctrl.ev_en``, worst -41.0 ps,
and eleven of the check-node units' minimum search, worst -13.2 ps. No
clock-gate enable and no register-file read through the shifters fails.
2.0's ECO stage had downsized no cell there: it started at +8.4 ps on its
extraction, under the 15 ps sizing margin. Synthesized at 888.889 ps, the
grade's netlist has 38,861 cells against 39,222 and about the same area,
and its layout meets setup with no lever beyond those above. Release
2.3's layout (run 106), built with the SRAMs' checks derated, has +42.2 ps
of setup at SS and +9.0 ps of hold at FF on sign-off's timing, a register
clock spread of 39.6 ps at SS, register-file wires of 37.48 um at most,
7.7% of its cells in SLVT (5.1% in the 1.0625 GHz grade's), and draws
48.10 mW and 1,363.5 pJ a position (run 107). Record *Timing of the
1.125 GHz grade* gives the paths by group before and after, and record
*Power of the 1.125 GHz grade* the power by group and by unit.

The compact derivative
----------------------

Release 2.2 adds a derivative for a second DSP, whose decoders stand in rows
along strips of frame distributors, each decoder abutting a strip with its
north edge, so that no notch is filled. That chip carries 72 of them and
wants each as small as it can be at the same clock. The derivative,
``chiusi_ldpc_compact``, is hardened from 2.0's frozen RTL (commit 4d7bc1c)
at 1.0625 GHz in a square outline. Both grades of the L stay products, built
from the same sources and unchanged.

Names. It is signed off as ``chiusi_ldpc_compact``
(``signoff/chiusi_ldpc_compact.toml``, with the limits
``signoff/chiusi_ldpc_compact.limits.toml``, the design file
``design_compact.json`` with the 1.0625 GHz grade's period, and its own feed
points). It builds in ``build/chiusi_ldpc_compact/``, and its views carry its
name in their file names. The top module stays ``chiusi_ldpc``, as in the L:
the locked bench and every sign-off configuration name that top, and the two
outlines serve different chips, which never hold both. The clock, the modes
and the port prefixes are unchanged.

Targets. Every target of the 1.0625 GHz grade stands but the outline and
the pin sides: the same clock, uncertainty, derates, port budgets (376 and
470 ps), port skew aim, chains, layers, SLVT share, register-file wire rule,
clock spread bound, power and energy goals, cycles a position and spare
cells. The die area is at most 15,500 um2.

Outline. The square's core holds the cells and macros at 60% starting
utilization, counted as the L's 46% (section Floorplan): 2.0's netlist,
with every flop as its scan twin, has 7,029.1 um2 of cells and 1,591.7 um2
of macros, 8,620.8 um2, so the core needs 14,368 um2, 119.87 um a side. Rounded
to 444 rows and 2,220 sites it is 119.88 um a side (14,371.2 um2, 60.0%
used), and with the 2.16 um margin the die is 124.20 um a side, 15,425.6
um2. That is 24% less than the L's 20,341 um2.

Pins. The input stream lies in the middle of the north edge, which abuts
the distributor strip, the output stream in the middle of the south edge,
and clock, reset and scan on the west edge; the east edge has none. Each pin
lies on a track of its layer and ends on its edge
(``flow/pins_chiusi_ldpc_compact.tcl``).

.. list-table:: The derivative's pins
   :header-rows: 1
   :widths: 10 50 8 14 18

   * - edge
     - ports, west to east or south to north
     - pins
     - layer
     - span
   * - north
     - ``in_valid``, ``in_ready``, ``in_first``, ``in_last``,
       ``in_config``, ``in_tag[7:0]``, ``in_data[79:0]``
     - 93
     - M5
     - 0.48 um pitch, 40.04 to 84.20 um
   * - south
     - ``out_valid``, ``out_ready``, ``out_first``, ``out_last``,
       ``out_unconverged``, ``out_tag[7:0]``, ``out_data[15:0]``
     - 29
     - M5
     - 0.48 um pitch, 55.40 to 68.84 um
   * - west
     - ``scan_in[k]`` and ``scan_out[k]`` at the height where chain k's
       flops are expected (the register-file chains 0 to 6 over the fence's
       height, the others in bands over the core), ``clk``, ``rst_n`` and
       ``scan_en`` in the middle
     - 67
     - M4 and M6 by turns
     - 1.73 um pitch, 5.00 to 119.20 um

Floorplan. From north to south, following the data
(``flow/floorplan_chiusi_ldpc_compact.tcl``):

=====================  ======================================================
object                 place
=====================  ======================================================
input pins             middle of the north edge
unpacker, controller   placed freely; the placer puts them in the band
                       between the north edge and the posterior SRAMs
posterior SRAMs        upright in a row centred in x, mirrored (MY) so that
                       their pins face east, each with a 10 um channel after
                       it, lower edge at y = 74.256 um, centres 33.14 um from
                       the north edge and at x = 34.58, 52.94, 71.30 and
                       89.66 um
register-file fence    43.2 x 52.0 um, x = 40.50 to 83.70 um, y = 20.25 to
                       72.25 um, wholly south of the SRAM row and its 2 um
                       halo
message SRAMs          either side of the fence at its middle height, 3 um
                       from it, pins towards it, centres at (33.32, 46.16)
                       and (90.88, 46.16) um
check-node units       placed freely round the fence
output queue           a region of 24.0 x 11.84 um centred in x on the south
                       edge, under the ``out_*`` pins
=====================  ======================================================

No SRAM stands in a corner or along an edge: every SRAM's centre lies at
least 33 um from every edge, which keeps a rail's nearest bump within 35.4
um of it at every shift of the bump map. The floorplan script stops on an
SRAM centre nearer than that, and on any macro or halo over the fence.

The placer closes a region that holds cells to every other cell, the
clock tree's buffers included. Regions for the check-node units (0 to 7
west of the fence, 8 to 15 east of it) and for the controller and unpacker
would have tiled the whole core and left the tree's buffers no rows, so
only the output queue, which the placer had put in the north band with the
controller on the first trial, 112 um from its pins, has one, no larger
than it needs. The check-node units therefore do not keep to the plan's
west and east halves; the placer rings them round the fence.

Grid, feed points and drop. The grid has the L's layers and widths
(section Power grid) but for two pitches, each set by the drop at the bump
map's worst shifts. M7's straps stand twice as close (5.4 um): on the first
trial the drop reached 2.08% on VDD at the west SRAMs, most of it in the
mesh. M5's straps stand twice as close too (2.7 um): on the next layout
three shifts were over 2% at row ends beside the outer posterior SRAMs,
whose rows drew their supply along M1 and M2 from a strap 3.3 to 4.0 um
away on one side only, 2.0 to 2.8 mV above the mesh's own drop there; on a
2.7 um pitch every row point lies within 2.7 um of a strap of each rail.
Sign-off's feed points come from the assumed bump map
with sites whose pad would leave the square dropped
(``signoff/chiusi_ldpc_compact.feed.toml``, written by ``make bump-sources
GRADE=chiusi_ldpc_compact``). Each design has its own feed-point file, since
included files cannot override each other and the outlines differ. The bump
scan's targets are every SRAM's centre and the die's four corners
(``make bump-scan GRADE=chiusi_ldpc_compact``), and ``make drop-shifts``
runs sign-off's power and drop checks at the worst shift of each target and
on the 16 shifts of a 12.5 um lattice, both rails moving together
(records *Floorplan of the compact derivative* and *Drop of the compact
derivative at every shift*).

Spare cells. The L's rule stands: groups of the L's twelve cells, fixed and
tied, no point of the rows farther than 13.6 um from a group, and no more
than six groups in the register-file fence. The L's 17 um grid alone does
not serve the square. Centred on it with seven rows and eight columns, two
of them over the fence, it gives 48 groups with six in the fence, and the
farthest point of the rows lies 14.40 um from a group, in the 1 um strips
of row between the fence and the message SRAMs' halos: two columns of
groups over the 43.2 um fence stand 13.1 um in x from its edges, and the
groups beyond the strips are blocked by the SRAMs. With nine groups in the
fence the figure is 14.27 um, and no uniform grid with at most six in the
fence reached 13.6 um. So the fence takes its groups at points of its own
(``spare_fence_points``, in um from its south-west corner), and outside
it the grid is 17 um in x by 15.5 um in y, centred on the core, with each
point keeping its group on its own side of the fence
(``spare_keep_fence_side``); the grid's points in the fence take no group.
The six points, three of them near the fence's west edge beside the strip
by the west message SRAM, came from a search of the reach with the groups
outside the fence fixed (``scripts/spare_fence_search.py``). There are 50
groups, six in the fence, and the farthest point of the rows lies 13.47 um
from a group, sampled every 0.25 um on every row (``make spare-grid``). The
layout check holds the derivative to 13.6 um, sampling every 0.5 um.

Clock tree. The tree is built as 2.0's (record *Clock tree of release 2.0:
the tree kept as built*), with one change: the builder may copy clock gates
to sit by their registers (``cts_clone_clock_gates``). In the square, gates
that serve every check-node unit have registers over 95 x 96 um, and the
builder gave each of them 13 to 18 buffers; without copies the tree had
1,164 buffers on 5 to 7 levels, the registers' late arrivals at SS spread
65.9 ps at the clock-tree stage, and 64.3 ps on the routed layout. With
copies the release layout's tree has 636 buffers and 747 clock gates, 285
of them copies, on 6 to 8 levels, and the registers' late arrivals at SS
spread 35.1 ps on the ECO stage's database; the clock trim (section The
1.125 GHz grade), aiming at 30 ps, brings that to 26.7 ps (run 110). On
release 2.2's layout (run 96) the tree spread 43.7 ps before the trim and
31.2 ps after it, on run 90's 52.3 ps and 30.7 ps, and on run 79's 43.2 ps
and 31.7 ps.

Scan. 32 chains of at most 321 flops, as in the L; the register-file chains'
scan outputs stay inside the fence, and those chains are stitched again on
the legal placement, as in the 1.125 GHz grade.

Placement density and the register-file bound. The derivative places at a
density of 0.72, above the floor of 0.6645 that the placer reports for its
rows outside the macros, halos and channels; the first trial routed there
with no overflow and no violation (run 73). The register-file bound stays
2.0's 370 ps: the release layout's longest register-file path is 44.30 um
(run 110; 50.54 um on run 96's, 43.25 um on run 90's and 52.91 um on run
79's).

ECO stage. It times gates as sign-off does (``eco_timing_as_signoff``), and
downsizes no cell while setup fails (``sizing_needs_setup``).

Threshold trim. The derivative's power goal has the least margin of the
three designs, and with the SRAMs' checks derated its placement reads far
worse than the L's, so repair leaves it nearly twice the L's SLVT cells
and setup far over the ECO stage's sizing margin. After the clock trim,
the trim stage gives each SLVT data cell LVT while the worst setup path
through it keeps that margin of 15 ps at SS (``vt_trim_setup_margin``): in
the release layout 3,718 of 4,029 cells, with setup at +15.2 ps and power
at 46.37 mW against 46.79 mW without the trim (runs 111 and 109).

Shared and own. One RTL, one set of constraints and one flow serve the three
designs. The derivative takes the 1.0625 GHz grade's constraints
(``constraints/chiusi_ldpc.sdc``), so its synthesized netlist is that
grade's, and make stops its GDS, views and sign-off unless the digests are
equal. Its floorplan and pins stand in ``flow/floorplan_chiusi_ldpc_compact.tcl``
and ``flow/pins_chiusi_ldpc_compact.tcl``, read in place of the L's, and its
settings in ``flow/grade_chiusi_ldpc_compact.tcl``: target utilization,
outline, fence size, SRAM edge distance, pin layers and pitch, output-queue
region, spare grid, placement density, the M5 and M7 pitches, gate copies,
clock trim, the register-file chains' settings and the ECO stage's. Every setting that
2.2 adds to the shared scripts (``spare_pitch_y``, ``spare_grid_offset``,
``spare_keep_fence_side``, ``cts_clone_clock_gates``) has 2.0's behaviour as
its value in ``flow/settings.tcl``, so the L grades' final DEF and netlist
stay their releases' byte for byte, which make's digest checks hold.

How each is built. ``make GRADE=chiusi_ldpc_compact`` builds the derivative;
``make signoff`` builds and signs off the three designs side by side and runs
the project's checks on each. The project's checks take each design's own
targets: the layout check judges the square, 60%, its pin sides and its
keep-outs for the derivative, and views-check its own abstract.

Metal-only changes
------------------

A change of function after a release is made in the metal layers alone, with
the spare cells (section Floorplan, Spare cells). Every cell keeps its place
and orientation, spares, taps, fill and decaps included, and so do the power
grid (the M1 and M2 rails, the straps on M5 to M7 and the M8 and M9 mesh with
their vias), the pins and the outline. Only signal wires and their vias on M1
to M7 change.

The base is the release's routed database, rebuilt from the release's commit
in a clean checkout with ``make final`` at the release's thread count. The
flow is deterministic there: two builds of one commit gave the same DEF
(runs 17 and 24). The change is a script on that database, like the ECO
stage, with any RTL or test change kept as a patch that make applies to a
copy of the design. From the synthesized new RTL it takes the cone to add,
gives each new gate to a spare of the nearest group, takes the spare's inputs
off the group's ``spare_NN_low`` net, connects its pins, removes the wires of
every net it touched and routes them again with the incremental global and
detailed router. It places, moves, resizes and removes no cell and leaves
the fill as it is.

A spare flip-flop or clock gate takes its clock from the nearest leaf buffer
of the register tree that has no clock gate above it, as the SRAM clock gates
do (section Clocks, modes and gating): a wire from that buffer's output net
to the spare's ``CLK`` pin, on M1 to M7. A spare gate then clocks the spare
flip-flops behind it through their own ``CLK`` wires. The tree has 52 such
leaf buffers, and a spare clock gate lies 19.6 um from the nearest on
average and 61.3 um at most (run 34, ``flow/clock_report.tcl``), so
the leaf gains one clock pin and a wire of that length, whose arrival and
skew the change's sign-off times like any other. A change may instead tap
the wire of an ungated tree net where it passes nearer.

The change has a sign-off configuration of its own, with the same limits and
a ``[frozen]`` table against the base's DEF:

.. code-block:: toml

   [frozen]
   start = "build/flow/final.def"
   keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
   layers = ["V7", "M8", "V8", "M9"]

``placement`` and ``base_layers`` fail on any cell, fill or tap that was
added, removed, moved, turned or resized, ``pins``, ``pin_order``,
``ports`` and ``outline`` on any change at the boundary, and ``layers`` on
any wire, via or fill that changed on the layers that carry power alone. The
rails and straps on M1 to M7 share their layers with signal wires, which the
change may alter, so the frozen check does not cover them. The change script
touches no special net, and a comparison of the base's and the change's DEF
shows it: a cell, pin, special net, row or the die that differs, or a net
outside the change's list of touched nets with other wires, fails it, and it
counts the changed shapes on each layer. Sign-off's grid and drop checks run
again on the changed layout.

Change 1: frame status on the last beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first change (release 1.2) added the output queue's frame flag (section
Frame status) on release 1.1's routed layout. Its patch, stage, sign-off
configuration and checks stand in the release commit e6b232f and are rebuilt
from there (the README's releases). Release 2.0 carries the flag in its RTL.

Synthesis of the patched RTL differed from 1.1's in three cones: the new
register and the next values of ``skid_unconverged`` and
``out_unconverged``. Three nets of 1.1's netlist already carried what they
needed, each with reset folded in (the beat is a frame's last, the head
position's flag, and the queue's reset). With F the flag, L and X the first
two nets, F's next value is !L & (!rst & F | X), an ``AO22`` fed by an
inverter on L and a ``NOR2`` of the reset and the flop's QN, and the beat's
flag is L & F | X, an ``AO32`` fed by an inverter on QN.

The flag changes only when a beat issues or in reset, which is exactly the
enable of the beat counter's clock gate, so the flag flop hung on that gate's
clock net beside ``beat[0]`` to ``beat[2]``. It joined chain 28 between
``beat[0]`` and ``beat[1]``, which grew to 321. All six cells came from spare
group 50, 4.3 um from the queue. The 13 nets whose pins changed were routed
again, with one jog on M5 and the rest on M2 to M4, and every other net kept
its wires (records *Runs 37 and 38: metal-only change 1 on the layout* and *Runs 39 to 44: release 1.2*).
