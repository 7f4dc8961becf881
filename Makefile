SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := place
MAKEFLAGS += --no-builtin-rules --no-print-directory

REPO := $(abspath .)
TOOLS_DIR := $(REPO)/tools
FLOW := $(REPO)/flow
BUILD := $(REPO)/build/flow
THREADS ?= 6
PYTHON ?= python3
STAMP = $(PYTHON) $(FLOW)/stamp.py
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include $(FLOW)/cells.mk
include $(TOOLS_DIR)/tools.mk

# SOURCES
WRAPPERS = rtl/sram_2p_256x32.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/reset_bypass.sv rtl/reset_sync.sv rtl/sync_2ff.sv
DEMOD_RTL ?= $(sort $(wildcard rtl/demod*.sv)) $(WRAPPERS)
GIRESUN_RX_RTL ?= $(filter-out $(wildcard rtl/demod_*.sv),$(sort $(wildcard rtl/*.sv)))
DEMOD_SDC ?= constraints/demod_func.sdc
GIRESUN_RX_SDC ?= constraints/giresun_rx_func.sdc
DEMOD_MODES ?= $(DEMOD_SDC) constraints/demod_shift.sdc
GIRESUN_RX_MODES ?= $(GIRESUN_RX_SDC) constraints/giresun_rx_shift.sdc
DEMOD_CLOCKS = core_clk
DEMOD_RESETS = core_rst_n
GIRESUN_RX_CLOCKS = core_clk adc_clk host_clk spi_clk
GIRESUN_RX_RESETS = rst_n

# BENCH
# Both levels' sign-off runs the chip's locked bench with the project's own steps added
# (tests/bench/giresun_rx_tb.patch). The copy is made in a folder of its own and replaces the
# last one only where it differs, since parallel makes each make it.
BENCH_COPY = $(REPO)/build/chip_bench

.PHONY: bench
bench:
	mkdir -p $(dir $(BENCH_COPY))
	new=$$(mktemp -d $(BENCH_COPY).XXXXXX) && chmod 755 $$new && cp -r tb $$new/ && \
	  patch -s -p1 -d $$new < tests/bench/giresun_rx_tb.patch && \
	  if diff -r -q $$new $(BENCH_COPY) > /dev/null 2>&1; then rm -rf $$new; \
	  else rm -rf $(BENCH_COPY) && mv $$new $(BENCH_COPY); fi

# LIBRARIES
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
IO_SLOW = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAM_SLOW = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_FAST = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
IO_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
VIEWS = $(BUILD)/demod/views

DEMOD_SYNTH_LIBS = $(STDCELL_SLOW) $(SRAM_SLOW)
DEMOD_LEFS = $(CELL_LEFS)
DEMOD_BOXES =
GIRESUN_RX_SYNTH_LIBS = $(STDCELL_SLOW) $(IO_SLOW) $(SRAM_SLOW) $(VIEWS)/demod_slow.lib
GIRESUN_RX_LEFS = $(CELL_LEFS) $(IO_LEFS) $(VIEWS)/demod.lef
GIRESUN_RX_BOXES = demod

.PHONY: place
place: demod giresun_rx

# STAGES
orfs = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW)/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1)/orfs NUM_CORES=$(THREADS) LEVEL_BUILD=$(BUILD)/$(1) PARTITION_VIEWS=$(VIEWS)
results = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
settings = --settings '$(FLOW)/common.mk:$(2)' --settings '$(FLOW)/$(1)/config.mk:$(2)' --input $(TOOLS_DIR)/tools.mk

# $(1) level, $(2) stock stage, $(3) inputs, $(4) settings section, $(5) outputs
define orfs_stage
	$(STAMP) --key $(BUILD)/$(1)/stamps/$(2).json $(foreach f,$(3),--input $(f)) $(call settings,$(1),$(4)) \
	  $(foreach f,$(5),--output $(call results,$(1))/$(f)) -- $(call orfs,$(1)) do-$(2)
endef

FLOORPLAN_SCRIPTS = $(FLOW)/post_floorplan.tcl $(FLOW)/scan_common.tcl $(FLOW)/tracks.tcl $(FLOW)/fastroute.tcl

# $(1) level, $(2) its variable prefix
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_RESULTS := $(call results,$(1))

.PHONY: $(1) $(1)-synth $(1)-odb $(1)-plan $(1)-floorplan $(1)-macros $(1)-tapcell $(1)-grid $(1)-stitch \
  $(1)-pins $(1)-global $(1)-resize $(1)-detail $(1)-report $(1)-picture $(1)-checks $(1)-targets $(1)-equivalence \
  $(1)-cts $(1)-groute $(1)-droute $(1)-final $(1)-signoff-db $(1)-routed-picture
$(1): $(1)-report $(1)-picture

$(1)-synth:
	mkdir -p $$($(1)_RESULTS)
	$$(STAMP) --key $$($(1)_DIR)/stamps/synth.json $$(foreach f,$$($(2)_RTL) $$($(2)_SDC) $$($(2)_SYNTH_LIBS),--input $$(f)) \
	  --input $$(TOOLS_DIR)/synth.tcl $$(call settings,$(1),SYNTHESIS) --output $$($(1)_DIR)/synth/$(1).v -- \
	  $$(call synthesize,$(1),$$($(2)_RTL),$$($(2)_SDC),$$($(2)_SYNTH_LIBS),$$($(2)_LEFS),$$($(2)_BOXES),$$($(1)_DIR)/synth)
	cp $$($(1)_DIR)/synth/$(1).v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(2)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc

$(1)-odb: $(1)-synth
	$$(call orfs_stage,$(1),1_synth,$$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc $$(FLOW)/scan_paths_free.tcl $$($(2)_LEFS),SYNTHESIS,1_synth.odb 1_synth.sdc)

$(1)-plan: $(1)-odb
	$$(STAMP) --key $$($(1)_DIR)/stamps/plan.json --input $$($(1)_RESULTS)/1_synth.odb --input $$(FLOW)/facts.tcl \
	  --input $$(FLOW)/floorplan.py --input $$(FLOW)/$(1)/floorplan.toml --output $$($(1)_DIR)/plan/plan.mk -- \
	  bash -c 'mkdir -p $$($(1)_DIR)/plan && FACTS_DB=$$($(1)_RESULTS)/1_synth.odb FACTS_JSON=$$($(1)_DIR)/plan/facts.json \
	    $$(PNR_EXE) -threads $$(THREADS) -exit $$(FLOW)/facts.tcl > $$($(1)_DIR)/plan/facts.log && \
	    $$(PYTHON) $$(FLOW)/floorplan.py $$(FLOW)/$(1)/floorplan.toml $$($(1)_DIR)/plan/facts.json $$($(1)_DIR)/plan'

$(1)-floorplan: $(1)-plan
	$$(call orfs_stage,$(1),2_1_floorplan,$$($(1)_RESULTS)/1_synth.odb $$($(1)_RESULTS)/1_synth.sdc $$($(1)_DIR)/plan/plan.tcl $$($(1)_DIR)/plan/plan.mk $$(FLOORPLAN_SCRIPTS) $$(wildcard $$(FLOW)/$(1)/pads.tcl),FLOORPLAN,2_1_floorplan.odb)

$(1)-macros: $(1)-floorplan
	$$(call orfs_stage,$(1),2_2_floorplan_macro,$$($(1)_RESULTS)/2_1_floorplan.odb $$($(1)_RESULTS)/2_1_floorplan.sdc $$($(1)_DIR)/plan/plan.tcl $$(FLOW)/macro_place.tcl,MACRO PLACEMENT,2_2_floorplan_macro.odb)

$(1)-tapcell: $(1)-macros
	$$(call orfs_stage,$(1),2_3_floorplan_tapcell,$$($(1)_RESULTS)/2_2_floorplan_macro.odb $$(FLOW)/cut_rows.tcl,MACRO PLACEMENT,2_3_floorplan_tapcell.odb)

$(1)-grid: $(1)-tapcell
	$$(call orfs_stage,$(1),2_4_floorplan_pdn,$$($(1)_RESULTS)/2_3_floorplan_tapcell.odb $$(FLOW)/$(1)/pdn.tcl,POWER GRID,2_4_floorplan_pdn.odb)
	$$(call orfs,$(1)) do-2_floorplan do-2_floorplan.sdc

$(1)-stitch: $(1)-grid
	$$(call orfs_stage,$(1),3_1_place_gp_skip_io,$$($(1)_RESULTS)/2_floorplan.odb $$($(1)_RESULTS)/2_floorplan.sdc $$($(1)_DIR)/plan/plan.tcl $$(FLOW)/scan_stitch.tcl $$(FLOW)/scan_common.tcl $$(wildcard $$(FLOW)/$(1)/pointer_fences.tcl),PLACEMENT,3_1_place_gp_skip_io.odb)

# Pins and pads were placed with the floorplan, so the stock pin step has nothing to do.
$(1)-pins: $(1)-stitch
	cp $$($(1)_RESULTS)/3_1_place_gp_skip_io.odb $$($(1)_RESULTS)/3_2_place_iop.odb

$(1)-global: $(1)-pins
	$$(call orfs_stage,$(1),3_3_place_gp,$$($(1)_RESULTS)/3_2_place_iop.odb $$($(1)_RESULTS)/2_floorplan.sdc,PLACEMENT,3_3_place_gp.odb)

$(1)-resize: $(1)-global
	$$(call orfs_stage,$(1),3_4_place_resized,$$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_RESULTS)/2_floorplan.sdc $$(FLOW)/place_repair.tcl,PLACEMENT,3_4_place_resized.odb)

$(1)-detail: $(1)-resize
	$$(call orfs_stage,$(1),3_5_place_dp,$$($(1)_RESULTS)/3_4_place_resized.odb $$($(1)_RESULTS)/2_floorplan.sdc $$(FLOW)/detail_repair.tcl $$(FLOW)/place_repair.tcl $$(FLOW)/sram_ties.tcl $$(FLOW)/trees.tcl,PLACEMENT,3_5_place_dp.odb)
	$$(call orfs,$(1)) do-3_place do-3_place.sdc

$(1)-cts: $(1)-detail
	$$(call orfs_stage,$(1),4_1_cts,$$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.sdc $$(FLOW)/post_cts.tcl $$(FLOW)/modes.tcl $$($(2)_MODES) $$(wildcard $$(FLOW)/$(1)/clock_*.tcl $$(FLOW)/$(1)/shift_reset.tcl),CLOCK TREE,4_1_cts.odb)
	$$(call orfs,$(1)) do-4_cts

$(1)-groute: $(1)-cts
	$$(call orfs_stage,$(1),5_1_grt,$$($(1)_RESULTS)/4_cts.odb $$($(1)_RESULTS)/4_cts.sdc $$(FLOW)/fastroute.tcl $$(FLOW)/antennas.tcl $$(wildcard $$(FLOW)/$(1)/port_buffers.tcl),ROUTING,5_1_grt.odb 5_1_grt.sdc)

$(1)-droute: $(1)-groute
	$$(call orfs_stage,$(1),5_2_route,$$($(1)_RESULTS)/5_1_grt.odb $$($(1)_RESULTS)/5_1_grt.sdc,ROUTING,5_2_route.odb)
	$$(call orfs_stage,$(1),5_3_fillcell,$$($(1)_RESULTS)/5_2_route.odb,ROUTING,5_3_fillcell.odb)
	$$(call orfs,$(1)) do-5_route do-5_route.sdc

# The final database, DEF, netlist and GDS, copied under the names that sign-off reads.
$(1)-final: $(1)-droute
	$$(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$$(call orfs_stage,$(1),6_report,$$($(1)_RESULTS)/6_1_fill.odb $$($(1)_RESULTS)/6_1_fill.sdc,ROUTING,6_final.odb 6_final.def 6_final.v)
	$$(STAMP) --key $$($(1)_DIR)/stamps/gds.json --input $$($(1)_RESULTS)/6_final.def $$(call settings,$(1),ROUTING) \
	  --output $$($(1)_RESULTS)/6_final.gds -- $$(call orfs,$(1)) do-gds
	mkdir -p $$($(1)_DIR)/final
	cp $$($(1)_RESULTS)/6_final.odb $$($(1)_DIR)/final/$(1).odb
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_DIR)/final/$(1).def
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_DIR)/final/$(1).v
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_DIR)/final/$(1).gds

# The sign-off command reads pads only from a database that holds their LEFs, so the final DEF is
# read with every LEF the level was built with and written as a database of the open OpenROAD.
$(1)-signoff-db: $(1)-final
	$$(STAMP) --key $$($(1)_DIR)/stamps/signoff_db.json --input $$($(1)_DIR)/final/$(1).def \
	  $$(foreach f,$$(TECH_LEF) $$($(2)_LEFS),--input $$(f)) --input $$(FLOW)/signoff_db.tcl \
	  --output $$($(1)_DIR)/final/$(1)_signoff.odb -- bash -c '\
	  env DB_LEFS="$$(TECH_LEF) $$($(2)_LEFS)" DB_DEF=$$($(1)_DIR)/final/$(1).def DB_ODB=$$($(1)_DIR)/final/$(1)_signoff.odb \
	    $$(DATABASE_EXE) -threads $$(THREADS) -exit -no_init $$(FLOW)/signoff_db.tcl > $$($(1)_DIR)/signoff_db.log 2>&1 \
	    || { tail -5 $$($(1)_DIR)/signoff_db.log; exit 1; }'

$(1)-report: $(1)-detail
	$$(STAMP) --key $$($(1)_DIR)/stamps/report.json --input $$($(1)_RESULTS)/3_place.odb --input $$($(2)_SDC) \
	  --input $$(FLOW)/report.tcl --output $$($(1)_DIR)/placed.def -- bash -c '\
	  env REPORT_DB=$$($(1)_RESULTS)/3_place.odb REPORT_SDC=$$(abspath $$($(2)_SDC)) REPORT_DIR=$$($(1)_DIR)/report \
	    REPORT_DEF=$$($(1)_DIR)/placed.def REPORT_NETLIST=$$($(1)_DIR)/placed.v PARTITION_MASTER=demod \
	    CLOCK_GATE_CELL=$$(CLOCK_GATE_CELL) PLATFORM_DIR=$$(PLATFORM_DIR) SLOW_LIB_FILES="$$($(2)_SYNTH_LIBS)" \
	    $$(PNR_EXE) -threads $$(THREADS) -exit $$(FLOW)/report.tcl > $$($(1)_DIR)/report.log'
	cat $$($(1)_DIR)/report/summary.txt

$(1)-picture: $(1)-report
	$$(STAMP) --key $$($(1)_DIR)/stamps/picture.json --input $$($(1)_DIR)/placed.def --input $$(FLOW)/picture.tcl \
	  --output $$($(1)_DIR)/placed.png -- bash -c '\
	  env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$($(1)_DIR)/placed.def PICTURE_PNG=$$($(1)_DIR)/placed.png \
	    PICTURE_LEFS="$$(TECH_LEF) $$($(2)_LEFS)" $$(PICTURE_EXE) -threads $$(THREADS) -exit -no_init $$(FLOW)/picture.tcl > $$($(1)_DIR)/picture.log 2>&1' 

$(1)-routed-picture: $(1)-final
	$$(STAMP) --key $$($(1)_DIR)/stamps/routed_picture.json --input $$($(1)_DIR)/final/$(1).def --input $$(FLOW)/picture.tcl \
	  --output $$($(1)_DIR)/routed.png -- bash -c '\
	  env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$($(1)_DIR)/final/$(1).def PICTURE_PNG=$$($(1)_DIR)/routed.png \
	    PICTURE_LEFS="$$(TECH_LEF) $$($(2)_LEFS)" $$(PICTURE_EXE) -threads $$(THREADS) -exit -no_init $$(FLOW)/picture.tcl > $$($(1)_DIR)/routed_picture.log 2>&1'

# Every mode's constraints are held against the placed level; a failure in any mode fails.
$(1)-checks: $(1)-detail
	status=0; for sdc in $$($(2)_MODES); do \
	  mode=$$$$(basename $$$$sdc .sdc); mkdir -p $$($(1)_DIR)/checks/$$$$mode; echo "checks, $$$$mode"; \
	  env CHECK_DB=$$($(1)_RESULTS)/3_place.odb CHECK_SDC=$$(REPO)/$$$$sdc CHECK_DIR=$$($(1)_DIR)/checks/$$$$mode \
	    SLOW_LIB_FILES="$$($(2)_SYNTH_LIBS)" PLATFORM_DIR=$$(PLATFORM_DIR) PLAN_TCL=$$($(1)_DIR)/plan/plan.tcl \
	    $$(PNR_EXE) -threads $$(THREADS) -exit $$(FLOW)/checks.tcl > $$($(1)_DIR)/checks/$$$$mode.log 2>&1 || status=1; \
	  grep "^FAIL\|^CHECKS" $$($(1)_DIR)/checks/$$$$mode.log || { echo "checks did not run, see $$($(1)_DIR)/checks/$$$$mode.log"; status=1; }; \
	done; exit $$$$status

# The floorplan and scan targets, held against the placed level and the level's settings.
$(1)-targets: $(1)-report
	$$(PYTHON) $$(FLOW)/check_targets.py $(1) --def $$($(1)_DIR)/placed.def --floorplan $$(FLOW)/$(1)/floorplan.toml \
	  --config $$(FLOW)/$(1)/config.mk $$(foreach f,$$(TECH_LEF) $$($(2)_LEFS),--lef $$(f))

$(1)-equivalence: $(1)-report
	$$(call equivalence,$$($(1)_DIR)/equivalence,$(1),$$($(1)_DIR)/placed.v,$$($(1)_DIR)/synth/stages,$$($(2)_CLOCKS),$$($(2)_RESETS),$$($(2)_SYNTH_LIBS),$$($(2)_BOXES),$$($(2)_RTL))
endef

$(eval $(call level_rules,demod,DEMOD))
$(eval $(call level_rules,giresun_rx,GIRESUN_RX))

# PARTITION VIEWS
# The top reads the routed partition as an abstract and a timing view for each corner, each view
# written in a session of its own with the partition's extracted parasitics. The views leave out
# the input drivers, which name the slow library and would count in every arc.
STDCELL_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
VIEW_LIBS_slow = $(STDCELL_SLOW) $(SRAM_SLOW)
VIEW_LIBS_typ = $(STDCELL_TYP) $(SRAM_TYP)
VIEW_LIBS_fast = $(STDCELL_FAST) $(SRAM_FAST)
VIEW_DB = $(demod_RESULTS)/6_final.odb
VIEW_SPEF = $(demod_RESULTS)/6_final.spef

# $(1) corner
define partition_view
	$(STAMP) --key $(demod_DIR)/stamps/views_$(1).json --input $(VIEW_DB) --input $(VIEW_SPEF) --input $(VIEWS)/demod_view.sdc \
	  --input $(FLOW)/views.tcl --output $(VIEWS)/demod_$(1).lib -- \
	  env VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(VIEWS)/demod_view.sdc VIEW_LIB_FILES="$(VIEW_LIBS_$(1))" \
	    VIEW_LIBRARY=demod_$(1) VIEW_LIB=$(VIEWS)/demod_$(1).lib PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_EXE) -threads $(THREADS) -exit $(FLOW)/views.tcl > $(VIEWS)/demod_$(1).log
endef

.PHONY: demod-views
demod-views: demod-final
	mkdir -p $(VIEWS)
	grep -v set_driving_cell $(DEMOD_SDC) > $(VIEWS)/demod_view.sdc
	$(STAMP) --key $(demod_DIR)/stamps/views_lef.json --input $(VIEW_DB) \
	  --input $(FLOW)/views.tcl --output $(VIEWS)/demod.lef -- \
	  env VIEW_DB=$(VIEW_DB) VIEW_LEF=$(VIEWS)/demod.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_EXE) -threads $(THREADS) -exit $(FLOW)/views.tcl > $(VIEWS)/demod_lef.log
	$(call partition_view,slow)
	$(call partition_view,typ)
	$(call partition_view,fast)

giresun_rx-synth: demod-views

# CI
# The partition through placement, its checks in every mode, and the proof of its placed netlist
# against the RTL. Each part runs, and any failure fails the target.
.PHONY: ci-flow targets
ci-flow:
	status=0; \
	$(MAKE) demod || status=1; \
	if [ $$status -eq 0 ]; then \
	  $(MAKE) demod-checks || status=1; $(MAKE) demod-targets || status=1; $(MAKE) demod-equivalence || status=1; \
	fi; \
	exit $$status

targets: demod-targets giresun_rx-targets cells-placed

# The placed cell count over all levels, the partition counted once for each instance.
.PHONY: cells-placed
cells-placed: demod-report giresun_rx-report
	$(PYTHON) scripts/cells_placed.py --partition-report $(demod_DIR)/report/summary.txt \
	  --top-report $(giresun_rx_DIR)/report/summary.txt

# EARLY SIGN-OFF
# Constraints of each placed level in every mode and corner, each in a folder of its own,
# because a run empties its folder first.
.PHONY: early-demod early-giresun_rx
early-demod early-giresun_rx: early-%: %-report
	signoff run signoff/$*.toml --early $(BUILD)/$*/placed.def --out $(REPO)/build/signoff/early_$*

include $(FLOW)/timing.mk
include $(FLOW)/finish.mk
-include ci.mk
-include checks.mk
