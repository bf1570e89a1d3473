# stepping C, first ECO round
set round 1
source flow/eco_round_c.tcl
