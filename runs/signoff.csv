name,figure,value
heuchera_dpd,bench_clock_stop_core_cycles,38089
heuchera_dpd,bench_cycles_per_sample,4
heuchera_dpd,bench_identity_snr_db,43.74
heuchera_dpd,bench_idle_from_ns,53883
heuchera_dpd,bench_idle_to_ns,62949
heuchera_dpd,bench_workload_from_ns,1.3958e+06
heuchera_dpd,bench_workload_to_ns,1.41802e+06
heuchera_dpd,cell_area_um2,606946
heuchera_dpd,core_area_um2,4.87304e+06
heuchera_dpd,die_area_um2,4.96689e+06
heuchera_dpd,die_aspect_ratio,1.19669
heuchera_dpd,excepted_endpoints,6010
heuchera_dpd,exceptions,56
heuchera_dpd,hold_slack_ns,0.032896
heuchera_dpd,max_delays_ns,10
heuchera_dpd,period_ns,11.111
heuchera_dpd,power_mw,33.096
heuchera_dpd,setup_slack_ns,0.409223
heuchera_dpd,synth_cells,63844
heuchera_dpd,timed_endpoints,36083
heuchera_dpd,wire_length_um,3.00661e+06
heuchera_dpd_eco_underrun,bench_clock_stop_core_cycles,38089
heuchera_dpd_eco_underrun,bench_cycles_per_sample,4
heuchera_dpd_eco_underrun,bench_identity_snr_db,43.74
heuchera_dpd_eco_underrun,bench_idle_from_ns,53883
heuchera_dpd_eco_underrun,bench_idle_to_ns,62949
heuchera_dpd_eco_underrun,bench_workload_from_ns,1.3958e+06
heuchera_dpd_eco_underrun,bench_workload_to_ns,1.41802e+06
heuchera_dpd_eco_underrun,cell_area_um2,613147
heuchera_dpd_eco_underrun,core_area_um2,4.87397e+06
heuchera_dpd_eco_underrun,die_area_um2,4.96783e+06
heuchera_dpd_eco_underrun,die_aspect_ratio,1.19692
heuchera_dpd_eco_underrun,excepted_endpoints,6006
heuchera_dpd_eco_underrun,exceptions,56
heuchera_dpd_eco_underrun,hold_slack_ns,0.040364
heuchera_dpd_eco_underrun,max_delays_ns,10
heuchera_dpd_eco_underrun,period_ns,11.111
heuchera_dpd_eco_underrun,power_mw,33.4068
heuchera_dpd_eco_underrun,setup_slack_ns,0.418676
heuchera_dpd_eco_underrun,synth_cells,63944
heuchera_dpd_eco_underrun,timed_endpoints,36018
heuchera_dpd_eco_underrun,wire_length_um,3.05522e+06
