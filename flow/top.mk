# ============================================================================
# top.mk : floorplan, power grid and placement of neuron_engine
# ============================================================================

TOP        := build/neuron_engine
TOP_REPORT := $(TOP)/reports
TOP_SDC    := constraints/neuron_engine.func.sdc
TILE_VIEWS ?= build/neuron_tile/views

TOP_MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                 $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                 $(TILE_VIEWS)/neuron_tile.lef
TOP_MACRO_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                 $(TILE_VIEWS)/neuron_tile_%CORNER%.lib

TOP_ENV := MACRO_LEF="$(TOP_MACRO_LEF)" MACRO_LIBERTY="$(TOP_MACRO_LIB)" \
           TOP_SDC=$(TOP_SDC) REPORT_DIR=$(TOP_REPORT)

.PHONY: top top-floorplan top-pdn top-place top-cts top-route top-eco top-final top-check top-corner-check top-image floorplan-check

top: top-place

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Scan flops are swapped in before the macros step, because the swap makes
# new instances and the spine region must hold the new ones.
top-floorplan: synth-top
	@test -f $(TILE_VIEWS)/READY || { echo "top: no tile views in $(TILE_VIEWS)"; exit 1; }
	@mkdir -p $(TOP_REPORT) $(TOP)/logs
	$(STAMP) $(TOP)/2_1_init.stamp --log $(TOP)/logs/2_1_init.log \
	  --inputs $(SYNTH_TOP)/neuron_engine.v flow/common.tcl $(TILE_VIEWS)/neuron_tile.lef \
	    flow/top/floorplan.tcl --outputs $(TOP)/2_1_init.odb -- \
	  env $(TOP_ENV) TOP_NETLIST=$(SYNTH_TOP)/neuron_engine.v OUT_DB=$(TOP)/2_1_init.odb \
	  $(OPENROAD) flow/top/floorplan.tcl
	$(STAMP) $(TOP)/2_2_scan.stamp --log $(TOP)/logs/2_2_scan.log \
	  --inputs $(TOP)/2_1_init.odb flow/scan_swap.py --outputs $(TOP)/2_2_scan.odb -- \
	  env ODB_IN=$(TOP)/2_1_init.odb ODB_OUT=$(TOP)/2_2_scan.odb \
	  SCAN_ENABLE=scan_en SCAN_REPORT=$(TOP_REPORT)/scan_swap.txt \
	  $(ODBPY) flow/scan_swap.py
	$(STAMP) $(TOP)/2_3_macros.stamp --log $(TOP)/logs/2_3_macros.log \
	  --inputs $(TOP)/2_2_scan.odb flow/top/macros.py --outputs $(TOP)/2_3_macros.odb -- \
	  $(ODBPY) flow/top/macros.py $(TOP)/2_2_scan.odb $(TOP)/2_3_macros.odb
	$(STAMP) $(TOP)/2_4_io.stamp --log $(TOP)/logs/2_4_io.log \
	  --inputs $(TOP)/2_3_macros.odb flow/common.tcl flow/top/io.tcl --outputs $(TOP)/2_floorplan.odb -- \
	  env $(TOP_ENV) IN_DB=$(TOP)/2_3_macros.odb OUT_DB=$(TOP)/2_floorplan.odb \
	  $(OPENROAD) flow/top/io.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

top-pdn: top-floorplan
	$(STAMP) $(TOP)/3_pdn.stamp --log $(TOP)/logs/3_pdn.log \
	  --inputs $(TOP)/2_floorplan.odb flow/common.tcl flow/top/pdn.tcl --outputs $(TOP)/3_pdn.odb -- \
	  env $(TOP_ENV) IN_DB=$(TOP)/2_floorplan.odb OUT_DB=$(TOP)/3_pdn.odb \
	  $(OPENROAD) flow/top/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

TOP_PLACE_TCL := flow/common.tcl $(TOP_SDC) flow/top/open_placed.tcl $(TILE_VIEWS)/neuron_tile_SS.lib

# The RTL feeds scan_in[2t+1:2t] to tile t, so top chain i starts at the
# tile's scan_out[i%2] and runs on through the top's own scan flops.
TOP_SCAN_HEADS := $(foreach i,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,u_tile$(shell echo $$(($(i) / 2)))/scan_out[$(shell echo $$(($(i) % 2)))])

