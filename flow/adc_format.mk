# ADC FORMAT ECO
# The record of release 1.3's functional ECO on release 1.2's routed chip. The RTL and model now
# hold ADC_FORMAT and both levels are laid out from them, so the Makefile no longer includes this
# file: it runs, with the patches in eco/, at commit f171f41.
# The patches in eco/ change the chip's RTL, bench, cases and model. They are applied to a copy of
# those folders under build/, so that the frozen files still rebuild release 1.2's routed chip,
# which is the start of the ECO. The patched RTL is synthesized with the chip's own settings.
ADC_FORMAT_COPY = $(REPO)/build/adc_format
ADC_FORMAT_PATCHES = $(sort $(wildcard eco/*.patch)) tests/bench/giresun_rx_tb.patch
ADC_FORMAT_NEW_RTL = rtl/adc_format.sv
ADC_FORMAT_RTL = $(addprefix $(ADC_FORMAT_COPY)/,$(sort $(GIRESUN_RX_RTL) $(ADC_FORMAT_NEW_RTL)))
ADC_FORMAT_DIR = $(BUILD)/giresun_rx/adc_format
ADC_FORMAT_SYNTH = $(ADC_FORMAT_DIR)/synth/giresun_rx.v

# The copy is made whole in a folder of its own and takes the place of the last one only where
# it differs, leaving out the unit testbenches' build folder, because make signoff runs several
# makes at once that each make the copy (run 61 patched one copy twice). The stages after it
# compare content, not dates.
.PHONY: adc-format-copy adc-format-synth
adc-format-copy:
	mkdir -p $(dir $(ADC_FORMAT_COPY))
	new=$$(mktemp -d $(ADC_FORMAT_COPY).XXXXXX) && chmod 755 $$new && \
	  cp -r rtl tb tests model design.json $$new/ && \
	  for patch in $(ADC_FORMAT_PATCHES); do patch -s -p1 -d $$new < $$patch || exit 1; done && \
	  if diff -r -q -x build $$new $(ADC_FORMAT_COPY) > /dev/null 2>&1; then rm -rf $$new; \
	  else rm -rf $(ADC_FORMAT_COPY) && mv $$new $(ADC_FORMAT_COPY); fi

adc-format-synth: adc-format-copy giresun_rx-synth
	mkdir -p $(ADC_FORMAT_DIR)
	$(STAMP) --key $(ADC_FORMAT_DIR)/stamps/synth.json $(foreach f,$(ADC_FORMAT_RTL) $(GIRESUN_RX_SDC) $(GIRESUN_RX_SYNTH_LIBS),--input $(f)) \
	  --input $(TOOLS_DIR)/synth.tcl $(call settings,giresun_rx,SYNTHESIS) --output $(ADC_FORMAT_SYNTH) -- \
	  $(call synthesize,giresun_rx,$(ADC_FORMAT_RTL),$(GIRESUN_RX_SDC),$(GIRESUN_RX_SYNTH_LIBS),$(GIRESUN_RX_LEFS),$(GIRESUN_RX_BOXES),$(ADC_FORMAT_DIR)/synth)

# ADC FORMAT PATCH
# The patch is planned on the netlist of release 1.2's routed chip, after its timing ECO: the
# registers whose next state differs between the two synthesized netlists, proved so, and the
# logic that gives them and the new registers their functions from the chip's own nets.
ADC_FORMAT_VARIANT = adc_format
ADC_FORMAT_RESULTS = $(BUILD)/giresun_rx/orfs/results/ihp-sg13g2/giresun_rx/$(ADC_FORMAT_VARIANT)
ADC_FORMAT_FINAL = $(ADC_FORMAT_DIR)/giresun_rx
ADC_FORMAT_PREFIX = adc_format
ADC_FORMAT_START = $(ECO_RESULTS)/6_final
ADC_FORMAT_PATCH = $(ADC_FORMAT_DIR)/patch/patch.tcl
ADC_FORMAT_CHAINS = $(giresun_rx_RESULTS)/scan_chains.txt
ADC_FORMAT_LIBERTY = $(STDCELL_SLOW) $(IO_SLOW) $(SRAM_SLOW) $(VIEWS)/demod_slow.lib

.PHONY: adc-format-patch
adc-format-patch: adc-format-synth giresun_rx-eco-signoff-db
	mkdir -p $(ADC_FORMAT_DIR)/patch
	$(STAMP) --key $(ADC_FORMAT_DIR)/stamps/patch.json --input $(giresun_rx_DIR)/synth/giresun_rx.v --input $(ADC_FORMAT_SYNTH) \
	  --input $(ADC_FORMAT_START).v $(foreach f,$(ADC_FORMAT_LIBERTY),--input $(f)) --input scripts/eco_patch.py \
	  --input scripts/netlist.py --text "$(ADC_FORMAT_PREFIX)" --output $(ADC_FORMAT_PATCH) -- \
	  $(PYTHON) scripts/eco_patch.py --old $(giresun_rx_DIR)/synth/giresun_rx.v --new $(ADC_FORMAT_SYNTH) \
	    --layout $(ADC_FORMAT_START).v $(foreach f,$(ADC_FORMAT_LIBERTY),--liberty $(f)) --top giresun_rx \
	    --prefix $(ADC_FORMAT_PREFIX) --work $(ADC_FORMAT_DIR)/patch \
	    --tcl $(ADC_FORMAT_PATCH) --report $(ADC_FORMAT_DIR)/patch/patch.txt
	cat $(ADC_FORMAT_DIR)/patch/patch.txt

# ADC FORMAT LAYOUT
# Each step reads the database of the one before it and writes its own, with a list of the cells
# and nets that it changed, so that a change reruns only the steps from there on. The start
# extraction gives the netlist step the slack of each net that the patch would load.
ADC_FORMAT_CORNERS = slow typ fast revision
adc_format_timing_env = CORNERS="$(ADC_FORMAT_CORNERS)" SLOW_LIB_FILES="$(ECO_LIBS_slow)" TYP_LIB_FILES="$(ECO_LIBS_typ)" \
  FAST_LIB_FILES="$(ECO_LIBS_fast)" REVISION_LIB_FILES="$(ECO_LIBS_revision)" ECO_CAPACITANCE_SCALE="$(ECO_CAPACITANCE_SCALE)" \
  LEVEL_SDC=$(REPO)/$(GIRESUN_RX_SDC) LEVEL_SHIFT_SDC=$(REPO)/constraints/giresun_rx_shift.sdc ECO_DIR=$(ADC_FORMAT_DIR)
adc_format_env = FLOW_DIR=$(FLOW) PLATFORM_DIR=$(PLATFORM_DIR) PLAN_TCL=$(giresun_rx_DIR)/plan/plan.tcl \
  ECO_PATCH=$(ADC_FORMAT_PATCH) ECO_PREFIX=$(ADC_FORMAT_PREFIX) ECO_FANOUT_LIMIT=$(ADC_FORMAT_FANOUT_LIMIT)
ADC_FORMAT_TIMING_INPUTS = $(FLOW)/adc_format/common.tcl $(FLOW)/modes.tcl $(GIRESUN_RX_MODES) \
  $(sort $(ECO_LIBS_slow) $(ECO_LIBS_typ) $(ECO_LIBS_fast) $(ECO_LIBS_revision))

# $(1) step, $(2) inputs, $(3) settings, $(4) outputs, $(5) environment
define adc_format_step
	$(STAMP) --key $(ADC_FORMAT_DIR)/stamps/$(1).json $(foreach f,$(2) $(FLOW)/adc_format/common.tcl $(FLOW)/adc_format/$(firstword $(subst _, ,$(1))).tcl,--input $(f)) \
	  --text "$(3)" $(foreach f,$(4),--output $(f)) -- bash -c '\
	  env $(adc_format_env) $(5) $(PNR_EXE) -threads $(THREADS) -exit $(FLOW)/adc_format/$(firstword $(subst _, ,$(1))).tcl \
	    > $(ADC_FORMAT_DIR)/$(1).log 2>&1 || { tail -20 $(ADC_FORMAT_DIR)/$(1).log; exit 1; }'
	sed -n '/^ECO place: filler/d; /^ECO/p' $(ADC_FORMAT_DIR)/$(1).log | tail -40
endef

# Nets that the patch loads with less setup slack than this (ns), at any scene, feed it through a
# buffer beside their driver, so that the patch costs them a pin and no wire. Without the buffers
# the register file's address lost up to 0.25 ns to the decode's wire, and the chip's worst setup
# fell from +0.281 to +0.211 ns.
ADC_FORMAT_TAP_SLACK = 0.8
ADC_FORMAT_TAP_BUFFER = sg13g2_buf_1
ADC_FORMAT_FANOUT_LIMIT = 8
# The top's two chains, numbered as in the stitch's record. Both end in the east column.
ADC_FORMAT_SCAN_CHAINS = 0 1
# A new flop takes a core_clk leaf with room up to this far away (um) before a leaf buffer is
# added for it.
ADC_FORMAT_CLOCK_REACH = 100
ADC_FORMAT_ANTENNA_ROUNDS = 3

.PHONY: adc-format-start-extraction
adc-format-start-extraction: giresun_rx-eco-signoff-db
	mkdir -p $(ADC_FORMAT_DIR) $(ADC_FORMAT_RESULTS)
	$(STAMP) --key $(ADC_FORMAT_DIR)/stamps/start_extract.json --input $(GIRESUN_RX_FINAL)_signoff.odb \
	  --input $(FLOW)/eco_extract.tcl --settings '$(FLOW)/timing.mk:ECO' --output $(ADC_FORMAT_DIR)/start.spef -- bash -c '\
	  env EXTRACT_DB=$(GIRESUN_RX_FINAL)_signoff.odb EXTRACT_SPEF=$(ADC_FORMAT_DIR)/start.spef \
	    ECO_RULES=$(ECO_RULES) ECO_CUT_OHMS="$(ECO_CUT_OHMS)" \
	    $(DATABASE_EXE) -threads $(THREADS) -exit -no_init $(FLOW)/eco_extract.tcl > $(ADC_FORMAT_DIR)/start_extract.log 2>&1 \
	  || { tail -5 $(ADC_FORMAT_DIR)/start_extract.log; exit 1; }'

.PHONY: giresun_rx-adc-format
giresun_rx-adc-format: adc-format-patch adc-format-start-extraction
	$(call adc_format_step,netlist,$(ADC_FORMAT_START).odb $(ADC_FORMAT_DIR)/start.spef $(ADC_FORMAT_PATCH) $(ADC_FORMAT_TIMING_INPUTS) \
	  $(giresun_rx_DIR)/plan/plan.tcl,\
	  $(ADC_FORMAT_TAP_SLACK) $(ADC_FORMAT_TAP_BUFFER) $(ADC_FORMAT_FANOUT_LIMIT) $(ADC_FORMAT_PREFIX),\
	  $(ADC_FORMAT_DIR)/1_netlist.odb $(ADC_FORMAT_DIR)/1_netlist.changes,\
	  $(adc_format_timing_env) ECO_IN_DB=$(ADC_FORMAT_START).odb ECO_START_SPEF=$(ADC_FORMAT_DIR)/start.spef \
	  ECO_TAP_SLACK=$(ADC_FORMAT_TAP_SLACK) ECO_TAP_BUFFER=$(ADC_FORMAT_TAP_BUFFER) \
	  ECO_OUT_DB=$(ADC_FORMAT_DIR)/1_netlist.odb ECO_CHANGES=$(ADC_FORMAT_DIR)/1_netlist.changes)
	$(call adc_format_step,scan,$(ADC_FORMAT_DIR)/1_netlist.odb $(ADC_FORMAT_PATCH) $(ADC_FORMAT_CHAINS) $(giresun_rx_DIR)/plan/plan.tcl,\
	  $(ADC_FORMAT_SCAN_CHAINS) $(ADC_FORMAT_FANOUT_LIMIT),\
	  $(ADC_FORMAT_DIR)/2_scan.odb $(ADC_FORMAT_DIR)/2_scan.changes $(ADC_FORMAT_DIR)/scan_chains.txt,\
	  ECO_IN_DB=$(ADC_FORMAT_DIR)/1_netlist.odb ECO_CHAINS_IN=$(ADC_FORMAT_CHAINS) ECO_CHAINS_OUT=$(ADC_FORMAT_DIR)/scan_chains.txt \
	  ECO_SCAN_CHAINS="$(ADC_FORMAT_SCAN_CHAINS)" ECO_OUT_DB=$(ADC_FORMAT_DIR)/2_scan.odb ECO_CHANGES=$(ADC_FORMAT_DIR)/2_scan.changes)
	$(call adc_format_step,clock,$(ADC_FORMAT_DIR)/2_scan.odb $(ADC_FORMAT_PATCH),\
	  $(ADC_FORMAT_CLOCK_REACH) $(ADC_FORMAT_FANOUT_LIMIT),\
	  $(ADC_FORMAT_DIR)/3_clock.odb $(ADC_FORMAT_DIR)/3_clock.changes,\
	  ECO_IN_DB=$(ADC_FORMAT_DIR)/2_scan.odb ECO_CLOCK_REACH=$(ADC_FORMAT_CLOCK_REACH) \
	  ECO_OUT_DB=$(ADC_FORMAT_DIR)/3_clock.odb ECO_CHANGES=$(ADC_FORMAT_DIR)/3_clock.changes)
	$(call adc_format_step,place,$(ADC_FORMAT_DIR)/3_clock.odb $(foreach s,1_netlist 2_scan 3_clock,$(ADC_FORMAT_DIR)/$(s).changes) \
	  $(ECO_LIBS_slow) $(GIRESUN_RX_SDC),\
	  $(ADC_FORMAT_FILL_CELLS),\
	  $(ADC_FORMAT_DIR)/4_place.odb $(ADC_FORMAT_DIR)/4_place.changes,\
	  ECO_IN_DB=$(ADC_FORMAT_DIR)/3_clock.odb SLOW_LIB_FILES="$(ECO_LIBS_slow)" LEVEL_SDC=$(REPO)/$(GIRESUN_RX_SDC) \
	  FILL_CELLS="$(ADC_FORMAT_FILL_CELLS)" ECO_EARLIER_CHANGES="$(foreach s,1_netlist 2_scan 3_clock,$(ADC_FORMAT_DIR)/$(s).changes)" \
	  ECO_OUT_DB=$(ADC_FORMAT_DIR)/4_place.odb ECO_CHANGES=$(ADC_FORMAT_DIR)/4_place.changes)
	$(call adc_format_step,route,$(ADC_FORMAT_DIR)/4_place.odb $(foreach s,1_netlist 2_scan 3_clock 4_place,$(ADC_FORMAT_DIR)/$(s).changes) \
	  $(ECO_LIBS_slow) $(GIRESUN_RX_SDC) $(FLOW)/fastroute.tcl,\
	  $(ADC_FORMAT_ANTENNA_ROUNDS) $(ADC_FORMAT_ANTENNA_CELL) $(THREADS),\
	  $(ADC_FORMAT_DIR)/5_route.odb $(ADC_FORMAT_DIR)/5_route.sdc $(ADC_FORMAT_DIR)/5_route.changes,\
	  ECO_IN_DB=$(ADC_FORMAT_DIR)/4_place.odb SLOW_LIB_FILES="$(ECO_LIBS_slow)" LEVEL_SDC=$(REPO)/$(GIRESUN_RX_SDC) \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 FASTROUTE_TCL=$(FLOW)/fastroute.tcl ANTENNA_CELL=$(ADC_FORMAT_ANTENNA_CELL) \
	  ECO_ANTENNA_ROUNDS=$(ADC_FORMAT_ANTENNA_ROUNDS) \
	  ECO_EARLIER_CHANGES="$(foreach s,1_netlist 2_scan 3_clock 4_place,$(ADC_FORMAT_DIR)/$(s).changes)" \
	  ECO_OUT_DB=$(ADC_FORMAT_DIR)/5_route.odb ECO_OUT_SDC=$(ADC_FORMAT_DIR)/5_route.sdc ECO_CHANGES=$(ADC_FORMAT_DIR)/5_route.changes)
	cmp -s $(ADC_FORMAT_DIR)/5_route.odb $(ADC_FORMAT_RESULTS)/6_1_fill.odb || cp $(ADC_FORMAT_DIR)/5_route.odb $(ADC_FORMAT_RESULTS)/6_1_fill.odb
	cmp -s $(ADC_FORMAT_DIR)/5_route.sdc $(ADC_FORMAT_RESULTS)/6_1_fill.sdc || cp $(ADC_FORMAT_DIR)/5_route.sdc $(ADC_FORMAT_RESULTS)/6_1_fill.sdc
	$(STAMP) --key $(ADC_FORMAT_DIR)/stamps/report.json --input $(ADC_FORMAT_RESULTS)/6_1_fill.odb \
	  --input $(ADC_FORMAT_RESULTS)/6_1_fill.sdc $(call settings,giresun_rx,ROUTING) \
	  --output $(ADC_FORMAT_RESULTS)/6_final.def -- $(call orfs,giresun_rx) FLOW_VARIANT=$(ADC_FORMAT_VARIANT) do-6_report
	$(STAMP) --key $(ADC_FORMAT_DIR)/stamps/gds.json --input $(ADC_FORMAT_RESULTS)/6_final.def \
	  $(call settings,giresun_rx,ROUTING) --output $(ADC_FORMAT_RESULTS)/6_final.gds -- \
	  $(call orfs,giresun_rx) FLOW_VARIANT=$(ADC_FORMAT_VARIANT) do-gds
	cmp -s $(ADC_FORMAT_RESULTS)/6_final.odb $(ADC_FORMAT_FINAL).odb || cp $(ADC_FORMAT_RESULTS)/6_final.odb $(ADC_FORMAT_FINAL).odb
	cmp -s $(ADC_FORMAT_RESULTS)/6_final.def $(ADC_FORMAT_FINAL).def || cp $(ADC_FORMAT_RESULTS)/6_final.def $(ADC_FORMAT_FINAL).def
	cmp -s $(ADC_FORMAT_RESULTS)/6_final.v $(ADC_FORMAT_FINAL).v || cp $(ADC_FORMAT_RESULTS)/6_final.v $(ADC_FORMAT_FINAL).v
	cmp -s $(ADC_FORMAT_RESULTS)/6_final.gds $(ADC_FORMAT_FINAL).gds || cp $(ADC_FORMAT_RESULTS)/6_final.gds $(ADC_FORMAT_FINAL).gds

ADC_FORMAT_ANTENNA_CELL = sg13g2_antennanp
ADC_FORMAT_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ADC FORMAT FINISHING
# As for the chip itself: the sign-off database from the final DEF, then the seal ring and the
# fill by the chip's own rules, pointed at the ECO's folder.
.PHONY: giresun_rx-adc-format-signoff-db giresun_rx-adc-format-seal giresun_rx-adc-format-fill
giresun_rx-adc-format-signoff-db: giresun_rx-adc-format
	$(STAMP) --key $(ADC_FORMAT_DIR)/stamps/signoff_db.json --input $(ADC_FORMAT_FINAL).def \
	  $(foreach f,$(TECH_LEF) $(GIRESUN_RX_LEFS),--input $(f)) --input $(FLOW)/signoff_db.tcl \
	  --output $(ADC_FORMAT_FINAL)_signoff.odb -- bash -c '\
	  env DB_LEFS="$(TECH_LEF) $(GIRESUN_RX_LEFS)" DB_DEF=$(ADC_FORMAT_FINAL).def DB_ODB=$(ADC_FORMAT_FINAL)_signoff.odb \
	    $(DATABASE_EXE) -threads $(THREADS) -exit -no_init $(FLOW)/signoff_db.tcl > $(ADC_FORMAT_DIR)/signoff_db.log 2>&1 \
	    || { tail -5 $(ADC_FORMAT_DIR)/signoff_db.log; exit 1; }'

giresun_rx-adc-format-seal giresun_rx-adc-format-fill: giresun_rx-adc-format-%: giresun_rx-adc-format-signoff-db
	$(MAKE) giresun_rx-$* CHIP_FINAL=giresun_rx-adc-format-signoff-db CHIP_DIR=$(ADC_FORMAT_DIR)

# ADC FORMAT REPORTS
# Setup and hold at every scene on the start and on the result, each on its own open extraction,
# and what the ECO changed, with the names that the frozen table's except needs.
ADC_FORMAT_CHANGES = $(foreach s,1_netlist 2_scan 3_clock 4_place 5_route,$(ADC_FORMAT_DIR)/$(s).changes)

# $(1) label, $(2) database, $(3) sign-off database, $(4) change lists
define adc_format_timing
	$(STAMP) --key $(ADC_FORMAT_DIR)/stamps/$(1)_extract.json --input $(3) --input $(FLOW)/eco_extract.tcl \
	  --settings '$(FLOW)/timing.mk:ECO' --output $(ADC_FORMAT_DIR)/$(1).spef -- bash -c '\
	  env EXTRACT_DB=$(3) EXTRACT_SPEF=$(ADC_FORMAT_DIR)/$(1).spef ECO_RULES=$(ECO_RULES) ECO_CUT_OHMS="$(ECO_CUT_OHMS)" \
	    $(DATABASE_EXE) -threads $(THREADS) -exit -no_init $(FLOW)/eco_extract.tcl > $(ADC_FORMAT_DIR)/$(1)_extract.log 2>&1 \
	  || { tail -5 $(ADC_FORMAT_DIR)/$(1)_extract.log; exit 1; }'
	$(STAMP) --key $(ADC_FORMAT_DIR)/stamps/$(1)_timing.json --input $(2) --input $(ADC_FORMAT_DIR)/$(1).spef \
	  --input $(FLOW)/adc_format/timing.tcl $(foreach f,$(ADC_FORMAT_TIMING_INPUTS) $(4),--input $(f)) \
	  --output $(ADC_FORMAT_DIR)/timing_$(1).txt -- bash -c '\
	  env $(adc_format_env) $(adc_format_timing_env) TIMING_DB=$(2) TIMING_SPEF=$(ADC_FORMAT_DIR)/$(1).spef TIMING_LABEL=$(1) \
	    TIMING_CHANGES="$(4)" TIMING_REPORT=$(ADC_FORMAT_DIR)/timing_$(1).txt \
	    $(PNR_EXE) -threads $(THREADS) -exit $(FLOW)/adc_format/timing.tcl > $(ADC_FORMAT_DIR)/timing_$(1).log 2>&1 \
	  || { tail -20 $(ADC_FORMAT_DIR)/timing_$(1).log; exit 1; }'
	cat $(ADC_FORMAT_DIR)/timing_$(1).txt
endef

.PHONY: giresun_rx-adc-format-report
giresun_rx-adc-format-report: giresun_rx-adc-format-signoff-db
	$(call adc_format_timing,start,$(ADC_FORMAT_START).odb,$(GIRESUN_RX_FINAL)_signoff.odb,)
	$(call adc_format_timing,result,$(ADC_FORMAT_RESULTS)/6_final.odb,$(ADC_FORMAT_FINAL)_signoff.odb,$(ADC_FORMAT_CHANGES))
	$(STAMP) --key $(ADC_FORMAT_DIR)/stamps/counts.json --input $(GIRESUN_RX_FINAL).def --input $(ADC_FORMAT_FINAL).def \
	  --input scripts/eco_counts.py --text "$(ADC_FORMAT_FILL_CELLS)" --output $(ADC_FORMAT_DIR)/eco_counts.txt \
	  --output $(ADC_FORMAT_DIR)/frozen_except.txt --output $(ADC_FORMAT_DIR)/displaced_fillers.txt -- \
	  $(PYTHON) scripts/eco_counts.py $(GIRESUN_RX_FINAL).def $(ADC_FORMAT_FINAL).def \
	    $(foreach f,$(ADC_FORMAT_LIBERTY),--liberty $(f)) --fillers "$(ADC_FORMAT_FILL_CELLS)" \
	    --counts $(ADC_FORMAT_DIR)/eco_counts.txt --except-list $(ADC_FORMAT_DIR)/frozen_except.txt \
	    --displaced $(ADC_FORMAT_DIR)/displaced_fillers.txt
	head -9 $(ADC_FORMAT_DIR)/eco_counts.txt | sed 's/^/ECO counts: /'
	sed 's/^/ECO counts: frozen except /' $(ADC_FORMAT_DIR)/frozen_except.txt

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
