# Hook of the ECO stage's metal-only mode (flow/eco.tcl, RCD_METAL_ROUTE_TCL): laypnr's detailed_route cures
# antenna violations at the end of the route and may insert diodes in place of fill, a change below the metal
# layers. -bridge_antennas keeps that cure to metal bridges and adds no cell (seen in the first metal-only
# trial, where the cure put a diode in place of a filler).
set ::rcd_metal_route_options {-bridge_antennas}