top-place: top-pdn
	$(STAMP) $(TOP)/4_1_global.stamp --log $(TOP)/logs/4_1_global.log \
	  --inputs $(TOP)/3_pdn.odb $(TOP_PLACE_TCL) flow/top/global_place.tcl \
	  --outputs $(TOP)/4_1_global.odb -- \
	  env $(TOP_ENV) IN_DB=$(TOP)/3_pdn.odb OUT_DB=$(TOP)/4_1_global.odb \
	  $(OPENROAD) flow/top/global_place.tcl
	$(STAMP) $(TOP)/4_1_scan.stamp --log $(TOP)/logs/4_1_scan_stitch.log \
	  --inputs $(TOP)/4_1_global.odb flow/scan_stitch.py --outputs $(TOP)/4_1_scan.odb -- \
	  env ODB_IN=$(TOP)/4_1_global.odb ODB_OUT=$(TOP)/4_1_scan.odb CHAINS=16 BAND_UM=20 \
	  HEADS="$(TOP_SCAN_HEADS)" DOMAIN_ROOTS=axi=u_clock_divider.u_axi_gate.u_icg DOMAIN_ORDER="clk axi" \
	  SCAN_REPORT=$(TOP_REPORT)/scan_chains.txt $(ODBPY) flow/scan_stitch.py
	$(STAMP) $(TOP)/4_2_detail.stamp --log $(TOP)/logs/4_2_detail.log \
	  --inputs $(TOP)/4_1_scan.odb $(TOP_PLACE_TCL) flow/top/detail_place.tcl \
	  --outputs $(TOP)/4_2_detail.odb -- \
	  env $(TOP_ENV) IN_DB=$(TOP)/4_1_scan.odb OUT_DB=$(TOP)/4_2_detail.odb \
	  $(OPENROAD) flow/top/detail_place.tcl
	$(STAMP) $(TOP)/4_3_timing.stamp --log $(TOP)/logs/4_3_timing.log \
	  --inputs $(TOP)/4_2_detail.odb $(TOP_PLACE_TCL) flow/report.tcl flow/top/repair_timing.tcl \
	  --outputs $(TOP)/4_place.odb -- \
	  env $(TOP_ENV) IN_DB=$(TOP)/4_2_detail.odb OUT_DB=$(TOP)/4_place.odb \
	  $(OPENROAD) flow/top/repair_timing.tcl

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

# Signals use M7 over the tiles, whose abstracts block M1 to M6.
TOP_STAGE_ENV := $(TOP_ENV) SDC=$(TOP_SDC) SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 \
                 MAX_DISPLACEMENT="150 150"
TOP_STAGE_TCL := flow/common.tcl flow/report.tcl $(TILE_CORNERS) $(TOP_SDC) flow/top/hold_modes.tcl \
                 $(TILE_VIEWS)/neuron_tile_SS.lib $(TILE_VIEWS)/neuron_tile_FF.lib
TOP_SETUP_MARGIN := 20
TOP_HOLD_MARGIN  := 10
TOP_GRT_ADJUST   := M2 0.35 M3 0.30 M4-M7 0.15

top-cts: top-place
	$(STAMP) $(TOP)/5_1_tree.stamp --log $(TOP)/logs/5_1_cts.log \
	  --inputs $(TOP)/4_place.odb $(TOP_STAGE_TCL) $(TILE_VIEWS)/neuron_tile_SS_insertion.txt flow/top/cts.tcl \
	  --outputs $(TOP)/5_1_tree.odb -- \
	  env $(TOP_STAGE_ENV) ODB_IN=$(TOP)/4_place.odb ODB_OUT=$(TOP)/5_1_tree.odb \
	  TILE_INSERTION=$(TILE_VIEWS)/neuron_tile_SS_insertion.txt SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  $(OPENROAD) flow/top/cts.tcl
	$(STAMP) $(TOP)/5_1_hold.stamp --log $(TOP)/logs/5_1_hold_ff.log \
	  --inputs $(TOP)/5_1_tree.odb $(TOP_STAGE_TCL) flow/top/hold.tcl --outputs $(TOP)/5_1_cts.odb -- \
	  env $(TOP_STAGE_ENV) CORNER=FF ODB_IN=$(TOP)/5_1_tree.odb ODB_OUT=$(TOP)/5_1_cts.odb \
	  HOLD_MARGIN=$(TOP_HOLD_MARGIN) $(OPENROAD) flow/top/hold.tcl

