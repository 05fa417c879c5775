# ============================================================================
# signoff.mk : full rebuild, sign-off and the project's own checks
# ============================================================================

SIGNOFF_OUT := build/signoff
FLAT_OUT    := build/flat-timing

.PHONY: signoff signoff-tile signoff-top flat-timing own-checks scan-shift scan-shift-test

# From a clean checkout: both levels to GDS with their ECOs, the sign-off
# command on each, the checks that the command does not make, then the
# hand-off views of the Vt ECO databases and their integrator check. Every
# step runs whatever an earlier one gave, and the log ends with a line per
# step. It is not part of CI.
#
# Once the tile's views are written, the tile's own steps (its sign-off, its
# Vt ECO and that ECO's sign-off) run beside the top's build, which uses
# only the closed tile's views, on SIGNOFF_TILE_JOBS cores so that the top's
# routing keeps its own eight; their output goes to a log of their own in
# SIGNOFF_STEPS_DIR. The top's sign-off waits for the tile's, since its
# levels check reads the tile's finished run: in the release build the
# top's sign-off ran beside the tile's, which had emptied its folder, and
# failed that check alone ("no run of its own has judged this GDS"). The
# top's Vt ECO reads the tile's, so the last steps wait for both.
SIGNOFF_TILE_STEPS ?= signoff-tile tile-vt signoff-tile-vt
SIGNOFF_TOP_STEPS  ?= top-final
SIGNOFF_LAST_STEPS ?= signoff-top top-vt signoff-top-vt own-checks handoff handoff-check
SIGNOFF_STEPS_DIR  := build/signoff-steps
SIGNOFF_TILE_JOBS  ?= 6

# Runs the steps in STEPS and writes a line per step to RESULTS
define signoff_steps
	@for step in $(1); do \
	  if $(MAKE) $$step $(3); then result=pass; else result=FAIL; fi; \
	  echo "$$step: $$result" >> $(2); \
	done
endef

.PHONY: signoff-branch-tile signoff-branch-top

