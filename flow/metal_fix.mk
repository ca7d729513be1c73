# Write-error fix in metal on a revision's routed top (after eco/metal.mk and flow/late_change.mk)

METAL_START := $(if $(filter eco,$(METAL_ON)),$(ECO_BUILD),$(TOP_BUILD))
METAL_SDC := $(TOP_SDC) $(METAL_CROSSING_SDC)
METAL_SCRIPTS := flow/common.tcl flow/eco.tcl flow/reports.tcl flow/top/metal_fix.tcl flow/top/metal_route.tcl \
  flow/top/metal_final.tcl flow/splice_def.py

metal_env = FLOW_DIR=flow BUILD_DIR=$(METAL_DIR) START_DIR=$(METAL_START) SDC='$(METAL_SDC)' FLOW_VT='$(FLOW_VT)' \
  SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB)

.PHONY: metal-fix gds-metal flat-timing-metal flat-timing-check-metal check-spares-metal mask-changes metal-slew-fault

# The fix on the start's final database, routed in a scratch session and
# spliced into the start's DEF. The start is read by checksum only, so this
# target never starts its flow.
metal-fix: $(METAL_DIR)/final.odb
$(METAL_DIR)/final.v $(METAL_DIR)/final.def $(METAL_DIR)/final.spef: $(METAL_DIR)/final.odb ;

$(METAL_DIR)/final.sum: flow-force
	@test -s $(METAL_START)/final.odb && test -s $(METAL_START)/final.spef || { echo "no routed start in $(METAL_START)"; exit 1; }
	@$(call update_sum,$(METAL_START)/final.odb $(METAL_START)/final.spef $(METAL_SDC) $(SLICE_LEF) $(SLICE_LIB) \
	  $(SLICE_FAST_LIB) $(METAL_SCRIPTS) flow/spares.tcl)

# A spare whose pins the router can't reach is left out, and the fix is made
# again, three times at most.
$(METAL_DIR)/final.odb: $(METAL_DIR)/final.sum
	rm -rf $(METAL_DIR)/work $(METAL_DIR)/final.def $(METAL_DIR)/unreachable_spares.txt
	mkdir -p $(@D)/logs
	for attempt in 1 2 3; do \
	  rm -rf $(@D)/work; \
	  $(metal_env) $(PNR) flow/top/metal_fix.tcl > $(@D)/logs/metal_fix.log 2>&1 || \
	    { tail -n 40 $(@D)/logs/metal_fix.log; echo "metal_fix failed, see $(@D)/logs/metal_fix.log"; exit 1; }; \
	  grep -E '^Metal fix:' $(@D)/logs/metal_fix.log; \
	  if $(metal_env) $(PNR) flow/top/metal_route.tcl > $(@D)/logs/metal_route.log 2>&1; then \
	    grep -E '^Metal route:' $(@D)/logs/metal_route.log; break; fi; \
	  grep -E '^Metal route:' $(@D)/logs/metal_route.log; \
	  if [ $$attempt -eq 3 ] || ! grep -q 'spares left out next time: .' $(@D)/logs/metal_route.log; then \
	    tail -n 40 $(@D)/logs/metal_route.log; echo "metal_route failed, see $(@D)/logs/metal_route.log"; exit 1; fi; \
	done
	$(PYTHON) flow/splice_def.py $(@D)/work/edited.def $(@D)/work/routed.def $(@D)/work/changed_nets.txt $(@D)/final.def
	$(call run_logged,$(metal_env) $(PNR) flow/top/metal_final.tcl,metal_final)
	grep -E '^Metal fix:' $(@D)/logs/metal_final.log

# Planted fault of the fix's slew check: the fix's edits routed again with
# the crossing from the port group driven by an INVx1 in place of its INVx2.
# The final step must fail on its slew.
METAL_FAULT_DIR := $(METAL_DIR)_slew_fault

metal-slew-fault: $(METAL_DIR)/final.odb
	rm -rf $(METAL_FAULT_DIR) && mkdir -p $(METAL_FAULT_DIR)/logs $(METAL_FAULT_DIR)/work $(METAL_FAULT_DIR)/reports
	cp $(METAL_DIR)/work/changed_nets.txt $(METAL_FAULT_DIR)/work/
	driver=$$(grep -E '^ *- metal_port_setup ' $(METAL_DIR)/work/edited.def | grep -oE '\( [^ ]+ Y \)' | awk '{print $$2}'); \
	test -n "$$driver" && \
	sed -E "s/^( *- $$driver )INVx2_ASAP7_75t_R /\1INVx1_ASAP7_75t_R /" $(METAL_DIR)/work/edited.def > $(METAL_FAULT_DIR)/work/edited.def && \
	! cmp -s $(METAL_DIR)/work/edited.def $(METAL_FAULT_DIR)/work/edited.def && echo "planted: $$driver is an INVx1"
	$(metal_env) BUILD_DIR=$(METAL_FAULT_DIR) $(PNR) flow/top/metal_route.tcl \
	  > $(METAL_FAULT_DIR)/logs/metal_route.log 2>&1 || { tail -n 20 $(METAL_FAULT_DIR)/logs/metal_route.log; exit 1; }
	$(PYTHON) flow/splice_def.py $(METAL_FAULT_DIR)/work/edited.def $(METAL_FAULT_DIR)/work/routed.def \
	  $(METAL_FAULT_DIR)/work/changed_nets.txt $(METAL_FAULT_DIR)/final.def
	if $(metal_env) BUILD_DIR=$(METAL_FAULT_DIR) $(PNR) flow/top/metal_final.tcl > $(METAL_FAULT_DIR)/logs/metal_final.log 2>&1; then \
	  grep -E '^Metal fix: slowest' $(METAL_FAULT_DIR)/logs/metal_final.log; echo "metal slew fault: not caught"; exit 1; fi
	grep -E "^Metal fix: slowest edge .* over the fix's limit" $(METAL_FAULT_DIR)/logs/metal_final.log
	@echo "metal slew fault: caught"