top-route: top-cts
	$(STAMP) $(TOP)/5_2_grt.stamp --log $(TOP)/logs/5_2_global_route.log \
	  --inputs $(TOP)/5_1_cts.odb $(TOP_STAGE_TCL) flow/top/global_route.tcl --outputs $(TOP)/5_2_grt.odb -- \
	  env $(TOP_STAGE_ENV) ODB_IN=$(TOP)/5_1_cts.odb ODB_OUT=$(TOP)/5_2_grt.odb \
	  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) GRT_ADJUST="$(TOP_GRT_ADJUST)" \
	  $(OPENROAD) flow/top/global_route.tcl
	$(STAMP) $(TOP)/5_3_route.stamp --log $(TOP)/logs/5_3_detail_route.log \
	  --inputs $(TOP)/5_2_grt.odb $(TOP_STAGE_TCL) flow/detail_route.tcl --outputs $(TOP)/5_3_route.odb -- \
	  env $(TOP_STAGE_ENV) ODB_IN=$(TOP)/5_2_grt.odb ODB_OUT=$(TOP)/5_3_route.odb \
	  $(OPENROAD_ROUTE) flow/detail_route.tcl

# Last violations of the routed top, by ECO, each corner in a session of its
# own: hold at FF first, then slew, capacitance, setup and hold at SS, since
# the FF session cannot see what its buffers cost setup at SS. Hold is
# repaired to 15 ps, above the 4 to 6 ps by which flat timing reads worse.
TOP_ECO_HOLD_MARGIN := 15

# The SS session repairs setup to 10 ps, which the route of its repaired
# nets may take back in part; the FF sessions repair hold alone. At SS it
# repairs only hold misses, since a hold buffer that it adds after its setup
# repair costs setup that nothing repairs later (P10's SS session buffered
# seven endpoints at +6.3 ps). The endpoints of the shift-mode plans get
# buffers to the margin of their session. The margin is 25 ps: in run P13
# the session's estimate of +10.8 ps on the tile-1 paths to the result spine
# read -8.7 ps on the extraction after its route, 19.5 ps back.
TOP_ECO_SETUP_MARGIN := 25
TOP_ECO_SS_HOLD_MARGIN := 0

# The SS session buffers the nets whose pins come within 10 ps of their
# slew limit (the cells' 320 ps, and the same on the tiles' inputs in their
# views), since routing the nets around them moves a slew by a few ps (run
# P12: an AO22x2 into a tile at 320.005 ps in sign-off).
TOP_ECO_SLEW_MARGIN := 10

# The tiles' views carry scalar port constraints written with no slew at the
# pin, so a slow slew at a tile's input makes the view optimistic against
# flat timing (eco_buffer_tile_inputs in eco_edits.tcl, run P15's first ECO
# database: -1.2 ps flat against +66.8 ps in the view at 232.8 ps of slew).
# The SS session buffers the inputs under 150 ps of setup slack with over
# 80 ps of slew, where the tile's first buffer slows by about 0.28 ps per ps
# of slew (94.0 ps at 232.8 ps against 36.9 to 39.6 ps at 23 to 28 ps), so
# that what is left of the gap (some 15 ps at 80 ps) stays inside the slack.
TOP_ECO_TILE_INPUT_SLACK := 150
TOP_ECO_TILE_INPUT_SLEW  := 80

# The SS session's faster flavours and buffers shorten some paths at FF,
# which it cannot see. A last FF session mends only the endpoints that they
# brought under 8 ps, still above the flat gap, so that drift inside the
# first session's margin costs no reroute; with nothing to mend it keeps
# the database and its extraction.
TOP_ECO_CHECK_HOLD_MARGIN := 8

