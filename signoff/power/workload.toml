# The whole workload run, with no window, as every release figure takes it.
