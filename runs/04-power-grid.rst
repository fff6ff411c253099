Run 04: power grid and bump sites for static IR drop
====================================================

The first whole sign-off fed each rail at bump sites on a 50 um grid, VDD's
starting at (25, 25) um and VSS's offset by 25 um in x and y, with three
points on each M9 strap under a 16 um pad. Every other check passed, but the
drop was far over the specification's 2%::

    OPEN  ir   0 of 2 items passed
      fail drop/VDD: 4.8021 % (at most 2), 30.3 mV at u_post_store.g_macro[2].u_sram.u_macro (43.06, 115.68)
      fail drop/VSS: 7.9348 % (at most 2), 50 mV at u_post_store.g_macro[0].u_sram.u_macro (6.34, 115.296)

Sign-off counts 62.5 mW, of which 44.2 mW are the six SRAMs: their Liberty's
internal power plus the 1.5 mW each that the limits add, so about 7 mW or
11 mA a macro. The average drop on VSS was already 14.2 mV (2.3%). Sign-off's
own drop script, run again on the same database with a feed on every M9
strap every 10 um, gave 2.3 mV on average and 19.2 mV at worst (3.1%),
so both the spread from the bumps across the M8 and M9 mesh and the stack
down to the SRAMs' M4 rails were too resistive.

Three changes followed, each judged with that script on the new layout and
the power of the first run (those figures are estimates, and the last row is
sign-off's own):

* M8 and M9 straps at their maximum width of 2 um on a 6 um pitch (1.6 um on
  10.8 before), and M7 straps twice as often (10.8 um), since M8 and M9 carry
  power alone;
* the bump grid moved so that a VSS bump stands on the posterior SRAMs' row
  (VSS from (12.5, 17) um, VDD offset by 25 um), with four points on each
  covered strap;
* the SRAMs' own M5 straps on a 1.08 um pitch instead of 2.16.

==========================================  ==========  ==========
layout and feed                             VDD drop    VSS drop
==========================================  ==========  ==========
first grid, first bump grid (sign-off)      4.80%       7.93%
wide M8 and M9, denser M7, first bump grid  2.11%       3.28%
same, bump grids swapped                    3.26%       2.12%
same, VDD from (12.5, 17)                   2.19%       2.91%
same, VSS from (12.5, 17)                   2.90%       2.27%
and SRAM M5 straps at 1.08 um               2.71%       2.03%
same layout (sign-off, run 07)              2.71%       2.05%
==========================================  ==========  ==========

The worst points stay on the SRAMs. Meeting 2% would need either less SRAM
power than the Liberty states, or a grid over each SRAM that carries its
11 mA down from M9 with less resistance. Setup at the ECO fell from 45.8 ps
to 26.2 ps because the denser M7 straps take routing tracks, and hold stayed
at 10.2 ps.
