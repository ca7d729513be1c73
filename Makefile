# Dalaba-ALPM build, test and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

PYTHON ?= python3
BUILD := build

# Speed grade: 1125 (1.125 GHz, the default) or 1250 (1.25 GHz). Each grade
# builds in folders of its own, and the constraints take the core period and
# the port budgets from ALPM_GRADE.
GRADE ?= 1125
ifeq ($(filter 1125 1250,$(GRADE)),)
$(error GRADE must be 1125 or 1250)
endif
GRADE_SUFFIX := $(if $(filter 1250,$(GRADE)),_1250)
export ALPM_GRADE := $(GRADE)
# Pins: both grades put every pin where release 1.1's 1.125 GHz floorplans
# put it (flow/pins, written by 'make pin-files' then), so that the grades
# and the releases have the same pins. Left to the pin placer, the top's pins
# follow its netlist, which follows the slice's timing views, and 99 of them
# moved once the slice had spare cells.
SLICE_PIN_FILE := flow/pins/alpm_slice.pins
TOP_PIN_FILE := flow/pins/alpm.pins
SLICE_CONFIG := signoff/alpm_slice$(GRADE_SUFFIX).toml
TOP_CONFIG := signoff/alpm$(GRADE_SUFFIX).toml
ECO_CONFIG := signoff/alpm$(GRADE_SUFFIX)_eco.toml
METAL_CONFIG := signoff/alpm$(GRADE_SUFFIX)_metal.toml
ECO_METAL_CONFIG := signoff/alpm$(GRADE_SUFFIX)_eco_metal.toml
BASE_METAL_BUILD := build/alpm$(GRADE_SUFFIX)_metal
ECO_METAL_BUILD := build/alpm$(GRADE_SUFFIX)_eco_metal

