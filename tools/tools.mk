# SYNTHESIS
SYNTH_EXE ?= $(shell command -v gatesyn)
SYNTH_CMD = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl
SYNTH_REF_CMD = $(SYNTH_EXE) ref

# PLACE AND ROUTE
# The router runs the stock flow, so the flow's scripts see it as OPENROAD_EXE.
export OPENROAD_EXE ?= $(shell command -v laypnr)
PNR_EXE = $(OPENROAD_EXE)

# The placer's own trial checks are not used: the flow's checks decide.
export RUN_RECORD ?= 0
export NO_GUESS ?= 0

# EQUIVALENCE
EQUIV_EXE ?= $(shell command -v eqcheck)

# SIMULATION
SIM_EXE ?= $(shell command -v poppy)

# PICTURES
# The router draws no pictures, so the open OpenROAD reads the placed DEF for them.
PICTURE_EXE ?= $(shell command -v openroad)

# SIGN-OFF DATABASE
# The open OpenROAD can't read the router's database, so it writes one of its own from the final
# DEF for the sign-off command.
DATABASE_EXE ?= $(shell command -v openroad)

TOOL_VERSIONS = $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) $(SIM_EXE)

# SYNTHESIS RECIPE
# $(1) top, $(2) sources, $(3) constraints, $(4) Liberty (cells first), $(5) cell and macro LEF,
# $(6) modules kept as boxes, $(7) output folder
synthesize = env SYNTH_TOP=$(1) SYNTH_RTL="$(abspath $(2))" SYNTH_SDC=$(abspath $(3)) SYNTH_LIBERTY="$(4)" \
  SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_OUT_DIR=$(7) \
  SYNTH_INCLUDE_DIR=$(REPO)/rtl SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(THREADS) \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_CELLS="$(SYNTH_KEEP_CELLS)" SYNTH_EFFORT=$(or $(SYNTH_EFFORT_$(1)),high) \
  bash -c '$(SYNTH_CMD) > $(7).log 2>&1 || { tail -20 $(7).log; exit 1; }' 

SYNTH_DONT_USE = $(KIT_DONT_USE) $(PROJECT_DONT_USE)

# The partition, placed four times, is built at the synthesizer's top effort: 87 cells fewer than
# at high (13,991 against 14,078, run 84 trials), in 32 s against 11. The top stays at high, where
# top effort gave the same netlist.
SYNTH_EFFORT_demod = max

# EQUIVALENCE RECIPE
# $(1) work folder, $(2) top, $(3) netlist, $(4) synthesis stages, $(5) clocks, $(6) resets,
# $(7) Liberty, $(8) boxes, $(9) sources
equivalence = env SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) THREADS=$(THREADS) EQUIVALENCE_WALL_S=$(EQUIVALENCE_WALL_S) \
  $(TOOLS_DIR)/equivalence.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)" "$(8)" $(abspath $(9))
EQUIVALENCE_WALL_S ?= 300
SYNTH_KEEP_CELLS = *u_cell

include $(TOOLS_DIR)/register_equivalence.mk
