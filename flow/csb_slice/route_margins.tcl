# Slice global-route repair margins (ORFS PRE_GLOBAL_ROUTE_TCL)

# Setup read 20 to 32 ps worse after detailed routing than on the global
# routes, so the repair at this stage works to 45 ps of slack. The clock
# tree's repair keeps no setup margin.
set ::env(SETUP_SLACK_MARGIN) 45
