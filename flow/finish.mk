# CHIP FINISHING
# The stage that ends the chip's flow, its timing ECO after routing, leaves its database, DEF,
# netlist and GDS under the level's name in CHIP_DIR, which the sign-off configuration CHIP_CONFIG
# reads too. CHIP_FINAL names that stage.
CHIP_FINAL ?= giresun_rx-eco-signoff-db
CHIP_DIR ?= $(ECO_DIR)
CHIP_CONFIG ?= giresun_rx
CHIP_BASE = $(CHIP_DIR)/giresun_rx
CHIP_CHAINS ?= $(giresun_rx_RESULTS)/scan_chains.txt
CHIP_SEALED = $(CHIP_DIR)/giresun_rx_sealed.gds
CHIP_FILLED = $(CHIP_DIR)/giresun_rx_filled.gds
KLAYOUT_EXE ?= $(shell command -v klayout)
KIT_KLAYOUT = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT_EXE) -n sg13g2 -zz

.PHONY: giresun_rx-seal giresun_rx-fill
giresun_rx-seal: $(CHIP_FINAL)
	$(STAMP) --key $(giresun_rx_DIR)/stamps/seal.json --input $(CHIP_DIR)/giresun_rx.gds --input $(CHIP_DIR)/giresun_rx.def \
	  --input $(FLOW)/seal_ring.py --output $(CHIP_SEALED) -- bash -c '\
	  $(KIT_KLAYOUT) -r $(FLOW)/seal_ring.py -rd input=$(CHIP_DIR)/giresun_rx.gds -rd def_file=$(CHIP_DIR)/giresun_rx.def \
	    -rd output=$(CHIP_SEALED) > $(giresun_rx_DIR)/seal.log 2>&1 || { tail -5 $(giresun_rx_DIR)/seal.log; exit 1; }'
	grep "^seal ring" $(giresun_rx_DIR)/seal.log

giresun_rx-fill: giresun_rx-seal
	$(STAMP) --key $(giresun_rx_DIR)/stamps/fill.json --input $(CHIP_SEALED) --input $(FLOW)/fill.py \
	  --output $(CHIP_FILLED) -- bash -c '\
	  $(KIT_KLAYOUT) -r $(FLOW)/fill.py -rd input=$(CHIP_SEALED) -rd output=$(CHIP_FILLED) \
	    > $(giresun_rx_DIR)/fill.log 2>&1 || { tail -5 $(giresun_rx_DIR)/fill.log; exit 1; }'
	grep "^fill" $(giresun_rx_DIR)/fill.log

# HAND-OFF PARASITICS
# Each level is extracted again for each corner, in a session of its own, from the final database
# that sign-off reads, with sign-off's rules, cut resistances and corner scales of capacitance.
HANDOFF_CORNERS = slow typ fast
HANDOFF_SPEF = $(BUILD)/handoff_spef
SPEF_DB_demod = $(DEMOD_FINAL)_signoff.odb
SPEF_DB_giresun_rx = $(CHIP_BASE)_signoff.odb

# $(1) level, $(2) corner
define corner_spef
	$(STAMP) --key $(BUILD)/$(1)/stamps/spef_$(2).json --input $(SPEF_DB_$(1)) --input $(FLOW)/extract.tcl \
	  --input $(ECO_RULES) --settings '$(FLOW)/timing.mk:ECO' --output $(HANDOFF_SPEF)/$(1)_$(2).spef -- bash -c '\
	  env EXTRACT_DB=$(SPEF_DB_$(1)) EXTRACT_SPEF=$(HANDOFF_SPEF)/$(1)_$(2).spef EXTRACT_CORNER=$(2) \
	    EXTRACT_RULES=$(ECO_RULES) EXTRACT_CUT_OHMS="$(ECO_CUT_OHMS)" EXTRACT_CAPACITANCE_SCALE="$(ECO_CAPACITANCE_SCALE)" \
	    $(DATABASE_EXE) -threads $(THREADS) -exit -no_init $(FLOW)/extract.tcl > $(HANDOFF_SPEF)/$(1)_$(2).log 2>&1 \
	  || { tail -5 $(HANDOFF_SPEF)/$(1)_$(2).log; exit 1; }'

