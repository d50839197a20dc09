name,figure,value
ingress_packer,bench_port_gbps,212.5
ingress_packer,bench_sustained_from_ns,1103.5
ingress_packer,bench_sustained_to_ns,8843.5
ingress_packer,cell_area_um2,3244.2
ingress_packer,core_area_um2,73992.6
ingress_packer,die_area_um2,75357.2
ingress_packer,excepted_endpoints,112
ingress_packer,exceptions,19
ingress_packer,hold_slack_ns,0.019446
ingress_packer,max_delays_ns,1
ingress_packer,period_ns,1
ingress_packer,power_mw,316.053
ingress_packer,setup_slack_ns,0.011753
ingress_packer,synth_cells,5176
ingress_packer,timed_endpoints,11432
ingress_packer,wire_length_um,787894
port_deskew,bench_port_gbps,212.5
port_deskew,bench_sustained_from_ns,1103.5
port_deskew,bench_sustained_to_ns,8843.5
port_deskew,cell_area_um2,4567.84
port_deskew,core_area_um2,8570.24
port_deskew,die_area_um2,8976.38
port_deskew,excepted_endpoints,712
port_deskew,exceptions,22
port_deskew,hold_slack_ns,0.012011
port_deskew,max_delays_ns,1
port_deskew,period_ns,1
port_deskew,power_mw,46.7665
port_deskew,setup_slack_ns,0.167377
port_deskew,synth_cells,20653
port_deskew,timed_endpoints,30606
port_deskew,wire_length_um,170895
