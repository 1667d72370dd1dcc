# End-of-placement checks of the layout tool: a run under --run-record fails on an illegal cell or
# macro, a supply pin off the grid, an unclocked register or an unconstrained endpoint.
check_run -last {placement power_grid clocked timed}
