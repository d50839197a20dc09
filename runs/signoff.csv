name,figure,value
ingress_packer,bench_port_gbps,212.5
ingress_packer,bench_sustained_from_ns,1103.5
ingress_packer,bench_sustained_to_ns,8843.5
ingress_packer,cell_area_um2,3319.82
ingress_packer,core_area_um2,87536.9
ingress_packer,die_area_um2,89020.5
ingress_packer,excepted_endpoints,2801
ingress_packer,exceptions,23
ingress_packer,hold_slack_ns,0.005963
ingress_packer,max_delays_ns,1
ingress_packer,period_ns,1
ingress_packer,power_mw,231.59
ingress_packer,setup_slack_ns,0.099846
ingress_packer,synth_cells,5307
ingress_packer,timed_endpoints,9971
ingress_packer,wire_length_um,848210
ingress_packer_eco_credit31,bench_port_gbps,212.5
ingress_packer_eco_credit31,bench_sustained_from_ns,1103.5
ingress_packer_eco_credit31,bench_sustained_to_ns,8843.5
ingress_packer_eco_credit31,cell_area_um2,3302.63
ingress_packer_eco_credit31,core_area_um2,87536.9
ingress_packer_eco_credit31,die_area_um2,89020.5
ingress_packer_eco_credit31,excepted_endpoints,2777
ingress_packer_eco_credit31,exceptions,23
ingress_packer_eco_credit31,hold_slack_ns,0.022657
ingress_packer_eco_credit31,max_delays_ns,1
ingress_packer_eco_credit31,period_ns,1
ingress_packer_eco_credit31,power_mw,255.806
ingress_packer_eco_credit31,setup_slack_ns,0.03867
ingress_packer_eco_credit31,synth_cells,5200
ingress_packer_eco_credit31,timed_endpoints,9919
ingress_packer_eco_credit31,wire_length_um,816546
port_deskew,bench_port_gbps,212.5
port_deskew,bench_sustained_from_ns,1103.5
port_deskew,bench_sustained_to_ns,8843.5
port_deskew,cell_area_um2,4548.16
port_deskew,core_area_um2,10713.2
port_deskew,die_area_um2,11166.2
port_deskew,excepted_endpoints,7727
port_deskew,exceptions,25
port_deskew,hold_slack_ns,0.012472
port_deskew,max_delays_ns,1
port_deskew,period_ns,1
port_deskew,power_mw,34.2056
port_deskew,setup_slack_ns,0.161332
port_deskew,synth_cells,20822
port_deskew,timed_endpoints,23777
port_deskew,wire_length_um,192118
