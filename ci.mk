# TESTS AND CI
# make ci is the test command: model tests, the sign-off command's function checks, coverage and
# mutants, the partition's flow through global placement with its equivalence proof, the early
# checks of both levels, and the floorplan and scan targets.
SIGNOFF_OUT := build/signoff

.PHONY: ci model-test unit-test function-check
ci: model-test unit-test function-check ci-flow early-demod early-giresun_rx targets

model-test: adc-format-copy
	$(PYTHON) -m pytest -q tests/test_model.py
	$(PYTHON) -m model.cases --check
	cd $(ADC_FORMAT_COPY) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# Unit testbenches of the channelizer, the partition's front and back ends, the router, the
# record path and the top's smoke and trigger tests. The channelizer's bins reach no pin, so
# their bit-exact check against the model runs on the channelizer's own testbench.
UNIT_TESTS = channelizer demod_front demod_back router record_path top_smoke

# Each unit testbench runs on the frozen RTL and on the ECO's patched copy.
unit-test: adc-format-copy
	status=0; for test in $(UNIT_TESTS); do tests/$$test/run.sh || status=1; done; \
	for test in $(UNIT_TESTS); do $(ADC_FORMAT_COPY)/tests/$$test/run.sh || status=1; done; exit $$status

# Mutants joined with the first landing whose bench passed, and coverage at RTL freeze. The
# chip's RTL and bench are frozen at release 1.2 and locked, so the chip's function checks run on
# the ADC format ECO's patched copy in their place, and the release's configuration is held to
# the lock and its design file.
function-check: adc-format-copy
	signoff run signoff/giresun_rx_adc_format.toml -j 12 --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/ci_giresun_rx_adc_format
	signoff run signoff/giresun_rx.toml --only lock,design --out $(SIGNOFF_OUT)/ci_giresun_rx
	signoff run signoff/demod.toml --only lock,design --out $(SIGNOFF_OUT)/ci_demod

# REGISTER EQUIVALENCE WITH THE RELEASES
# Each level's new RTL against a released RTL, with clock gates read as load enables. The chip's
# released side is its synthesized netlist, proved equal to its RTL. A gated bank loads its next
# value on every gated edge, and its gate also opens in reset, so the levels are proved at their
# ports from a reset; strict keeps the proof register by register, which release 1.0.1's own RTL
# passes. The proof against release 1.0.1 goes through release 1.1 (MIDDLE_COMMIT), because the
# checker relates a delayed enable only to the comparison that it replaced.
RELEASED_COMMIT = 43dbfd1
MIDDLE_COMMIT = cb9136c
REGISTER_EQUIVALENCE_MODE ?= reset
REGISTER_EQUIVALENCE_BUILD ?= $(REPO)/build/register_equivalence
RELEASED_FILES = $(shell git -C $(REPO) ls-tree --name-only $(RELEASED_COMMIT) rtl/)
DEMOD_RELEASED_RTL = $(filter rtl/demod%.sv,$(RELEASED_FILES)) $(WRAPPERS)
GIRESUN_RX_RELEASED_RTL = $(filter-out rtl/demod_%.sv,$(filter %.sv,$(RELEASED_FILES)))
MIDDLE_FILES = $(if $(MIDDLE_COMMIT),$(shell git -C $(REPO) ls-tree --name-only $(MIDDLE_COMMIT) rtl/))
DEMOD_MIDDLE_RTL = $(filter rtl/demod%.sv,$(MIDDLE_FILES)) $(if $(MIDDLE_COMMIT),$(WRAPPERS))
GIRESUN_RX_MIDDLE_RTL = $(filter-out rtl/demod_%.sv,$(filter %.sv,$(MIDDLE_FILES)))
REGISTER_EQUIVALENCE_TOP_LIBS = $(STDCELL_SLOW) $(IO_SLOW) $(SRAM_SLOW)

