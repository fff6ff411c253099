# Functional mode of the 1.0625 GHz grade, chiusi_ldpc, in ps: the clock
# period and the port budgets of the specification's targets, then the
# constraints that both grades share
set grade_period 941.176
set grade_in 376
set grade_out 470
source [file join [file dirname [info script]] func_body.sdc]
