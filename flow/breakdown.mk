# Cells, hold buffers and power by class at every level of a grade (after flow/late_change.mk)
# BREAKDOWN_FROM can point at a copy of a release's build folder.

BREAKDOWN_FROM ?= $(BUILD)
BREAKDOWN_DIR ?= $(BUILD)/breakdown
BREAKDOWN_LEVELS := alpm_slice$(GRADE_SUFFIX) alpm$(GRADE_SUFFIX) alpm$(GRADE_SUFFIX)_eco alpm$(GRADE_SUFFIX)_metal \
  alpm$(GRADE_SUFFIX)_eco_metal
BREAKDOWN_SLICE_VIEWS := $(BREAKDOWN_FROM)/alpm_slice$(GRADE_SUFFIX)/abstract

.PHONY: breakdown

breakdown: $(foreach level,$(BREAKDOWN_LEVELS),$(BREAKDOWN_DIR)/$(level).rpt)

# The revisions are edits of the base top's database, so its netlist names
# their synthesized cells too.
breakdown_env = FLOW_DIR=flow BUILD_DIR=$(BREAKDOWN_FROM)/$* FLOW_VT='$(FLOW_VT)' OUTPUT=$(BREAKDOWN_DIR)/$* \
  $(if $(filter alpm_slice%,$*),NETLIST=$(BREAKDOWN_FROM)/$*/synth/netlist.v SDC=$(SLICE_SDC), \
  NETLIST=$(BREAKDOWN_FROM)/alpm$(GRADE_SUFFIX)/hier/netlist.v \
  SDC='$(TOP_SDC) $(if $(findstring _eco,$*),$(ECO_CROSSING_SDC))' \
  SLICE_LIB=$(BREAKDOWN_SLICE_VIEWS)/alpm_slice.lib SLICE_FAST_LIB=$(BREAKDOWN_SLICE_VIEWS)/alpm_slice_fast.lib)

$(BREAKDOWN_DIR)/%.rpt: flow-force
	@test -s $(BREAKDOWN_FROM)/$*/final.odb || { echo "no final database in $(BREAKDOWN_FROM)/$*"; exit 1; }
	@test -s $(BREAKDOWN_FROM)/signoff/$*/report.json || { echo "no sign-off report in $(BREAKDOWN_FROM)/signoff/$*"; exit 1; }
	$(call run_logged,$(breakdown_env) $(PNR) flow/breakdown.tcl,$*)
	grep -E '^Breakdown:' $(@D)/logs/$*.log
	$(PYTHON) flow/breakdown.py $(BREAKDOWN_DIR)/$* $(BREAKDOWN_FROM)/signoff/$* --name $*
