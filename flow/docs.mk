# ============================================================================
# docs.mk : power by group, the pin table and the chain table of the integration notes
# ============================================================================

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

# Both final databases on the sign-off workload at TT. The top adds what the
# sign-off adds: the locked SRAM allowance and each tile's own run.
POWER_OUT ?= build/power
POWER_ADDED = python3 -c 'import json, tomllib; \
  macros = tomllib.load(open("signoff/neuron_engine.limits.toml", "rb"))["power"]["macro_mw"]; \
  tile = json.load(open("$(SIGNOFF_OUT)/neuron_tile/report.json"))["figures"]["power_mw"]; \
  print(" ".join(f"{cell}={mw}" for cell, mw in [*macros.items(), ("neuron_tile", tile)]))'

.PHONY: power-groups

power-groups:
	@mkdir -p $(POWER_OUT)
	env CORNER=TT ODB_IN=$(TILE)/6_final.odb SPEF=$(SIGNOFF_OUT)/neuron_tile/parasitics/TT.spef \
	  ACTIVITY=$(SIGNOFF_OUT)/neuron_tile/activity/activity.tcl MACRO_LIBERTY= ADDED_MW= \
	  SCRATCH=$(POWER_OUT)/neuron_tile REPORT=$(POWER_OUT)/neuron_tile.txt \
	  $(OPENROAD) flow/power_groups.tcl
	added=$$($(POWER_ADDED)) || exit 1; \
	env CORNER=TT ODB_IN=$(TOP)/6_final.odb SPEF=$(SIGNOFF_OUT)/neuron_engine/parasitics/TT.spef \
	  ACTIVITY=$(SIGNOFF_OUT)/neuron_engine/activity/activity.tcl MACRO_LIBERTY="$(TOP_MACRO_LIB)" \
	  ADDED_MW="$$added" SCRATCH=$(POWER_OUT)/neuron_engine REPORT=$(POWER_OUT)/neuron_engine.txt \
	  $(OPENROAD) flow/power_groups.tcl

# ----------------------------------------------------------------------------
# Pin table of the top
# ----------------------------------------------------------------------------

# The table in the integration notes comes from the abstract of the top's
# final database. The old abstract goes first, so that a failed write stops
# the generator instead of feeding it a stale file.
DOC_OUT  ?= build/doc
PIN_DOC  ?= doc/pins_neuron_engine.rst

.PHONY: doc-pins

doc-pins:
	@mkdir -p $(DOC_OUT)
	rm -f $(DOC_OUT)/neuron_engine.lef
	printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers %s\n' $(TOP)/6_final.odb $(DOC_OUT)/neuron_engine.lef \
	  | openroad -no_init -no_splash -exit > $(DOC_OUT)/abstract.log 2>&1
	python3 flow/pin_table.py $(DOC_OUT)/neuron_engine.lef $(PIN_DOC)

# ----------------------------------------------------------------------------
# Scan-chain table of the top
# ----------------------------------------------------------------------------

# From the chain reports of the top's and the tile's build (flow/scan_stitch.py).
CHAIN_DOC ?= doc/chains_neuron_engine.rst

.PHONY: doc-chains

doc-chains:
	python3 flow/chain_table.py $(TOP_REPORT)/scan_chains.txt $(TILE_REPORT)/scan_chains.txt $(CHAIN_DOC)
