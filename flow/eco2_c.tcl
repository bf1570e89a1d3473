# stepping C, second ECO round
set round 2
source flow/eco_round_c.tcl