endef

.PHONY: handoff-spef
handoff-spef: demod-signoff-db $(CHIP_FINAL)
	mkdir -p $(HANDOFF_SPEF)
	$(foreach level,demod giresun_rx,$(foreach corner,$(HANDOFF_CORNERS),$(call corner_spef,$(level),$(corner))))

# HAND-OFF NETLISTS
# Each level's netlist, plain and with its supplies, is written from the final DEF and the LEFs
# that the database of its hand-off SPEF is built from, so the instance names agree. Unlike the
# stock final netlist, these keep the antenna diodes and the signal bond pads.
HANDOFF_NETLIST = $(BUILD)/handoff_netlist
NETLIST_DEF_demod = $(DEMOD_FINAL).def
NETLIST_DEF_giresun_rx = $(CHIP_BASE).def
NETLIST_LEFS_demod = $(TECH_LEF) $(DEMOD_LEFS)
NETLIST_LEFS_giresun_rx = $(TECH_LEF) $(GIRESUN_RX_LEFS)

# $(1) level
define level_netlist
	$(STAMP) --key $(BUILD)/$(1)/stamps/handoff_netlist.json --input $(NETLIST_DEF_$(1)) \
	  $(foreach f,$(NETLIST_LEFS_$(1)),--input $(f)) --input $(FLOW)/handoff_netlist.tcl \
	  --output $(HANDOFF_NETLIST)/$(1).v --output $(HANDOFF_NETLIST)/$(1)_pg.v -- bash -c '\
	  env NETLIST_LEFS="$(NETLIST_LEFS_$(1))" NETLIST_DEF=$(NETLIST_DEF_$(1)) NETLIST_OUT=$(HANDOFF_NETLIST)/$(1).v \
	    NETLIST_PG_OUT=$(HANDOFF_NETLIST)/$(1)_pg.v \
	    $(PNR_EXE) -threads $(THREADS) -exit -no_init $(FLOW)/handoff_netlist.tcl > $(HANDOFF_NETLIST)/$(1).log 2>&1 \
	  || { tail -5 $(HANDOFF_NETLIST)/$(1).log; exit 1; }'
	grep "^netlist: $(1)," $(HANDOFF_NETLIST)/$(1).log

endef

.PHONY: handoff-netlist
handoff-netlist: demod-signoff-db $(CHIP_FINAL)
	mkdir -p $(HANDOFF_NETLIST)
	$(foreach level,demod giresun_rx,$(call level_netlist,$(level)))

# HAND-OFF CONSTRAINTS
# The partition's port budgets count from the mean clock arrival that the sign-off command's
# helper finds in the layout. The hand-off's copies carry that arrival as figures, so that they
# read without the helper, and each level, mode and corner gets its own copy, written from the
# final database with the corner's hand-off parasitics. Sign-off's slack of every mode and corner
# goes with them, for the read test to compare with.
HANDOFF_SDC = $(BUILD)/handoff_sdc
SDC_LIBS_demod = VIEW_LIBS
SDC_LIBS_giresun_rx = ECO_LIBS
SDC_MODES_demod = $(DEMOD_MODES)
SDC_MODES_giresun_rx = $(GIRESUN_RX_MODES)
SIGNOFF_REPORTS = demod=$(REPO)/build/signoff/demod/report.json giresun_rx=$(REPO)/build/signoff/$(CHIP_CONFIG)/report.json
sdc_stem = $(basename $(notdir $(1)))_$(2)

