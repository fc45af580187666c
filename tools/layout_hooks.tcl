# ===========================================================================
# layout_hooks.tcl : the layout tool's own commands behind plain procs
# ===========================================================================

# The flow's scripts keep to OpenROAD's commands. The two steps below have no
# OpenROAD command of the same kind, so the flow calls these procs, and a
# change of layout tool replaces this file.

# Repair of a routed database in rounds, each routed and extracted again
proc routed_repair {rounds hold_margin extract_args} {
  repair_routed_timing -rounds $rounds -hold_margin $hold_margin -extract_args $extract_args
}

# Routing layers of the given nets
proc route_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
