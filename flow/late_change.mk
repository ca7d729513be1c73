# Late-change revision of the routed top (after flow/top.mk, ahead of tools/equiv.mk)

ECO_BASE ?= build/alpm
ECO_BUILD ?= build/alpm_eco
ECO_SDC ?= $(TOP_SDC)
ECO_CROSSING_SDC ?= constraints/alpm_eco_crossings.sdc

late_change_env = FLOW_DIR=flow BUILD_DIR=$(ECO_BUILD) BASE_DIR=$(ECO_BASE) SDC=$(ECO_SDC) \
  CROSSING_SDC=$(ECO_CROSSING_SDC) FLOW_VT='$(FLOW_VT)' SLICE_LIB=$(SLICE_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB)

.PHONY: late-change gds-late-change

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
