# ============================================================================
# Makefile : lint, simulation, synthesis, place and route
# ============================================================================

BUILD    ?= build
GRADE    ?= 8
SEED     ?= 1
SLOTS    ?= 26
JOBS     ?= 4
PYTHON   ?= python3
TRELLIS_DB ?= /usr/local/share/trellis/database

RTL_FILES := $(shell grep -v '^\s*\#' rtl/files.f | grep -v '^\s*$$')
LPF       := constraints/lob_top.lpf

.PHONY: all help test lint reftest units sim sim-long icarus coverage synth netlist netlist-sim pack pnr \
        release model variants mutants ooc pins-check pads-check cdc crossings hold-check io-check routed-check equiv \
        sram-proof clean FORCE

all: test

# ============================================================================
# Continuous integration
# ============================================================================
test: lint pins-check cdc reftest units sim icarus pack hold-check io-check pads-check mutants

help:
	@echo "make test                 the CI checks, from lint to the planted faults"
	@echo "make pnr GRADE=8 SEED=1   place and route with the I/O cell, clock and hold hooks, build/pnr"
	@echo "make routed-check         pad registers, clock networks, hold within each clock, output slew and drive"
	@echo "make hold-check           nextpnr's hold report between clocks and within a fabric-routed clock"
	@echo "make io-check             the I/O cell check on a legal case and two planted faults"
	@echo "make pads-check           output slew and drive in the text configuration, and a planted fault"
	@echo "make equiv                equivalence proofs of the receive, publish and loader timing rewrites"
	@echo "make crossings            routed cross-domain delays against their bounds"
	@echo "make sram-proof           proofs of the command read wait at the SRAM arbiter, and the swapped order"
	@echo "make release              both grades on four seeds with every check, from a clean checkout"

# ============================================================================
# Lint
# ============================================================================
lint:
	verilator --lint-only -Wall -Wno-fatal --timing -DLOB_BEHAVIOURAL \
	    -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	    -f rtl/files.f --top-module lob_top 2> $(BUILD)/lint.log || { cat $(BUILD)/lint.log; exit 1; }
	$(PYTHON) flow/lint_gate.py $(BUILD)/lint.log

# ============================================================================
# Reference model and top-level testbench
# ============================================================================
reftest:
	PYTHONPATH=ref $(PYTHON) -m pytest -q ref/tests

units:
	$(PYTHON) tb/unit/run_units.py -j $(JOBS)

sim:
	$(PYTHON) tb/run_session.py --slots $(SLOTS) -j $(JOBS)

sim-long:
	$(PYTHON) tb/run_session.py --long --slots $(SLOTS) -j $(JOBS)

icarus:
	$(PYTHON) tb/run_session.py --icarus --slots $(SLOTS)

coverage:
	$(PYTHON) flow/coverage.py -j $(JOBS)

# ============================================================================
# Pin plan
# ============================================================================
pins-check:
	@mkdir -p $(BUILD)/pins
	$(PYTHON) flow/pinplan.py --database $(TRELLIS_DB) --lpf $(BUILD)/pins/lob_top.lpf \
	    --table $(BUILD)/pins/pins.csv
	cmp $(BUILD)/pins/lob_top.lpf $(LPF)
	cmp $(BUILD)/pins/pins.csv doc/pins.csv
	$(PYTHON) flow/lpf_outputs.py --lpf $(LPF) --table doc/pins.csv

# ============================================================================
# Synthesis and packing
# ============================================================================
SYNTH_DIR := $(BUILD)/synth/g$(GRADE)_s$(SLOTS)

$(SYNTH_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ cat $(RTL_FILES) flow/synth.tcl rtl/files.f | sha256sum; \
	   echo "GRADE=$(GRADE) SLOTS=$(SLOTS)"; } > $@.$$$$; \
	 cmp -s $@.$$$$ $@ || mv $@.$$$$ $@; rm -f $@.$$$$

$(SYNTH_DIR)/lob_top.json: $(SYNTH_DIR)/inputs.sha
	GRADE=$(GRADE) SLOTS=$(SLOTS) OUT=$(SYNTH_DIR) \
	    yosys -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl > /dev/null

synth: $(SYNTH_DIR)/lob_top.json

NETLIST := $(SYNTH_DIR)/lob_top_netlist.v

$(NETLIST): $(SYNTH_DIR)/lob_top.json flow/netlist.tcl flow/netlist_pads.v
	OUT=$(SYNTH_DIR) yosys -q -l $(SYNTH_DIR)/netlist.log -c flow/netlist.tcl > /dev/null 2>&1 || \
	    { tail -20 $(SYNTH_DIR)/netlist.log; exit 1; }

