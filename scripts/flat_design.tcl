# The top's netlist with the lane's under each u_laneN, and each level's parasitics, for OpenSTA.
# Set top_netlist, top_spef, lane_netlist and lane_spef first. An empty SPEF name reads no parasitics.

read_verilog $lane_netlist
read_verilog $top_netlist
link_design catalina_infl

if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach index {0 1 2 3} {
  if {[get_cells -quiet u_lane$index] eq ""} {
    error "the top's netlist has no u_lane$index"
  }
  if {$lane_spef ne ""} {
    read_spef -path u_lane$index $lane_spef
  }
}
