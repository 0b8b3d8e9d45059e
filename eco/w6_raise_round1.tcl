# Clock raise of tme_w6, round 1

set round round1
set start $::env(BUILD_DIR)
set before $start
source eco/w6_raise_open.tcl

# Repair setup, then hold, by sizing, threshold swaps and buffers only
# The raise freezes the netlist's function, so gate cloning, pin swaps and buffer removal stay off. The resizer's
# estimate ran up to 17 ps ahead of the extracted result in the released slice's raise, so the margin is 25 ps.
repair_timing -setup -setup_margin 25 -repair_tns 100 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 5 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal

source eco/w6_raise_close.tcl
