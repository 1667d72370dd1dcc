# Release 1.2 in metal: a hit beside an uncorrectable way returns error 1. The response's error
# then equals its parity flag or its uncorrectable flag, and both flags' next states stand at
# their registers' D pins, so one NOR2 and one inverter from the spares near the response
# register make the new next state of rsp_error. Its old input cone is left without a load.
set_routing_layers -signal M2-M6 -clock M4-M6

set error_flop [eco_inst {u_compare.rsp_error$*}]
set parity_next [eco_net_of [eco_inst {u_compare.rsp_parity$*}] D]
set uncorrectable_next [eco_net_of [eco_inst {u_compare.rsp_uncorrectable$*}] D]

set either [eco_spare NOR2x* [list $error_flop]]
set error_next [eco_spare INVx* [list $either]]

eco_connect $either A $parity_next
eco_connect $either B $uncorrectable_next
set error_bad [eco_new_net eco_error_bad]
eco_connect $either Y $error_bad
eco_connect $error_next A $error_bad
set error_new [eco_new_net eco_error_next]
eco_connect $error_next Y $error_new
eco_connect $error_flop D $error_new
