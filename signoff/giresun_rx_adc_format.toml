include = ["signoff/giresun_rx_adc_format.limits.toml", "signoff/giresun_rx_chip.toml", "$power_scenario"]
design = "eco/design.json"

# The patched RTL, bench and model are the copy that make adc-format-copy writes, and the netlist
# that equiv compares with is that RTL synthesized with the chip's own settings.
[files]
synth = "build/flow/giresun_rx/adc_format/synth/giresun_rx.v"
odb = "build/flow/giresun_rx/adc_format/giresun_rx_signoff.odb"
gds = "build/flow/giresun_rx/adc_format/giresun_rx_filled.gds"    # sealed and filled, made by make giresun_rx-adc-format-fill

# FROZEN LAYOUT
# The ECO starts from release 1.2's routed chip as sign-off read it. Fill cells are not judged by
# the placement check, so those that new cells displaced are not listed; the ECO's own report
# gives their count.
[frozen]
start = "build/flow/giresun_rx/eco/giresun_rx_signoff.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "hold9050",
  "u_registers.adc_format[0]$_DFFE_PN0P_",
  "u_registers.adc_format[1]$_DFFE_PN0P_",
  "u_adc_format.active[0]$_DFFE_PN0P_",
  "u_adc_format.active[1]$_DFFE_PN0P_",
  "scan_lockup_0_4",
  "adc_format_clock_leaf",
]
reason = "hold9050 is the one cell that the patch removes: a hold buffer on the old next-state net of a delay-line register, which the new correction logic replaces. The four ADC_FORMAT flops are the registers that the patch adds, and they are new sinks of the core_clk tree. scan_lockup_0_4 is the lockup latch ahead of them at the end of chain 0, a new sink of the host tree in shift mode. adc_format_clock_leaf is one new leaf buffer for u_adc_format.active[1], because no core_clk leaf within 100 um had room under the fanout limit of 8"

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
