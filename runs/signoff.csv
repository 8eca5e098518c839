name,figure,value
chip_eq,bench_chip_cycles,20
chip_eq,cell_area_um2,878822
chip_eq,core_area_um2,5.04836e+06
chip_eq,die_area_um2,5.1549e+06
chip_eq,excepted_endpoints,5734
chip_eq,exceptions,6
chip_eq,hold_slack_ns,0.079804
chip_eq,max_delays_ns,63.0208
chip_eq,period_ns,13.0208
chip_eq,power_mw,161.86
chip_eq,setup_slack_ns,0.208148
chip_eq,synth_cells,96583
chip_eq,timed_endpoints,54472
chip_eq,wire_length_um,3.78673e+06
chip_eq-revision_b,bench_chip_cycles,20
chip_eq-revision_b,cell_area_um2,883074
chip_eq-revision_b,core_area_um2,5.04836e+06
chip_eq-revision_b,die_area_um2,5.1549e+06
chip_eq-revision_b,excepted_endpoints,5736
chip_eq-revision_b,exceptions,6
chip_eq-revision_b,hold_slack_ns,0.075589
chip_eq-revision_b,max_delays_ns,63.0208
chip_eq-revision_b,period_ns,13.0208
chip_eq-revision_b,power_mw,162.859
chip_eq-revision_b,setup_slack_ns,0.061966
chip_eq-revision_b,synth_cells,95054
chip_eq-revision_b,timed_endpoints,54473
chip_eq-revision_b,wire_length_um,3.82289e+06
