# ============================================================================
# vt.mk : Vt-swap ECO of the closed tile and top
# ============================================================================

.PHONY: tile-vt top-vt signoff-tile-vt signoff-top-vt

VT_TCL          := flow/common.tcl flow/vt_eco.tcl
VT_SETUP_MARGIN := 20
VT_HOLD_MARGIN  := 10

# The search runs at SS in the functional mode. Each check after it starts
# again from the closed database, times one corner and mode, and steps back
# the swaps that cost margin there; a round in which no check steps anything
# back proves the list, and a third round that still does stops the stage.
VT_CHECKS := FF:func FF:shift TT:func TT:shift SS:shift SS:func

# $(call vt_eco,folder,closed odb,spef,sdc stem,keep port paths,env,extra inputs)
define vt_eco
	@mkdir -p $(1)/logs
	$(STAMP) $(1)/search.stamp --log $(1)/logs/search.log \
	  --inputs $(2) $(3) $(4).func.sdc $(VT_TCL) $(7) --outputs $(1)/swaps_search.txt -- \
	  env $(6) CORNER=SS MODE=func STEP=search ODB_IN=$(2) SPEF=$(3) SDC=$(4).func.sdc \
	  SETUP_MARGIN=$(VT_SETUP_MARGIN) HOLD_MARGIN=$(VT_HOLD_MARGIN) KEEP_PORT_PATHS=$(5) \
	  SWAPS_OUT=$(1)/swaps_search.txt SUMMARY=$(1)/search.txt REASONS=$(1)/reasons.txt \
	  $(OPENROAD) flow/vt_eco.tcl
	swaps=$(1)/swaps_search.txt; \
	for round in 1 2 3; do \
	  start=$$swaps; \
	  for check in $(VT_CHECKS); do \
	    corner=$${check%:*}; mode=$${check#*:}; name=check_$${round}_$${corner}_$${mode}; \
	    $(STAMP) $(1)/$$name.stamp --log $(1)/logs/$$name.log \
	      --inputs $(2) $(3) $(4).$$mode.sdc $(VT_TCL) $(7) $$swaps --outputs $(1)/swaps_$$name.txt -- \
	      env $(6) CORNER=$$corner MODE=$$mode STEP=check ODB_IN=$(2) SPEF=$(3) SDC=$(4).$$mode.sdc \
	      SETUP_MARGIN=$(VT_SETUP_MARGIN) HOLD_MARGIN=$(VT_HOLD_MARGIN) \
	      SWAPS_IN=$$swaps SWAPS_OUT=$(1)/swaps_$$name.txt SUMMARY=$(1)/$$name.txt \
	      $(OPENROAD) flow/vt_eco.tcl || exit 1; \
	    swaps=$(1)/swaps_$$name.txt; \
	  done; \
	  if cmp -s $$start $$swaps; then \
	    cat $(1)/check_$${round}_*.txt > $(1)/figures.txt; \
	    cmp -s $$swaps $(1)/swaps.txt || cp $$swaps $(1)/swaps.txt; \
	    exit 0; \
	  fi; \
	done; \
	echo "vt: swaps still stepped back after three rounds in $(1)"; exit 1
	$(STAMP) $(1)/write.stamp --log $(1)/logs/write.log \
	  --inputs $(2) $(1)/swaps.txt $(VT_TCL) --outputs $(1)/7_vt.odb $(1)/7_vt.def $(1)/mix.txt -- \
	  env $(6) STEP=write ODB_IN=$(2) SWAPS_IN=$(1)/swaps.txt ODB_OUT=$(1)/7_vt.odb \
	  DEF_OUT=$(1)/7_vt.def MIX_REPORT=$(1)/mix.txt $(OPENROAD) flow/vt_eco.tcl
endef

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

# The closed tile by default; a copy elsewhere with VT_TILE_IN, VT_TILE_SPEF
# and VT_TILE_DIR.
VT_TILE_IN    ?= $(TILE)/6_final.odb
VT_TILE_SPEF  ?= $(TILE)/5_4_eco.spef
VT_TILE_DIR   ?= $(TILE)/vt
VT_TILE_VIEWS := $(VT_TILE_DIR)/views

# $(call vt_views,database,folder,stamp name), one corner a session as in tile-views
define vt_views
	@mkdir -p $(2)
	@rm -f $(2)/READY
	for corner in SS TT FF; do \
	  $(STAMP) $(VT_TILE_DIR)/$(3)_$$corner.stamp --log $(VT_TILE_DIR)/logs/$(3)_$$corner.log \
	    --inputs $(1) $(VT_TILE_SPEF) $(TILE_SDC) $(COMMON) flow/tile/views.tcl \
	    --outputs $(2)/neuron_tile_$$corner.lib $(2)/neuron_tile_$${corner}_insertion.txt -- \
	    env CORNER=$$corner ODB_IN=$(1) SPEF=$(VT_TILE_SPEF) SDC=$(TILE_SDC) VIEW_DIR=$(2) \
	    $(OPENROAD) flow/tile/views.tcl || exit 1; \
	done
	cd $(2) && sha256sum neuron_tile.lef neuron_tile_SS.lib neuron_tile_TT.lib neuron_tile_FF.lib \
	  neuron_tile_SS_insertion.txt > READY
endef

# The closed views are written again here by the same script, so that the
# comparison sees the ECO alone and not a change of the view flow.
tile-vt: $(if $(filter $(TILE)/6_final.odb,$(VT_TILE_IN)),tile-final)
	$(call vt_eco,$(VT_TILE_DIR),$(VT_TILE_IN),$(VT_TILE_SPEF),constraints/neuron_tile,1,,)
	$(STAMP) $(VT_TILE_DIR)/gds.stamp --log $(VT_TILE_DIR)/logs/gds.log \
	  --inputs $(VT_TILE_DIR)/7_vt.def flow/stream.py --outputs $(VT_TILE_DIR)/7_vt.gds -- \
	  env DESIGN=neuron_tile DEF_IN=$(VT_TILE_DIR)/7_vt.def GDS_OUT=$(VT_TILE_DIR)/7_vt.gds \
	  klayout -zz -r flow/stream.py
	$(call vt_views,$(VT_TILE_IN),$(VT_TILE_DIR)/views_closed,views_closed)
	$(call vt_views,$(VT_TILE_DIR)/7_vt.odb,$(VT_TILE_VIEWS),views)
	$(ODBPY) flow/check_vt_mix.py --level tile $(VT_TILE_IN) > $(VT_TILE_DIR)/mix_closed.txt; test $$? -le 1
	$(ODBPY) flow/check_vt_mix.py --level tile $(VT_TILE_DIR)/7_vt.odb > $(VT_TILE_DIR)/mix_eco.txt; \
	  status=$$?; cat $(VT_TILE_DIR)/mix_eco.txt; exit $$status
	python3 flow/compare_views.py $(VT_TILE_DIR)/views_closed $(VT_TILE_VIEWS) > $(VT_TILE_DIR)/views_compare.txt; \
	  status=$$?; cat $(VT_TILE_DIR)/views_compare.txt; \
	  case $$status in \
	    0) ;; \
	    1) echo "vt: tile arcs moved, the top is timed on $(VT_TILE_VIEWS)";; \
	    *) exit 1;; \
	  esac

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top is timed on the tile's views of its own ECO database. With copies
# elsewhere, tile-vt is run first with the same VT_TILE_DIR.
VT_TOP_IN    ?= $(TOP)/6_final.odb
VT_TOP_SPEF  ?= $(TOP)/5_4_eco_clock.spef
VT_TOP_SYNTH ?= $(SYNTH_TOP)/neuron_engine.v
VT_TOP_DIR   ?= $(TOP)/vt