# $(1) level, $(2) constraints, $(3) corner
define corner_sdc
	$(STAMP) --key $(BUILD)/$(1)/stamps/sdc_$(call sdc_stem,$(2),$(3)).json --input $(SPEF_DB_$(1)) \
	  --input $(HANDOFF_SPEF)/$(1)_$(3).spef --input $(REPO)/$(2) --input $(FLOW)/handoff_sdc.tcl --input $(SIGNOFF_HOME)/sdc.tcl \
	  $(foreach f,$($(SDC_LIBS_$(1))_$(3)),--input $(f)) --output $(HANDOFF_SDC)/$(call sdc_stem,$(2),$(3)).sdc -- bash -c '\
	  env HANDOFF_SDC_LIBERTY="$($(SDC_LIBS_$(1))_$(3))" HANDOFF_SDC_DB=$(SPEF_DB_$(1)) \
	    HANDOFF_SDC_SPEF=$(HANDOFF_SPEF)/$(1)_$(3).spef HANDOFF_SDC_SOURCE=$(REPO)/$(2) HANDOFF_SDC_NAME=$(2) \
	    HANDOFF_SDC_CORNER=$(3) HANDOFF_SDC_OUTPUT=$(HANDOFF_SDC)/$(call sdc_stem,$(2),$(3)).sdc \
	    $(DATABASE_EXE) -threads $(THREADS) -exit -no_init $(FLOW)/handoff_sdc.tcl \
	    > $(HANDOFF_SDC)/$(call sdc_stem,$(2),$(3)).log 2>&1 || { tail -5 $(HANDOFF_SDC)/$(call sdc_stem,$(2),$(3)).log; exit 1; }'
	grep "^handoff_sdc:" $(HANDOFF_SDC)/$(call sdc_stem,$(2),$(3)).log

endef

.PHONY: handoff-sdc
handoff-sdc: handoff-spef
	mkdir -p $(HANDOFF_SDC)
	$(foreach level,demod giresun_rx,$(foreach sdc,$(SDC_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS),$(call corner_sdc,$(level),$(sdc),$(corner)))))
	$(PYTHON) $(FLOW)/signoff_slack.py $(SIGNOFF_REPORTS) --repo $(REPO) --out $(HANDOFF_SDC)/signoff_timing.tsv

# PAD ORDER
# The pad order of the chip's final DEF, held to the plan's pinout. make pad-order also rewrites
# the table of the integration notes.
PAD_ORDER = $(PYTHON) $(FLOW)/pad_order.py $(CHIP_DIR)/giresun_rx.def --lef $(IO_LEFS)

.PHONY: pad-order
pad-order: $(CHIP_FINAL)
	$(PAD_ORDER) --document doc/integration.rst

# HAND-OFF VIEWS
# The chip's sealed and filled GDS, the partition's GDS, abstract and timing views, both levels'
# netlists (plain and power-aware), final DEFs and parasitics at every corner, the constraints of
# both modes of both levels at every corner with sign-off's slack, the pad order and the two reset
# results, listed in the manifest with their checksums.
HANDOFF = $(REPO)/build/handoff
HANDOFF_FILES = \
  gds/giresun_rx.gds=$(CHIP_FILLED) \
  gds/demod.gds=$(BUILD)/demod/final/demod.gds \
  lef/demod.lef=$(VIEWS)/demod.lef \
  $(foreach corner,$(HANDOFF_CORNERS),lib/demod_$(corner).lib=$(VIEWS)/demod_$(corner).lib) \
  $(foreach level,giresun_rx demod,netlist/$(level).v=$(HANDOFF_NETLIST)/$(level).v \
    netlist/$(level)_pg.v=$(HANDOFF_NETLIST)/$(level)_pg.v def/$(level).def=$(NETLIST_DEF_$(level))) \
  $(foreach level,giresun_rx demod,$(foreach corner,$(HANDOFF_CORNERS),spef/$(level)_$(corner).spef=$(HANDOFF_SPEF)/$(level)_$(corner).spef)) \
  $(foreach level,demod giresun_rx,$(foreach sdc,$(SDC_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS),\
    sdc/$(call sdc_stem,$(sdc),$(corner)).sdc=$(HANDOFF_SDC)/$(call sdc_stem,$(sdc),$(corner)).sdc))) \
  results/signoff_timing.tsv=$(HANDOFF_SDC)/signoff_timing.tsv

