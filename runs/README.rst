Chiusi-LDPC runs
================

Each row is one run of the flow, with the stage it reached and the figures
read from its reports. WNS and TNS are setup slack in mode ``func`` at the
slow corner, hold is the worst hold slack over the slow and fast corners, and
area is the placed cell area in um2. A figure on an SRAM path is an estimate,
because the SRAMs have only a typical timing model. A run that decided
something also has a short record of its own in this folder.

===  =======  ===============  =========  =========  ========  ========  =========  =====
run  commit   stage reached    WNS (ps)   TNS (ps)   hold      overflow  DRC count  area
===  =======  ===============  =========  =========  ========  ========  =========  =====
01   dcbaf6b  legal placement  -23.0      -71.0      ideal     none      not run    9,038
===  =======  ===============  =========  =========  ========  ========  =========  =====
