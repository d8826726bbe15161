# Lane black box, after the top's RTL is read
# slang gives each black-box instance the lane's local parameters, which no netlist reader takes for a cell
# that comes from Liberty. They are dropped here.
set lanes [tee -q -s result.string dump t:infl_lane]
foreach {line name} [regexp -all -inline {parameter \\(\S+)} $lanes] {
  setparam -unset $name t:infl_lane
}

# Rank table groups
# Each group of a rank table stays one module through synthesis, so that its read multiplexer stays
# inside it (the rank table's RTL). Flattened, the multiplexer of the literal/length table paired
# entries at random, a different pairing for every bit, and the placer spread each entry's registers
# over the whole table (top-route-07). slang names one module for each instance, so the pattern
# matches them all.
set groups [tee -q -s result.string select -list-mod infl_builder_rank_group\$*]
if {[llength $groups] == 0} {
  error "black_box.tcl: no rank table group module found"
}
setattr -mod -set keep_hierarchy 1 infl_builder_rank_group\$*