# The two reset results go with the views as short reports: recovery and removal on every
# asynchronous reset from the flat timing check, and the clock-stop netlist simulation. Each must
# pass, and the read test ends the target.
.PHONY: handoff
handoff: giresun_rx-fill demod-views handoff-spef handoff-netlist handoff-sdc
	$(MAKE) own-check-flat_timing own-check-clock_stop
	rm -rf $(HANDOFF)
	$(PAD_ORDER) --csv $(HANDOFF)/pads/giresun_rx_pad_order.csv
	$(PYTHON) $(FLOW)/handoff.py $(HANDOFF) --repo $(REPO) $(HANDOFF_FILES) \
	  --reset-timing $(OWN_CHECKS_DIR)/flat_timing.txt --clock-stop $(OWN_CHECKS_DIR)/clock_stop.txt \
	  --written "pads/giresun_rx_pad_order.csv=flow/pad_order.py from $(patsubst $(REPO)/%,%,$(CHIP_DIR))/giresun_rx.def"
	$(MAKE) handoff-check

# FULL SIGN-OFF
# Every level from the committed files to GDS, then the sign-off command in full on the partition
# and on the chip, and the project's own checks. The partition's run starts once its layout and
# views are built, beside the chip's build, and the own checks start beside the chip's run, since
# the chip's fill and the partition's extra rule decks each run on one core for most of an hour.
# The chip's run waits for the partition's verdict, which its levels check reads. Each part runs
# even when an earlier one failed, and any failure fails the target.
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS = $(REPO)/build/signoff_logs

.PHONY: signoff signoff-build
signoff-build: demod-final demod-views giresun_rx-fill

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) bench || status=1; \
	$(MAKE) demod-final demod-views || status=1; \
	( signoff run signoff/demod.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(REPO)/build/signoff/demod \
	    > $(SIGNOFF_LOGS)/demod.log 2>&1 ) & demod_run=$$!; \
	$(MAKE) giresun_rx-fill || status=1; \
	( $(MAKE) own-checks > $(SIGNOFF_LOGS)/own_checks.log 2>&1 ) & own_checks=$$!; \
	wait $$demod_run || status=1; \
	cat $(SIGNOFF_LOGS)/demod.log; \
	signoff run signoff/$(CHIP_CONFIG).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(REPO)/build/signoff/$(CHIP_CONFIG) || status=1; \
	wait $$own_checks || status=1; \
	cat $(SIGNOFF_LOGS)/own_checks.log; \
	exit $$status

# LAYOUT PICTURES
# The routed partition and the chip after its timing ECO, drawn from their final DEFs and scaled to
# 720 pixels wide with a 256-colour palette for the README and the run records.
PICTURE_WIDTH = 720
doc_picture = env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(2) PICTURE_PNG=$(BUILD)/$(1)_routed_full.png \
  PICTURE_LEFS="$(TECH_LEF) $(3)" $(PICTURE_EXE) -threads $(THREADS) -exit -no_init $(FLOW)/picture.tcl \
  > $(BUILD)/$(1)_routed_picture.log 2>&1 && \
  convert $(BUILD)/$(1)_routed_full.png -resize $(PICTURE_WIDTH)x -colors 256 doc/images/$(1)_routed.png

.PHONY: doc-pictures
doc-pictures: demod-final $(CHIP_FINAL)
	$(call doc_picture,demod,$(DEMOD_FINAL).def,$(DEMOD_LEFS))
	$(call doc_picture,giresun_rx,$(CHIP_BASE).def,$(GIRESUN_RX_LEFS))
