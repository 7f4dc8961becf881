# OWN CHECKS
# The project's own checks on the routed levels of this build. Every check runs even when another
# fails, its report goes to build/own_checks/NAME.txt, and the target fails if any check fails.
# The inputs are variables, so that a later final database, netlist or extraction takes their place.
OWN_CHECKS_DIR ?= $(REPO)/build/own_checks
OWN_TOP_NETLIST ?= $(CHIP_BASE).v
OWN_PARTITION_NETLIST ?= $(DEMOD_FINAL).v
OWN_TOP_DB ?= $(CHIP_BASE).odb
OWN_PARTITION_DB ?= $(DEMOD_FINAL).odb
OWN_TOP_DEF ?= $(CHIP_BASE).def
OWN_PARTITION_DEF ?= $(DEMOD_FINAL).def
OWN_CORNERS = slow fast
OWN_TOP_SPEF ?= $(foreach corner,$(OWN_CORNERS),$(corner)=$(HANDOFF_SPEF)/giresun_rx_$(corner).spef)
OWN_PARTITION_SPEF ?= $(foreach corner,$(OWN_CORNERS),$(corner)=$(HANDOFF_SPEF)/demod_$(corner).spef)
KIT_IO_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
OWN_LIBERTY ?= slow=$(STDCELL_SLOW) slow=$(SRAM_SLOW) slow=$(KIT_IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  fast=$(STDCELL_FAST) fast=$(SRAM_FAST) fast=$(KIT_IO_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib
OWN_KIT_CELLS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
OWN_TOP_CHAINS ?= $(CHIP_CHAINS)
OWN_PARTITION_CHAINS ?= $(demod_RESULTS)/scan_chains.txt
OWN_SIMULATOR ?= $(TOOLS_DIR)/netlist_sim.sh {top} $(THREADS)
OWN_TIMER ?= $(PNR_EXE)
OWN_TIMEOUT ?= 3600

OWN_CHECKS = flat_timing clock_skew kit_revision reset_xcheck reset_xcheck_demod clock_stop scan_shift \
  scan_shift_demod trigger_stages layout_targets layout_targets_demod cells_placed partition_excess kit_antennas

# Each timing corner reads the extraction of its own corner that the hand-off carries, and the
# Liberty that sign-off reads: the flow's copy of the standard cells, and the kit's SRAM and pads.
own_levels = --top-db $(OWN_TOP_DB) --partition-db $(OWN_PARTITION_DB) --top-netlist $(OWN_TOP_NETLIST) \
  --partition-netlist $(OWN_PARTITION_NETLIST) --top-spef $(OWN_TOP_SPEF) \
  --partition-spef $(OWN_PARTITION_SPEF) --liberty $(OWN_LIBERTY) \
  --lef $(TECH_LEF) $(CELL_LEFS) $(IO_LEFS) --timer '$(OWN_TIMER)' --threads $(THREADS) --timeout $(OWN_TIMEOUT)
own_netlists = --netlist $(OWN_TOP_NETLIST) $(OWN_PARTITION_NETLIST)
own_simulation = --simulator '$(OWN_SIMULATOR)' --timeout $(OWN_TIMEOUT)

own_flat_timing = $(PYTHON) scripts/flat_timing.py $(own_levels) --corners $(OWN_CORNERS) --modes func shift \
  --work $(OWN_CHECKS_DIR)/flat_timing
own_clock_skew = $(PYTHON) scripts/clock_skew.py $(own_levels) --corners $(OWN_CORNERS) --modes func shift \
  --skew core_clk=0.7 scan_clk=0.7 0.5 \
  --work $(OWN_CHECKS_DIR)/clock_skew
# PDK_ROOT holds a later revision of the standard cells than the flow's copy. Both levels, alone
# and flat, are timed at each revision, the partition's views being written again for the chip.
own_kit_revision = $(PYTHON) scripts/kit_revision.py $(own_levels) --corners $(OWN_CORNERS) --modes func shift \
  --revision $(OWN_KIT_CELLS) --view-db $(VIEW_DB) --view-spef $(VIEW_SPEF) --view-lef $(VIEWS)/demod.lef \
  --work $(OWN_CHECKS_DIR)/kit_revision
own_reset_xcheck = $(PYTHON) scripts/reset_xcheck.py $(own_netlists) $(own_simulation) \
  --work $(OWN_CHECKS_DIR)/reset_xcheck
own_reset_xcheck_demod = $(PYTHON) scripts/reset_xcheck.py --top demod --netlist $(OWN_PARTITION_NETLIST) \
  $(own_simulation) --work $(OWN_CHECKS_DIR)/reset_xcheck_demod
own_clock_stop = $(PYTHON) scripts/clock_stop.py $(own_netlists) $(own_simulation) --work $(OWN_CHECKS_DIR)/clock_stop
own_scan_shift = $(PYTHON) scripts/scan_shift.py $(own_netlists) --top giresun_rx --chains 10 \
  --chain-record $(OWN_TOP_CHAINS) --partition-chain-record $(OWN_PARTITION_CHAINS) $(own_simulation) \
  --work $(OWN_CHECKS_DIR)/scan_shift
own_scan_shift_demod = $(PYTHON) scripts/scan_shift.py --netlist $(OWN_PARTITION_NETLIST) --top demod --chains 2 \
  --chain-record $(OWN_PARTITION_CHAINS) $(own_simulation) --work $(OWN_CHECKS_DIR)/scan_shift_demod
own_trigger_stages = $(PYTHON) scripts/trigger_stages.py $(own_netlists)
own_layout_targets = $(PYTHON) scripts/layout_targets.py giresun_rx --def $(OWN_TOP_DEF) \
  --floorplan $(FLOW)/giresun_rx/floorplan.toml --lef $(TECH_LEF) $(GIRESUN_RX_LEFS)
own_cells_placed = $(PYTHON) scripts/cells_placed.py --partition-report $(demod_DIR)/report/summary.txt \
  --top-report $(giresun_rx_DIR)/report/summary.txt --partition-def $(OWN_PARTITION_DEF) --top-def $(OWN_TOP_DEF) \
  --lef $(TECH_LEF) $(GIRESUN_RX_LEFS)
# The excess that both clock balances of the top add to a partition's view must be the one that
# the flat check measures on the same build.
own_partition_excess = $(PYTHON) scripts/partition_excess.py $(own_levels) --corners $(OWN_CORNERS) --modes func \
  --views $(VIEWS) --setting $(ECO_PARTITION_EXCESS) --work $(OWN_CHECKS_DIR)/partition_excess
# The kit's antenna rules with a driver or diode counted only from the metal that joins it, on the
# partition's GDS and on the chip's sealed GDS, which holds the partitions and SRAMs. Fill, added
# after, is on the kit's filler datatypes, which the rules don't read, and slows the chip's run
# (19 minutes without it).
OWN_PARTITION_GDS ?= $(DEMOD_FINAL).gds
OWN_TOP_GDS ?= $(CHIP_SEALED)
own_kit_antennas = $(PYTHON) scripts/kit_antennas.py --gds demod=$(OWN_PARTITION_GDS) giresun_rx=$(OWN_TOP_GDS) \
  --timeout $(OWN_TIMEOUT) --work $(OWN_CHECKS_DIR)/kit_antennas
own_layout_targets_demod = $(PYTHON) scripts/layout_targets.py demod --def $(OWN_PARTITION_DEF) \
  --lef $(TECH_LEF) $(DEMOD_LEFS)

.PHONY: own-checks own-checks-bad
own-checks: $(CHIP_FINAL)
	rm -rf $(addprefix $(OWN_CHECKS_DIR)/,$(OWN_CHECKS) $(addsuffix .txt,$(OWN_CHECKS)) summary.txt)
	mkdir -p $(OWN_CHECKS_DIR)
	failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) own-check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed" | tee $(OWN_CHECKS_DIR)/summary.txt; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)" | tee $(OWN_CHECKS_DIR)/summary.txt

# The timing checks read the corners' extractions of the hand-off.
own-check-flat_timing own-check-clock_skew own-check-kit_revision own-check-partition_excess: handoff-spef demod-views

own-check-cells_placed: demod-report giresun_rx-report

own-check-kit_antennas: demod-final giresun_rx-seal

# A check that does not end with its own verdict line has failed to run.
own-check-%:
	@echo "== $*"
	@mkdir -p $(OWN_CHECKS_DIR)
	@if $(own_$*) > $(OWN_CHECKS_DIR)/$*.txt 2>&1; then status=0; else status=1; fi; \
	  tail -1 $(OWN_CHECKS_DIR)/$*.txt; \
	  tail -1 $(OWN_CHECKS_DIR)/$*.txt | grep -q "PASS$$" && [ $$status -eq 0 ]

# PARTITION CLOCK EXCESS
# Each partition instance's flat insertion, from its core_clk pin to the mean of its flip-flops,
# on each corner's own extraction, against its view's latest sink at the pin's slew. The own check
# partition_excess fails where the slow corner's mean lies over 0.01 ns from the flow's
# PARTITION_CLOCK_EXCESS; this target shows the table.
.PHONY: partition-excess
partition-excess:
	status=0; $(MAKE) own-check-partition_excess || status=1; cat $(OWN_CHECKS_DIR)/partition_excess.txt; exit $$status

# CLOCK GATE ENABLES
# A measurement for the power record: setup and hold at every clock gate's enable pin, flat after
# the clock tree, on each corner's own extraction, in both modes, with the flow's standard cells
# and again with the kit's later revision. The gates of banks that once compared their next value
# with their present one are always listed.
GATE_ENABLES_LISTED = u_bin_router.u_inverse_gate.u_cell/GATE \
  u_host_path.g_fifo*.u_fifo.u_chunk_word_gate.u_cell/GATE u_host_path.g_fifo*.u_fifo.u_write_gate.u_cell/GATE \
  u_host_path.g_fifo*.u_fifo.u_read_local_gate.u_cell/GATE u_host_path.g_fifo*.u_fifo.u_read_position_gate.u_cell/GATE \
  u_host_path.g_fifo*.u_fifo.u_level_gate.u_cell/GATE u_registers.gen_bus*.u_rdata_gate.u_cell/GATE \
  u_demod*/u_rdata_gate.u_cell/GATE u_demod*/u_out_word_gate.u_cell/GATE u_demod*/u_back.u_chunk_gate.u_cell/GATE \
  u_demod*/u_front.u_cck.u_level2_gate.u_cell/GATE u_demod*/u_front.u_cck.u_level3_gate.u_cell/GATE \
  u_demod*/u_front.u_decision.u_stage2_gate.u_cell/GATE u_demod*/u_front.u_decision.u_output_gate.u_cell/GATE
gate_enables = $(PYTHON) scripts/gate_enables.py $(own_levels) --corners $(OWN_CORNERS) --modes func shift \
  --listed $(GATE_ENABLES_LISTED)

# The cells and area that serve only each of those gates' enables, in each level's synthesized
# netlist, and the count of gates whose enable takes the level's reset (a term that no scan
# pattern tests).
ENABLE_CONES_TOP = u_bin_router.u_inverse_gate.u_cell u_bin_router.u_shadow_gate.u_cell \
  u_host_path.g_fifo*.u_fifo.u_chunk_word_gate.u_cell u_host_path.g_fifo*.u_fifo.u_write_gate.u_cell \
  u_host_path.g_fifo*.u_fifo.u_read_local_gate.u_cell u_host_path.g_fifo*.u_fifo.u_read_position_gate.u_cell \
  u_host_path.g_fifo*.u_fifo.u_level_gate.u_cell u_registers.gen_bus*.u_rdata_gate.u_cell
ENABLE_CONES_PARTITION = u_rdata_gate.u_cell u_out_word_gate.u_cell u_back.u_chunk_gate.u_cell \
  u_front.u_cck.u_level2_gate.u_cell u_front.u_cck.u_level3_gate.u_cell u_front.u_decision.u_stage2_gate.u_cell \
  u_front.u_decision.u_output_gate.u_cell

.PHONY: enable-cones
enable-cones: giresun_rx-synth
	$(PYTHON) scripts/enable_cones.py $(demod_DIR)/synth/demod.v --top demod --liberty $(DEMOD_SYNTH_LIBS) \
	  --gates $(ENABLE_CONES_PARTITION) --reset-from '*bypass.u_cell'
	$(PYTHON) scripts/enable_cones.py $(giresun_rx_DIR)/synth/giresun_rx.v --top giresun_rx \
	  --liberty $(GIRESUN_RX_SYNTH_LIBS) --gates $(ENABLE_CONES_TOP) --reset-from '*bypass.u_cell'

.PHONY: gate-enables
gate-enables: handoff-spef
	mkdir -p $(OWN_CHECKS_DIR)
	status=0; \
	$(gate_enables) --work $(OWN_CHECKS_DIR)/gate_enables > $(OWN_CHECKS_DIR)/gate_enables.txt 2>&1 || status=1; \
	$(gate_enables) --revision $(OWN_KIT_CELLS) --work $(OWN_CHECKS_DIR)/gate_enables_revision \
	  > $(OWN_CHECKS_DIR)/gate_enables_revision.txt 2>&1 || status=1; \
	cat $(OWN_CHECKS_DIR)/gate_enables.txt $(OWN_CHECKS_DIR)/gate_enables_revision.txt; exit $$status

# SHIFT REMOVAL BEFORE THE ECO
# A measurement for the release record: shift removal at every reset pin of the chip's routed
# database before the ECO, on the ECO's extraction at the slow and fast corners.
.PHONY: shift-removal
shift-removal: giresun_rx-eco
	rm -rf $(OWN_CHECKS_DIR)/shift_removal
	mkdir -p $(OWN_CHECKS_DIR)/shift_removal
	env CORNERS="slow fast" SLOW_LIB_FILES="$(ECO_LIBS_slow)" FAST_LIB_FILES="$(ECO_LIBS_fast)" \
	  MEASURE_CAPACITANCE_SCALE="slow 1.12 fast 0.88" PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW) \
	  LEVEL_SDC=$(REPO)/$(GIRESUN_RX_SDC) LEVEL_SHIFT_SDC=$(REPO)/constraints/giresun_rx_shift.sdc \
	  MEASURE_DB=$(giresun_rx_RESULTS)/6_final.odb MEASURE_SPEF=$(ECO_DIR)/routed.spef \
	  MEASURE_DIR=$(OWN_CHECKS_DIR)/shift_removal \
	  $(PNR_EXE) -threads $(THREADS) -exit scripts/shift_removal.tcl > $(OWN_CHECKS_DIR)/shift_removal.log 2>&1
	rm -f $(OWN_CHECKS_DIR)/shift_removal/routed_*.spef
	grep "^MEASURE" $(OWN_CHECKS_DIR)/shift_removal.log

