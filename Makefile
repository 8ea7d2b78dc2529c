PYTHON ?= python3
OFFSETS ?= 21
RELEASE := 1.3
# The first seed is the committed one, whose placement the images are built
# from. On the current netlists seeds 1, 3 and 4 meet every clock at 21
# offsets and seeds 1 and 2 at 23 (runs/2026-12-25-signoff-53c831d).
SEEDS ?= 1 3 4 2
# a seed whose router has not converged by then is stopped and counts as not met
PNR_TIME_LIMIT ?= 90
JOBS ?= 15

RTL := $(sort $(wildcard rtl/*.v)) $(sort $(wildcard rtl/ecp5/*.v))
PRIMITIVES := $(sort $(wildcard sim/primitives/*.v))
TOP := prach_top
STAGE := $(PYTHON) scripts/stage.py

export PYTHONPATH := $(CURDIR)/model

.PHONY: test docs mutants crossings reset-strobes lint model-test host-test pins flow-test unit top synth pack pnr golden endpoints ooc crossing-delays hold globals resets loss loss-check flash-image long rate-sdram smoke coverage release release-steps release-grid release-grid-steps clean FORCE

test: docs lint pins flow-test model-test host-test unit top synth reset-strobes pack mutants

docs:
	$(PYTHON) scripts/check_docs.py

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY \
	    -Irtl/generated \
	    --top-module $(TOP) $(PRIMITIVES) $(RTL)

pins:
	$(PYTHON) scripts/check_pins.py constraints/prach.lpf
	$(PYTHON) -m pytest -q tests/test_check_pins.py tests/test_crossings.py

flow-test:
	$(PYTHON) -m pytest -q tests/test_local_constants.py tests/test_flash_image.py tests/test_hold_check.py \
	    tests/test_routed_endpoints.py tests/test_hold_report.py tests/test_identity.py tests/test_pnr_seeds.py \
	    tests/test_memory_log.py tests/test_check_globals.py tests/test_reset_paths.py \
	    tests/test_check_reset_strobes.py

model-test:
	$(PYTHON) -m pytest -q model/tests

host-test:
	PYTHONPATH=$(CURDIR)/host:$(CURDIR)/model $(PYTHON) -m pytest -q tests/host

unit:
	$(PYTHON) -m pytest -q tests/unit

top:
	$(PYTHON) -m pytest -q tests/top

rate-sdram:
	$(PYTHON) tests/rate/sdram_rate.py --ms 850

smoke:
	$(MAKE) synth OFFSETS=21
	$(MAKE) synth OFFSETS=23
	$(PYTHON) -m pytest -q tests/smoke

long:
	TOP_TB_CASES=$(CURDIR)/tests/cases/long TOP_TB_BUILD=$(CURDIR)/build/long \
	    $(PYTHON) -m pytest -q tests/top -k test_case

SYNTH_DIR := build/synth-$(OFFSETS)
NETLIST := $(SYNTH_DIR)/$(TOP).json

synth: $(NETLIST)

# The stage is asked on every run and compares content, because a netlist
# copied or restored with a new time stamp must not pass for a current one.
$(NETLIST): $(RTL) rtl/generated/prach_params.vh flow/synth.tcl FORCE
	mkdir -p $(SYNTH_DIR)
	OFFSETS=$(OFFSETS) SYNTH_DIR=$(SYNTH_DIR) $(STAGE) synth-$(OFFSETS) --in $(RTL) \
	    rtl/generated/prach_params.vh flow/synth.tcl --out $@ -- \
	    yosys -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl

PNR_NETLIST := $(SYNTH_DIR)/$(TOP)_pnr.json

$(PNR_NETLIST): $(NETLIST) flow/local_constants.py
	$(STAGE) constants-$(OFFSETS) --in $(NETLIST) flow/local_constants.py --out $@ -- \
	    $(PYTHON) flow/local_constants.py $(NETLIST) $@

# The identity is written into the ROM's INITVAL after synthesis, so a new commit
# or image kind repeats only this step and place and route. The stamp is asked
# for on every run, and the stage redoes it when git reports another commit or
# dirty state.
IDENTITY_SOURCE = $(shell $(PYTHON) flow/identity.py source)
PRIMARY_NETLIST := $(SYNTH_DIR)/$(TOP)_primary.json
GOLDEN_NETLIST := $(SYNTH_DIR)/$(TOP)_golden.json

$(PRIMARY_NETLIST) $(GOLDEN_NETLIST): $(SYNTH_DIR)/$(TOP)_%.json: $(PNR_NETLIST) flow/identity.py FORCE
	$(STAGE) identity-$(OFFSETS)-$* --in $(PNR_NETLIST) flow/identity.py --out $@ -- \
	    $(PYTHON) flow/identity.py stamp $(PNR_NETLIST) $@ --release $(RELEASE) --grid $(OFFSETS) \
	    --kind $* $(IDENTITY_SOURCE)

pack: $(PRIMARY_NETLIST)
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< \
	    --lpf constraints/prach.lpf --pack-only --log $(SYNTH_DIR)/pack.log

pnr: $(PRIMARY_NETLIST)
	$(PYTHON) scripts/pnr_seeds.py --json $< --lpf constraints/prach.lpf \
	    --pre-place flow/floorplan.py --out build/pnr-$(OFFSETS) --seeds $(SEEDS) \
	    --time-limit $(PNR_TIME_LIMIT)

ooc:
	$(PYTHON) scripts/ooc_units.py --out build/ooc-units

crossings: $(NETLIST)
	$(PYTHON) scripts/check_crossings.py $(NETLIST) --json $(SYNTH_DIR)/crossings.json

# an asynchronously asserted reset may gate only the strobes of registers it also clears
reset-strobes: $(NETLIST)
	$(PYTHON) scripts/check_reset_strobes.py $(NETLIST)

endpoints:
	$(PYTHON) scripts/routed_endpoints.py --margin 0.5 $(foreach seed,$(SEEDS),build/pnr-$(OFFSETS)/seed$(seed)) \
	    > build/pnr-$(OFFSETS)/endpoints.txt || { cat build/pnr-$(OFFSETS)/endpoints.txt; exit 1; }
	cat build/pnr-$(OFFSETS)/endpoints.txt

CROSSING_SEED := build/pnr-$(OFFSETS)/seed$(firstword $(SEEDS))

crossing-delays: crossings
	$(PYTHON) scripts/crossing_delays.py $(SYNTH_DIR)/crossings.json \
	    $(CROSSING_SEED)/routed_delays.json $(CROSSING_SEED)/report.json

HOLD_SEED := build/pnr-$(OFFSETS)/seed$(firstword $(SEEDS))

# every net on a primary clock network must be a clock, so that no reset or
# enable escapes the timing analysis
globals:
	$(PYTHON) scripts/check_globals.py $(HOLD_SEED)/routed.json

# the release of every domain reset, from its tree or synchronizer flops to each register
resets:
	$(PYTHON) scripts/reset_paths.py $(HOLD_SEED)

# nextpnr reloads the routed design to write its own minimum and maximum delays as SDF
hold:
	@test -f $(HOLD_SEED)/routed.json || { echo "hold: $(HOLD_SEED)/routed.json is missing, run make pnr first" >&2; exit 1; }
	HOLD_CELLS_JSON=$(HOLD_SEED)/hold_cells.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
	    --json $(HOLD_SEED)/routed.json --lpf constraints/prach.lpf --run scripts/nextpnr_hold_cells.py \
	    --sdf $(HOLD_SEED)/hold.sdf --log $(HOLD_SEED)/hold.log > /dev/null
	$(PYTHON) scripts/hold_report.py $(HOLD_SEED) --json $(HOLD_SEED)/hold.json

FLASH_SEED ?= $(firstword $(SEEDS))
FLASH_CONFIG := build/pnr-$(OFFSETS)/seed$(FLASH_SEED)/prach_top.config
GOLDEN_DIR := build/golden-$(OFFSETS)
GOLDEN_CONFIG := $(GOLDEN_DIR)/seed$(FLASH_SEED)/prach_top.config
FLASH_DIR := build/flash-$(OFFSETS)

# the golden image is the same netlist with the golden identity, on the committed seed
golden: $(GOLDEN_NETLIST)
	mkdir -p $(GOLDEN_DIR)
	$(STAGE) golden-$(OFFSETS) --in $(GOLDEN_NETLIST) constraints/prach.lpf flow/floorplan.py \
	    scripts/pnr_seeds.py --out $(GOLDEN_CONFIG) -- \
	    $(PYTHON) scripts/pnr_seeds.py --json $(GOLDEN_NETLIST) --lpf constraints/prach.lpf \
	    --pre-place flow/floorplan.py --out $(GOLDEN_DIR) --seeds $(FLASH_SEED) --committed-only \
	    --time-limit $(PNR_TIME_LIMIT)

flash-image: golden
	@test -f $(FLASH_CONFIG) || { echo "flash-image: $(FLASH_CONFIG) is missing, run make pnr first" >&2; exit 1; }
	$(PYTHON) scripts/flash_image.py --primary $(FLASH_CONFIG) --golden $(GOLDEN_CONFIG) --out $(FLASH_DIR)
	$(PYTHON) scripts/check_flash_image.py $(FLASH_DIR)/flash.bin --grid $(OFFSETS)

LOSS_CONFIGURATIONS ?= step1 reference ncs26 repetitions1 offsets23 repetitions4 repetitions16

# The loss run yields the processor to the place and route seeds beside it in a
# release, because their time limit is wall-clock time.
loss:
	nice -n 10 $(PYTHON) model/loss_run.py --configuration $(LOSS_CONFIGURATIONS) --jobs $(JOBS) --out build/loss

# judges the trials on file without running more
loss-check:
	$(PYTHON) model/loss_run.py --no-run --configuration $(LOSS_CONFIGURATIONS) --jobs $(JOBS) --out build/loss

# the routed results are read only once every seed has finished
AFTER_PNR := crossings endpoints crossing-delays hold globals resets flash-image

# Every run goes on after a failure, and the target fails at the end. Both
# targets run side by side on one machine, so the steps that each take several
# GB go in turn: the tests and their simulator builds first, then the place and
# route seeds, then the netlist smoke test (two builds at a time) and coverage.
# The loss run goes on beside them all, and the machine's memory is logged.
release:
	$(PYTHON) scripts/memory_log.py --out build/release-memory.txt -- $(MAKE) -k -j2 loss release-steps

release-steps:
	status=0; $(MAKE) -k -j4 test || status=1; \
	    $(MAKE) -k -j pnr golden ooc || status=1; \
	    SMOKE_PARALLEL=2 $(MAKE) -k -j2 smoke coverage || status=1; \
	    $(MAKE) -k long rate-sdram || status=1; \
	    $(MAKE) -k $(AFTER_PNR) || status=1; exit $$status

release-grid:
	$(PYTHON) scripts/memory_log.py --out build/release-memory.txt -- $(MAKE) release-grid-steps

release-grid-steps:
	status=0; $(MAKE) -k -j4 test || status=1; \
	    $(MAKE) -k -j pnr golden || status=1; \
	    $(MAKE) -k $(AFTER_PNR) || status=1; exit $$status

mutants:
	$(PYTHON) scripts/mutants.py run

coverage:
	TOP_TB_BUILD=$(CURDIR)/build/coverage $(PYTHON) tests/top/coverage.py

clean:
	rm -rf build/*
