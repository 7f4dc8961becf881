name,figure,value
demod,bench_band_msps,320
demod,bench_samples_lost,0
demod,cell_area_um2,358371
demod,core_area_um2,1.03194e+06
demod,die_area_um2,1.05016e+06
demod,excepted_endpoints,0
demod,exceptions,4
demod,hold_slack_ns,0.072248
demod,period_ns,7.5
demod,power_mw,18.9078
demod,setup_slack_ns,0.363432
demod,synth_cells,13629
demod,timed_endpoints,21886
demod,wire_length_um,780240
giresun_rx,bench_band_msps,320
giresun_rx,bench_samples_lost,0
giresun_rx,cell_area_um2,574711
giresun_rx,core_area_um2,6.05674e+06
giresun_rx,die_area_um2,9.97508e+06
giresun_rx,excepted_endpoints,428
giresun_rx,exceptions,9
giresun_rx,hold_slack_ns,0.074591
giresun_rx,max_delays_ns,27.5
giresun_rx,period_ns,7.5
giresun_rx,power_mw,120.298
giresun_rx,setup_slack_ns,0.547582
giresun_rx,synth_cells,26219
giresun_rx,timed_endpoints,28702
giresun_rx,wire_length_um,2.79885e+06