# BAD INPUTS
# Each check is given a bad input, derived from this build's netlists or from the fixtures, and
# must fail on it.
own-checks-bad: giresun_rx-signoff-db handoff-spef
	rm -rf $(OWN_CHECKS_DIR)/bad_inputs
	$(PYTHON) tests/netlist/bad_inputs.py --top-netlist $(OWN_TOP_NETLIST) --partition-netlist $(OWN_PARTITION_NETLIST) \
	  --top-db $(OWN_TOP_DB) --partition-db $(OWN_PARTITION_DB) --top-spef $(OWN_TOP_SPEF) \
	  --partition-spef $(OWN_PARTITION_SPEF) --liberty $(OWN_LIBERTY) --kit-cells $(OWN_KIT_CELLS) \
	  --view-db $(VIEW_DB) --view-spef $(VIEW_SPEF) --view-lef $(VIEWS)/demod.lef \
	  --simulator '$(OWN_SIMULATOR)' --timer '$(OWN_TIMER)' --lef $(TECH_LEF) $(CELL_LEFS) $(IO_LEFS) \
	  --work $(OWN_CHECKS_DIR)/bad_inputs | tee $(OWN_CHECKS_DIR)/bad_inputs.txt

# HAND-OFF READ TEST
# The hand-off folder read as a new user would, with the kit's files from PDK_ROOT. The standard
# cells' Liberty is the flow's copy of the kit's, which the levels were built and signed off with,
# because PDK_ROOT holds a later revision of it.
HANDOFF_CHECK = $(PYTHON) tests/handoff/read_test.py --cell-liberty $(PLATFORM_DIR)/lib --jobs $(THREADS)

