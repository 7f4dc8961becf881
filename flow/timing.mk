# ECO
# The routed chip is repaired once more after its final stage, on parasitics extracted as
# sign-off extracts them and in both modes at every corner, and then reported and streamed out
# again as a flow variant of its own. GIRESUN_RX_FINAL names the database, DEF, netlist and GDS
# that every later step takes (.odb, .def, .v, .gds and _signoff.odb).
ECO_VARIANT = eco
ECO_DIR = $(BUILD)/giresun_rx/eco
ECO_RESULTS = $(BUILD)/giresun_rx/orfs/results/ihp-sg13g2/giresun_rx/$(ECO_VARIANT)
GIRESUN_RX_FINAL = $(ECO_DIR)/giresun_rx
IO_TYP = $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
IO_FAST = $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
ECO_LIBS_slow = $(STDCELL_SLOW) $(IO_SLOW) $(SRAM_SLOW) $(VIEWS)/demod_slow.lib
ECO_LIBS_typ = $(STDCELL_TYP) $(IO_TYP) $(SRAM_TYP) $(VIEWS)/demod_typ.lib
ECO_LIBS_fast = $(STDCELL_FAST) $(IO_FAST) $(SRAM_FAST) $(VIEWS)/demod_fast.lib
# The kit in PDK_ROOT holds a later revision of the standard cells than the flow's copy, and at it
# the worst flat path of release 1.1 kept 0.018 ns of its 0.284 ns. The repair therefore also
# times the slow corner with those cells, as the corner named revision, so that the chip keeps its
# setup margin at either revision; sign-off still reads the flow's copy.
ECO_REVISION_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
ECO_LIBS_revision = $(ECO_REVISION_CELLS)/$(notdir $(STDCELL_SLOW)) $(IO_SLOW) $(SRAM_SLOW) $(VIEWS)/demod_slow.lib
# Sign-off extracts with the kit's rules and these cut resistances, and scales the capacitance
# by the corner, so the repair reads the same parasitics.
ECO_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ECO_CUT_OHMS = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
ECO_CAPACITANCE_SCALE = slow 1.12 typ 1.0 fast 0.88 revision 1.12
# The setup margin is the own target at the later revision (0.1 ns) and the up to 0.05 ns between
# the repair's slack and that of the flat check.
ECO_SETUP_MARGIN = 0.15
ECO_HOLD_MARGIN = 0.03
# Before the repair the chip's clock branches are balanced again on the routed extraction. A
# partition's registers are taken at its pin plus its slow view's latest sink and the excess that
# the clock tree stage also adds (PARTITION_CLOCK_EXCESS in the top's config.mk, where it is
# explained). The fast corner's excess is not balanced.
ECO_CLOCK_TCL = $(FLOW)/giresun_rx/routed_clock.tcl
ECO_PARTITION_EXCESS = $(shell sed -n 's/^export PARTITION_CLOCK_EXCESS = //p' $(FLOW)/giresun_rx/config.mk)

# The partition ends with its final stage.
DEMOD_FINAL = $(BUILD)/demod/final/demod

