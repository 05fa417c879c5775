# ============================================================================
# handoff.mk : views of both levels for the integrator
# ============================================================================

HANDOFF_OUT  ?= build/handoff
HANDOFF_WORK := $(HANDOFF_OUT)/work

# The Vt-swap ECO databases of both levels (flow/vt.mk), which are the ones
# handed off; any other database can be given here instead.
HANDOFF_TILE_ODB ?= $(TILE)/vt/7_vt.odb
HANDOFF_TILE_GDS ?= $(TILE)/vt/7_vt.gds
HANDOFF_TOP_ODB  ?= $(TOP)/vt/7_vt.odb
HANDOFF_TOP_GDS  ?= $(TOP)/vt/7_vt.gds

HANDOFF_CORNERS       := SS TT FF
HANDOFF_MODES         := func shift
HANDOFF_CHECK_CORNERS := SS FF

# Timing views of the functional mode only. The kit's clock gates carry a
# when condition on their falling output arc that disables the arc under
# the shift mode's case analysis, and the tile then has no timed path from
# scan_in or to rec_out_data. A shift view would lack those arcs.
HANDOFF_VIEW_MODES := func

# The top is timed with the tile's own hand-off views.
HANDOFF_SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
HANDOFF_TILE_LIB ?= $(HANDOFF_OUT)/neuron_tile/neuron_tile_%CORNER%.lib

HANDOFF_COMMIT = $(shell git rev-parse HEAD)
HANDOFF_TREE   = $(if $(shell git status --porcelain --untracked-files=no),dirty,clean)

.PHONY: handoff handoff-tile handoff-top handoff-check

handoff: handoff-tile handoff-top

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

