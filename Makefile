# ----------------------------------------------------------------------------
# Makefile   Build, check and hand-off targets of the ring
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR = /tmp

SIGNOFF_JOBS ?= 4

HOP_BUILD    ?= build/nxr_hop
TOP_BUILD    ?= build/nxr_ring
HOP_VIEWS    ?= $(HOP_BUILD)/views
HOP_ODB      ?= $(HOP_BUILD)/place.odb

include flow/nxr_hop/flow.mk
include flow/nxr_ring/synth.mk
include flow/nxr_ring/flow.mk

.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "make ci            checks that run on every landing"
	@echo "make hop-place     hop partition to placement (build/nxr_hop)"
	@echo "make top-place     top level to placement (build/nxr_ring)"
	@echo "make hop-signoff   hop to GDS and views, then the sign-off command"
	@echo "make top-signoff   top to GDS and views, then the sign-off command"
	@echo "make signoff       both levels, the sign-off command and the project checks"
	@echo "make checks        the project checks on the final databases"
	@echo "make check-fails   each project check on its bad input"

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------
CI_BUILD ?= build/ci

.PHONY: lock function-hop function-ring
lock:
	signoff lock

function-hop:
	signoff run signoff/nxr_hop.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(CI_BUILD)/hop_function

function-ring:
	signoff run signoff/nxr_ring.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(CI_BUILD)/ring_function

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------
# The hop is placed from scratch; the top is synthesized against the placed
# hop's views and judged on its netlist.
CI_HOP  = $(CI_BUILD)/nxr_hop
CI_TOP  = $(CI_BUILD)/nxr_ring
CI_VARS = HOP_BUILD=$(CI_HOP) TOP_BUILD=$(CI_TOP) HOP_VIEWS=$(CI_HOP)/early_views HOP_ODB=$(CI_HOP)/place.odb

.PHONY: flow-hop flow-ring early-hop early-ring floorplan-hop
flow-hop:
	$(MAKE) $(CI_VARS) hop-place

flow-ring: flow-hop
	$(MAKE) $(CI_VARS) top-synth

early-hop: flow-hop
	signoff run signoff/nxr_hop.toml -j $(SIGNOFF_JOBS) --early $(CI_HOP)/place.odb --out $(CI_BUILD)/hop_early

early-ring: flow-ring
	signoff run signoff/nxr_ring.toml -j $(SIGNOFF_JOBS) --early $(CI_TOP)/synth.v --out $(CI_BUILD)/ring_early

floorplan-hop: flow-hop
	NXR_DB=$(CI_HOP)/place.odb NXR_LEVEL=nxr_hop openroad -no_init -exit scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Project checks on the final databases
# ----------------------------------------------------------------------------
# Each check prints PASS and FAIL lines and fails its target on any FAIL. The
# flat runs take about 4 GB each, so at most three run at once.
CHECKS_BUILD ?= build/checks
FLAT_RUNS     = flat-SS-func flat-FF-func flat-SS-shift flat-FF-shift
STA           = sta -no_init -no_splash -exit

PYTHON_EXE   ?= python3

.PHONY: checks check-scan check-bist check-four-state check-targets check-clock-ir \
        check-wells check-insertion check-skew $(FLAT_RUNS)
checks:
	status=0; \
	$(MAKE) -k -j 3 check-scan check-bist check-four-state check-targets check-clock-ir check-wells || status=1; \
	$(MAKE) -k -j 3 $(FLAT_RUNS) check-insertion check-skew || status=1; \
	exit $$status

check-scan:
	NXR_RING_NETLIST=$(TOP_FINAL).v scripts/scan_shift.sh

check-bist:
	NXR_RING_NETLIST=$(TOP_FINAL).v scripts/bist_netlist.sh

check-four-state:
	NXR_HOP_NETLIST="$(HOP_BUILD)/final.v" \
	NXR_RING_NETLIST="$(TOP_FINAL).v $(HOP_BUILD)/final.v" \
	FOUR_STATE_BUILD=$(CHECKS_BUILD)/four_state_final scripts/four_state.sh

check-targets:
	NXR_RING_DB=$(TOP_FINAL).odb openroad -python -exit -no_init -threads 2 scripts/check_targets.py

check-clock-ir:
	NXR_RING_DB=$(TOP_FINAL).odb openroad -python -exit -no_init -threads 2 scripts/check_clock_ir.py

# The sign-off command's well check counts the hops' n-wells at the top but
# not the hops' taps, so this check reads the top's GDS flat in its place.
check-wells:
	$(PYTHON_EXE) scripts/check_wells.py $(TOP_BUILD)/final.gds

$(FLAT_RUNS): flat-%:
	FLAT_TOP_NETLIST=$(TOP_FINAL).v FLAT_TOP_SPEF=$(TOP_FINAL).spef \
	  FLAT_CORNER=$(word 1,$(subst -, ,$*)) FLAT_MODE=$(word 2,$(subst -, ,$*)) FLAT_THREADS=1 \
	  FLAT_WORK=$(CHECKS_BUILD)/flat_$* $(STA) scripts/flat_timing.tcl

check-insertion:
	FLAT_TOP_NETLIST=$(TOP_FINAL).v FLAT_TOP_SPEF=$(TOP_FINAL).spef \
	  FLAT_THREADS=1 FLAT_WORK=$(CHECKS_BUILD)/insertion $(STA) scripts/clock_insertion.tcl

