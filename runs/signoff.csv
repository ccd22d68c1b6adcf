name,figure,value
sad_tile,cell_area_um2,3045.6
sad_tile,core_area_um2,4781.77
sad_tile,die_area_um2,5088.3
sad_tile,excepted_endpoints,0
sad_tile,exceptions,2
sad_tile,hold_slack_ns,0.012858
sad_tile,period_ns,0.943
sad_tile,power_mw,11.1707
sad_tile,setup_slack_ns,0.005735
sad_tile,synth_cells,16669
sad_tile,timed_endpoints,14174
sad_tile,wire_length_um,105975
