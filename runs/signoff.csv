name,figure,value
nxr_hop,bench_hop_bits_per_cycle,448
nxr_hop,bench_virus_end_ns,4340
nxr_hop,bench_virus_start_ns,498
nxr_hop,cell_area_um2,4416.17
nxr_hop,core_area_um2,12856.5
nxr_hop,die_area_um2,13959.5
nxr_hop,excepted_endpoints,0
nxr_hop,exceptions,2
nxr_hop,hold_slack_ns,0.013881
nxr_hop,period_ns,0.9375
nxr_hop,power_mw,32.8028
nxr_hop,setup_slack_ns,0.02849
nxr_hop,synth_cells,24007
nxr_hop,timed_endpoints,19814
nxr_hop,wire_length_um,329132
nxr_ring,bench_hop_bits_per_cycle,448
nxr_ring,cell_area_um2,4249.94
nxr_ring,core_area_um2,151758
nxr_ring,die_area_um2,152738
nxr_ring,excepted_endpoints,520
nxr_ring,exceptions,28
nxr_ring,hold_slack_ns,0.003634
nxr_ring,max_delays_ns,15.9375
nxr_ring,period_ns,0.9375
nxr_ring,power_mw,272.57
nxr_ring,setup_slack_ns,0.022221
nxr_ring,synth_cells,14193
nxr_ring,timed_endpoints,55447
nxr_ring,wire_length_um,431747
