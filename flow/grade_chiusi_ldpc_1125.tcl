# Flow settings of the 1.125 GHz grade, chiusi_ldpc_1125, read by
# flow/settings.tcl after its own values, which are the 1.0625 GHz grade's.
# Each line here changes one of them; the specification's section on the
# grade gives the reasons.

# No cell is downsized while setup fails after the ECO stage's repair
set sizing_needs_setup 1