check-skew:
	FLAT_TOP_NETLIST=$(TOP_FINAL).v FLAT_TOP_SPEF=$(TOP_FINAL).spef \
	  FLAT_THREADS=1 FLAT_WORK=$(CHECKS_BUILD)/skew $(STA) scripts/clock_skew.tcl

# ----------------------------------------------------------------------------
# Project checks on their bad inputs
# ----------------------------------------------------------------------------
# Each bad case must make its check fail on the item that the case breaks, so
# a check that stops on a missing file shows nothing and fails here.
.PHONY: check-fails
check-fails:
	status=0; \
	scripts/check_fails.sh || status=1; \
	scripts/check_target_fails.sh || status=1; \
	tests/cases/flat_ring_cases.sh $(CHECKS_BUILD)/flat_cases || status=1; \
	for fault in link enable; do \
	  mkdir -p $(CHECKS_BUILD)/scan_$$fault; \
	  tests/cases/scan_shift_faults.sh $$fault $(HOP_BUILD)/final.v $(CHECKS_BUILD)/scan_$$fault/nxr_hop.v || status=1; \
	  NXR_HOP_NETLIST=$(CHECKS_BUILD)/scan_$$fault/nxr_hop.v SCAN_SHIFT_BUILD=$(CHECKS_BUILD)/scan_$$fault \
	    scripts/scan_shift.sh nxr_hop > $(CHECKS_BUILD)/scan_$$fault.log 2>&1; \
	  if grep -q '^FAIL nxr_hop.chain1 ' $(CHECKS_BUILD)/scan_$$fault.log; then \
	    echo "PASS scan_shift.$$fault - chain 1 fails on the bad netlist"; \
	  else \
	    echo "FAIL scan_shift.$$fault - chain 1 did not fail, see $(CHECKS_BUILD)/scan_$$fault.log"; status=1; \
	  fi; \
	done; \
	mkdir -p $(CHECKS_BUILD)/scan_gate; \
	for input in test_mode_buffered other_in; do \
	  sed "s/GATE_INPUT/$$input/" tests/cases/scan_trace_gate.v > $(CHECKS_BUILD)/scan_gate/$$input.v; \
	done; \
	if python3 tests/scan/scan_trace.py nxr_hop $(CHECKS_BUILD)/scan_gate/test_mode_buffered.v > $(CHECKS_BUILD)/scan_gate/good.log 2>&1 && \
	   ! python3 tests/scan/scan_trace.py nxr_hop $(CHECKS_BUILD)/scan_gate/other_in.v > $(CHECKS_BUILD)/scan_gate/bad.log 2>&1 && \
	   grep -q '^error: chain 0 ends' $(CHECKS_BUILD)/scan_gate/bad.log; then \
	  echo "PASS scan_trace.gate - a scan output gate passes with test mode and ends the chain with another input"; \
	else \
	  echo "FAIL scan_trace.gate - see $(CHECKS_BUILD)/scan_gate"; status=1; \
	fi; \
	mkdir -p $(CHECKS_BUILD)/wells_case; \
	$(PYTHON_EXE) tests/cases/wells_case.py $(CHECKS_BUILD)/wells_case/untapped.gds; \
	if $(PYTHON_EXE) scripts/check_wells.py $(CHECKS_BUILD)/wells_case/untapped.gds > $(CHECKS_BUILD)/wells_case/check.log 2>&1; then \
	  echo "FAIL check_wells.untapped - passed a block well without a tap, see $(CHECKS_BUILD)/wells_case/check.log"; status=1; \
	elif grep -q '^FAIL wells - 1 of 3 n-wells' $(CHECKS_BUILD)/wells_case/check.log; then \
	  echo "PASS check_wells.untapped - fails on the one block well without a tap"; \
	else \
	  echo "FAIL check_wells.untapped - did not name the one untapped well, see $(CHECKS_BUILD)/wells_case/check.log"; status=1; \
	fi; \
	BIST_NETLIST_BUILD=$(CHECKS_BUILD)/bist_stuck scripts/bist_netlist.sh tests/cases/bist_sram_stuck_bit.args \
	  > $(CHECKS_BUILD)/bist_stuck.log 2>&1; \
	if grep -q '^FAIL ahb.hop5.west ' $(CHECKS_BUILD)/bist_stuck.log; then \
	  echo "PASS bist_netlist.stuck_bit - hop 5 west fails with a stuck SRAM bit"; \
	else \
	  echo "FAIL bist_netlist.stuck_bit - hop 5 west did not fail, see $(CHECKS_BUILD)/bist_stuck.log"; status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
# The hop is signed off first, since the top's sign-off reads its run.
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) hop-signoff || status=1; \
	$(MAKE) top-signoff || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci
ci:
	rm -rf $(CI_BUILD)
	mkdir -p $(CI_BUILD)
	status=0; \
	$(MAKE) -k -j 3 function-hop function-ring early-ring four-state-ci || status=1; \
	$(MAKE) -k early-hop floorplan-hop || status=1; \
	exit $$status

# Four-state reset check of both synthesized netlists, the hop's inside the
# top's (about five minutes on one core).
.PHONY: four-state-ci
four-state-ci: flow-ring
	NXR_HOP_NETLIST="$(CI_HOP)/synth.v" \
	NXR_RING_NETLIST="$(CI_TOP)/synth.v $(CI_HOP)/synth.v" \
	FOUR_STATE_BUILD=$(CI_BUILD)/four_state scripts/four_state.sh
