# Stage with its supply checks deferred

# Replace the stage's supply checks with a note
# CI checks both nets once on the placed design instead, each in a session of its own beside the early sign-off,
# because one check of this grid takes one to two minutes and the stage would run them in turn.
rename check_power_grid check_power_grid_deferred
proc check_power_grid {args} {
  puts "check_power_grid $args: deferred to check_supply on the placed design"
}

source $::env(STAGE_TCL)