netlist: $(NETLIST)

# the RTL reference run takes the netlist's grade and slot count
netlist-sim:
	$(MAKE) netlist
	$(PYTHON) tb/run_session.py --netlist $(NETLIST) --grade $(GRADE) --slots $(SLOTS) --only mixed_short -j 1

pack: $(SYNTH_DIR)/lob_top.json
	nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) --json $< --lpf $(LPF) \
	    --pack-only --log $(SYNTH_DIR)/pack.log > /dev/null 2>&1 || { tail -30 $(SYNTH_DIR)/pack.log; exit 1; }
	$(PYTHON) flow/report.py pack $(SYNTH_DIR)/pack.log

# ============================================================================
# Place and route
# ============================================================================
FLOORPLAN ?= 1
ROUTER    ?= router1
PNR_DIR   := $(BUILD)/pnr/g$(GRADE)_s$(SLOTS)_seed$(SEED)$(if $(filter 1,$(FLOORPLAN)),_floorplan)$(if $(filter router1,$(ROUTER)),,_$(ROUTER))
PRE_PLACE := $(if $(filter 1,$(FLOORPLAN)),--pre-place flow/floorplan.py)

TIMING_DB = $(TRELLIS_DB)/ECP5/timing/speed_$(GRADE)/cells.json

pnr: $(SYNTH_DIR)/lob_top.json
	@mkdir -p $(PNR_DIR)
	rm -f $(PNR_DIR)/io_registers.json $(PNR_DIR)/routed_facts.json
	sha256sum $(LPF) > $(PNR_DIR)/lpf.sha256
	PLACEMENT_OUT=$(PNR_DIR)/placement.json IO_REGISTERS_OUT=$(PNR_DIR)/io_registers.json \
	ROUTED_FACTS_OUT=$(PNR_DIR)/routed_facts.json TIMING_DB=$(TIMING_DB) \
	nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) --json $< --lpf $(LPF) \
	    --placer static --router $(ROUTER) --seed $(SEED) --pre-pack flow/io_registers.py $(PRE_PLACE) \
	    --pre-route flow/dump_placement.py --post-route flow/routed_facts.py \
	    --textcfg $(PNR_DIR)/lob_top.config --report $(PNR_DIR)/report.json \
	    --log $(PNR_DIR)/pnr.log > /dev/null 2>&1 || { tail -40 $(PNR_DIR)/pnr.log; \
	    $(PYTHON) flow/placement_png.py $(PNR_DIR)/placement.json $(PNR_DIR)/placement.png; \
	    $(PYTHON) flow/report.py pnr $(PNR_DIR)/pnr.log --json $(PNR_DIR)/report.json; exit 1; }
	$(PYTHON) flow/placement_png.py $(PNR_DIR)/placement.json $(PNR_DIR)/placement.png
	ecppack --compress $(PNR_DIR)/lob_top.config $(PNR_DIR)/lob_top.bit
	$(PYTHON) flow/report.py pnr $(PNR_DIR)/pnr.log --json $(PNR_DIR)/report.json

# pad registers against their I/O cells, clock networks and hold within each
# clock, from the hook output of one place and route run, then the slew and
# drive of every output pad in its text configuration against the LPF
routed-check:
	$(PYTHON) flow/routed_check.py $(PNR_DIR) --grade $(GRADE)
	$(PYTHON) flow/routed_check.py $(PNR_DIR) --grade $(GRADE) --only pads --database $(TRELLIS_DB)

# ----------------------------------------------------------------------------
# Hold check of nextpnr
# ----------------------------------------------------------------------------
# nextpnr prints hold paths only when one fails, so case 0, whose launch
# clock passes eight fabric LUTs, must show one. It also ends nextpnr with
# an error, so the log is judged instead. Case 1 delays the capture clock,
# which nextpnr 0.11.1 does not report, and fails if that ever changes.
# The chain case keeps one clock off the primary network, where neighbouring
# stages miss hold within that clock. nextpnr must report it, and
# routed_check.py must fail it on both the fabric route and the hold margin.
HOLD_DIR := $(BUILD)/hold

