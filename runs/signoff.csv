name,figure,value
maelstrom_rcd,bench_combine_cycles,287
maelstrom_rcd,cell_area_um2,591382
maelstrom_rcd,core_area_um2,6.61454e+06
maelstrom_rcd,die_area_um2,6729800
maelstrom_rcd,excepted_endpoints,1694
maelstrom_rcd,exceptions,10
maelstrom_rcd,hold_slack_ns,0.117241
maelstrom_rcd,max_delays_ns,53.333
maelstrom_rcd,period_ns,13.333
maelstrom_rcd,power_mw,129.785
maelstrom_rcd,setup_slack_ns,0.645107
maelstrom_rcd,synth_cells,40596
maelstrom_rcd,timed_endpoints,39905
maelstrom_rcd,wire_length_um,3.30422e+06
