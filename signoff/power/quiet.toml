# Band quiet: the workload's ADC stream after its last packet has been decoded and sent, with
# every channel searching and none receiving. The last packet leaves the air at 642.6 us and the
# stream ends at 662.7 us.
[power]
workload = "test=workload"
from_ns = 650000
to_ns = 660000
