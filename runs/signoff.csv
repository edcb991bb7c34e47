name,figure,value
fge,bench_sustained_samples,16384
fge,bench_sustained_stalls,0
fge,cell_area_um2,17236.6
fge,core_area_um2,38701.2
fge,core_aspect,1.30016
fge,die_area_um2,39563.1
fge,excepted_endpoints,0
fge,exceptions,4
fge,hold_slack_ns,0.001191
fge,period_ns,0.941
fge,power_mw,81.9873
fge,setup_slack_ns,0.00222
fge,synth_cells,115748
fge,timed_endpoints,80381
fge,wire_length_um,747689
