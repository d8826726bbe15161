# Drivers of loaded nets that have no parasitics, printed as UNANNOTATED COUNT FIRST...
# report_parasitic_annotation also lists open outputs (CTS dummy loads, unused SRAM bits), which need none.

proc loaded_without_parasitics {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set found {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL}} {
      lappend found $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    foreach load [get_pins -quiet -of_objects $net] {
      if {[sta::pin_direction $load] eq "input"} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

set unannotated [loaded_without_parasitics]
puts "UNANNOTATED [llength $unannotated] [lrange $unannotated 0 2]"
