bind gbe_slice gbe_slice_port_monitor u_port_monitor (.*);