.PHONY: released-rtl register-equivalence-demod register-equivalence-giresun_rx register-equivalence
released-rtl:
	rm -rf $(REGISTER_EQUIVALENCE_BUILD)/released $(REGISTER_EQUIVALENCE_BUILD)/middle
	mkdir -p $(REGISTER_EQUIVALENCE_BUILD)/released $(REGISTER_EQUIVALENCE_BUILD)/middle
	git -C $(REPO) archive $(RELEASED_COMMIT) rtl | tar -x -C $(REGISTER_EQUIVALENCE_BUILD)/released
	$(if $(MIDDLE_COMMIT),git -C $(REPO) archive $(MIDDLE_COMMIT) rtl | tar -x -C $(REGISTER_EQUIVALENCE_BUILD)/middle)

register-equivalence-demod: released-rtl
	env REGISTER_EQUIVALENCE_MODE=$(REGISTER_EQUIVALENCE_MODE) \
	  REGISTER_EQUIVALENCE_MIDDLE="$(addprefix $(REGISTER_EQUIVALENCE_BUILD)/middle/,$(DEMOD_MIDDLE_RTL))" \
	  $(call register_equivalence,$(REGISTER_EQUIVALENCE_BUILD)/demod,demod,rtl,$(DEMOD_CLOCKS),$(DEMOD_RESETS),$(DEMOD_SYNTH_LIBS),$(DEMOD_BOXES),$(addprefix $(REGISTER_EQUIVALENCE_BUILD)/released/,$(DEMOD_RELEASED_RTL)),$(DEMOD_RTL),$(DEMOD_SDC),$(DEMOD_LEFS))

# The partition is a box here, so the chip is synthesized without the partition's views.
register-equivalence-giresun_rx: released-rtl
	env REGISTER_EQUIVALENCE_MODE=$(REGISTER_EQUIVALENCE_MODE) \
	  REGISTER_EQUIVALENCE_MIDDLE="$(addprefix $(REGISTER_EQUIVALENCE_BUILD)/middle/,$(GIRESUN_RX_MIDDLE_RTL))" \
	  $(call register_equivalence,$(REGISTER_EQUIVALENCE_BUILD)/giresun_rx,giresun_rx,netlist,$(GIRESUN_RX_CLOCKS),$(GIRESUN_RX_RESETS),$(REGISTER_EQUIVALENCE_TOP_LIBS),$(GIRESUN_RX_BOXES),$(addprefix $(REGISTER_EQUIVALENCE_BUILD)/released/,$(GIRESUN_RX_RELEASED_RTL)),$(GIRESUN_RX_RTL),$(GIRESUN_RX_SDC),$(CELL_LEFS) $(IO_LEFS))

# Both levels against release 1.1 alone and against release 1.0.1 through release 1.1, each in a
# folder of its own.
register-equivalence:
	status=0; for level in demod giresun_rx; do \
	  $(MAKE) register-equivalence-$$level RELEASED_COMMIT=$(MIDDLE_COMMIT) MIDDLE_COMMIT= \
	    REGISTER_EQUIVALENCE_BUILD=$(REGISTER_EQUIVALENCE_BUILD)/release_1_1 || status=1; \
	  $(MAKE) register-equivalence-$$level REGISTER_EQUIVALENCE_BUILD=$(REGISTER_EQUIVALENCE_BUILD)/release_1_0_1 || status=1; \
	done; exit $$status

# MUTANT EQUIVALENCE
# A survivor of the sign-off command's mutant check that its proof leaves undecided is proved on
# its partition: the RTL with tests/mutants/NAME.patch applied against the RTL as it is, at the
# ports from a reset with registers free. bad_enable inverts the event term of the dropped-event
# count's gate, which changes what the partition's register reads, and must fail.
MUTANT_EQUIVALENCE_BUILD ?= $(REPO)/build/mutant_equivalence