# Before the first session, the routed clock leaves are read at TT, where
# sign-off judges clock slew, and the port registers' clocks at SS, where
# they spread most (clock_plan.tcl). The FF session makes those edits first.
TOP_CLOCK_PLAN := $(TOP_REPORT)/5_4_clock_plan_tt.txt $(TOP_REPORT)/5_4_clock_plan_ss.txt

# Also before the first session, the setup paths under the SS session's
# margin are read at SS for cells that pull them off their way
# (move_plan.tcl); the FF session moves those cells before it routes.
TOP_MOVE_PLAN := $(TOP_REPORT)/5_4_move_plan_ss.txt

# Sign-off's shift mode has an SDC of its own, which the sessions do not
# load: after the FF session and after the SS session, each corner is timed
# in that mode in a session of its own (shift_plan.tcl), and the next
# session buffers the port paths that it lists.
# $(call shift_plan,database stem,plan stem,hold margin)
define shift_plan
	for corner in SS TT FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  $(STAMP) $(TOP)/$(2)_$$lower.stamp --log $(TOP)/logs/$(2)_$$lower.log \
	    --inputs $(TOP)/$(1).odb $(TOP)/$(1).spef $(TOP_STAGE_TCL) $(TILE_VIEWS)/neuron_tile_TT.lib \
	    constraints/neuron_engine.shift.sdc flow/top/shift_plan.tcl \
	    --outputs $(TOP_REPORT)/$(2)_$$lower.txt -- \
	    env $(TOP_STAGE_ENV) CORNER=$$corner SDC=constraints/neuron_engine.shift.sdc \
	    ODB_IN=$(TOP)/$(1).odb SPEF_IN=$(TOP)/$(1).spef HOLD_MARGIN=$(3) PLAN_REGISTERS=1 \
	    PLAN_OUT=$(TOP_REPORT)/$(2)_$$lower.txt $(OPENROAD) flow/top/shift_plan.tcl || exit 1; \
	done
endef
shift_plans = $(foreach corner,ss tt ff,$(TOP_REPORT)/$(1)_$(corner).txt)

# A last session reads the finished ECO as sign-off does: port registers at
# SS against the mean of all of their clock's registers (clock_plan.tcl with
# MEASURE at signoff), with no register moved to another leaf, only leaf
# drivers swapped or fed from higher up, and register clock pins at TT
# against the slew limit (slew_plan.tcl). Its FF session makes those clock
# edits and mends hold
# to the check session's margin; with nothing to edit it keeps the
# database. The first plan, on the route, still measures port skew against
# the port registers' own mean: in P16 it read the row port at +20 ps and
# sign-off at +58.9 ps, and a clean rebuild of release 1.0 reached sign-off
# with u_row_fifo.read_pointer 82.5 ps late.
TOP_LATE_PLAN := $(TOP_REPORT)/5_4_clock_plan_late_ss.txt $(TOP_REPORT)/5_4_slew_plan_tt.txt

# After it, the port registers are read once more with sign-off's measure,
# and the stage fails if one lies more than 55 ps from its clock's mean,
# inside sign-off's 62.5 ps.
TOP_PORT_SKEW_CHECK := 55

