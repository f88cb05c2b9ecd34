# NEW NETLIST INTO THE ROUTED DESIGN
# laypnr's update_netlist changes the database until every register, SRAM
# and port takes the signal of the new netlist. Cells that still serve stay
# in place with their wires; new cells get a place near their loads but not
# a legal one, and the wires of every net that it changes are removed.
update_netlist $::env(ECO_NETLIST)