.PHONY: mutant-equivalence-chip_7 mutant-equivalence-partition_93 mutant-equivalence-bad_enable
mutant-equivalence-chip_7 mutant-equivalence-partition_93 mutant-equivalence-bad_enable: mutant-equivalence-%:
	rm -rf $(MUTANT_EQUIVALENCE_BUILD)/$*
	mkdir -p $(MUTANT_EQUIVALENCE_BUILD)/$*/rtl
	cp rtl/*.sv $(MUTANT_EQUIVALENCE_BUILD)/$*/rtl/
	patch -s -d $(MUTANT_EQUIVALENCE_BUILD)/$* -p0 < tests/mutants/$*.patch
	env REGISTER_EQUIVALENCE_MODE=reset \
	  $(call register_equivalence,$(MUTANT_EQUIVALENCE_BUILD)/$*/proof,demod,rtl,$(DEMOD_CLOCKS),$(DEMOD_RESETS),$(DEMOD_SYNTH_LIBS),$(DEMOD_BOXES),$(DEMOD_RTL),$(addprefix $(MUTANT_EQUIVALENCE_BUILD)/$*/,$(DEMOD_RTL)),$(DEMOD_SDC),$(DEMOD_LEFS))

# ADC FORMAT EQUIVALENCE
# The ECO's patched RTL against release 1.2's at the chip's ports from a reset, with both copies
# of ADC_FORMAT held at 0. Each proof patches a copy of its own, so that it never races the
# flow's copy. bad_adc_format inverts bit 7 of each byte under format 0, and its target passes
# only when the proof shows that difference.
ADC_FORMAT_EQUIVALENCE_BUILD ?= $(REPO)/build/adc_format_equivalence
ADC_FORMAT_RELEASED_COMMIT = 3de7fe2
ADC_FORMAT_RELEASED_RTL = $(filter-out rtl/demod_%.sv,$(filter %.sv,$(shell git -C $(REPO) ls-tree --name-only $(ADC_FORMAT_RELEASED_COMMIT) rtl/)))
ADC_FORMAT_HELD = u_registers.adc_format u_adc_format.active
ADC_FORMAT_EQUIVALENCE_MODE ?= reset

# $(1) folder, $(2) patch of a wrong design, if any
adc_format_sources = rm -rf $(1) && mkdir -p $(1)/released && \
  git -C $(REPO) archive $(ADC_FORMAT_RELEASED_COMMIT) rtl | tar -x -C $(1)/released && \
  $(MAKE) adc-format-copy ADC_FORMAT_COPY=$(1)/patched $(if $(2),&& patch -s -d $(1)/patched -p0 < $(2))

# $(1) folder, $(2) expected result (equal or different)
adc_format_equivalence = env REGISTER_EQUIVALENCE_MODE=$(ADC_FORMAT_EQUIVALENCE_MODE) REGISTER_EQUIVALENCE_MIDDLE= \
  REGISTER_EQUIVALENCE_HELD="$(ADC_FORMAT_HELD)" REGISTER_EQUIVALENCE_EXPECT=$(2) \
  $(call register_equivalence,$(1)/proof,giresun_rx,netlist,$(GIRESUN_RX_CLOCKS),$(GIRESUN_RX_RESETS),$(REGISTER_EQUIVALENCE_TOP_LIBS),$(GIRESUN_RX_BOXES),$(addprefix $(1)/released/,$(ADC_FORMAT_RELEASED_RTL)),$(addprefix $(1)/patched/,$(sort $(GIRESUN_RX_RTL) $(ADC_FORMAT_NEW_RTL))),$(GIRESUN_RX_SDC),$(CELL_LEFS) $(IO_LEFS))

.PHONY: adc-format-equivalence adc-format-equivalence-bad
adc-format-equivalence adc-format-equivalence-bad: THREADS = 4

adc-format-equivalence:
	$(call adc_format_sources,$(ADC_FORMAT_EQUIVALENCE_BUILD)/format_0)
	$(call adc_format_equivalence,$(ADC_FORMAT_EQUIVALENCE_BUILD)/format_0,equal)

adc-format-equivalence-bad:
	$(call adc_format_sources,$(ADC_FORMAT_EQUIVALENCE_BUILD)/bad_adc_format,tests/mutants/bad_adc_format.patch)
	$(call adc_format_equivalence,$(ADC_FORMAT_EQUIVALENCE_BUILD)/bad_adc_format,different)