.PHONY: giresun_rx-eco giresun_rx-eco-signoff-db
giresun_rx-eco: giresun_rx-signoff-db
	mkdir -p $(ECO_DIR) $(ECO_RESULTS)
	$(STAMP) --key $(giresun_rx_DIR)/stamps/eco_extract.json --input $(giresun_rx_DIR)/final/giresun_rx_signoff.odb \
	  --input $(FLOW)/eco_extract.tcl --settings '$(FLOW)/timing.mk:ECO' --output $(ECO_DIR)/routed.spef -- bash -c '\
	  env EXTRACT_DB=$(giresun_rx_DIR)/final/giresun_rx_signoff.odb EXTRACT_SPEF=$(ECO_DIR)/routed.spef \
	    ECO_RULES=$(ECO_RULES) ECO_CUT_OHMS="$(ECO_CUT_OHMS)" \
	    $(DATABASE_EXE) -threads $(THREADS) -exit -no_init $(FLOW)/eco_extract.tcl > $(ECO_DIR)/extract.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/extract.log; exit 1; }'
	$(STAMP) --key $(giresun_rx_DIR)/stamps/eco.json --input $(giresun_rx_RESULTS)/6_final.odb --input $(ECO_DIR)/routed.spef \
	  --input $(FLOW)/eco.tcl --input $(FLOW)/modes.tcl --input $(ECO_CLOCK_TCL) --input $(FLOW)/giresun_rx/clock_common.tcl $(foreach f,$(GIRESUN_RX_MODES) $(ECO_LIBS_slow) $(ECO_LIBS_typ) $(ECO_LIBS_fast) $(ECO_LIBS_revision),--input $(f)) \
	  --settings '$(FLOW)/timing.mk:ECO' --output $(ECO_RESULTS)/6_1_fill.odb -- bash -c '\
	  env ECO_DB=$(giresun_rx_RESULTS)/6_final.odb ECO_SPEF=$(ECO_DIR)/routed.spef ECO_DIR=$(ECO_DIR) \
	    ECO_OUT_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_OUT_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	    ECO_CAPACITANCE_SCALE="$(ECO_CAPACITANCE_SCALE)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_TCL=$(ECO_CLOCK_TCL) ECO_PARTITION_EXCESS=$(ECO_PARTITION_EXCESS) CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) SRAM=$(SRAM) \
	    PARTITION_VIEWS=$(VIEWS) CORNERS="slow typ fast revision" SLOW_LIB_FILES="$(ECO_LIBS_slow)" \
	    TYP_LIB_FILES="$(ECO_LIBS_typ)" FAST_LIB_FILES="$(ECO_LIBS_fast)" REVISION_LIB_FILES="$(ECO_LIBS_revision)" \
	    LEVEL_SDC=$(REPO)/$(GIRESUN_RX_SDC) LEVEL_SHIFT_SDC=$(REPO)/constraints/giresun_rx_shift.sdc \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	    PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW) \
	    $(PNR_EXE) -threads $(THREADS) -exit $(FLOW)/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }'
	grep "^ECO " $(ECO_DIR)/eco.log
	$(STAMP) --key $(giresun_rx_DIR)/stamps/eco_report.json --input $(ECO_RESULTS)/6_1_fill.odb \
	  --input $(ECO_RESULTS)/6_1_fill.sdc $(call settings,giresun_rx,ROUTING) \
	  --output $(ECO_RESULTS)/6_final.def -- $(call orfs,giresun_rx) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(STAMP) --key $(giresun_rx_DIR)/stamps/eco_gds.json --input $(ECO_RESULTS)/6_final.def \
	  $(call settings,giresun_rx,ROUTING) --output $(ECO_RESULTS)/6_final.gds -- \
	  $(call orfs,giresun_rx) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	cp $(ECO_RESULTS)/6_final.odb $(GIRESUN_RX_FINAL).odb
	cp $(ECO_RESULTS)/6_final.def $(GIRESUN_RX_FINAL).def
	cp $(ECO_RESULTS)/6_final.v $(GIRESUN_RX_FINAL).v
	cp $(ECO_RESULTS)/6_final.gds $(GIRESUN_RX_FINAL).gds

giresun_rx-eco-signoff-db: giresun_rx-eco
	$(STAMP) --key $(giresun_rx_DIR)/stamps/eco_signoff_db.json --input $(GIRESUN_RX_FINAL).def \
	  $(foreach f,$(TECH_LEF) $(GIRESUN_RX_LEFS),--input $(f)) --input $(FLOW)/signoff_db.tcl \
	  --output $(GIRESUN_RX_FINAL)_signoff.odb -- bash -c '\
	  env DB_LEFS="$(TECH_LEF) $(GIRESUN_RX_LEFS)" DB_DEF=$(GIRESUN_RX_FINAL).def DB_ODB=$(GIRESUN_RX_FINAL)_signoff.odb \
	    $(DATABASE_EXE) -threads $(THREADS) -exit -no_init $(FLOW)/signoff_db.tcl > $(ECO_DIR)/signoff_db.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/signoff_db.log; exit 1; }'
