include = ["signoff/giresun_rx_adc_format.limits.toml", "signoff/giresun_rx_chip.toml", "$power_scenario"]
design = "eco/design.json"

# The patched RTL, bench and model are the copy that make adc-format-copy writes, and the netlist
# that equiv compares with is that RTL synthesized with the chip's own settings.
[files]
synth = "build/flow/giresun_rx/adc_format/synth/giresun_rx.v"
odb = "build/flow/giresun_rx/adc_format/giresun_rx_signoff.odb"
gds = "build/flow/giresun_rx/adc_format/giresun_rx_filled.gds"    # sealed and filled, made by make giresun_rx-adc-format-fill

# TARGETS OF THE ECO
[[goal]]
figure = "setup_slack_ns"
min = 0.229                     # at most 50 ps below release 1.2's +0.279 ns

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "power_mw"
max = 100.0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# POWER SCENARIO
[vars]
power_scenario = "signoff/power/workload.toml"