# The read test runs with the sign-off command's folder hidden under an empty one, so that the
# hand-off is seen to read without it.
SIGNOFF_HOME = $(patsubst %/bin/signoff,%,$(realpath $(shell command -v signoff)))
HIDE_SIGNOFF = unshare -m sh -c 'mount -t tmpfs none $(SIGNOFF_HOME) && exec "$$0" "$$@"'

.PHONY: handoff-check handoff-check-bad
handoff-check:
	$(HIDE_SIGNOFF) $(HANDOFF_CHECK) $(HANDOFF) --work $(REPO)/build/handoff_check \
	  --unreadable $(SIGNOFF_HOME)/sdc.tcl | tee $(REPO)/build/handoff_check.txt

# Each bad input is one broken view in a copy of the hand-off, and a pad on a wrong edge of the
# chip's final DEF, and each must fail for its own fault.
handoff-check-bad:
	$(PYTHON) tests/handoff/bad_handoff.py --handoff $(HANDOFF) --unsealed-gds $(CHIP_DIR)/giresun_rx.gds \
	  --def $(CHIP_DIR)/giresun_rx.def --lef $(IO_LEFS) --work $(REPO)/build/handoff_bad -- $(HANDOFF_CHECK) \
	  | tee $(REPO)/build/handoff_bad.txt

