# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_OUT := build/ci

.PHONY: ci ci-python ci-tile-bench ci-explog ci-function-top ci-function-tile \
        ci-early-tile ci-early-top ci-floorplan ci-vtmix ci-fourstate ci-scan ci-doc ci-vteco ci-views

# The two function checks take longest, so they start first and the flow
# runs beside them.
ci: ci-function-top ci-function-tile ci-python ci-tile-bench ci-explog ci-flow \
    ci-early-tile ci-early-top ci-floorplan ci-vtmix ci-fourstate ci-scan ci-doc ci-vteco ci-views
	@echo "ci: every check passed"

# ----------------------------------------------------------------------------
# Model, tile bench and own checks
# ----------------------------------------------------------------------------

ci-python:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

ci-tile-bench:
	python3 tests/tile/run_tile_bench.py --build $(CI_OUT)/tile-bench

ci-explog:
	python3 tests/explog/run_explog_check.py --build $(CI_OUT)/explog

# Pin table generator of the integration notes, and every document and
# record parsed by docutils with warnings as errors
ci-doc:
	python3 -m pytest -q -p no:cacheprovider tests/doc

# View comparison of the Vt-swap ECO, with its damaged-view cases
ci-vteco:
	python3 -m pytest -q -p no:cacheprovider tests/vteco

# Slew limit on the inputs of the timing views, with its bad-input cases
ci-views:
	python3 -m pytest -q -p no:cacheprovider tests/views

# Four-state run after reset at both levels, with its lost-reset cases
ci-fourstate:
	python3 -m pytest -q -p no:cacheprovider tests/fourstate

# ----------------------------------------------------------------------------
# Sign-off: lock, design, bench, coverage and mutants at both levels
# ----------------------------------------------------------------------------

ci-function-top:
	signoff run signoff/neuron_engine.toml -j 6 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/neuron_engine

ci-function-tile:
	signoff run signoff/neuron_tile.toml -j 6 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/neuron_tile

# ----------------------------------------------------------------------------
# Early sign-off: the tile on its placed database, the top on its netlist
# ----------------------------------------------------------------------------

ci-early-tile: ci-flow
	signoff run signoff/neuron_tile.toml --early $(TILE)/4_1_scan.odb --out $(CI_OUT)/neuron_tile.early

ci-early-top: synth-top
	signoff run signoff/neuron_engine.toml --early $(SYNTH_TOP)/neuron_engine.v --out $(CI_OUT)/neuron_engine.early

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed tile
# ----------------------------------------------------------------------------

ci-floorplan: ci-flow
	$(MAKE) floorplan-check

# ----------------------------------------------------------------------------
# Vt mix of the placed tile
# ----------------------------------------------------------------------------

# CI stops at global placement, before the SLVT recovery, so this holds the
# mix that synthesis leaves; the bad-input case runs with it.
ci-vtmix: ci-flow
	env VTMIX_DB=$(TILE)/4_1_scan.odb VTMIX_LEVEL=tile python3 -m pytest -q -p no:cacheprovider tests/vtmix

# ----------------------------------------------------------------------------
# Scan shift of the stitched tile
# ----------------------------------------------------------------------------

# CI stitches the tile only, so the top's chains are shifted by make signoff.
ci-scan: ci-flow
	python3 -m pytest -q -p no:cacheprovider tests/scan -k "tile or comparison or report or paths"
