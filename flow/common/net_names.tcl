# Nets named like an instance
# The top's reset trees and input buffer clocks name each buffer and its output net alike. A SPEF
# node such as token_reset_lane3:228 is then read as a pin of the instance token_reset_lane3, and the
# net's parasitics are lost (1,001 warnings in top-route-11's ECO). Such a net gets a suffix.
proc rename_nets_like_instances {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename "${name}_net"
      incr renamed
    }
  }
  return $renamed
}
