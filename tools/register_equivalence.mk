# REGISTER EQUIVALENCE WITH THE RELEASE
# $(1) work folder, $(2) top, $(3) golden form (rtl or netlist), $(4) clocks, $(5) resets,
# $(6) Liberty (cells first), $(7) boxes, $(8) released sources, $(9) new sources, $(10) constraints,
# $(11) cell and macro LEF
register_equivalence = env SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) PYTHON=$(PYTHON) THREADS=$(THREADS) \
  REGISTER_EQUIVALENCE_WALL_S=$(REGISTER_EQUIVALENCE_WALL_S_$(2)) \
  SYNTH_SDC=$(abspath $(10)) SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(11)" SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_CELLS="$(SYNTH_KEEP_CELLS)" \
  $(TOOLS_DIR)/register_equivalence.sh $(1) $(2) $(3) "$(4)" "$(5)" "$(6)" "$(7)" "$(abspath $(8))" "$(abspath $(9))"

# On four threads the partition's proof takes about five minutes and the chip's about ten, and up
# to fifteen each through a middle release.
REGISTER_EQUIVALENCE_WALL_S_demod ?= 900
REGISTER_EQUIVALENCE_WALL_S_giresun_rx ?= 1200
