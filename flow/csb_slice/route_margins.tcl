# Slice global-route repair margins (ORFS PRE_GLOBAL_ROUTE_TCL)

# Setup read 20 ps worse after detailed routing than on the global routes, so
# the repair at this stage works to 30 ps of slack. The clock tree's repair
# keeps no setup margin.
set ::env(SETUP_SLACK_MARGIN) 30