# POWER SCENARIOS
# Power on other windows of the bench's runs, the partition's first, so that the chip's run counts
# each partition at the same scenario's power and not at its workload power. The partition's
# figure is that of u_demod0, which the chip counts four times.
POWER_SCENARIOS ?= quiet adc_stopped
SCENARIO_THREADS ?= 4

.PHONY: power-scenarios
power-scenarios:
	status=0; for scenario in $(POWER_SCENARIOS); do \
	  out=$(REPO)/build/signoff/power_$$scenario; \
	  signoff run signoff/demod.toml --only power -j $(SCENARIO_THREADS) -D power_scenario=signoff/power/$$scenario.toml \
	    --out $${out}_demod > $${out}_demod.log 2>&1 || status=1; tail -1 $${out}_demod.log; \
	  $(PYTHON) scripts/power_scenario.py --scenario signoff/power/$$scenario.toml \
	    --partition-report $${out}_demod/report.json --out build/signoff/power_$$scenario.toml || { status=1; continue; }; \
	  signoff run signoff/$(CHIP_CONFIG).toml --only power -j $(SCENARIO_THREADS) -D power_scenario=build/signoff/power_$$scenario.toml \
	    --out $${out}_giresun_rx > $${out}_giresun_rx.log 2>&1 || status=1; tail -1 $${out}_giresun_rx.log; \
	done; exit $$status
