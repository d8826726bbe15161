# Lane black box, after the top's RTL is read
# slang gives each black-box instance the lane's local parameters, which no netlist reader takes for a cell
# that comes from Liberty. They are dropped here.
set lanes [tee -q -s result.string dump t:infl_lane]
foreach {line name} [regexp -all -inline {parameter \\(\S+)} $lanes] {
  setparam -unset $name t:infl_lane
}
