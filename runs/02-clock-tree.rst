Run 02: clock tree for the clock-pin slew limit
===============================================

Sign-off holds every clock pin to 60 ps at the typical corner, and we build
the tree to meet that at SS. The first routed tree aimed its leaves at the
libraries' default and reported a largest register slew of 100.5 ps at SS.
The tree builder had also given each SRAM clock pin a leaf net of its own, a
macro tree balanced apart from the registers::

    [INFO CTS-0901]  Latency 371.0 - 386.3 ps, skew 15.3 ps, largest slew at a register 100.5 ps, wire 34007 um

We now take the twelve SRAM clock pins (``rclk`` and ``wclk`` of six macros)
off the clock net before the tree is built, and build it with
``-max_sink_slew 60 -max_slew 45``. The leaf aim of 45 ps was needed for the
clock gates too, whose pins stood at 72 to 75 ps at SS with the default aim.
After the tree, each SRAM was first hung on one BUFx12, fed from the same net
as the nearest ungated leaf buffer. The fakeregfile clock pins are at the top
of the macro, and the posterior SRAMs stand under the north edge, so the
nearest row is about 33 um below the pins. On extracted wires at the typical
corner the posterior SRAMs 0 and 1 then saw 70 ps, and most of it came from
the buffer's own output slew into 55 fF::

    55.2   57.8   37.4  250.7 ^ sram_clock_3_buffer/Y (BUFx12_ASAP7_75t_R)
           70.2   26.4  277.1 ^ u_post_store.g_macro[0].u_sram.u_macro/rclk (fakeregfile_128x64)

A non-default rule of double width on those nets did not help, because the
router laid them at the default width (TAPER). Each clock pin now has a
BUFx12 of its own in the row nearest to it, and the rule was dropped.

=============================  ===============  ==================  ===================
figure (SS, after the ECO)     default tree     one buffer a macro  one buffer a pin
=============================  ===============  ==================  ===================
largest register slew (tree)   100.5 ps         45.2 ps             45.2 ps
worst clock-pin slew           not measured     88.4 ps (SRAM)      58.4 ps (clock gate)
clock pins over 60 ps          not measured     8                   0
SRAM arrival from the mean     own macro tree   -58 to +44 ps       -73 to +28 ps
setup WNS after the ECO        not routed       +34.1 ps            +45.8 ps
hold WNS after the ECO         not routed       +10.1 ps            +10.2 ps
=============================  ===============  ==================  ===================

The message SRAM ``u_msg_store.g_macro[0]`` takes its clock 73 ps before the
registers' mean, because its nearest ungated leaf hangs from a higher level
of the tree. Its paths meet setup and hold at both corners, so it was left.
The clock-pin figures above are the flow's own, read at SS with the
estimate of the ECO's extraction. Sign-off's figures at the typical corner
are in the sign-off record.
