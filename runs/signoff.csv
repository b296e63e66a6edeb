name,figure,value
pincer_fft,bench_symbol_cycles,18736
pincer_fft,cell_area_um2,24394.6
pincer_fft,core_area_um2,95801.1
pincer_fft,die_area_um2,98549.1
pincer_fft,excepted_endpoints,12
pincer_fft,exceptions,8
pincer_fft,hold_slack_ns,0.008709
pincer_fft,max_delays_ns,1
pincer_fft,period_ns,1
pincer_fft,power_mw,129.352
pincer_fft,setup_slack_ns,-0.068683
pincer_fft,synth_cells,149208
pincer_fft,timed_endpoints,119435
pincer_fft,wire_length_um,2.30121e+06
