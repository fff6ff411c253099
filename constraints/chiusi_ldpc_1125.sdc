# Functional mode of the 1.125 GHz grade, chiusi_ldpc_1125, in ps: the clock
# period and the port budgets, which are the 1.0625 GHz grade's 376 and 470 ps
# scaled by the clock (355.1 and 443.9 ps) and rounded up, then the
# constraints that both grades share
set grade_period 888.889
set grade_in 356
set grade_out 444
source [file join [file dirname [info script]] func_body.sdc]