hold-check:
	@mkdir -p $(HOLD_DIR)
	for delay_capture in 0 1; do \
	    yosys -q -l $(HOLD_DIR)/synth_$$delay_capture.log \
	        -p "read_slang --keep-hierarchy tests/cases/hold/hold_top.sv --top hold_top -G DELAY_CAPTURE=$$delay_capture" \
	        -p "hierarchy -top hold_top; setattr -mod -set keep_hierarchy 1 clock_stage*" \
	        -p "synth_ecp5 -nowidelut -top hold_top -json $(HOLD_DIR)/hold_$$delay_capture.json" > /dev/null || exit 1; \
	    nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) --json $(HOLD_DIR)/hold_$$delay_capture.json \
	        --lpf tests/cases/hold/hold_top.lpf --placer static --seed $(SEED) \
	        --log $(HOLD_DIR)/pnr_$$delay_capture.log > /dev/null 2>&1 || :; \
	done
	$(PYTHON) flow/report.py hold $(HOLD_DIR)/pnr_0.log --expect violation
	$(PYTHON) flow/report.py hold $(HOLD_DIR)/pnr_1.log --expect none
	rm -rf $(HOLD_DIR)/chain; mkdir -p $(HOLD_DIR)/chain
	yosys -q -l $(HOLD_DIR)/chain/synth.log -p "read_slang tests/cases/hold/hold_chain.sv --top hold_chain" \
	    -p "synth_ecp5 -top hold_chain -json $(HOLD_DIR)/chain/hold_chain.json" > /dev/null
	IO_REGISTERS_OUT=$(HOLD_DIR)/chain/io_registers.json ROUTED_FACTS_OUT=$(HOLD_DIR)/chain/routed_facts.json \
	TIMING_DB=$(TIMING_DB) nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) \
	    --json $(HOLD_DIR)/chain/hold_chain.json --lpf tests/cases/hold/hold_chain.lpf --no-promote-globals \
	    --placer static --seed $(SEED) --pre-pack flow/io_registers.py --post-route flow/routed_facts.py \
	    --log $(HOLD_DIR)/chain/pnr.log > /dev/null 2>&1 || :
	$(PYTHON) flow/report.py hold $(HOLD_DIR)/chain/pnr.log --expect violation
	$(PYTHON) flow/routed_check.py $(HOLD_DIR)/chain --grade $(GRADE) --expect fail

# ----------------------------------------------------------------------------
# I/O cell check
# ----------------------------------------------------------------------------
# Case 0 is legal. nextpnr packs case 1, whose two pad registers differ in
# reset mode, without a message, so routed_check.py must fail it. nextpnr
# refuses case 2, whose registers differ in clock enable, or if it ever packs
# it, routed_check.py must fail it.
IO_DIR := $(BUILD)/iologic

io-check:
	@mkdir -p $(IO_DIR)
	for fault in 0 1 2; do \
	    out=$(IO_DIR)/fault_$$fault; rm -rf $$out; mkdir -p $$out; \
	    yosys -q -l $$out/synth.log -p "read_slang tests/cases/iologic/iologic_top.sv --top iologic_top -G FAULT=$$fault" \
	        -p "synth_ecp5 -top iologic_top -json $$out/iologic_top.json" > /dev/null || exit 1; \
	    IO_REGISTERS_OUT=$$out/io_registers.json ROUTED_FACTS_OUT=$$out/routed_facts.json TIMING_DB=$(TIMING_DB) \
	    nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) --json $$out/iologic_top.json \
	        --lpf tests/cases/iologic/iologic_top.lpf --placer static --seed $(SEED) \
	        --pre-pack flow/io_registers.py --post-route flow/routed_facts.py \
	        --log $$out/pnr.log > /dev/null 2>&1 || touch $$out/refused; \
	done
	test ! -e $(IO_DIR)/fault_0/refused && test ! -e $(IO_DIR)/fault_1/refused
	$(PYTHON) flow/routed_check.py $(IO_DIR)/fault_0 --grade $(GRADE) --only io --expect pass
	$(PYTHON) flow/routed_check.py $(IO_DIR)/fault_1 --grade $(GRADE) --only io --expect fail
	if test -e $(IO_DIR)/fault_2/refused; then \
	    grep "ERROR: CE signal or polarity mismatch" $(IO_DIR)/fault_2/pnr.log; \
	else \
	    $(PYTHON) flow/routed_check.py $(IO_DIR)/fault_2 --grade $(GRADE) --only io --expect fail; \
	fi

# ----------------------------------------------------------------------------
# Output slew and drive
# ----------------------------------------------------------------------------
# nextpnr 0.11.1 writes no DRIVE for a 2.5 V pad and says so in its log, so
# the check lists those pads instead of failing them. The fault case changes
# the slew of one 3.3 V pad in a copy of the configuration, and a run with
# no configuration must stop the check.
PADS_DIR := $(BUILD)/pads