# GDS with the start's slice layout
gds-metal: $(METAL_DIR)/final.gds

$(METAL_DIR)/gds.sum: $(METAL_DIR)/final.odb flow-force
	@test -s $(SLICE_GDS) || { echo "no slice GDS at $(SLICE_GDS)"; exit 1; }
	@$(call update_sum,$(METAL_DIR)/final.def $(SLICE_GDS) $(SLICE_LEF) flow/top/gds.py)

$(METAL_DIR)/final.gds: $(METAL_DIR)/gds.sum
	$(call run_logged,FLOW_VT='$(FLOW_VT)' klayout -zz -r flow/top/gds.py -rd def_file=$(METAL_DIR)/final.def \
	  -rd slice_lef=$(SLICE_LEF) -rd slice_gds=$(SLICE_GDS) -rd gds_file=$@,gds)
	grep -E '^GDS:' $(@D)/logs/gds.log

# Masks that differ from the start, found by comparing the two GDS layer by layer
mask-changes: $(METAL_DIR)/mask_changes.txt

$(METAL_DIR)/mask_changes.txt: $(METAL_DIR)/final.gds $(METAL_START)/final.gds flow/mask_changes.py
	$(call run_logged,klayout -zz -r flow/mask_changes.py -rd start=$(METAL_START)/final.gds -rd fixed=$(METAL_DIR)/final.gds \
	  -rd out=$@,mask_changes)
	cat $@

# Flat timing of the fixed revision with the four slices, both modes and corners
FLAT_METAL_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,$(METAL_DIR)/reports/flat_$(mode)_$(corner).rpt))

flat-timing-metal: $(FLAT_METAL_REPORTS)

$(METAL_DIR)/reports/flat_%.rpt: $(METAL_DIR)/final.odb constraints/alpm_func.sdc constraints/alpm_shift.sdc \
    $(METAL_CROSSING_SDC) flow/flat_timing.tcl flow/flat_design.tcl flow/boundary.tcl flow/common.tcl flow-force
	mkdir -p $(METAL_DIR)/logs $(@D)
	test -s $(SLICE_BUILD)/final.v && test -s $(SLICE_BUILD)/final.spef
	FLOW_DIR=flow BUILD_DIR=$(METAL_DIR) FLOW_VT='$(FLOW_VT)' MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  SDC="constraints/alpm_$(word 1,$(subst _, ,$*)).sdc $(METAL_CROSSING_SDC)" CLOCK_TREE=1 \
	  TOP_NETLIST=$(METAL_DIR)/final.v TOP_SPEF=$(METAL_DIR)/final.spef \
	  SLICE_NETLIST=$(SLICE_BUILD)/final.v SLICE_SPEF=$(SLICE_BUILD)/final.spef \
	  $(PNR) flow/flat_timing.tcl > $(METAL_DIR)/logs/flat_$*.log 2>&1 || \
	  { tail -n 40 $(METAL_DIR)/logs/flat_$*.log; echo "flat timing failed, see $(METAL_DIR)/logs/flat_$*.log"; exit 1; }
	sed -n '/^Flat timing/,/hold  WNS/p' $@

flat-timing-check-metal: flat-timing-metal
	@failed=0; \
	if grep -H -E 'WNS +-' $(FLAT_METAL_REPORTS); then failed=1; fi; \
	for report in $(filter %/flat_func_SS.rpt %/flat_func_FF.rpt,$(FLAT_METAL_REPORTS)); do \
	  grep -H '^Clock balance: PASS' $$report || { grep -H '^Clock balance' $$report || echo "$$report: no clock balance line"; failed=1; }; \
	done; \
	if [ $$failed -eq 0 ]; then echo "flat timing of $(METAL_NAME): PASS"; else echo "flat timing of $(METAL_NAME): FAIL"; exit 1; fi

# Slew of the top's nets over the slices, for the crosstalk note
.PHONY: over-slice-slew
over-slice-slew:
	FLOW_DIR=flow BUILD_DIR=$(TOP_BUILD) SDC=$(TOP_SDC) FLOW_VT='$(FLOW_VT)' SLICE_LIB=$(SLICE_LIB) \
	  $(PNR) flow/top/over_slice_slew.tcl > $(TOP_BUILD)/logs/over_slice_slew.log 2>&1 || \
	  { tail -n 20 $(TOP_BUILD)/logs/over_slice_slew.log; exit 1; }
	grep '^Over slices:' $(TOP_BUILD)/logs/over_slice_slew.log
