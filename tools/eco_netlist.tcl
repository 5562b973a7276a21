# Netlist change of a routed level

# The router pairs registers, blocks and ports by name and proves the other nets equal, keeps every cell
# that still serves and brings the changed cones in near their loads
set changed_nets [update_netlist $::env(ECO_NETLIST)]
puts "eco: $changed_nets nets take other pins"
