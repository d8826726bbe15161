# Flatten the top's synthesized netlist in place (yosys -c), since its synthesis keeps modules whole.
# The top keeps each rank table group as one module through synthesis (flow/top/black_box.tcl), so that
# ABC maps its read multiplexer inside it. Every later step, and sign-off, reads one flat netlist whose
# names are those of a flat synthesis: yosys's flatten joins the instance path with dots, as the flat
# synthesis does.
yosys -import

set netlist $::env(FLATTEN_NETLIST)
read_verilog $netlist
hierarchy -top $::env(FLATTEN_TOP)
set kept [llength [tee -q -s result.string select -list-mod A:keep_hierarchy]]
setattr -mod -unset keep_hierarchy
flatten
setattr -unset hdlname
setattr -unset module_not_derived
opt_clean -purge
set left [llength [tee -q -s result.string select -list-mod *]]
if {$left != 1} {
  error "flatten_netlist: $left modules left after flattening"
}
write_verilog -nohex -nodec $netlist
puts "flatten_netlist: $kept kept modules flattened into $::env(FLATTEN_TOP)"
