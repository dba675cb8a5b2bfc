# ============================================================================
# Makefile  Lint, test, synthesis, place and route, release
# ============================================================================

include flow/settings.mk
include committed_seed.mk

SHELL        := /bin/bash
BUILD        := build
PYTHON       := python3
export TMPDIR := /tmp

RTL_PKG      := $(sort $(shell find rtl -name '*_pkg.sv'))
RTL          := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(shell find rtl -name '*.sv')))
SIM_MODELS   := $(sort $(wildcard sim/ecp5/*.v sim/ecp5/*.sv))
LPF          := constraints/top.lpf constraints/links.lpf
LPF_FLAGS    := $(foreach file,$(LPF),--lpf $(file))
YOSYS_DATA   := $(shell yosys-config --datdir 2>/dev/null)

CHECK        := $(PYTHON) scripts/check_constraints.py --doc doc/pins_and_clocks.rst \
                --top rtl/top/gorget_top.sv --iodb $(IODB) $(LPF_FLAGS) --budget doc/interface.rst

UNIT_RUNNERS := tests/fft/run.sh tests/link/run.sh tests/core/run.sh tests/host/run.sh

.PHONY: all lint pytest test test-units test-reduced test-reset-rounds check-clocks check-constraints \
        synth pack pnr release-pnr bitstream mutants model ci release xcheck \
        gate gate-units full coverage clean check-unit-outputs FORCE

all: ci

# ============================================================================
# Lint
# ============================================================================

lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps \
	    --top-module $(TOP) $(SIM_MODELS) $(RTL)

# ============================================================================
# Tests
# ============================================================================

pytest:
	$(PYTHON) -m pytest -q tests/model tests/scripts

test-units:
	@status=0; \
	for runner in $(UNIT_RUNNERS); do \
	    if [ ! -f $$runner ]; then echo "test-units: $$runner missing"; status=1; continue; fi; \
	    echo "==== $$runner"; \
	    bash $$runner || { echo "test-units: $$runner failed"; status=1; }; \
	done; \
	exit $$status

test-reduced:
	@test -f tb/run_reduced.sh || { echo "test-reduced: tb/run_reduced.sh missing"; exit 1; }
	bash tb/run_reduced.sh

# Design review T2, outside CI: 20 port resets, each followed by a checked timestep
test-reset-rounds:
	bash tb/run_reduced.sh --reset-rounds 20

# The phase checks must each fail on their bad input
check-clocks:
	mkdir -p $(BUILD)/top
	iverilog -g2012 -o $(BUILD)/top/clock_reset.vvp scripts/clock_reset_tb.sv \
	    rtl/top/clock_gen.sv rtl/top/tx_pll.sv rtl/top/reset_gen.sv rtl/top/reset_sync.sv sim/ecp5/EHXPLLL.sv \
	    rtl/link/link_bundle_sync.sv rtl/link/link_sync.sv rtl/host/host_regs.sv rtl/host/host_flash.sv
	vvp -n $(BUILD)/top/clock_reset.vvp | tee $(BUILD)/top/clock_reset.log
	grep -q "^clock_reset_tb: 1 passed, 0 failed" $(BUILD)/top/clock_reset.log
	for check in step ctrl relock registers; do \
	    vvp -n $(BUILD)/top/clock_reset.vvp +bad=$$check > $(BUILD)/top/clock_reset_$$check.log; \
	    grep -q "^clock_reset_tb: 0 passed, 1 failed" $(BUILD)/top/clock_reset_$$check.log \
	        || { echo "check-clocks: bad input $$check not caught"; exit 1; }; \
	    echo "ok   bad input $$check caught"; \
	done

test:
	scripts/run_steps.sh $(BUILD)/test \
	    "pytest=$(MAKE) --no-print-directory pytest" \
	    "units=$(MAKE) --no-print-directory test-units" \
	    "reduced=$(MAKE) --no-print-directory test-reduced" \
	    "clocks=$(MAKE) --no-print-directory check-clocks"

# ============================================================================
# Constraints
# ============================================================================

CHECK_CASES  := tests/cases/constraints
CHECK_BAD    := $(PYTHON) scripts/check_constraints.py --doc doc/pins_and_clocks.rst \
                --top rtl/top/gorget_top.sv --iodb $(IODB)

# The check runs on the project's LPFs, then must fail on each bad case
check-constraints:
	$(CHECK)
	mkdir -p $(BUILD)/constraints
	! $(CHECK_BAD) --lpf $(CHECK_CASES)/core_clk_100mhz.lpf --lpf constraints/links.lpf \
	    > $(BUILD)/constraints/core_clk_100mhz.log
	grep -q "FAIL clock core_clk: FREQUENCY 100.0 MHz" $(BUILD)/constraints/core_clk_100mhz.log
	! $(CHECK) --lpf $(CHECK_CASES)/unparsed_line.lpf > $(BUILD)/constraints/unparsed_line.log
	grep -q "unparsed line" $(BUILD)/constraints/unparsed_line.log
	! $(CHECK) --lpf $(CHECK_CASES)/master_spi_enabled.lpf > $(BUILD)/constraints/master_spi_enabled.log
	grep -q "FAIL SYSCONFIG MASTER_SPI_PORT" $(BUILD)/constraints/master_spi_enabled.log
	! $(CHECK) --budget $(CHECK_CASES)/bus_budget_wide_tco.rst > $(BUILD)/constraints/bus_budget_wide_tco.log
	grep -q "FAIL bus budget: inbound setup margin" $(BUILD)/constraints/bus_budget_wide_tco.log
	! $(CHECK) --budget $(CHECK_CASES)/bus_budget_no_jitter.rst > $(BUILD)/constraints/bus_budget_no_jitter.log
	grep -q "FAIL bus budget: figure t_jit missing" $(BUILD)/constraints/bus_budget_no_jitter.log
	! $(CHECK) --budget $(CHECK_CASES)/bus_budget_stale_margin.rst > $(BUILD)/constraints/bus_budget_stale_margin.log
	grep -q "inbound setup margin 0.365 ns, the figures and the lead give 0.865 ns" \
	    $(BUILD)/constraints/bus_budget_stale_margin.log
	@echo "check-constraints: every bad case refused"

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_PARAMS ?=
IMAGE_ID_FILE := $(BUILD)/synth/image_id.txt

synth: $(BUILD)/synth/$(TOP).json

# The identifier file changes only with the commit or the state of the tree
$(IMAGE_ID_FILE): FORCE
	mkdir -p $(BUILD)/synth
	$(PYTHON) scripts/image_id.py --output $@

# synth_ecp5 runs in two parts around its map_gates step, which is done
# here with flow/carry_map.v in place of yosys's own adder map. The netlist
# for nextpnr leaves unread carry outputs and the carry in of each chain that
# the map starts in its own first half unconnected, which saves the feed
# cells that nextpnr would add. The Verilog netlist of the simulations keeps
# them, and differs only in these outputs and in a carry in that no output
# depends on.
#
# syn_useioff is set again on every flip-flop that drives a BB, since a
# register that an earlier pass rebuilds loses it and nextpnr then leaves it
# in the fabric. memory_dff did so while the pb_data data registers took the
# response FIFO's read data directly; they now take host_bus's fabric stage,
# and the step still runs on every such flip-flop.
$(BUILD)/synth/$(TOP).json: $(RTL) flow/settings.mk flow/carry_map.v flow/drop_carry_outs.py flow/io_cells.v \
        $(IMAGE_ID_FILE)
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/$(TOP).log -p "\
	    read_slang $(YOSYS_DATA)/ecp5/cells_bb.v flow/io_cells.v $(RTL) --top $(TOP) $(SYNTH_PARAMS) \
	        -D GORGET_IMAGE_ID=32'h$$(cat $(IMAGE_ID_FILE)); \
	    synth_ecp5 $(SYNTH_FLAGS) -run :map_gates; \
	    techmap -map +/techmap.v -map flow/carry_map.v; \
	    attrmvcp -attr src -attr LOC t:OB %x:+[O] t:OBZ %x:+[O] t:BB %x:+[B]; \
	    attrmvcp -attr src -attr LOC -driven t:IB %x:+[I]; \
	    opt -fast; \
	    setattr -set syn_useioff 1 t:BB %ci2:+[I,T,Q] t:BB %d w:* %d; \
	    synth_ecp5 $(SYNTH_FLAGS) -run map_ffs: -json $@.yosys; \
	    tee -o $(BUILD)/synth/stat.txt stat; \
	    write_verilog -noattr $(BUILD)/synth/$(TOP)_netlist.v"
	$(PYTHON) flow/drop_carry_outs.py $@.yosys --top $(TOP) --output $@.tmp
	mv $@.tmp $@

# ============================================================================
# Place and route
# ============================================================================

pack: $(BUILD)/synth/$(TOP).json
	mkdir -p $(BUILD)/pnr
	nextpnr-ecp5 $(DEVICE) --json $< $(LPF_FLAGS) --pack-only \
	    --log $(BUILD)/pnr/pack.log > /dev/null
	$(CHECK) --log $(BUILD)/pnr/pack.log

# One seed; release-pnr runs the four release seeds in parallel
pnr: $(BUILD)/synth/$(TOP).json
	$(MAKE) --no-print-directory $(BUILD)/pnr/seed$(SEED).config

# nextpnr exits with an error on a hold violation but prints no hold slack,
# so every routed seed also goes through the project's own hold check of its
# SDF. nextpnr times no path from or to a pad, so the particle-bus pad paths
# are compared with the bus budget as well. The checks run even when nextpnr
# or the first check fails.
$(BUILD)/pnr/seed%.config: $(BUILD)/synth/$(TOP).json $(LPF) flow/floorplan.py
	mkdir -p $(BUILD)/pnr
	rm -f $@.tmp $(BUILD)/pnr/seed$*.sdf $(BUILD)/pnr/seed$*-report.json $(BUILD)/pnr/seed$*.log \
	    $(BUILD)/pnr/seed$*-routed.json
	status=0; \
	timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) --json $< $(LPF_FLAGS) $(PLACER) --seed $* \
	    --report $(BUILD)/pnr/seed$*-report.json \
	    --write $(BUILD)/pnr/seed$*-routed.json \
	    --placed-svg $(BUILD)/pnr/seed$*-placed.svg \
	    --sdf $(BUILD)/pnr/seed$*.sdf \
	    --textcfg $@.tmp --log $(BUILD)/pnr/seed$*.log > /dev/null || status=1; \
	$(CHECK) --log $(BUILD)/pnr/seed$*.log --report $(BUILD)/pnr/seed$*-report.json || status=1; \
	$(PYTHON) scripts/hold_check.py $(BUILD)/pnr/seed$*.sdf > $(BUILD)/pnr/seed$*-hold.txt || status=1; \
	tail -n 1 $(BUILD)/pnr/seed$*-hold.txt; \
	$(PAD_PATHS) $(BUILD)/pnr/seed$*.sdf --routed $(BUILD)/pnr/seed$*-routed.json \
	    > $(BUILD)/pnr/seed$*-pads.txt || status=1; \
	tail -n 1 $(BUILD)/pnr/seed$*-pads.txt; \
	exit $$status
	mv $@.tmp $@

PAD_PATHS    := $(PYTHON) scripts/pad_paths.py --budget doc/interface.rst
PAD_CASES    := tests/cases/pads
PAD_CHECK    := $(PYTHON) scripts/pad_paths.py --budget $(PAD_CASES)/budget.rst

# The pad path check passes the clean case, with every bus register in its
# pin's I/O logic, and must refuse each bad one
check-pad-paths:
	mkdir -p $(BUILD)/pads
	$(PAD_CHECK) $(PAD_CASES)/clean.sdf --routed $(PAD_CASES)/clean.json > $(BUILD)/pads/clean.log
	grep -q "^pad_paths: PASS, 39 inbound and 39 outbound pins" $(BUILD)/pads/clean.log
	! $(PAD_CHECK) $(PAD_CASES)/fabric.sdf --routed $(PAD_CASES)/clean.json > $(BUILD)/pads/fabric.log
	grep -q "FAIL pin pb_write: t_in 2.100 ns" $(BUILD)/pads/fabric.log
	! $(PAD_CHECK) $(PAD_CASES)/fabric_output.sdf --routed $(PAD_CASES)/clean.json \
	    > $(BUILD)/pads/fabric_output.log
	grep -q "FAIL pin pb_data\[3\]: output register fabric_ff is not in the pin's I/O logic" \
	    $(BUILD)/pads/fabric_output.log
	! $(PAD_CHECK) $(PAD_CASES)/no_path.sdf --routed $(PAD_CASES)/clean.json > $(BUILD)/pads/no_path.log
	grep -q "FAIL pin pb_read: no path from the pad to a register" $(BUILD)/pads/no_path.log
	! $(PAD_CHECK) $(PAD_CASES)/clean.sdf --routed $(PAD_CASES)/missing_pin.json > $(BUILD)/pads/missing_pin.log
	grep -q "FAIL pin pb_first has no pad cell" $(BUILD)/pads/missing_pin.log
	! $(PAD_CHECK) $(PAD_CASES)/unparsed.sdf --routed $(PAD_CASES)/clean.json > $(BUILD)/pads/unparsed.log
	grep -q "unparsed construct inside ABSOLUTE: (PATHPULSE" $(BUILD)/pads/unparsed.log
	$(PAD_PATHS) $(PAD_CASES)/clean.sdf --routed $(PAD_CASES)/clean.json > $(BUILD)/pads/datasheet.log
	grep -q "^pad_paths: PASS" $(BUILD)/pads/datasheet.log
	@echo "check-pad-paths: clean case passed against both budgets, five bad cases refused"

.PHONY: check-pad-paths

HOLD_CASES   := tests/cases/hold
HOLD_CHECK   := $(PYTHON) scripts/hold_check.py

# The hold check passes the clean case, then must refuse each bad one
check-hold:
	mkdir -p $(BUILD)/hold
	$(HOLD_CHECK) $(HOLD_CASES)/clean.sdf > $(BUILD)/hold/clean.log
	grep -q "^hold_check: PASS, worst slack 373 ps over 2 checks" $(BUILD)/hold/clean.log
	grep -q "^clk_a  *clk_c  *1 " $(BUILD)/hold/clean.log
	! $(HOLD_CHECK) $(HOLD_CASES)/violation.sdf > $(BUILD)/hold/violation.log
	grep -q "^hold_check: FAIL, 1 violation, worst slack -170 ps" $(BUILD)/hold/violation.log
	! $(HOLD_CHECK) $(HOLD_CASES)/unparsed.sdf > $(BUILD)/hold/unparsed.log
	grep -q "unparsed.sdf:106: unparsed construct inside TIMINGCHECK: (REMOVAL" $(BUILD)/hold/unparsed.log
	! $(HOLD_CHECK) $(HOLD_CASES)/truncated.sdf > $(BUILD)/hold/truncated.log
	grep -q "the file is truncated" $(BUILD)/hold/truncated.log
	! $(HOLD_CHECK) /dev/null > $(BUILD)/hold/empty.log
	grep -q "/dev/null: empty file" $(BUILD)/hold/empty.log
	@echo "check-hold: clean case passed, four bad cases refused"

HOLD_PROBE   := $(BUILD)/hold/probe

# On a probe with its clock routed in fabric, nextpnr's own hold report and
# the nets max corner of the check must find the same number of violations
check-hold-nextpnr:
	mkdir -p $(HOLD_PROBE)
	yosys -q -p "read_verilog $(HOLD_CASES)/fabric_clock.v; \
	    synth_ecp5 -top fabric_clock -json $(HOLD_PROBE)/fabric_clock.json"
	! nextpnr-ecp5 $(DEVICE) --json $(HOLD_PROBE)/fabric_clock.json --lpf $(HOLD_CASES)/fabric_clock.lpf \
	    --no-promote-globals --threads 1 --sdf $(HOLD_PROBE)/fabric_clock.sdf --log $(HOLD_PROBE)/nextpnr.log > /dev/null 2>&1
	! $(HOLD_CHECK) $(HOLD_PROBE)/fabric_clock.sdf > $(HOLD_PROBE)/hold.log
	nextpnr=$$(sed -n 's/^Info: \([0-9]*\) Hold\/min time violations.*/\1/p' $(HOLD_PROBE)/nextpnr.log); \
	check=$$(sed -n 's/^violations per corner: .*nets max \([0-9]*\)$$/\1/p' $(HOLD_PROBE)/hold.log); \
	echo "check-hold-nextpnr: nextpnr $${nextpnr:-none}, hold_check nets max $${check:-none}"; \
	test -n "$$nextpnr" && test "$$nextpnr" = "$$check"

.PHONY: check-hold check-hold-nextpnr

# ============================================================================
# Clock crossings
# ============================================================================

CROSSING_CASES := tests/cases/crossings
CROSSINGS      := $(PYTHON) scripts/crossing_delays.py

# Worst routed delay of every crossing of doc/pins_and_clocks.rst on the
# committed seed's SDF, which nextpnr writes even when a clock fails
CROSSING_SDF   ?= $(BUILD)/pnr/seed$(SEED).sdf

crossings:
	mkdir -p $(BUILD)/crossings
	$(CROSSINGS) $(CROSSING_SDF) --doc doc/pins_and_clocks.rst | tee $(BUILD)/crossings/routed.txt
	grep -q "^crossing_delays: PASS" $(BUILD)/crossings/routed.txt

# Every failing core_clk endpoint of each routed release seed, grouped by
# unit, because nextpnr reports one path per clock
SETUP_PATHS  := $(PYTHON) scripts/setup_paths.py

# setup_paths.py exits 1 on a failing endpoint and 2 on an error. A failing
# endpoint or a missing SDF fails the step on the committed seed, and on the
# others is reported only, as the release bar asks of them.
setup-report:
	status=0; \
	for seed in $(RELEASE_SEEDS); do \
	    sdf=$(BUILD)/pnr/seed$$seed.sdf; \
	    if test -f $$sdf; then \
	        $(SETUP_PATHS) $$sdf --depth 4 --paths 10 > $(BUILD)/pnr/seed$$seed-setup.txt; code=$$?; \
	        head -n 1 $(BUILD)/pnr/seed$$seed-setup.txt; \
	        if test $$code -gt 1 || { test $$code -eq 1 && test $$seed = $(SEED); }; then status=1; fi; \
	    else \
	        echo "setup-report: seed $$seed has no SDF"; \
	        if test $$seed = $(SEED); then status=1; fi; \
	    fi; \
	done; \
	exit $$status

# The report passes the clean case at 10 ns, then must fail it at 100 ps and
# refuse a truncated file and an unknown clock
check-setup-paths:
	mkdir -p $(BUILD)/setup
	$(SETUP_PATHS) tests/cases/hold/clean.sdf --clock clk_a --period 10000 > $(BUILD)/setup/clean.log
	grep -q "^setup_paths: clk_a at 10000 ps, 1 endpoints, 0 failing" $(BUILD)/setup/clean.log
	! $(SETUP_PATHS) tests/cases/hold/clean.sdf --clock clk_a --period 100 > $(BUILD)/setup/short.log
	grep -q "^ *1 *-755  ff_launch -> ff_capture" $(BUILD)/setup/short.log
	! $(SETUP_PATHS) tests/cases/hold/truncated.sdf --clock clk_a > $(BUILD)/setup/truncated.log
	grep -q "the file is truncated" $(BUILD)/setup/truncated.log
	! $(SETUP_PATHS) tests/cases/hold/clean.sdf --clock clk_none > $(BUILD)/setup/unknown.log
	grep -q "no register launches on clk_none" $(BUILD)/setup/unknown.log
	$(SETUP_PATHS) tests/cases/hold/clean.sdf --clock clk_a --period 1000 > $(BUILD)/setup/arrival.log
	! $(SETUP_PATHS) tests/cases/hold/setup_time.sdf --clock clk_a --period 1000 > $(BUILD)/setup/setup_time.log
	grep -q "^ *1 *-155  ff_launch -> ff_capture" $(BUILD)/setup/setup_time.log
	@echo "check-setup-paths: clean cases passed, four bad cases refused"

# The check passes the clean case, then must refuse each bad one
check-crossings:
	mkdir -p $(BUILD)/crossings
	$(CROSSINGS) $(CROSSING_CASES)/clean.sdf --doc $(CROSSING_CASES)/crossings.rst > $(BUILD)/crossings/clean.log
	grep -q "^crossing_delays: PASS, 2 crossing pairs within their bounds" $(BUILD)/crossings/clean.log
	! $(CROSSINGS) $(CROSSING_CASES)/over_bound.sdf --doc $(CROSSING_CASES)/crossings.rst > $(BUILD)/crossings/over_bound.log
	grep -q "crossing clk_a -> clk_b routed in 2.929 ns, bound 2.000 ns" $(BUILD)/crossings/over_bound.log
	! $(CROSSINGS) $(CROSSING_CASES)/reset_over_bound.sdf --doc $(CROSSING_CASES)/crossings.rst \
	    > $(BUILD)/crossings/reset_over_bound.log
	grep -q "crossing clk_a -> clk_b routed in 2.882 ns, bound 2.000 ns" $(BUILD)/crossings/reset_over_bound.log
	! $(CROSSINGS) $(CROSSING_CASES)/missing.sdf --doc $(CROSSING_CASES)/crossings.rst > $(BUILD)/crossings/missing.log
	grep -q "crossing clk_b -> clk_a of the table has no path in the SDF" $(BUILD)/crossings/missing.log
	! $(CROSSINGS) $(CROSSING_CASES)/unlisted.sdf --doc $(CROSSING_CASES)/crossings.rst > $(BUILD)/crossings/unlisted.log
	grep -q "crossing clk_a -> clk_c (1 endpoints, 0.929 ns) is not in the crossing table" $(BUILD)/crossings/unlisted.log
	! $(CROSSINGS) $(CROSSING_CASES)/unparsed.sdf --doc $(CROSSING_CASES)/crossings.rst > $(BUILD)/crossings/unparsed.log
	grep -q "unparsed.sdf:29: unparsed construct inside ABSOLUTE: (PATHPULSE" $(BUILD)/crossings/unparsed.log
	! $(CROSSINGS) $(CROSSING_CASES)/clean.sdf --doc doc/pins_and_clocks.rst > $(BUILD)/crossings/wrong_doc.log
	grep -q "clock clk_a of the SDF is not in the clock or clock net table" $(BUILD)/crossings/wrong_doc.log
	@echo "check-crossings: clean case passed, six bad cases refused"

.PHONY: crossings check-crossings setup-report check-setup-paths

# Every seed is reported. The step passes when the committed seed and at
# least one other pass every check of the seed rule, clocks and hold alike,
# which is the release bar of the specification.
release-pnr: $(BUILD)/synth/$(TOP).json
	@echo " $(RELEASE_SEEDS) " | grep -q " $(SEED) " \
	    || { echo "release-pnr: committed seed $(SEED) is not one of the release seeds $(RELEASE_SEEDS)"; exit 1; }
	-$(MAKE) --no-print-directory -k -j4 $(foreach seed,$(RELEASE_SEEDS),$(BUILD)/pnr/seed$(seed).config)
	status=0; \
	$(PYTHON) scripts/seed_summary.py $(foreach seed,$(RELEASE_SEEDS),$(BUILD)/pnr/seed$(seed)-report.json) \
	    --committed $(SEED) || status=1; \
	passed=""; \
	for seed in $(RELEASE_SEEDS); do \
	    if test -f $(BUILD)/pnr/seed$$seed.config; then passed="$$passed $$seed"; \
	    else echo "release-pnr: seed $$seed failed a check or did not finish"; fi; \
	done; \
	echo "release-pnr: seeds passing every check:$${passed:- none}"; \
	test -f $(BUILD)/pnr/seed$(SEED).config || status=1; \
	test -n "$$(echo $$passed | tr ' ' '\n' | grep -vx '$(SEED)')" || status=1; \
	exit $$status

# ============================================================================
# Bitstream and flash image
# ============================================================================

PACK_FLAGS   := --compress --freq $(CONFIG_MHZ)
FLASH_CHECK  := $(PYTHON) scripts/check_flash.py --settings flow/settings.mk \
                --bridge rtl/host/host_flash.sv --regs rtl/host/host_regs.sv --database $(TRELLIS_DB)

# The golden image is packed from a textual configuration, by default that of
# this tree, and a release may name a kept one with its routed JSON.
GOLDEN       ?= $(BUILD)/pnr/seed$(SEED).config
GOLDEN_ROUTED ?= $(basename $(GOLDEN))-routed.json
PRIMARY_ROUTED := $(BUILD)/pnr/seed$(SEED)-routed.json
GOLDEN_CONFIG := $(BUILD)/bitstream/$(TOP)-golden.config

# ecpmulti is not used, because it repacks its inputs without compression or
# SPI mode and its --golden option aborts unless a third image is given.
# ecppack sets each image's BOOTADDR and flash_image.py writes the jump table.
# The golden differs from its source configuration only in the slot marker,
# and when both come from this tree the packed images are compared as well.
bitstream: $(BUILD)/pnr/seed$(SEED).config $(GOLDEN)
	mkdir -p $(BUILD)/bitstream
	$(PYTHON) scripts/slot_marker.py patch --routed $(GOLDEN_ROUTED) --config $(GOLDEN) --output $(GOLDEN_CONFIG)
	$(PYTHON) scripts/slot_marker.py check --routed $(GOLDEN_ROUTED) --source $(GOLDEN) --golden $(GOLDEN_CONFIG) \
	    --primary $< --primary-routed $(PRIMARY_ROUTED)
	ecppack $(PACK_FLAGS) --spimode $(SPI_MODE) --bootaddr $(GOLDEN_ADDR) \
	    $< $(BUILD)/bitstream/$(TOP).bit
	ecppack $(PACK_FLAGS) --spimode $(GOLDEN_SPI_MODE) --bootaddr $(PRIMARY_ADDR) \
	    $(GOLDEN_CONFIG) $(BUILD)/bitstream/$(TOP)-golden.bit
	if [ "$(GOLDEN)" = "$<" ]; then \
	    $(PYTHON) scripts/slot_marker.py compare --routed $(PRIMARY_ROUTED) \
	        --primary-bit $(BUILD)/bitstream/$(TOP).bit --golden-bit $(BUILD)/bitstream/$(TOP)-golden.bit; \
	else echo "bitstream: golden from $(GOLDEN), packed images not compared"; fi
	$(PYTHON) scripts/flash_image.py --flash-mbit $(FLASH_MBIT) --golden-address $(GOLDEN_ADDR) \
	    --primary $(BUILD)/bitstream/$(TOP).bit --golden $(BUILD)/bitstream/$(TOP)-golden.bit \
	    --output $(BUILD)/bitstream/$(TOP)-flash.bin
	$(FLASH_CHECK) $(BUILD)/bitstream/$(TOP)-flash.bin \
	    --primary $(BUILD)/bitstream/$(TOP).bit --golden $(BUILD)/bitstream/$(TOP)-golden.bit

.PHONY: check-flash check-image

IMAGE_TB     := iverilog -g2012 -s image_regs_tb "-DGORGET_IMAGE_ID=32'h1234abcd" \
                scripts/image_regs_tb.sv rtl/host/host_flash.sv rtl/host/host_regs.sv

# The identifier reaches IMAGE_ID from the define that synthesis passes, and
# the testbench must fail when it expects another one
check-image:
	mkdir -p $(BUILD)/image
	$(IMAGE_TB) -o $(BUILD)/image/image_regs.vvp 2> $(BUILD)/image/iverilog.log
	vvp -n $(BUILD)/image/image_regs.vvp | tee $(BUILD)/image/image_regs.log
	grep -q "^image_regs_tb: 1 passed, 0 failed" $(BUILD)/image/image_regs.log
	$(IMAGE_TB) "-Pimage_regs_tb.EXPECTED_ID=32'h1234abce" -o $(BUILD)/image/wrong_id.vvp 2>> $(BUILD)/image/iverilog.log
	vvp -n $(BUILD)/image/wrong_id.vvp > $(BUILD)/image/wrong_id.log
	grep -q "FAIL: IMAGE_ID at 0x1d reads 0x1234abcd, expected 0x1234abce" $(BUILD)/image/wrong_id.log
	grep -q "^image_regs_tb: 0 passed, 1 failed" $(BUILD)/image/wrong_id.log
	$(call image_sat,0000,0,1234abcd) > $(BUILD)/image/primary.log
	$(call image_sat,ffff,1,1234abcd) > $(BUILD)/image/golden.log
	! $(call image_sat,0000,0,1234abce) > $(BUILD)/image/wrong_id_netlist.log
	grep -q "SAT proof finished - model found: FAIL" $(BUILD)/image/wrong_id_netlist.log
	@echo "check-image: registers read as specified in RTL and netlist, wrong identifier refused"

# Synthesized register block with the marker INIT $(1), proved in any state
# to read slot $(2) at 0x1E and in STATUS [14] and identifier $(3) at 0x1D
image_sat = yosys -p "read_slang $(YOSYS_DATA)/ecp5/cells_bb.v rtl/host/host_flash.sv rtl/host/host_regs.sv \
                --top host_regs -D GORGET_IMAGE_ID=32'h1234abcd; \
                synth_ecp5 -top host_regs -nowidelut; select -assert-count 1 c:image_slot_marker; \
                setparam -set INIT 16'h$(1) c:image_slot_marker; \
                read_verilog -lib -specify +/ecp5/cells_sim.v; techmap -autoproc -map +/ecp5/cells_sim.v; \
                flatten; opt_clean; \
                sat -verify -seq 1 -set-at 1 address 30 -prove read_data $(2); \
                sat -verify -seq 1 -set-at 1 address 3 -prove read_data[14] $(2); \
                sat -verify -seq 1 -set-at 1 address 29 -prove read_data 32'h$(3)"

# Good image and bad cases from a small design
check-flash:
	$(PYTHON) scripts/flash_cases.py --settings flow/settings.mk --database $(TRELLIS_DB) \
	    --work $(BUILD)/flash

# ============================================================================
# Registered unit outputs
# ============================================================================

CORE_UNITS   := core_sequencer column_tracker block_tracker line_tracker own_line_tracker \
                stream_scheduler header_server transmit_mux injector rx_path store_port core_fifo \
                core_stores store_fifo
CORE_SOURCES := rtl/core/core_pkg.sv $(filter-out rtl/core/core_pkg.sv rtl/core/node_core.sv,$(sort $(wildcard rtl/core/*.sv)))

# Each unit is synthesized alone, and the bad case must fail the check
check-unit-outputs:
	mkdir -p $(BUILD)/units
	@status=0; \
	for unit in $(CORE_UNITS); do \
	    yosys -q -l $(BUILD)/units/$$unit.log -p "read_slang $(CORE_SOURCES) --top $$unit; \
	        synth_ecp5 -nowidelut -top $$unit -json $(BUILD)/units/$$unit.json" || status=1; \
	done; \
	$(PYTHON) scripts/check_unit_outputs.py $(foreach unit,$(CORE_UNITS),$(BUILD)/units/$(unit).json) || status=1; \
	yosys -q -p "read_slang tests/cases/unit_outputs/comb_output.sv --top comb_output; \
	    synth_ecp5 -nowidelut -top comb_output -json $(BUILD)/units/bad_comb_output.json" || status=1; \
	if $(PYTHON) scripts/check_unit_outputs.py $(BUILD)/units/bad_comb_output.json; then \
	    echo "check-unit-outputs: the bad case passed"; status=1; \
	else echo "check-unit-outputs: the bad case fails as it should"; fi; \
	exit $$status

# ============================================================================
# Planted faults and protocol models
# ============================================================================

mutants:
	$(PYTHON) tests/mutants/mutants.py run --table tests/mutants/table.csv --work $(BUILD)/mutants

model:
	$(MAKE) -C model-check

# ============================================================================
# Four-state reset check and release simulations
# ============================================================================

xcheck:
	mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -o $(BUILD)/xcheck/xcheck.vvp -s xcheck_tb -P xcheck_tb.N=16 -P xcheck_tb.T=2 \
	    scripts/xcheck_tb.sv $(SIM_MODELS) $(RTL)
	vvp -n $(BUILD)/xcheck/xcheck.vvp | tee $(BUILD)/xcheck/xcheck.log
	grep -q "^xcheck_tb: 1 passed, 0 failed" $(BUILD)/xcheck/xcheck.log
	test "$$(awk -f tests/late_errors.awk $(BUILD)/xcheck/xcheck.log)" -eq 0

gate:
	@test -f tb/run_gate.sh || { echo "gate: tb/run_gate.sh missing"; exit 1; }
	bash tb/run_gate.sh $(BUILD)/synth/$(TOP)_netlist.v

# Full-size z engine and node core netlists through a whole column and timestep
gate-units:
	@test -f tests/gate/run.sh || { echo "gate-units: tests/gate/run.sh missing"; exit 1; }
	bash tests/gate/run.sh

full:
	@test -f tb/run_full.sh || { echo "full: tb/run_full.sh missing"; exit 1; }
	bash tb/run_full.sh

coverage:
	@test -f tb/run_coverage.sh || { echo "coverage: tb/run_coverage.sh missing"; exit 1; }
	bash tb/run_coverage.sh

# ============================================================================
# CI and release
# ============================================================================

# Steps run side by side; pack waits for synthesis
ci:
	scripts/run_steps.sh --parallel $(BUILD)/ci \
	    "lint=$(MAKE) --no-print-directory lint" \
	    "pytest=$(MAKE) --no-print-directory pytest" \
	    "units=$(MAKE) --no-print-directory test-units" \
	    "reduced=$(MAKE) --no-print-directory test-reduced" \
	    "clocks=$(MAKE) --no-print-directory check-clocks" \
	    "constraints=$(MAKE) --no-print-directory check-constraints" \
	    "mutants=$(MAKE) --no-print-directory mutants" \
	    "flash=$(MAKE) --no-print-directory check-flash" \
	    "hold=$(MAKE) --no-print-directory check-hold" \
	    "pads=$(MAKE) --no-print-directory check-pad-paths" \
	    "setup-cases=$(MAKE) --no-print-directory check-setup-paths" \
	    "crossing-cases=$(MAKE) --no-print-directory check-crossings" \
	    "image=$(MAKE) --no-print-directory check-image" \
	    "synth=$(MAKE) --no-print-directory synth" \
	    "pack<synth=$(MAKE) --no-print-directory pack"

# The simulations run beside place and route, which holds four cores. The
# pnr rule keeps no configuration from a seed that failed a check, and the
# bitstream step then fails at once instead of placing that seed again.
release:
	scripts/run_steps.sh --parallel $(BUILD)/release \
	    "synth=$(MAKE) --no-print-directory synth" \
	    "pnr<synth=$(MAKE) --no-print-directory release-pnr" \
	    "full=$(MAKE) --no-print-directory full" \
	    "coverage=$(MAKE) --no-print-directory coverage" \
	    "gate<synth=$(MAKE) --no-print-directory gate" \
	    "gate-units=$(MAKE) --no-print-directory gate-units" \
	    "xcheck=$(MAKE) --no-print-directory xcheck" \
	    "hold-probe=$(MAKE) --no-print-directory check-hold-nextpnr" \
	    "reset-rounds=$(MAKE) --no-print-directory test-reset-rounds" \
	    "crossings<pnr=$(MAKE) --no-print-directory crossings" \
	    "setup<pnr=$(MAKE) --no-print-directory setup-report" \
	    "bitstream<pnr=if test -f $(BUILD)/pnr/seed$(SEED).config; then $(MAKE) --no-print-directory bitstream; \
	        else echo 'bitstream: seed $(SEED) left no routed configuration'; false; fi"

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/bitstream $(BUILD)/mutants \
	    $(BUILD)/ci $(BUILD)/test $(BUILD)/release $(BUILD)/top $(BUILD)/xcheck
