# laypnr's timing as sign-off's: sourced by the ECO stage, its reports and
# the clock trim when a grade sets eco_timing_as_signoff. laypnr times the
# inputs of a gate that share one net as switching together
# (set_joint_inputs 1, its default), and OpenSTA, which sign-off runs, times
# them one by one. On run 66's layout the router's worst setup path read
# 32.1 ps and sign-off's 37.6 ps, 4.5 ps of it at one OA331x1 whose A1 and B1
# share a net; with the inputs timed one by one laypnr reads 37.62 ps.
set_joint_inputs 0
