name,figure,value
demod,bench_band_msps,320
demod,bench_samples_lost,0
demod,cell_area_um2,370148
demod,core_area_um2,1.04358e+06
demod,die_area_um2,1.05016e+06
demod,excepted_endpoints,0
demod,exceptions,4
demod,hold_slack_ns,0.067742
demod,period_ns,7.5
demod,power_mw,13.8111
demod,setup_slack_ns,0.392116
demod,synth_cells,13877
demod,timed_endpoints,22326
demod,wire_length_um,788603
giresun_rx,bench_band_msps,320
giresun_rx,bench_samples_lost,0
giresun_rx,cell_area_um2,584084
giresun_rx,core_area_um2,6.06887e+06
giresun_rx,die_area_um2,9.96988e+06
giresun_rx,excepted_endpoints,428
giresun_rx,exceptions,9
giresun_rx,hold_slack_ns,0.06896
giresun_rx,max_delays_ns,27.5
giresun_rx,period_ns,7.5
giresun_rx,power_mw,92.7923
giresun_rx,setup_slack_ns,0.408068
giresun_rx,synth_cells,26054
giresun_rx,timed_endpoints,28852
giresun_rx,wire_length_um,2.77796e+06
giresun_rx_adc_format,bench_band_msps,320
giresun_rx_adc_format,bench_samples_lost,0
giresun_rx_adc_format,cell_area_um2,577360
giresun_rx_adc_format,core_area_um2,6.05674e+06
giresun_rx_adc_format,die_area_um2,9.97508e+06
giresun_rx_adc_format,excepted_endpoints,430
giresun_rx_adc_format,exceptions,9
giresun_rx_adc_format,hold_slack_ns,0.098793
giresun_rx_adc_format,max_delays_ns,27.5
giresun_rx_adc_format,period_ns,7.5
giresun_rx_adc_format,power_mw,90.5196
giresun_rx_adc_format,setup_slack_ns,0.275106
giresun_rx_adc_format,synth_cells,25648
giresun_rx_adc_format,timed_endpoints,28854
giresun_rx_adc_format,wire_length_um,2.90915e+06
