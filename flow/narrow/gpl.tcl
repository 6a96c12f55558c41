# The start netlist already has the base's tie cells and port buffers, so the base's placement
# stage runs with both steps left out.
proc repair_tie_fanout {args} {}
proc buffer_ports {args} {}
source $::env(PROJECT_ROOT)/flow/gpl.tcl
