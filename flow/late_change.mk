# Late-change revision of the routed top (after flow/top.mk, ahead of tools/equiv.mk)

ECO_BASE ?= $(TOP_BUILD)
ECO_BUILD ?= build/alpm$(GRADE_SUFFIX)_eco
ECO_SDC ?= $(TOP_SDC)
ECO_CROSSING_SDC ?= constraints/alpm_eco_crossings.sdc

late_change_env = FLOW_DIR=flow BUILD_DIR=$(ECO_BUILD) BASE_DIR=$(ECO_BASE) SDC=$(ECO_SDC) \
  CROSSING_SDC=$(ECO_CROSSING_SDC) FLOW_VT='$(FLOW_VT)' SLICE_LIB=$(SLICE_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB)

.PHONY: late-change gds-late-change flat-timing-eco flat-timing-check-eco

# The change on the base's final database
# The base is read by checksum only, so this target never starts the base flow.
late-change: $(ECO_BUILD)/final.odb
$(ECO_BUILD)/final.v $(ECO_BUILD)/final.def $(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb ;

$(ECO_BUILD)/final.sum: flow-force
	@test -s $(ECO_BASE)/final.odb && test -s $(ECO_BASE)/final.spef || { echo "no routed base in $(ECO_BASE)"; exit 1; }
	@$(call update_sum,$(ECO_BASE)/final.odb $(ECO_BASE)/final.spef $(ECO_SDC) $(ECO_CROSSING_SDC) $(SLICE_LIB) \
	  $(SLICE_FAST_LIB) flow/common.tcl flow/reports.tcl flow/eco.tcl flow/top/late_change.tcl)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.sum
	$(call run_logged,$(late_change_env) $(PNR) flow/top/late_change.tcl,late_change)
	grep -E '^Late change:' $(@D)/logs/late_change.log
	cat $(@D)/reports/final_summary.rpt

# GDS with the same slice layout as the base
gds-late-change: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/gds.sum: $(ECO_BUILD)/final.odb flow-force
	@test -s $(SLICE_GDS) || { echo "no slice GDS at $(SLICE_GDS)"; exit 1; }
	@$(call update_sum,$(ECO_BUILD)/final.def $(SLICE_GDS) $(SLICE_LEF) flow/top/gds.py)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.sum
	$(call run_logged,FLOW_VT='$(FLOW_VT)' klayout -zz -r flow/top/gds.py -rd def_file=$(ECO_BUILD)/final.def \
	  -rd slice_lef=$(SLICE_LEF) -rd slice_gds=$(SLICE_GDS) -rd gds_file=$@,gds)
	grep -E '^GDS:' $(@D)/logs/gds.log

# Flat timing of the revision with the four slices, both modes and corners
FLAT_ECO_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO_BUILD)/reports/flat_$(mode)_$(corner).rpt))

flat-timing-eco: $(FLAT_ECO_REPORTS)

$(ECO_BUILD)/reports/flat_%.rpt: $(ECO_BUILD)/final.odb constraints/alpm_func.sdc constraints/alpm_shift.sdc \
    $(ECO_CROSSING_SDC) flow/flat_timing.tcl flow/flat_design.tcl flow/boundary.tcl flow/common.tcl flow-force
	mkdir -p $(ECO_BUILD)/logs $(@D)
	test -s $(SLICE_BUILD)/final.v && test -s $(SLICE_BUILD)/final.spef
	FLOW_DIR=flow BUILD_DIR=$(ECO_BUILD) FLOW_VT='$(FLOW_VT)' MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  SDC="constraints/alpm_$(word 1,$(subst _, ,$*)).sdc $(ECO_CROSSING_SDC)" CLOCK_TREE=1 \
	  TOP_NETLIST=$(ECO_BUILD)/final.v TOP_SPEF=$(ECO_BUILD)/final.spef \
	  SLICE_NETLIST=$(SLICE_BUILD)/final.v SLICE_SPEF=$(SLICE_BUILD)/final.spef \
	  $(PNR) flow/flat_timing.tcl > $(ECO_BUILD)/logs/flat_$*.log 2>&1 || \
	  { tail -n 40 $(ECO_BUILD)/logs/flat_$*.log; echo "flat timing failed, see $(ECO_BUILD)/logs/flat_$*.log"; exit 1; }
	sed -n '/^Flat timing/,/hold  WNS/p' $@

flat-timing-check-eco: flat-timing-eco
	@failed=0; \
	if grep -H -E 'WNS +-' $(FLAT_ECO_REPORTS); then failed=1; fi; \
	for report in $(filter %/flat_func_SS.rpt %/flat_func_FF.rpt,$(FLAT_ECO_REPORTS)); do \
	  grep -H '^Clock balance: PASS' $$report || { grep -H '^Clock balance' $$report || echo "$$report: no clock balance line"; failed=1; }; \
	done; \
	grep -H '^Commit term' $(FLAT_ECO_REPORTS) || failed=1; \
	if [ $$failed -eq 0 ]; then echo "flat timing of the late change: PASS"; else echo "flat timing of the late change: FAIL"; exit 1; fi

# Scan shift simulation of the revision's top with the four slices
# (scan_sim and the cell models come from tests/scan/scan.mk)
SCAN_ECO_NETLIST := $(SCAN_DIR)/alpm_eco/final.v

$(SCAN_ECO_NETLIST): $(ECO_BUILD)/final.odb flow/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(PNR) flow/write_netlist.tcl > $(@D)/write_final.log 2>&1 || \
	  { cat $(@D)/write_final.log; exit 1; }

.PHONY: scan-sim-top-eco
scan-sim-top-eco: $(SCAN_ECO_NETLIST) $(SCAN_SLICE_NETLIST) $(VT_CELL_MODELS) tests/scan/scan_shift_check.sv tests/scan/scan_top_tb.sv
	$(call scan_sim,$(SCAN_DIR)/top_eco_run,scan_top_tb,$(SCAN_ECO_NETLIST) $(SCAN_SLICE_NETLIST),$$(( $(call scan_flops,$(SCAN_ECO_NETLIST)) + 4 * $(call scan_flops,$(SCAN_SLICE_NETLIST)) )),alpm late change with alpm_slice $(SCAN_SLICE_STAGE))
	@test "$$(cat $(SCAN_DIR)/top_eco_run/verdict)" = PASS
