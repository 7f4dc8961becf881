include = ["signoff/giresun_rx.limits.toml", "signoff/giresun_rx_chip.toml", "$power_scenario"]
design = "design.json"

[files]
synth = "build/flow/giresun_rx/synth/giresun_rx.v"
odb = "build/flow/giresun_rx/eco/giresun_rx_signoff.odb"
gds = "build/flow/giresun_rx/eco/giresun_rx_filled.gds"    # sealed and filled, made by make giresun_rx-fill

# POWER SCENARIO
# The run and window that give the activity for power. The release figures take the whole
# workload run; make power-scenarios names another file here for each scenario.
[vars]
power_scenario = "signoff/power/workload.toml"
