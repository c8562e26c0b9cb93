# MER analyzer, flow constraints

source constraints/func.sdc

# Leave the test controls free while the flow repairs timing, so that the shift paths along the
# chains get hold repair and the reset bypass is timed too. Sign-off fixes them per mode instead.
unset_case_analysis [get_ports {scan_en test_mode}]

# Keep slews well inside the library's 2.5 ns limit while the flow repairs. Its repairs size on
# estimated wires, and weak gates that they left on long nets (an a22oi_1 into 0.15 to 0.22 pF)
# read 0.5 to 1.1 ns slower on sign-off's extraction than on the flow's estimate (runs R26 to
# R30). Sign-off keeps the library's limit.
set_max_transition 1.5 [current_design]

# Give the chain tails the shift clock's four core periods. scan_out is scan_en AND the chain's
# last flop, so it is constant 0 in functional mode, and sign-off times it only in shift mode at
# 40 ns. Timed here at the functional period, a tail placed far from the west-edge pins missed
# by 2.1 ns and held up repair.
set_multicycle_path -setup 4 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 3 -to [get_ports {scan_out[*]}]

# scan_en reaches each scan_out only through the chain tail's AND gate, and both modes of
# sign-off hold scan_en constant, so this port-to-port path exists in the flow alone. Left
# timed, it crossed from the core_clk input budget to the apb_clk output budget under the
# crossing's 9.7 ns bound and was the worst endpoint of repair at global route.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
