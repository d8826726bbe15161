# Floorplan numbers, read from flow/sizes.json

package require json

set sizes_file [open flow/sizes.json]
set ::sizes [json::json2dict [read $sizes_file]]
close $sizes_file

proc size {args} {
  return [dict get $::sizes {*}$args]
}

set ::outline [json::json2dict [exec python3 flow/common/outline.py $::env(FLOW_LEVEL) json]]