top-eco: top-route
	$(STAMP) $(TOP)/5_4_plan_tt.stamp --log $(TOP)/logs/5_4_plan_tt.log \
	  --inputs $(TOP)/5_3_route.odb $(TOP)/5_3_route.spef $(TOP_STAGE_TCL) $(TILE_VIEWS)/neuron_tile_TT.lib \
	  flow/top/clock_plan.tcl --outputs $(TOP_REPORT)/5_4_clock_plan_tt.txt -- \
	  env $(TOP_STAGE_ENV) CORNER=TT ODB_IN=$(TOP)/5_3_route.odb SPEF_IN=$(TOP)/5_3_route.spef \
	  PLAN_OUT=$(TOP_REPORT)/5_4_clock_plan_tt.txt $(OPENROAD) flow/top/clock_plan.tcl
	$(STAMP) $(TOP)/5_4_plan_ss.stamp --log $(TOP)/logs/5_4_plan_ss.log \
	  --inputs $(TOP)/5_3_route.odb $(TOP)/5_3_route.spef $(TOP_STAGE_TCL) flow/top/clock_plan.tcl \
	  --outputs $(TOP_REPORT)/5_4_clock_plan_ss.txt -- \
	  env $(TOP_STAGE_ENV) CORNER=SS ODB_IN=$(TOP)/5_3_route.odb SPEF_IN=$(TOP)/5_3_route.spef \
	  PLAN_OUT=$(TOP_REPORT)/5_4_clock_plan_ss.txt $(OPENROAD) flow/top/clock_plan.tcl
	$(STAMP) $(TOP)/5_4_plan_move.stamp --log $(TOP)/logs/5_4_plan_move.log \
	  --inputs $(TOP)/5_3_route.odb $(TOP)/5_3_route.spef $(TOP_STAGE_TCL) flow/top/move_plan.tcl \
	  --outputs $(TOP_MOVE_PLAN) -- \
	  env $(TOP_STAGE_ENV) CORNER=SS ODB_IN=$(TOP)/5_3_route.odb SPEF_IN=$(TOP)/5_3_route.spef \
	  SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) PLAN_OUT=$(TOP_MOVE_PLAN) $(OPENROAD) flow/top/move_plan.tcl
	$(STAMP) $(TOP)/5_4_eco_ff.stamp --log $(TOP)/logs/5_4_eco_ff.log \
	  --inputs $(TOP)/5_3_route.odb $(TOP)/5_3_route.spef $(TOP_STAGE_TCL) flow/top/eco.tcl flow/top/open_nets.tcl flow/top/eco_edits.tcl flow/eco_route.tcl \
	  flow/top/clock_eco.tcl $(TOP_CLOCK_PLAN) $(TOP_MOVE_PLAN) \
	  --outputs $(TOP)/5_4_eco_ff.odb $(TOP)/5_4_eco_ff.spef -- \
	  env $(TOP_STAGE_ENV) CORNER=FF ODB_IN=$(TOP)/5_3_route.odb ODB_OUT=$(TOP)/5_4_eco_ff.odb \
	  SPEF_IN=$(TOP)/5_3_route.spef SPEF_OUT=$(TOP)/5_4_eco_ff.spef HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) SETUP_MARGIN=0 \
	  CLOCK_PLAN="$(TOP_CLOCK_PLAN)" MOVE_PLAN=$(TOP_MOVE_PLAN) ROUTE_ALL=1 CLEANUP_HANDOFF=1 $(OPENROAD_ROUTE) flow/top/eco.tcl
	$(call shift_plan,5_4_eco_ff,5_4_shift_plan,$(TOP_ECO_HOLD_MARGIN))
	$(STAMP) $(TOP)/5_4_eco_ss.stamp --log $(TOP)/logs/5_4_eco_ss.log \
	  --inputs $(TOP)/5_4_eco_ff.odb $(TOP)/5_4_eco_ff.spef $(TOP_STAGE_TCL) flow/top/eco.tcl flow/top/open_nets.tcl flow/top/eco_edits.tcl flow/eco_route.tcl \
	  $(call shift_plans,5_4_shift_plan) \
	  --outputs $(TOP)/5_4_eco_ss.odb $(TOP)/5_4_eco_ss.spef -- \
	  env $(TOP_STAGE_ENV) CORNER=SS ODB_IN=$(TOP)/5_4_eco_ff.odb ODB_OUT=$(TOP)/5_4_eco_ss.odb \
	  DRC_IN=$(TOP_REPORT)/5_4_eco_ff_drc.rpt \
	  SPEF_IN=$(TOP)/5_4_eco_ff.spef SPEF_OUT=$(TOP)/5_4_eco_ss.spef HOLD_MARGIN=$(TOP_ECO_SS_HOLD_MARGIN) \
	  SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) SHIFT_PLAN="$(call shift_plans,5_4_shift_plan)" \
	  TILE_INPUT_SLACK=$(TOP_ECO_TILE_INPUT_SLACK) TILE_INPUT_SLEW=$(TOP_ECO_TILE_INPUT_SLEW) \
	  SHIFT_MARGIN=$(TOP_ECO_HOLD_MARGIN) CLEANUP_HANDOFF=1 \
	  $(OPENROAD_ROUTE) flow/top/eco.tcl
	$(call shift_plan,5_4_eco_ss,5_4_shift_check,$(TOP_ECO_CHECK_HOLD_MARGIN))
	$(STAMP) $(TOP)/5_4_eco_check.stamp --log $(TOP)/logs/5_4_eco_check.log \
	  --inputs $(TOP)/5_4_eco_ss.odb $(TOP)/5_4_eco_ss.spef $(TOP_STAGE_TCL) flow/top/eco.tcl flow/top/open_nets.tcl flow/top/eco_edits.tcl flow/eco_route.tcl \
	  $(call shift_plans,5_4_shift_check) \
	  --outputs $(TOP)/5_4_eco.odb $(TOP)/5_4_eco.spef -- \
	  env $(TOP_STAGE_ENV) CORNER=FF STAGE=5_4_eco_check ODB_IN=$(TOP)/5_4_eco_ss.odb ODB_OUT=$(TOP)/5_4_eco.odb \
	  DRC_IN=$(TOP_REPORT)/5_4_eco_ss_drc.rpt \
	  SPEF_IN=$(TOP)/5_4_eco_ss.spef SPEF_OUT=$(TOP)/5_4_eco.spef HOLD_MARGIN=$(TOP_ECO_CHECK_HOLD_MARGIN) SETUP_MARGIN=0 \
	  SHIFT_PLAN="$(call shift_plans,5_4_shift_check)" SHIFT_MARGIN=$(TOP_ECO_CHECK_HOLD_MARGIN) \
	  $(OPENROAD_ROUTE) flow/top/eco.tcl
	$(STAMP) $(TOP)/5_4_plan_late_ss.stamp --log $(TOP)/logs/5_4_plan_late_ss.log \
	  --inputs $(TOP)/5_4_eco.odb $(TOP)/5_4_eco.spef $(TOP_STAGE_TCL) flow/top/clock_plan.tcl \
	  --outputs $(TOP_REPORT)/5_4_clock_plan_late_ss.txt -- \
	  env $(TOP_STAGE_ENV) CORNER=SS MEASURE=signoff MOVE_RANGE=0 ODB_IN=$(TOP)/5_4_eco.odb SPEF_IN=$(TOP)/5_4_eco.spef \
	  PLAN_OUT=$(TOP_REPORT)/5_4_clock_plan_late_ss.txt $(OPENROAD) flow/top/clock_plan.tcl
	$(STAMP) $(TOP)/5_4_plan_late_tt.stamp --log $(TOP)/logs/5_4_plan_late_tt.log \
	  --inputs $(TOP)/5_4_eco.odb $(TOP)/5_4_eco.spef $(TOP_STAGE_TCL) $(TILE_VIEWS)/neuron_tile_TT.lib flow/top/slew_plan.tcl \
	  --outputs $(TOP_REPORT)/5_4_slew_plan_tt.txt -- \
	  env $(TOP_STAGE_ENV) CORNER=TT ODB_IN=$(TOP)/5_4_eco.odb SPEF_IN=$(TOP)/5_4_eco.spef \
	  PLAN_OUT=$(TOP_REPORT)/5_4_slew_plan_tt.txt $(OPENROAD) flow/top/slew_plan.tcl
	$(STAMP) $(TOP)/5_4_eco_clock.stamp --log $(TOP)/logs/5_4_eco_clock.log \
	  --inputs $(TOP)/5_4_eco.odb $(TOP)/5_4_eco.spef $(TOP_STAGE_TCL) flow/top/eco.tcl flow/top/open_nets.tcl flow/top/eco_edits.tcl flow/eco_route.tcl \
	  flow/top/clock_eco.tcl $(TOP_LATE_PLAN) \
	  --outputs $(TOP)/5_4_eco_clock.odb $(TOP)/5_4_eco_clock.spef -- \
	  env $(TOP_STAGE_ENV) CORNER=FF STAGE=5_4_eco_clock ODB_IN=$(TOP)/5_4_eco.odb ODB_OUT=$(TOP)/5_4_eco_clock.odb \
	  SPEF_IN=$(TOP)/5_4_eco.spef SPEF_OUT=$(TOP)/5_4_eco_clock.spef HOLD_MARGIN=$(TOP_ECO_CHECK_HOLD_MARGIN) SETUP_MARGIN=0 \
	  CLOCK_PLAN="$(TOP_LATE_PLAN)" $(OPENROAD_ROUTE) flow/top/eco.tcl
	$(STAMP) $(TOP)/5_4_skew_check.stamp --log $(TOP)/logs/5_4_skew_check.log \
	  --inputs $(TOP)/5_4_eco_clock.odb $(TOP)/5_4_eco_clock.spef $(TOP_STAGE_TCL) flow/top/clock_plan.tcl \
	  --outputs $(TOP_REPORT)/5_4_port_skew_ss.txt -- \
	  env $(TOP_STAGE_ENV) CORNER=SS MEASURE=signoff ODB_IN=$(TOP)/5_4_eco_clock.odb SPEF_IN=$(TOP)/5_4_eco_clock.spef \
	  CHECK_LIMIT=$(TOP_PORT_SKEW_CHECK) PLAN_OUT=$(TOP_REPORT)/5_4_port_skew_ss.txt $(OPENROAD) flow/top/clock_plan.tcl

