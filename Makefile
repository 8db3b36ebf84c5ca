BUILD ?= build
SEEDS ?= 1 2 3 4

.PHONY: test lint unit synth pack pnr sizes ooc model release tb-short tb-full tb-separate-trips tb-pins tb-din tb-breakers \
        mutants coverage \
        four-state gate-smoke emt \
        unit-pins unit-common unit-compiler unit-model unit-solver unit-engine unit-sdram unit-aio unit-eth \
        unit-top

# CI
test: lint unit synth pack tb-short mutants

lint:
	BUILD_DIR=$(BUILD)/lint tests/common/lint.sh
	python3 tools/check_flow.py
	tools/lint_all.sh $(BUILD)/lint

unit: unit-pins unit-common unit-compiler unit-model unit-solver unit-engine unit-sdram unit-aio unit-eth unit-top

unit-pins:
	python3 tools/check_pins.py
	python3 tools/check_io_budgets.py
	python3 -m pytest -q -p no:cacheprovider tests/pins tests/flow

unit-common:
	BUILD_DIR=$(BUILD)/common tests/common/run.sh

unit-compiler:
	python3 tools/known_misses.py tests/known_misses/compiler.txt -- python3 -m pytest -q -p no:cacheprovider tests/compiler

unit-model:
	python3 tools/known_misses.py tests/known_misses/model.txt -- $(MAKE) -s -C model BUILD=$(abspath $(BUILD))/model test

unit-solver:
	SOLVER_BUILD=$(BUILD)/solver python3 tools/known_misses.py tests/known_misses/solver.txt -- tests/solver/run.sh

unit-engine:
	OUT=$(BUILD)/engine/test tests/engine/run_tests.sh

unit-sdram:
	OUT=$(BUILD)/sdram/test tests/sdram/run.sh

unit-aio:
	OUT=$(BUILD)/aio/test tests/aio/run.sh

unit-eth:
	mkdir -p $(BUILD) && python3 tools/known_misses.py tests/known_misses/eth.txt -- sh -c 'BUILD_DIR=$(BUILD)/eth tests/eth/run.sh > $(BUILD)/eth.out 2>&1; status=$$?; cat $(BUILD)/eth.out; echo "$$(grep -c "^PASS" $(BUILD)/eth.out) passed, $$(grep -c "^FAIL" $(BUILD)/eth.out) failed"; exit $$status'

unit-top:
	BUILD_DIR=$(BUILD)/top python3 tools/known_misses.py tests/known_misses/top.txt -- tests/top/run.sh

synth:
	OUT=$(BUILD)/synth flow/synth.sh

pack: synth
	OUT=$(BUILD)/synth flow/pack.sh

TB_SHORT ?= short first_step bank_overlapping_trips_short line_closes_short select_change three_breakers_b_first

tb-short:
	TB_BUILD=$(BUILD)/tb python3 tools/known_misses.py tests/known_misses/tb_short.txt -- tb/run.sh $(TB_SHORT)

mutants:
	python3 tools/known_misses.py tests/known_misses/mutants.txt -- python3 tools/mutate.py run --timeout 600

# OUTSIDE CI
pnr: synth
	for seed in $(SEEDS); do \
	    SYNTH=$(BUILD)/synth OUT=$(BUILD)/pnr/seed$$seed flow/pnr.sh $$seed > $(BUILD)/pnr-seed$$seed.out 2>&1 & \
	done; wait; \
	python3 tools/seed_summary.py $(BUILD)/pnr $(SEEDS)

sizes:
	OUT=$(BUILD)/sizes flow/unit_sizes.sh

ooc:
	flow/ooc_lane.sh
	flow/ooc_lane.sh 1 solver_breaker
	flow/ooc_engine.sh
	flow/ooc_link.sh
	flow/ooc_io.sh io_demod 1 2 3
	flow/ooc_io.sh io_out_stage 1 2 3

model:
	$(MAKE) -C protocol BUILD=$(abspath $(BUILD))/protocol all

tb-full:
	TB_BUILD=$(BUILD)/tb-full python3 tools/known_misses.py tests/known_misses/tb_full.txt -- tb/run.sh full

tb-separate-trips:
	TB_BUILD=$(BUILD)/tb-separate-trips python3 tools/known_misses.py tests/known_misses/tb_separate_trips.txt -- \
	    tb/run.sh separate_trips

tb-din:
	TB_BUILD=$(BUILD)/tb-din python3 tools/known_misses.py tests/known_misses/tb_din.txt -- tb/run.sh din din_clearing

tb-pins:
	TB_BUILD=$(BUILD)/tb-pins python3 tools/known_misses.py tests/known_misses/tb_pins.txt -- tb/run.sh latency loss
	PPS_BUILD=$(BUILD)/pps tests/solver/run_pps.sh

TB_BREAKERS ?= bank_overlapping_trips bank_serial_commands bank_stale_standby bank_trip_close_overlap line_closes \
               restart restart_static three_breakers_a_first

tb-breakers:
	TB_BUILD=$(BUILD)/tb-breakers python3 tools/known_misses.py tests/known_misses/tb_breakers.txt -- \
	    tb/run.sh $(TB_BREAKERS)

emt:
	EMT_BUILD=$(BUILD)/emt python3 tools/known_misses.py tests/known_misses/emt.txt -- tests/compiler/emt_run.sh

release: test pnr sizes ooc model tb-full tb-separate-trips tb-pins tb-din tb-breakers emt coverage four-state gate-smoke

# RELEASE CHECKS
COVERAGE_SCENARIOS ?= short fault fault_50hz din

coverage:
	COVERAGE_BUILD=$(BUILD)/release_checks/coverage tests/release/coverage.sh $(COVERAGE_SCENARIOS)

four-state:
	FOUR_STATE_BUILD=$(BUILD)/release_checks/four_state tests/release/four_state.sh +length_us=300

gate-smoke:
	GATE_BUILD=$(BUILD)/release_checks/gate tests/release/gate_smoke.sh
