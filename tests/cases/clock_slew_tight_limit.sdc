# Slew limit of 100 ps on every pin, tighter than the cells' own
set_max_transition 100 [current_design]