RTL_COMMON := $(wildcard rtl/common/*.sv)
RTL_SLICE := $(wildcard rtl/slice/*.sv)
RTL_TOP := $(wildcard rtl/top/*.sv)
RTL_FILES := $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)

include tools/tools.mk
include flow/flow.mk
include tools/top.mk
include flow/top.mk
include flow/handoff.mk
include tests/scan/scan.mk
include tests/reset/reset.mk
include tests/proofs/proofs.mk
include tb/bench.mk
-include models/models.mk
include eco/eco.mk
include flow/late_change.mk
include flow/breakdown.mk
include eco/metal.mk
include flow/metal_fix.mk
include tools/equiv.mk
include tests/final_sims.mk

.PHONY: all vectors ci ci-function ci-flow ci-early ci-early-1250 signoff signoff-tops signoff-function flat-timing-check check-vt check-vt-fault check-spares check-spares-fault faults lock clean

all: vectors bench
	$(MAKE) gds-slice views-slice
	$(MAKE) gds-top eco-sources synth-top-hier-eco late-change gds-late-change
	$(MAKE) metal-sources synth-top-hier-metal metal-fix gds-metal mask-changes
	$(MAKE) metal-sources synth-top-hier-metal metal-fix gds-metal mask-changes REVISION=eco
	$(MAKE) handoff
	$(MAKE) handoff REVISION=eco
	$(MAKE) handoff REVISION=metal
	$(MAKE) handoff REVISION=eco_metal

# Test vectors from the reference model
vectors:
	$(PYTHON) tests/gen_vectors.py --out tests/cases
	$(PYTHON) model/alpm_model.py --self-test

lock:
	signoff lock

signoff-function:
	signoff run signoff/alpm_slice.toml --only lock,design,bench --out $(BUILD)/signoff/function_slice
	signoff run signoff/alpm.toml --only lock,design,bench --out $(BUILD)/signoff/function_top

# Continuous integration: the testbench's runs, the sign-off's bench with
# mutants on both levels, the slice through placement with its equivalence and
# floorplan checks, and the early constraint checks of both levels in both
# speed grades.
ci: ci-function ci-flow ci-early ci-early-1250
	@echo "ci: all steps passed"

ci-function:
	signoff lock
	$(MAKE) bench
	signoff run signoff/alpm_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_slice -j 8
	signoff run signoff/alpm.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top -j 8

ci-flow:
	$(MAKE) place-slice
	$(MAKE) check-floorplan CHECK_STAGE=global
	$(MAKE) check-floorplan-fault
	$(MAKE) equiv-slice
	$(MAKE) equiv-slice-fault

ci-early: ci-flow
	$(MAKE) views-slice synth-top-hier
	signoff run signoff/alpm_slice.toml --early $(SLICE_BUILD)/global.def --out $(BUILD)/signoff/early_slice
	signoff run signoff/alpm.toml --early $(TOP_BUILD)/hier/netlist.v --out $(BUILD)/signoff/early_top

ci-early-1250: ci-early
	$(MAKE) GRADE=1250 place-slice views-slice synth-top-hier
	signoff run signoff/alpm_slice_1250.toml --early build/alpm_slice_1250/global.def --out $(BUILD)/signoff/early_slice_1250
	signoff run signoff/alpm_1250.toml --early build/alpm_1250/hier/netlist.v --out $(BUILD)/signoff/early_top_1250

# Full sign-off: both levels of the base to GDS, the late-change revision on
# the base's routed top, the write-error fix on each of the two, the hand-off
# views of all four revisions, then the project's own checks and the sign-off
# command on every level of each. The revisions' slice is the base's. Every
# step runs; the target fails at the end if any step failed.
SIGNOFF_STEPS := \
  "$(MAKE) gds-slice views-slice" \
  "$(MAKE) gds-top" \
  "$(MAKE) eco-sources synth-top-hier-eco late-change gds-late-change" \
  "$(MAKE) metal-sources synth-top-hier-metal metal-fix gds-metal mask-changes" \
  "$(MAKE) metal-sources synth-top-hier-metal metal-fix gds-metal mask-changes REVISION=eco" \
  "$(MAKE) handoff handoff-check keepout-check" \
  "$(MAKE) handoff handoff-check keepout-check REVISION=eco" \
  "$(MAKE) handoff handoff-check keepout-check REVISION=metal" \
  "$(MAKE) handoff handoff-check keepout-check REVISION=eco_metal" \
  "$(MAKE) handoff-compare" \
  "$(MAKE) flat-timing-check view-error" \
  "$(MAKE) check-budgets" \
  "$(MAKE) flat-timing-check-eco" \
  "$(MAKE) flat-timing-check-metal" \
  "$(MAKE) flat-timing-check-metal REVISION=eco" \
  "$(MAKE) check-floorplan CHECK_STAGE=final" \
  "$(MAKE) check-floorplan-top CHECK_TOP_STAGE=final" \
  "$(MAKE) check-vt" \
  "$(MAKE) check-pins" \
  "$(MAKE) check-spares" \
  "$(MAKE) scan-sim-slice scan-sim-top scan-sim-top-eco scan-sim-top-metal scan-sim-top-eco-metal" \
  "$(MAKE) reset-sim reset-sim-final" \
  "$(MAKE) equiv-slice equiv-top-eco" \
  "$(MAKE) bench" \
  "$(MAKE) bench-eco" \
  "$(MAKE) bench-metal" \
  "$(MAKE) bench-metal REVISION=eco" \
  "$(MAKE) faults" \
  "signoff run $(SLICE_CONFIG) -j 8 $(SIGNOFF_FLAGS)" \
  "$(MAKE) signoff-tops"

# The four tops are signed off after the slice's own run, which their
# levels check needs, SIGNOFF_TOPS_AT_ONCE at a time with six threads each.
# A top run takes up to about 10 GB: three at once, with the project's steps
# beside them, took 32 GB of a 48 GB machine, and four at once were killed
# for memory there. Such a machine takes one make signoff, or two side by side
# with SIGNOFF_TOPS_AT_ONCE=1. A run that was killed or crashed gives no
# verdict and counts as failed. Each run's lines are shown once its batch has
# ended.
SIGNOFF_TOP_CONFIGS := $(TOP_CONFIG) $(ECO_CONFIG) $(METAL_CONFIG) $(ECO_METAL_CONFIG)
SIGNOFF_TOPS_AT_ONCE ?= 2
# SIGNOFF_FLAGS=--release applies the release bars to all five runs, so that
# one clean make signoff of a release commit also gives its release verdicts.
SIGNOFF_FLAGS ?=

signoff-tops:
	@mkdir -p $(BUILD)/signoff/logs
	@failed=0; set -- $(SIGNOFF_TOP_CONFIGS); \
	while [ $$# -gt 0 ]; do \
	  batch=""; pids=""; \
	  for i in $$(seq $(SIGNOFF_TOPS_AT_ONCE)); do \
	    [ $$# -gt 0 ] || break; batch="$$batch $$1"; \
	    signoff run $$1 -j 6 $(SIGNOFF_FLAGS) > $(BUILD)/signoff/logs/$$(basename $$1 .toml).log 2>&1 & pids="$$pids $$!"; shift; \
	  done; \
	  for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	  for config in $$batch; do \
	    log=$(BUILD)/signoff/logs/$$(basename $$config .toml).log; cat $$log; \
	    tail -n 1 $$log | grep -q '^SIGNOFF PASS' || echo "$$config: no SIGNOFF PASS"; \
	  done; \
	done; \
	echo "signoff-tops: $$failed of $(words $(SIGNOFF_TOP_CONFIGS)) runs failed"; test $$failed -eq 0

# Each of the project's own checks fails once on a planted fault.
faults:
	$(MAKE) check-floorplan-fault CHECK_STAGE=final
	$(MAKE) check-floorplan-top-fault CHECK_TOP_STAGE=final
	$(MAKE) scan-sim-fault reset-sim-fault
	$(MAKE) equiv-slice-fault equiv-top-eco-fault
	$(MAKE) handoff-check-fault handoff-compare-fault keepout-check-fault
	$(MAKE) check-vt-fault
	$(MAKE) check-pins-fault
	$(MAKE) check-spares-fault
	$(MAKE) check-budgets-fault
	$(MAKE) metal-slew-fault

# Pins of each level's final layout against the pin files, which give the
# 1.125 GHz grade's pins: both grades must have the same pins. The fault is a
# pin file with one pin moved by a track. 'make pin-files' writes the files
# from the 1.125 GHz grade's floorplans.
PIN_LEVELS = alpm_slice$(GRADE_SUFFIX):$(SLICE_BUILD):alpm_slice alpm$(GRADE_SUFFIX):$(TOP_BUILD):alpm alpm$(GRADE_SUFFIX)_eco:$(ECO_BUILD):alpm \
  alpm$(GRADE_SUFFIX)_metal:$(BASE_METAL_BUILD):alpm alpm$(GRADE_SUFFIX)_eco_metal:$(ECO_METAL_BUILD):alpm

check-pins:
	@failed=0; for level in $(PIN_LEVELS); do \
	  IFS=: read name dir file <<< "$$level"; \
	  $(PYTHON) flow/write_pins.py --compare flow/pins/$$file.pins $$dir/final.def $$name || failed=1; \
	done; test $$failed -eq 0

check-pins-fault: $(SLICE_BUILD)/final.odb
	mkdir -p $(SLICE_BUILD)/fault
	awk '!/^#/ && !done && $$2 == "M4" { $$4 += 96; $$6 += 96; done = 1 } { print }' \
	  flow/pins/alpm_slice.pins > $(SLICE_BUILD)/fault/moved.pins
	! cmp -s flow/pins/alpm_slice.pins $(SLICE_BUILD)/fault/moved.pins
	if $(PYTHON) flow/write_pins.py --compare $(SLICE_BUILD)/fault/moved.pins $(SLICE_BUILD)/final.def alpm_slice; then \
	  echo "check-pins passed a moved pin"; exit 1; fi
	@echo "check-pins failed the moved pin, as it must"

.PHONY: pin-files check-pins check-pins-fault
pin-files:
	$(MAKE) GRADE=1125 SLICE_PIN_FILE= TOP_PIN_FILE= floorplan-slice floorplan-top
	$(PYTHON) flow/write_pins.py build/alpm_slice/floorplan.def alpm_slice > flow/pins/alpm_slice.pins
	$(PYTHON) flow/write_pins.py build/alpm/floorplan.def alpm > flow/pins/alpm.pins

# Threshold-voltage mix of each level's final layout: SLVT on at most 35% of
# the cells. The fault is the slice with every cell turned to its SLVT twin.
VT_LEVELS = alpm_slice$(GRADE_SUFFIX):$(SLICE_BUILD) alpm$(GRADE_SUFFIX):$(TOP_BUILD) alpm$(GRADE_SUFFIX)_eco:$(ECO_BUILD) \
  alpm$(GRADE_SUFFIX)_metal:$(BASE_METAL_BUILD) alpm$(GRADE_SUFFIX)_eco_metal:$(ECO_METAL_BUILD)
vt_check = FLOW_DIR=flow BUILD_DIR=$(2) DEF=$(3) LEVEL=$(1) FLOW_VT='$(FLOW_VT)' SLICE_LEF=$(SLICE_LEF) $(PNR) flow/check_vt.tcl

check-vt:
	@failed=0; for level in $(VT_LEVELS); do \
	  name=$${level%%:*}; dir=$${level#*:}; \
	  $(call vt_check,$$name,$$dir,$$dir/final.def) > $$dir/logs/check_vt.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) vt:' $$dir/logs/check_vt.log || echo "FAIL vt: $$name gave no verdict, see $$dir/logs/check_vt.log"; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS vt:' $$dir/logs/check_vt.log; then failed=1; fi; \
	done; test $$failed -eq 0

check-vt-fault: $(SLICE_BUILD)/final.odb
	mkdir -p $(SLICE_BUILD)/fault
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(SLICE_BUILD)/final.def > $(SLICE_BUILD)/fault/slvt.def
	! cmp -s $(SLICE_BUILD)/final.def $(SLICE_BUILD)/fault/slvt.def
	if $(call vt_check,alpm_slice,$(SLICE_BUILD),$(SLICE_BUILD)/fault/slvt.def) > $(SLICE_BUILD)/fault/check_vt.log 2>&1; then \
	  cat $(SLICE_BUILD)/fault/check_vt.log; echo "check-vt passed a slice in SLVT only"; exit 1; fi
	grep -E '^FAIL vt: alpm_slice, .*SLVT [0-9]+ \(100\.0%' $(SLICE_BUILD)/fault/check_vt.log
	@echo "check-vt failed the slice in SLVT only, as it must"

# Spare groups of each final layout against its level's plan (the
# specification's Spare cells): every group whole, no stray spare, every
# logic cell within the level's reach. The revisions keep the base's plan.
# The fault is the slice with one group taken out.
SLICE_SPARE_REACH := 40
TOP_SPARE_REACH := 150
SPARE_LEVELS = alpm_slice$(GRADE_SUFFIX):$(SLICE_BUILD):$(SLICE_BUILD):$(SLICE_SPARE_REACH) \
  alpm$(GRADE_SUFFIX):$(TOP_BUILD):$(TOP_BUILD):$(TOP_SPARE_REACH) \
  alpm$(GRADE_SUFFIX)_eco:$(ECO_BUILD):$(TOP_BUILD):$(TOP_SPARE_REACH) \
  alpm$(GRADE_SUFFIX)_metal:$(BASE_METAL_BUILD):$(TOP_BUILD):$(TOP_SPARE_REACH) \
  alpm$(GRADE_SUFFIX)_eco_metal:$(ECO_METAL_BUILD):$(TOP_BUILD):$(TOP_SPARE_REACH)
spare_check = FLOW_DIR=flow BUILD_DIR=$(2) DEF=$(3) PLAN=$(4)/reports/spares_plan.rpt REACH=$(5) LEVEL=$(1) \
  FLOW_VT='$(FLOW_VT)' SLICE_LEF=$(SLICE_LEF) $(PNR) flow/check_spares.tcl

check-spares:
	@failed=0; for level in $(SPARE_LEVELS); do \
	  IFS=: read name dir plan reach <<< "$$level"; \
	  $(call spare_check,$$name,$$dir,$$dir/final.def,$$plan,$$reach) > $$dir/logs/check_spares.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) spares' $$dir/logs/check_spares.log | grep -v '^PASS spares [a-z]' || \
	    echo "FAIL spares: $$name gave no verdict, see $$dir/logs/check_spares.log"; \
	  grep '^NOTE spares' $$dir/logs/check_spares.log | cut -c1-200; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS spares:' $$dir/logs/check_spares.log; then failed=1; fi; \
	done; test $$failed -eq 0

check-spares-fault: $(SLICE_BUILD)/final.odb
	mkdir -p $(SLICE_BUILD)/fault
	FLOW_DIR=flow BUILD_DIR=$(SLICE_BUILD) DEF=$(SLICE_BUILD)/final.def REMOVE_GROUP=spare_g03 \
	  FAULT_DEF=$(SLICE_BUILD)/fault/no_group.def FLOW_VT='$(FLOW_VT)' $(PNR) flow/check_spares.tcl \
	  > $(SLICE_BUILD)/fault/remove_group.log 2>&1 || { tail -n 20 $(SLICE_BUILD)/fault/remove_group.log; exit 1; }
	grep '^Fault:' $(SLICE_BUILD)/fault/remove_group.log
	if $(call spare_check,alpm_slice,$(SLICE_BUILD),$(SLICE_BUILD)/fault/no_group.def,$(SLICE_BUILD),$(SLICE_SPARE_REACH)) \
	    > $(SLICE_BUILD)/fault/check_spares.log 2>&1; then \
	  cat $(SLICE_BUILD)/fault/check_spares.log; echo "check-spares passed a slice without spare_g03"; exit 1; fi
	grep -E '^FAIL spares groups: .*spare_g03' $(SLICE_BUILD)/fault/check_spares.log
	@echo "check-spares failed the slice without spare_g03, as it must"

# The clock balance line must stand in both functional reports.
flat-timing-check: flat-timing
	@failed=0; \
	if grep -H -E 'WNS +-' $(FLAT_REPORTS); then failed=1; fi; \
	for report in $(filter %/flat_func_SS.rpt %/flat_func_FF.rpt,$(FLAT_REPORTS)); do \
	  grep -H '^Clock balance: PASS' $$report || { grep -H '^Clock balance' $$report || echo "$$report: no clock balance line"; failed=1; }; \
	done; \
	if [ $$failed -eq 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL"; exit 1; fi

signoff:
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if ! eval "$$step"; then echo "FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: $$failed step(s) failed"; test $$failed -eq 0

clean:
	rm -rf $(BUILD)/*
