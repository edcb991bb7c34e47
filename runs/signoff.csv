name,figure,value
fge,bench_sustained_samples,16384
fge,bench_sustained_stalls,0
fge,cell_area_um2,17756.7
fge,core_area_um2,38701.2
fge,core_aspect,1.30016
fge,die_area_um2,39563.1
fge,excepted_endpoints,0
fge,exceptions,4
fge,hold_slack_ns,0.003742
fge,period_ns,0.941
fge,power_mw,82.1533
fge,setup_slack_ns,0.007166
fge,synth_cells,115748
fge,timed_endpoints,80387
fge,wire_length_um,732309