pads-check:
	rm -rf $(PADS_DIR); mkdir -p $(PADS_DIR)/slew_fault $(PADS_DIR)/no_config
	yosys -q -l $(PADS_DIR)/synth.log -p "read_slang tests/cases/pads/pads_top.sv --top pads_top" \
	    -p "synth_ecp5 -top pads_top -json $(PADS_DIR)/pads_top.json" > /dev/null
	nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) --json $(PADS_DIR)/pads_top.json \
	    --lpf tests/cases/pads/pads_top.lpf --placer static --seed $(SEED) \
	    --textcfg $(PADS_DIR)/pads_top.config --log $(PADS_DIR)/pnr.log > /dev/null 2>&1 || \
	    { tail -20 $(PADS_DIR)/pnr.log; exit 1; }
	sha256sum tests/cases/pads/pads_top.lpf > $(PADS_DIR)/lpf.sha256
	grep "Trellis limitation: DRIVE can only be set on 3V3 IO pins" $(PADS_DIR)/pnr.log
	$(PYTHON) flow/routed_check.py $(PADS_DIR) --grade $(GRADE) --only pads --database $(TRELLIS_DB) --expect pass
	cp $(PADS_DIR)/lpf.sha256 $(PADS_DIR)/slew_fault/
	sed '/^\.tile MIB_R0C96:PIOT0$$/,/^$$/s/PIOA\.SLEWRATE FAST/PIOA.SLEWRATE SLOW/' \
	    $(PADS_DIR)/pads_top.config > $(PADS_DIR)/slew_fault/pads_top.config
	! cmp -s $(PADS_DIR)/pads_top.config $(PADS_DIR)/slew_fault/pads_top.config
	$(PYTHON) flow/routed_check.py $(PADS_DIR)/slew_fault --grade $(GRADE) --only pads --database $(TRELLIS_DB) \
	    --expect fail
	cp $(PADS_DIR)/lpf.sha256 $(PADS_DIR)/no_config/
	$(PYTHON) flow/routed_check.py $(PADS_DIR)/no_config --grade $(GRADE) --only pads --database $(TRELLIS_DB) \
	    --expect fail; test $$? -eq 2

release:
	$(PYTHON) flow/release.py --jobs $(JOBS) --slots $(SLOTS)

# ============================================================================
# Equivalence of timing rewrites
# ============================================================================
equiv:
	$(PYTHON) flow/equiv.py --build $(BUILD)

# ============================================================================
# SRAM arbiter proofs
# ============================================================================
sram-proof:
	$(PYTHON) flow/sram_proof.py --build $(BUILD)

# ============================================================================
# Clock crossings
# ============================================================================
# The netlist check reads the design after proc and flatten, where every
# register still has its RTL name.
CDC_DIR  := $(BUILD)/cdc/g$(GRADE)_s$(SLOTS)
PNR_LOGS ?= $(wildcard $(BUILD)/pnr/*/pnr.log)

ELABORATE := read_verilog -lib +/ecp5/cells_bb.v; \
             $(foreach file,$(filter %.v,$(RTL_FILES)),read_verilog $(file);) \
             read_slang $(filter-out %.v,$(RTL_FILES)) --top lob_top -G GRADE=$(GRADE) -G SLOTS=$(SLOTS); \
             hierarchy -top lob_top; proc; delete t:$$meminit_v2; flatten; opt_clean

$(CDC_DIR)/lob_top.json: $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(@D)
	yosys -q -l $(CDC_DIR)/elaborate.log -p '$(ELABORATE); write_json $@' > /dev/null

cdc: $(CDC_DIR)/lob_top.json
	$(PYTHON) flow/crossings.py netlist $<

crossings:
	$(PYTHON) flow/crossings.py routed $(PNR_LOGS)

# ============================================================================
# Model checking and planted faults
# ============================================================================
model:
	$(MAKE) -C model model

variants:
	$(MAKE) -C model variants

mutants:
	$(PYTHON) flow/mutants.py --table tests/mutants.csv --jobs $(JOBS)

# ============================================================================
# One unit out of context
# ============================================================================
UNIT  ?= ladder_engine
FREQ  ?= 125
SEEDS ?= 1 2 3

ooc:
	BUILD=$(BUILD) GRADE=$(GRADE) SLOTS=$(SLOTS) sh flow/ooc.sh $(UNIT) $(FREQ) $(SEEDS)

clean:
	rm -rf $(BUILD)/*
