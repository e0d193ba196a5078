# The netlist update takes the routed database to the ECO's target netlist. It keeps the cells that
# still serve, adds the new cones near their loads and takes the wires off the nets that it changes.
set eco1_changed [update_netlist $::env(ECO_TARGET)]
puts "ECO: the netlist update changed $eco1_changed nets"

# The session ends on a legal placement.
check_run {placement}