top-final: top-eco
	$(STAMP) $(TOP)/6_1_fill.stamp --log $(TOP)/logs/6_1_fill.log \
	  --inputs $(TOP)/5_4_eco_clock.odb flow/common.tcl flow/final.tcl \
	  --outputs $(TOP)/6_final.odb $(TOP)/6_final.def -- \
	  env $(TOP_ENV) ODB_IN=$(TOP)/5_4_eco_clock.odb ODB_OUT=$(TOP)/6_final.odb DEF_OUT=$(TOP)/6_final.def \
	  $(OPENROAD) flow/final.tcl
	$(STAMP) $(TOP)/6_2_gds.stamp --log $(TOP)/logs/6_2_gds.log \
	  --inputs $(TOP)/6_final.def flow/stream.py $(TILE)/6_final.gds $(TILE_VIEWS)/neuron_tile.lef \
	  --outputs $(TOP)/6_final.gds -- \
	  env DESIGN=neuron_engine DEF_IN=$(TOP)/6_final.def GDS_OUT=$(TOP)/6_final.gds \
	  MACRO_LEF="$(TOP_MACRO_LEF)" MACRO_GDS="neuron_tile=$(TILE)/6_final.gds" BLACK_BOXES="fakeram_*" \
	  klayout -zz -r flow/stream.py

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------

