# ============================================================================
# Makefile : synthesis and physical flow of the neuron update engine
# ============================================================================

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR     := $(CURDIR)/flow
export THREADS      := 4

STAMP    := python3 flow/stamp.py
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# Detailed routing has its own pinned thread count.
export ROUTE_THREADS := 8
OPENROAD_ROUTE := env THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
ODBPY    := openroad -python -no_splash -exit -threads $(THREADS)

RTL := $(sort $(wildcard rtl/*.sv))

# The tile reads only its own files, so a change at the top leaves it alone.
TILE_RTL := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/neuron_tile.json"))["files"]))' 2>/dev/null),$(RTL))

.PHONY: all synth synth-tile synth-top tile tile-floorplan tile-pdn tile-gpl \
        tile-place tile-cts tile-route tile-eco tile-final tile-views tile-check ci-flow early-tile

all: tile-views

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TILE := build/synth-neuron_tile
TILE       := build/neuron_tile
SYNTH_TOP  := build/synth-neuron_engine
TILE_PARAMETERS ?=

synth: synth-tile synth-top

synth-tile:
	@mkdir -p $(SYNTH_TILE)
	$(STAMP) $(SYNTH_TILE)/synth.stamp --log $(SYNTH_TILE)/synth.log \
	  --inputs $(TILE_RTL) flow/synth.tcl --outputs $(SYNTH_TILE)/neuron_tile.v -- \
	  env DESIGN=neuron_tile SYNTH_DIR=$(SYNTH_TILE) PERIOD_PS=1250 \
	  PARAMETERS="$(TILE_PARAMETERS)" RTL_FILES="$(TILE_RTL)" \
	  yosys -c flow/synth.tcl
	@mkdir -p $(TILE)
	cmp -s $(SYNTH_TILE)/neuron_tile.v $(TILE)/1_synth.v || cp $(SYNTH_TILE)/neuron_tile.v $(TILE)/1_synth.v

# The tiles are hardened blocks, kept as black boxes.
synth-top:
	@mkdir -p $(SYNTH_TOP)
	$(STAMP) $(SYNTH_TOP)/synth.stamp --log $(SYNTH_TOP)/synth.log \
	  --inputs $(RTL) flow/synth.tcl --outputs $(SYNTH_TOP)/neuron_engine.v -- \
	  env DESIGN=neuron_engine SYNTH_DIR=$(SYNTH_TOP) PERIOD_PS=1250 \
	  BLACKBOXES="neuron_tile fakeram_256x128 fakeram_256x64" \
	  MACRO_LIBERTY="$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib" \
	  RTL_FILES="$(RTL)" \
	  yosys -c flow/synth.tcl

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

TILE_REPORT := $(TILE)/reports
TILE_ENV    := REPORT_DIR=$(TILE_REPORT)
TILE_SDC    := constraints/neuron_tile.func.sdc
COMMON      := flow/common.tcl flow/report.tcl

tile: tile-place

tile-floorplan: synth-tile
	@mkdir -p $(TILE_REPORT) $(TILE)/logs
	$(STAMP) $(TILE)/2_1_floorplan.stamp --log $(TILE)/logs/2_1_floorplan.log \
	  --inputs $(SYNTH_TILE)/neuron_tile.v $(COMMON) flow/tile/floorplan.tcl \
	  --outputs $(TILE)/2_1_floorplan.odb -- \
	  env $(TILE_ENV) NETLIST=$(SYNTH_TILE)/neuron_tile.v UTILIZATION=0.58 ASPECT=1.3 \
	  ODB_OUT=$(TILE)/2_1_floorplan.odb $(OPENROAD) flow/tile/floorplan.tcl
	$(STAMP) $(TILE)/2_2_pins.stamp --log $(TILE)/logs/2_2_pins.log \
	  --inputs $(TILE)/2_1_floorplan.odb flow/tile/pins.py --outputs $(TILE)/2_2_pins.odb -- \
	  env $(TILE_ENV) ODB_IN=$(TILE)/2_1_floorplan.odb ODB_OUT=$(TILE)/2_2_pins.odb \
	  $(ODBPY) flow/tile/pins.py
	$(STAMP) $(TILE)/2_3_scan.stamp --log $(TILE)/logs/2_3_scan.log \
	  --inputs $(TILE)/2_2_pins.odb flow/scan_swap.py --outputs $(TILE)/2_floorplan.odb -- \
	  env ODB_IN=$(TILE)/2_2_pins.odb ODB_OUT=$(TILE)/2_floorplan.odb \
	  SCAN_ENABLE=scan_en SCAN_REPORT=$(TILE_REPORT)/scan_swap.txt \
	  $(ODBPY) flow/scan_swap.py

tile-pdn: tile-floorplan
	$(STAMP) $(TILE)/3_pdn.stamp --log $(TILE)/logs/3_pdn.log \
	  --inputs $(TILE)/2_floorplan.odb $(COMMON) flow/tile/pdn.tcl flow/tile/supply_check.tcl \
	  --outputs $(TILE)/3_pdn.odb -- \
	  env $(TILE_ENV) ODB_IN=$(TILE)/2_floorplan.odb ODB_OUT=$(TILE)/3_pdn.odb \
	  $(OPENROAD) flow/tile/pdn.tcl

TILE_DENSITY      := 0.70
TILE_SLVT_SHARE   := 0.25
TILE_SETUP_MARGIN := 40

tile-gpl: tile-pdn
	$(STAMP) $(TILE)/4_1_gpl.stamp --log $(TILE)/logs/4_1_global_place.log \
	  --inputs $(TILE)/3_pdn.odb $(TILE_SDC) $(COMMON) flow/tile/global_place.tcl \
	  --outputs $(TILE)/4_1_global_place.odb -- \
	  env $(TILE_ENV) ODB_IN=$(TILE)/3_pdn.odb ODB_OUT=$(TILE)/4_1_global_place.odb \
	  SDC=$(TILE_SDC) DENSITY=$(TILE_DENSITY) $(OPENROAD) flow/tile/global_place.tcl
	$(STAMP) $(TILE)/4_1_scan.stamp --log $(TILE)/logs/4_1_scan_stitch.log \
	  --inputs $(TILE)/4_1_global_place.odb flow/scan_stitch.py --outputs $(TILE)/4_1_scan.odb -- \
	  env ODB_IN=$(TILE)/4_1_global_place.odb ODB_OUT=$(TILE)/4_1_scan.odb CHAINS=2 BAND_UM=8 \
	  SCAN_REPORT=$(TILE_REPORT)/scan_chains.txt $(ODBPY) flow/scan_stitch.py

tile-place: tile-gpl
	$(STAMP) $(TILE)/4_2_repair.stamp --log $(TILE)/logs/4_2_repair_design.log \
	  --inputs $(TILE)/4_1_scan.odb $(TILE_SDC) $(COMMON) flow/tile/repair_design.tcl \
	  --outputs $(TILE)/4_2_repair_design.odb -- \
	  env $(TILE_ENV) ODB_IN=$(TILE)/4_1_scan.odb ODB_OUT=$(TILE)/4_2_repair_design.odb \
	  SDC=$(TILE_SDC) $(OPENROAD) flow/tile/repair_design.tcl
	$(STAMP) $(TILE)/4_3_place.stamp --log $(TILE)/logs/4_3_detail_place.log \
	  --inputs $(TILE)/4_2_repair_design.odb $(TILE_SDC) $(COMMON) flow/tile/detail_place.tcl \
	  --outputs $(TILE)/4_place.odb -- \
	  env $(TILE_ENV) ODB_IN=$(TILE)/4_2_repair_design.odb ODB_OUT=$(TILE)/4_place.odb \
	  SDC=$(TILE_SDC) SLVT_SHARE=$(TILE_SLVT_SHARE) SETUP_MARGIN=$(TILE_SETUP_MARGIN) \
	  $(OPENROAD) flow/tile/detail_place.tcl
	$(STAMP) $(TILE)/4_4_picture.stamp --log $(TILE)/logs/4_4_picture.log \
	  --inputs $(TILE)/4_place.odb flow/tile/picture.py --outputs $(TILE_REPORT)/4_place.png -- \
	  env ODB_IN=$(TILE)/4_place.odb PICTURE=$(TILE_REPORT)/4_place.png \
	  $(ODBPY) flow/tile/picture.py

TILE_HOLD_MARGIN := 10

# At the platform's flat 0.25 the placed tile used 48% of M2 and 55% of M3,
# against 19% of M4 and 23% of M5, and needed extra passes to clear local
# overflow. More of M2 and M3 is kept back for pin access and less of the
# upper layers, which moves about a tenth of the lower demand up.
TILE_GRT_ADJUST := M2 0.35 M3 0.30 M4-M6 0.15
TILE_GRT_SETUP_MARGIN := 20
TILE_CORNERS     := flow/corners.tcl flow/corner_report.tcl

tile-cts: tile-place
	$(STAMP) $(TILE)/5_1_cts.stamp --log $(TILE)/logs/5_1_cts.log \
	  --inputs $(TILE)/4_place.odb $(TILE_SDC) $(COMMON) $(TILE_CORNERS) flow/tile/cts.tcl \
	  flow/tile/supply_check.tcl --outputs $(TILE)/5_1_cts.odb -- \
	  env $(TILE_ENV) ODB_IN=$(TILE)/4_place.odb ODB_OUT=$(TILE)/5_1_cts.odb SDC=$(TILE_SDC) \
	  SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) $(OPENROAD) flow/tile/cts.tcl
	$(STAMP) $(TILE)/5_1_picture.stamp --log $(TILE)/logs/5_1_picture.log \
	  --inputs $(TILE)/5_1_cts.odb flow/tile/picture.py --outputs $(TILE_REPORT)/5_1_cts.png -- \
	  env ODB_IN=$(TILE)/5_1_cts.odb PICTURE=$(TILE_REPORT)/5_1_cts.png \
	  $(ODBPY) flow/tile/picture.py

tile-route: tile-cts
	$(STAMP) $(TILE)/5_2_grt.stamp --log $(TILE)/logs/5_2_global_route.log \
	  --inputs $(TILE)/5_1_cts.odb $(TILE_SDC) $(COMMON) $(TILE_CORNERS) flow/global_route.tcl \
	  --outputs $(TILE)/5_2_grt.odb -- \
	  env $(TILE_ENV) ODB_IN=$(TILE)/5_1_cts.odb ODB_OUT=$(TILE)/5_2_grt.odb SDC=$(TILE_SDC) \
	  SETUP_MARGIN=$(TILE_GRT_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) GRT_ADJUST="$(TILE_GRT_ADJUST)" \
	  $(OPENROAD) flow/global_route.tcl
	$(STAMP) $(TILE)/5_3_route.stamp --log $(TILE)/logs/5_3_detail_route.log \
	  --inputs $(TILE)/5_2_grt.odb $(TILE_SDC) $(COMMON) $(TILE_CORNERS) flow/detail_route.tcl \
	  --outputs $(TILE)/5_3_route.odb -- \
	  env $(TILE_ENV) ODB_IN=$(TILE)/5_2_grt.odb ODB_OUT=$(TILE)/5_3_route.odb SDC=$(TILE_SDC) \
	  $(OPENROAD_ROUTE) flow/detail_route.tcl

# Last violations of the routed tile, by ECO. Flat timing reads hold inside
# a tile 4 to 6 ps worse than the tile alone, so the ECO repairs hold to
# 15 ps, against the 10 ps of the earlier stages.
TILE_ECO_HOLD_MARGIN := 15

tile-eco: tile-route
	$(STAMP) $(TILE)/5_4_eco.stamp --log $(TILE)/logs/5_4_eco.log \
	  --inputs $(TILE)/5_3_route.odb $(TILE)/5_3_route.spef $(TILE_SDC) $(COMMON) $(TILE_CORNERS) \
	  flow/tile/eco.tcl flow/eco_route.tcl --outputs $(TILE)/5_4_eco.odb $(TILE)/5_4_eco.spef -- \
	  env $(TILE_ENV) ODB_IN=$(TILE)/5_3_route.odb ODB_OUT=$(TILE)/5_4_eco.odb SDC=$(TILE_SDC) \
	  SPEF_IN=$(TILE)/5_3_route.spef SPEF_OUT=$(TILE)/5_4_eco.spef HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) \
	  $(OPENROAD_ROUTE) flow/tile/eco.tcl

tile-final: tile-eco
	$(STAMP) $(TILE)/6_1_fill.stamp --log $(TILE)/logs/6_1_fill.log \
	  --inputs $(TILE)/5_4_eco.odb $(COMMON) flow/final.tcl \
	  --outputs $(TILE)/6_final.odb $(TILE)/6_final.def -- \
	  env ODB_IN=$(TILE)/5_4_eco.odb ODB_OUT=$(TILE)/6_final.odb DEF_OUT=$(TILE)/6_final.def \
	  $(OPENROAD) flow/final.tcl
	$(STAMP) $(TILE)/6_2_gds.stamp --log $(TILE)/logs/6_2_gds.log \
	  --inputs $(TILE)/6_final.def flow/stream.py --outputs $(TILE)/6_final.gds -- \
	  env DESIGN=neuron_tile DEF_IN=$(TILE)/6_final.def GDS_OUT=$(TILE)/6_final.gds \
	  klayout -zz -r flow/stream.py

# ----------------------------------------------------------------------------
# Tile views for the top
# ----------------------------------------------------------------------------

VIEW_DIR := $(TILE)/views

# Each corner is written in a session of its own, so that no view takes
# another corner's delays. The views come from the routed tile; a top can
# start earlier on views of another stage (VIEW_ODB, with VIEW_SPEF empty for
# estimated wires).
VIEW_ODB  ?= $(TILE)/6_final.odb
VIEW_SPEF ?= $(TILE)/5_4_eco.spef

tile-views: $(if $(filter $(TILE)/6_final.odb,$(VIEW_ODB)),tile-final)
	@mkdir -p $(VIEW_DIR)
	@rm -f $(VIEW_DIR)/READY
	for corner in SS TT FF; do \
	  $(STAMP) $(TILE)/5_views_$$corner.stamp --log $(TILE)/logs/5_views_$$corner.log \
	    --inputs $(VIEW_ODB) $(VIEW_SPEF) $(TILE_SDC) $(COMMON) flow/view_limits.tcl flow/tile/views.tcl \
	    --outputs $(VIEW_DIR)/neuron_tile_$$corner.lib $(VIEW_DIR)/neuron_tile_$${corner}_insertion.txt -- \
	    env CORNER=$$corner ODB_IN=$(VIEW_ODB) SPEF="$(VIEW_SPEF)" SDC=$(TILE_SDC) VIEW_DIR=$(VIEW_DIR) \
	    $(OPENROAD) flow/tile/views.tcl || exit 1; \
	done
	cd $(VIEW_DIR) && sha256sum neuron_tile.lef neuron_tile_SS.lib neuron_tile_TT.lib neuron_tile_FF.lib \
	  neuron_tile_SS_insertion.txt > READY

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_ODB ?= $(TILE)/4_1_scan.odb

tile-check:
	@mkdir -p $(TILE_REPORT)
	for mode in func shift; do \
	  env ODB_IN=$(CHECK_ODB) SDC=constraints/neuron_tile.$$mode.sdc MODE=$$mode \
	    CHECK_REPORT=$(TILE_REPORT)/check_$$mode.txt \
	    $(OPENROAD) flow/tile/check.tcl > $(TILE)/logs/check_$$mode.log 2>&1 \
	  || { tail -20 $(TILE)/logs/check_$$mode.log; exit 1; }; \
	done
	@echo "tile checks passed on $(CHECK_ODB)"

# Synthesis through global placement, then the checks on its database.
ci-flow: tile-gpl
	$(MAKE) tile-check CHECK_ODB=$(TILE)/4_1_scan.odb

EARLY_ODB ?= $(TILE)/4_place.odb

early-tile:
	signoff run signoff/neuron_tile.toml --early $(EARLY_ODB)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

-include flow/top.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

include ci.mk
include signoff.mk
-include flow/vt.mk
-include flow/handoff.mk
include flow/docs.mk
