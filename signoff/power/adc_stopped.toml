# adc_clk stopped: the first stop of the adc_stop run begins between 105.4 and 106.0 us, whatever
# the seed, and lasts at least 10 us. The window starts once the stop has been declared and the
# partitions flushed.
[power]
workload = "test=adc_stop"
from_ns = 107000
to_ns = 115000