signoff:
	$(MAKE) tile-views
	@rm -rf $(SIGNOFF_STEPS_DIR); mkdir -p $(SIGNOFF_STEPS_DIR)
	@echo "tile steps ($(SIGNOFF_TILE_STEPS)) beside the top's, in $(SIGNOFF_STEPS_DIR)/tile.log"
	-$(MAKE) -j2 signoff-branch-tile signoff-branch-top
	$(call signoff_steps,$(SIGNOFF_LAST_STEPS),$(SIGNOFF_STEPS_DIR)/last.txt,)
	@printf "\nsignoff steps\n"; \
	cat $(SIGNOFF_STEPS_DIR)/tile.txt $(SIGNOFF_STEPS_DIR)/top.txt $(SIGNOFF_STEPS_DIR)/last.txt; \
	n=$$(cat $(SIGNOFF_STEPS_DIR)/*.txt | wc -l); \
	want=$$(echo $(SIGNOFF_TILE_STEPS) $(SIGNOFF_TOP_STEPS) $(SIGNOFF_LAST_STEPS) | wc -w); \
	if [ "$$n" -ne "$$want" ]; then echo "signoff: $$n step results for $$want steps"; exit 1; fi; \
	! grep -q FAIL $(SIGNOFF_STEPS_DIR)/*.txt

signoff-branch-tile:
	$(call signoff_steps,$(SIGNOFF_TILE_STEPS),$(SIGNOFF_STEPS_DIR)/tile.txt,SIGNOFF_JOBS="-j $(SIGNOFF_TILE_JOBS)" \
	  >> $(SIGNOFF_STEPS_DIR)/tile.log 2>&1)

signoff-branch-top:
	$(call signoff_steps,$(SIGNOFF_TOP_STEPS),$(SIGNOFF_STEPS_DIR)/top.txt,)

# Each run writes its figures to runs/signoff.csv, which is committed with
# the README that quotes them.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS  ?=

signoff-tile:
	signoff run signoff/neuron_tile.toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/neuron_tile

signoff-top:
	signoff run signoff/neuron_engine.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/neuron_engine

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Both levels' final netlists and extracted wires from the sign-off runs,
# setup at SS and hold at FF, with each tile through its own gates, in both
# modes (each with the top's SDC of that mode).
FLAT_CORNER_SS ?= SS
FLAT_CORNER_FF ?= FF
FLAT_EXTRA_SDC ?=
FLAT_MODES     ?= func shift

flat-timing:
	@mkdir -p $(FLAT_OUT)
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for run in "SS max $(FLAT_CORNER_SS)" "FF min $(FLAT_CORNER_FF)"; do \
	    set -- $$run; \
	    env CORNER=$$1 CHECK=$$2 SDC=constraints/neuron_engine.$$mode.sdc EXTRA_SDC="$(FLAT_EXTRA_SDC)" \
	      TOP_NETLIST=$(SIGNOFF_OUT)/neuron_engine/layout/final.v \
	      TILE_NETLIST=$(SIGNOFF_OUT)/neuron_tile/layout/final.v \
	      TOP_SPEF=$(SIGNOFF_OUT)/neuron_engine/parasitics/$$3.spef \
	      TILE_SPEF=$(SIGNOFF_OUT)/neuron_tile/parasitics/$$3.spef \
	      REPORT=$(FLAT_OUT)/flat_$${mode}_$$1_$$2.txt \
	      sta -no_init -no_splash -exit -threads $(THREADS) flow/flat_timing.tcl \
	      > $(FLAT_OUT)/flat_$${mode}_$$1_$$2.log 2>&1 || status=1; \
	    echo "$$mode: $$(tail -1 $(FLAT_OUT)/flat_$${mode}_$$1_$$2.log)"; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks on the final databases
# ----------------------------------------------------------------------------

OWN_CHECKS := vtmix-tile vtmix-top floorplan-tile floorplan-top scan-shift scan-shift-test \
              flat-timing fourstate

.PHONY: $(addprefix own-,$(OWN_CHECKS))

own-checks:
	@status=0; summary=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) own-$$check; then result=pass; else result=FAIL; status=1; fi; \
	  summary="$$summary  $$check: $$result\n"; \
	done; \
	printf "\nown checks\n$$summary"; \
	exit $$status

own-vtmix-tile:
	$(ODBPY) flow/check_vt_mix.py --level tile $(TILE)/6_final.odb

own-vtmix-top:
	$(ODBPY) flow/check_vt_mix.py --level top $(TOP)/6_final.odb

own-floorplan-tile:
	$(ODBPY) flow/check_floorplan.py --level tile $(TILE)/6_final.odb

own-floorplan-top:
	$(ODBPY) flow/check_floorplan.py --level top $(TOP)/6_final.odb

own-scan-shift: scan-shift
own-scan-shift-test: scan-shift-test
own-flat-timing: flat-timing

own-fourstate:
	python3 -m pytest -q -p no:cacheprovider tests/fourstate

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The top runs with the tile's own gates in all eight tiles, in Verilator
# because Icarus takes over half an hour on it. The pytest adds the broken
# chains at both levels, the top's only where its final database exists.
SCAN_DB_TILE ?= $(TILE)/6_final.odb
SCAN_DB_TOP  ?= $(TOP)/6_final.odb
SCAN_OUT     ?= build/scan-sim
SCAN_TIMEOUT ?= 1800

scan-shift:
	python3 tests/scan/run_scan_shift.py --level tile --db $(SCAN_DB_TILE) \
	  --report $(TILE_REPORT)/scan_chains.txt --threads $(THREADS) --timeout $(SCAN_TIMEOUT) \
	  --build $(SCAN_OUT)/tile
	python3 tests/scan/run_scan_shift.py --level top --db $(SCAN_DB_TOP) \
	  --report $(TOP_REPORT)/scan_chains.txt --tile-report $(TILE_REPORT)/scan_chains.txt \
	  --tile-model netlist --tile-db $(SCAN_DB_TILE) --simulator verilator \
	  --threads $(THREADS) --timeout $(SCAN_TIMEOUT) --build $(SCAN_OUT)/top

scan-shift-test:
	env SCAN_TOP_FINAL_DB=$(SCAN_DB_TOP) SCAN_TILE_FINAL_DB=$(SCAN_DB_TILE) \
	  SCAN_TOP_REPORT=$(TOP_REPORT)/scan_chains.txt SCAN_TILE_REPORT=$(TILE_REPORT)/scan_chains.txt \
	  SCAN_SCRATCH=$(SCAN_OUT)/pytest SCAN_THREADS=$(THREADS) \
	  python3 -m pytest -q -p no:cacheprovider tests/scan
