# TESTS AND CI
# make ci is the test command: model tests, the unit testbenches, the own layout checks on their
# fixtures, the sign-off command's function checks with coverage and mutants, the partition's flow
# through global placement with its equivalence proof, the early checks of both levels, and the
# floorplan and scan targets.
SIGNOFF_OUT := build/signoff

.PHONY: ci model-test unit-test deck-test function-check
ci: model-test unit-test deck-test function-check ci-flow early-demod early-giresun_rx targets

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
	$(PYTHON) -m model.cases --check

# Unit testbenches of the channelizer, the partition's front and back ends, the router, the
# record path and the top's smoke and trigger tests. The channelizer's bins reach no pin, so
# their bit-exact check against the model runs on the channelizer's own testbench.
UNIT_TESTS = channelizer demod_front demod_back router record_path top_smoke

unit-test:
	status=0; for test in $(UNIT_TESTS); do tests/$$test/run.sh || status=1; done; exit $$status

# The chip's own TopMetal2 deck and the own check kit_antennas, each on small layouts that it must
# flag and others that it must pass.
deck-test:
	tests/decks/run.sh

# Mutants joined with the first landing whose bench passed, and coverage at RTL freeze. Both
# levels run the chip's bench, so the partition's configuration is held to the lock and its
# design file here.
function-check: bench
	signoff run signoff/giresun_rx.toml -j 12 --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/ci_giresun_rx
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
