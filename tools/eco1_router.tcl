# ECO 1: the router's own commands and options for the held route.
# Sourced by flow/scripts/eco1.tcl and flow/scripts/eco1_held_route.tcl
# through ECO1_ROUTER_HOOKS (tools.mk), so that the layout's scripts keep to
# OpenROAD's commands.

# Options of detailed_route in the scratch session: antenna violations on
# the routed nets are cured with metal bridges alone, since a diode that the
# scratch session added would not reach the ECO's database.
proc eco1_route_options {} {
  return {-bridge_antennas}
}

# The scratch session reads no constraints, so the router knows no clock:
# the clock nets of the list are held to the clock layers by name.
proc eco1_clock_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Opens, dead ends and rings of wire in the whole database, by metal alone;
# returns the fault count.
proc eco1_wiring_faults {} {
  return [check_wiring]
}
