name,figure,value
infl_lane,cell_area_um2,3269.04
infl_lane,core_area_um2,13103
infl_lane,die_area_um2,13605.4
infl_lane,synth_cells,25097
infl_lane,wire_length_um,182480