# $(1) design, $(2) level for the Vt check, $(3) database, $(4) GDS,
# $(5) Liberty of the level's macros, with %CORNER% for the corner
define handoff_level
	@mkdir -p $(HANDOFF_OUT)/$(1) $(HANDOFF_WORK)/$(1)
	@test -f $(3) || { echo "handoff: no database $(3)"; exit 1; }
	@test -f $(4) || { echo "handoff: no GDS $(4)"; exit 1; }

	$(STAMP) $(HANDOFF_WORK)/$(1)/export.stamp --log $(HANDOFF_WORK)/$(1)/export.log \
	  --inputs $(3) flow/handoff/export.tcl flow/netlist.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
	  --outputs $(HANDOFF_OUT)/$(1)/$(1).lef $(HANDOFF_OUT)/$(1)/$(1).v \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1)_$(corner).spef) -- \
	  env DESIGN=$(1) ODB_IN=$(3) HANDOFF_DIR=$(HANDOFF_OUT)/$(1) CORNERS="$(HANDOFF_CORNERS)" \
	  $(OPENROAD) flow/handoff/export.tcl
	$(STAMP) $(HANDOFF_WORK)/$(1)/gds.stamp --inputs $(4) --outputs $(HANDOFF_OUT)/$(1)/$(1).gds -- \
	  cp $(4) $(HANDOFF_OUT)/$(1)/$(1).gds
	$(STAMP) $(HANDOFF_WORK)/$(1)/vtmix.stamp --log $(HANDOFF_WORK)/$(1)/vtmix.log \
	  --inputs $(3) flow/check_vt_mix.py --outputs $(HANDOFF_OUT)/$(1)/$(1).vtmix.txt -- \
	  sh -c '$(ODBPY) flow/check_vt_mix.py --level $(2) $(3) > $(HANDOFF_OUT)/$(1)/$(1).vtmix.txt'

	for mode in $(HANDOFF_MODES); do \
	  $(STAMP) $(HANDOFF_WORK)/$(1)/sdc_$$mode.stamp --inputs constraints/$(1).$$mode.sdc \
	    --outputs $(HANDOFF_OUT)/$(1)/$(1).$$mode.sdc -- cp constraints/$(1).$$mode.sdc $(HANDOFF_OUT)/$(1)/ || exit 1; \
	done

	for mode in $(HANDOFF_VIEW_MODES); do \
	  $(STAMP) $(HANDOFF_WORK)/$(1)/view_sdc_$$mode.stamp --inputs constraints/$(1).$$mode.sdc flow/handoff/view_sdc.py \
	    --outputs $(HANDOFF_WORK)/$(1)/$(1).$$mode.view.sdc -- \
	    python3 flow/handoff/view_sdc.py constraints/$(1).$$mode.sdc $(HANDOFF_WORK)/$(1)/$(1).$$mode.view.sdc || exit 1; \
	done

	for mode in $(HANDOFF_VIEW_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    name=$(1)_$$corner; [ $$mode = func ] || name=$(1)_$${mode}_$$corner; \
	    $(STAMP) $(HANDOFF_WORK)/$(1)/view_$${mode}_$$corner.stamp --log $(HANDOFF_WORK)/$(1)/view_$${mode}_$$corner.log \
	      --inputs $(3) $(HANDOFF_OUT)/$(1)/$(1)_$$corner.spef $(HANDOFF_WORK)/$(1)/$(1).$$mode.view.sdc \
	        $(subst %CORNER%,$$corner,$(5)) flow/common.tcl flow/view_limits.tcl flow/handoff/view.tcl \
	      --outputs $(HANDOFF_OUT)/$(1)/$$name.lib $(HANDOFF_OUT)/$(1)/$$name.clocks -- \
	      env CORNER=$$corner MODE=$$mode VIEW_NAME=$$name ODB_IN=$(3) SPEF=$(HANDOFF_OUT)/$(1)/$(1)_$$corner.spef \
	      VIEW_SDC=$(HANDOFF_WORK)/$(1)/$(1).$$mode.view.sdc HANDOFF_DIR=$(HANDOFF_OUT)/$(1) MACRO_LIBERTY="$(5)" \
	      $(OPENROAD) flow/handoff/view.tcl || exit 1; \
	  done; \
	done

	for mode in $(HANDOFF_VIEW_MODES); do \
	  for corner in $(HANDOFF_CHECK_CORNERS); do \
	    $(STAMP) $(HANDOFF_WORK)/$(1)/slacks_$${mode}_$$corner.stamp --log $(HANDOFF_WORK)/$(1)/slacks_$${mode}_$$corner.log \
	      --inputs $(3) $(HANDOFF_OUT)/$(1)/$(1)_$$corner.spef constraints/$(1).$$mode.sdc \
	        $(subst %CORNER%,$$corner,$(5)) flow/common.tcl flow/handoff/reference.tcl flow/handoff/port_slack.tcl \
	      --outputs $(HANDOFF_OUT)/$(1)/$(1)_$${mode}_$$corner.slacks $(HANDOFF_OUT)/$(1)/$(1)_$${mode}_$$corner.nominal.slacks -- \
	      env CORNER=$$corner ODB_IN=$(3) SPEF=$(HANDOFF_OUT)/$(1)/$(1)_$$corner.spef SDC=constraints/$(1).$$mode.sdc \
	      MACRO_LIBERTY="$(5)" SLACKS=$(HANDOFF_OUT)/$(1)/$(1)_$${mode}_$$corner.slacks \
	      NOMINAL_SLACKS=$(HANDOFF_OUT)/$(1)/$(1)_$${mode}_$$corner.nominal.slacks \
	      $(OPENROAD) flow/handoff/reference.tcl || exit 1; \
	  done; \
	done

	env HANDOFF_COMMIT=$(HANDOFF_COMMIT) HANDOFF_TREE=$(HANDOFF_TREE) \
	$(STAMP) $(HANDOFF_WORK)/$(1)/manifest.stamp --env HANDOFF_COMMIT HANDOFF_TREE \
	  --inputs $(3) $(4) flow/handoff/manifest.py $(HANDOFF_WORK)/$(1)/*.view.sdc \
	    $$(find $(HANDOFF_OUT)/$(1) -maxdepth 1 -type f ! -name MANIFEST.json | sort) \
	  --outputs $(HANDOFF_OUT)/$(1)/MANIFEST.json -- \
	  python3 flow/handoff/manifest.py --design $(1) --folder $(HANDOFF_OUT)/$(1) --work $(HANDOFF_WORK)/$(1) \
	    --database $(3) --gds $(4) --macro-liberty "$(5)" --corners $(HANDOFF_CORNERS)
endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

handoff-tile:
	$(call handoff_level,neuron_tile,tile,$(HANDOFF_TILE_ODB),$(HANDOFF_TILE_GDS),)

handoff-top: handoff-tile
	$(call handoff_level,neuron_engine,top,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_GDS),$(HANDOFF_SRAM_LIB) $(HANDOFF_TILE_LIB))

# ----------------------------------------------------------------------------
# Check as an integrator
# ----------------------------------------------------------------------------

# Each level's views in a one-level wrapper, timed against the interface
# budgets at SS and FF, then the damaged copies of the test.
handoff-check:
	@mkdir -p $(HANDOFF_OUT)/check
	status=0; \
	for level in neuron_tile neuron_engine; do \
	  python3 flow/handoff/integrate.py --handoff $(HANDOFF_OUT)/$$level --design $$level \
	    --budgets signoff/$$level.toml --corners $(HANDOFF_CHECK_CORNERS) --work $(HANDOFF_OUT)/check/$$level \
	    --threads $(THREADS) > $(HANDOFF_OUT)/check/$$level.txt 2>&1 || status=1; \
	  cat $(HANDOFF_OUT)/check/$$level.txt; \
	done; \
	exit $$status
	env HANDOFF_OUT=$(HANDOFF_OUT) python3 -m pytest -q -p no:cacheprovider tests/handoff
