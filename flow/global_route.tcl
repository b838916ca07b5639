# Stops after the repair on the global routes and leaves its database.
set route_until global
source flow/route.tcl