# One corner of a routed database on its extraction, both modes, for the
# run records: make top-corner-check CHECK_STAGE=5_3_route CHECK_CORNER=FF
CHECK_STAGE  ?= 5_3_route
CHECK_CORNER ?= FF

top-corner-check:
	env $(TOP_STAGE_ENV) CORNER=$(CHECK_CORNER) ODB_IN=$(TOP)/$(CHECK_STAGE).odb \
	  SPEF_IN=$(TOP)/$(CHECK_STAGE).spef REPORT=$(TOP_REPORT)/$(CHECK_STAGE)_check_$(CHECK_CORNER).txt \
	  $(OPENROAD) flow/top/corner_check.tcl

top-check: top-place
	$(ODBPY) flow/check_floorplan.py --level top $(TOP)/4_place.odb

# CI places the tile only. The check of the top runs when its placement is
# in the build folder, and says so when it is not.
floorplan-check:
	env FLOORPLAN_DB=$(TILE)/4_1_scan.odb python3 -m pytest -q tests/floorplan
	$(ODBPY) flow/check_floorplan.py --level tile $(TILE)/4_1_scan.odb
	@if [ -f $(TOP)/4_place.odb ]; then \
	  $(ODBPY) flow/check_floorplan.py --level top $(TOP)/4_place.odb; \
	else \
	  echo "floorplan-check: $(TOP)/4_place.odb not built, top not checked"; \
	fi

top-image: top-place
	@rm -f $(TOP)/neuron_engine_place.png
	env QT_QPA_PLATFORM=offscreen IN_DB=$(TOP)/4_place.odb OUT_PNG=$(CURDIR)/$(TOP)/neuron_engine_place.png \
	  openroad -no_init -no_splash -gui flow/top/image.tcl > $(TOP)/logs/image.log 2>&1
	@test -s $(TOP)/neuron_engine_place.png || { tail -5 $(TOP)/logs/image.log; exit 1; }