VT_TOP_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
              $(VT_TILE_VIEWS)/neuron_tile_%CORNER%.lib
VT_TOP_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
              $(VT_TILE_VIEWS)/neuron_tile.lef
VT_TOP_VIEWS := $(foreach corner,SS TT FF,$(VT_TILE_VIEWS)/neuron_tile_$(corner).lib)

# The top's port paths keep their flavours too: sign-off times them against
# the port budgets of its own configuration, which the ECO's SDC does not
# carry. Run V6, which swapped them, passed them in the ECO's timing and
# read -2.8 ps in sign-off, from spike_ready to eight
# u_spike_queue.skid_data registers.
top-vt: $(if $(filter $(TOP)/6_final.odb,$(VT_TOP_IN)),top-final tile-vt)
	$(call vt_eco,$(VT_TOP_DIR),$(VT_TOP_IN),$(VT_TOP_SPEF),constraints/neuron_engine,1,MACRO_LIBERTY="$(VT_TOP_LIB)",$(VT_TOP_VIEWS))
	$(STAMP) $(VT_TOP_DIR)/gds.stamp --log $(VT_TOP_DIR)/logs/gds.log \
	  --inputs $(VT_TOP_DIR)/7_vt.def flow/stream.py $(VT_TILE_DIR)/7_vt.gds $(VT_TILE_VIEWS)/neuron_tile.lef \
	  --outputs $(VT_TOP_DIR)/7_vt.gds -- \
	  env DESIGN=neuron_engine DEF_IN=$(VT_TOP_DIR)/7_vt.def GDS_OUT=$(VT_TOP_DIR)/7_vt.gds \
	  MACRO_LEF="$(VT_TOP_LEF)" MACRO_GDS="neuron_tile=$(VT_TILE_DIR)/7_vt.gds" BLACK_BOXES="fakeram_*" \
	  klayout -zz -r flow/stream.py
	$(ODBPY) flow/check_vt_mix.py --level top $(VT_TOP_IN) > $(VT_TOP_DIR)/mix_closed.txt; test $$? -le 1
	$(ODBPY) flow/check_vt_mix.py --level top $(VT_TOP_DIR)/7_vt.odb > $(VT_TOP_DIR)/mix_eco.txt; \
	  status=$$?; cat $(VT_TOP_DIR)/mix_eco.txt; exit $$status

# ----------------------------------------------------------------------------
# Sign-off of the ECO databases
# ----------------------------------------------------------------------------

# SIGNOFF_FLAGS (--record) comes from signoff.mk, as for the closed levels;
# the top's levels check reads the tile's ECO run from VT_SIGNOFF_TILE.
VT_SIGNOFF_TILE ?= $(SIGNOFF_OUT)/neuron_tile.vt
VT_SIGNOFF_TOP  ?= $(SIGNOFF_OUT)/neuron_engine.vt
VT_SIGNOFF_ARGS ?=

signoff-tile-vt:
	signoff run signoff/neuron_tile.vt.toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS) $(VT_SIGNOFF_ARGS) --out $(VT_SIGNOFF_TILE) \
	  -D closed=$(patsubst %/,%,$(dir $(VT_TILE_IN))) -D eco=$(VT_TILE_DIR)

signoff-top-vt:
	signoff run signoff/neuron_engine.vt.toml $(SIGNOFF_FLAGS) $(VT_SIGNOFF_ARGS) --out $(VT_SIGNOFF_TOP) \
	  -D closed=$(patsubst %/,%,$(dir $(VT_TOP_IN))) -D eco=$(VT_TOP_DIR) -D synth=$(VT_TOP_SYNTH) \
	  -D tile_eco=$(VT_TILE_DIR) -D tile_signoff=$(VT_SIGNOFF_TILE)
