# Layout flow targets (the main Makefile includes tools/tools.mk first)

FLOW_VT ?= LVT RVT
SLICE_BUILD := build/alpm_slice$(GRADE_SUFFIX)
SLICE_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)
SLICE_SDC := constraints/alpm_slice_func.sdc
SLICE_SHIFT_SDC := constraints/alpm_slice_shift.sdc
TOP_BUILD := build/alpm$(GRADE_SUFFIX)
TOP_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
TOP_SDC := constraints/alpm_func.sdc

.PHONY: synth-slice floorplan-slice pdn-slice gpl-slice place-slice cts-slice grt-slice route-slice recover-slice eco-slice gds-slice views-slice check-floorplan check-floorplan-fault synth-top flow-force
.DELETE_ON_ERROR:

# Stages rerun when the content of their inputs changes, not their dates. Each
# stage keeps a list of checksums that is replaced only when it differs.
update_sum = mkdir -p $(@D) && { sha256sum $(1); echo 'FLOW_VT=$(FLOW_VT)'; } > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage's log is kept, and its end is shown when it fails.
run_logged = mkdir -p $(@D)/logs && $(1) > $(@D)/logs/$(2).log 2>&1 || \
  { tail -n 40 $(@D)/logs/$(2).log; echo "$(2) failed, see $(@D)/logs/$(2).log"; exit 1; }

slice_env = FLOW_DIR=flow BUILD_DIR=$(SLICE_BUILD) NETLIST=$(SLICE_BUILD)/synth/netlist.v \
  SDC=$(SLICE_SDC) SHIFT_SDC=$(SLICE_SHIFT_SDC) FLOW_VT='$(FLOW_VT)'

flow-force:

# Synthesis
synth-slice: $(SLICE_BUILD)/synth/netlist.v

$(SLICE_BUILD)/synth.sum: flow-force
	@$(call update_sum,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl)

$(SLICE_BUILD)/synth/netlist.v: $(SLICE_BUILD)/synth.sum
	mkdir -p $(@D)
	$(call run_logged,FLOW_VT='$(FLOW_VT)' $(SYNTH) alpm_slice $(SLICE_SDC) $(@D) $(SLICE_RTL),synth)
	$(SYNTH_SUMMARY) $(@D)/logs/synth.log
	! grep -E '$(SYNTH_REFUSED)' $(@D)/logs/synth.log

synth-top: $(TOP_BUILD)/synth/netlist.v

$(TOP_BUILD)/synth.sum: flow-force
	@$(call update_sum,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl)

$(TOP_BUILD)/synth/netlist.v: $(TOP_BUILD)/synth.sum
	mkdir -p $(@D)
	$(call run_logged,FLOW_VT='$(FLOW_VT)' $(SYNTH) alpm $(TOP_SDC) $(@D) $(TOP_RTL),synth)
	$(SYNTH_SUMMARY) $(@D)/logs/synth.log
	! grep -E '$(SYNTH_REFUSED)' $(@D)/logs/synth.log

# Slice floorplan, power grid and placement
floorplan-slice: $(SLICE_BUILD)/floorplan.odb
pdn-slice: $(SLICE_BUILD)/pdn.odb
gpl-slice: $(SLICE_BUILD)/global.odb
place-slice: $(SLICE_BUILD)/place.odb $(SLICE_BUILD)/place.png

$(SLICE_BUILD)/floorplan.sum: $(SLICE_BUILD)/synth/netlist.v flow-force
	@$(call update_sum,$< $(SLICE_SDC) flow/common.tcl flow/scan.tcl flow/slice/floorplan.tcl $(SLICE_PIN_FILE))

$(SLICE_BUILD)/pdn.sum: $(SLICE_BUILD)/floorplan.odb flow-force
	@$(call update_sum,$(SLICE_BUILD)/floorplan.sum flow/common.tcl flow/slice/pdn.tcl)

$(SLICE_BUILD)/global.sum: $(SLICE_BUILD)/pdn.odb flow-force
	@$(call update_sum,$(SLICE_BUILD)/pdn.sum $(SLICE_SDC) flow/common.tcl flow/scan.tcl flow/spares.tcl flow/slice/global_place.tcl)

$(SLICE_BUILD)/place.sum: $(SLICE_BUILD)/global.odb flow-force
	@$(call update_sum,$(SLICE_BUILD)/global.sum $(SLICE_SDC) flow/common.tcl flow/reports.tcl flow/scan.tcl flow/fanout.tcl flow/slice/place.tcl)

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/floorplan.sum
	$(call run_logged,$(slice_env) PIN_FILE=$(SLICE_PIN_FILE) $(PNR) flow/slice/floorplan.tcl,floorplan)
	grep -E '^(Core|Scan|Macros):' $(@D)/logs/floorplan.log

$(SLICE_BUILD)/pdn.odb: $(SLICE_BUILD)/pdn.sum
	$(call run_logged,$(slice_env) $(PNR) flow/slice/pdn.tcl,pdn)
	grep -E '^Supply:' $(@D)/logs/pdn.log

$(SLICE_BUILD)/global.odb: $(SLICE_BUILD)/global.sum
	$(call run_logged,$(slice_env) $(PNR) flow/slice/global_place.tcl,global)
	grep -E '^(Scan|Setup):' $(@D)/logs/global.log

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/place.sum
	$(call run_logged,$(slice_env) $(PNR) flow/slice/place.tcl,place)
	cat $(@D)/reports/place_summary.rpt

$(SLICE_BUILD)/place.png: $(SLICE_BUILD)/place.odb flow/picture.tcl
	$(call run_logged,FLOW_DIR=flow BUILD_DIR=$(SLICE_BUILD) FLOW_VT='$(FLOW_VT)' STAGE=place $(PICTURE) flow/picture.tcl,picture)
	test -s $@

# Slice clock tree
cts-slice: $(SLICE_BUILD)/cts.odb

$(SLICE_BUILD)/cts.sum: $(SLICE_BUILD)/place.odb flow-force
	@$(call update_sum,$(SLICE_BUILD)/place.sum $(SLICE_SDC) flow/common.tcl flow/reports.tcl flow/scan.tcl flow/scan_order.tcl flow/slice/cts.tcl)

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/cts.sum
	$(call run_logged,$(slice_env) $(PNR) flow/slice/cts.tcl,cts)
	grep -E '^Clock:' $(@D)/logs/cts.log
	cat $(@D)/reports/cts_summary.rpt $(@D)/reports/cts_clock.rpt

# Slice global routing
grt-slice: $(SLICE_BUILD)/global_route.odb

$(SLICE_BUILD)/global_route.sum: $(SLICE_BUILD)/cts.odb flow-force
	@$(call update_sum,$(SLICE_BUILD)/cts.sum $(SLICE_SDC) $(SLICE_SHIFT_SDC) flow/common.tcl flow/reports.tcl flow/slice/global_route.tcl)

$(SLICE_BUILD)/global_route.odb: $(SLICE_BUILD)/global_route.sum
	$(call run_logged,$(slice_env) $(PNR) flow/slice/global_route.tcl,global_route)
	grep -E 'GRT-0(096|097|098)|[Oo]verflow' $(@D)/logs/global_route.log | tail -n 4
	cat $(@D)/reports/global_route_summary.rpt

# Slice detailed routing
route-slice: $(SLICE_BUILD)/route.odb

$(SLICE_BUILD)/route.sum: $(SLICE_BUILD)/global_route.odb flow-force
	@$(call update_sum,$(SLICE_BUILD)/global_route.sum $(SLICE_SDC) flow/common.tcl flow/reports.tcl flow/slice/route.tcl)

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/route.sum
	$(call run_logged,$(slice_env) $(PNR) flow/slice/route.tcl,route)
	grep -E '^Route:' $(@D)/logs/route.log
	cat $(@D)/reports/route_summary.rpt

# Slice area and leakage recovery
recover-slice: $(SLICE_BUILD)/recover.odb

$(SLICE_BUILD)/recover.sum: $(SLICE_BUILD)/route.odb flow-force
	@$(call update_sum,$(SLICE_BUILD)/route.sum $(SLICE_SDC) $(SLICE_SHIFT_SDC) flow/common.tcl flow/reports.tcl flow/eco.tcl flow/slice/recover.tcl)

$(SLICE_BUILD)/recover.odb: $(SLICE_BUILD)/recover.sum
	$(call run_logged,$(slice_env) $(PNR) flow/slice/recover.tcl,recover)
	grep -E '^Recovery:' $(@D)/logs/recover.log
	cat $(@D)/reports/recover_summary.rpt $(@D)/reports/recover_corners.rpt

# Slice ECO, which gives the final database, and its GDS
eco-slice: $(SLICE_BUILD)/final.odb
gds-slice: $(SLICE_BUILD)/final.gds

$(SLICE_BUILD)/final.sum: $(SLICE_BUILD)/recover.odb flow-force
	@$(call update_sum,$(SLICE_BUILD)/recover.sum $(SLICE_SDC) $(SLICE_SHIFT_SDC) flow/common.tcl flow/reports.tcl flow/eco.tcl flow/slice/eco.tcl)

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/final.sum
	$(call run_logged,$(slice_env) $(PNR) flow/slice/eco.tcl,eco)
	grep -E '^ECO:' $(@D)/logs/eco.log
	cat $(@D)/reports/final_summary.rpt $(@D)/reports/final_corners.rpt

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb flow/slice/gds.py
	$(call run_logged,FLOW_VT='$(FLOW_VT)' klayout -zz -r flow/slice/gds.py -rd def_file=$(SLICE_BUILD)/final.def -rd gds_file=$@,gds)
	grep -E '^GDS:' $(@D)/logs/gds.log

# Slice views for the top
# They come from the routed slice once it exists, else from placement. The
# timing models are written from the SDC without its driving cells, one corner
# a session, since with several corners loaded every model gets the slow
# clock-to-output.
SLICE_VIEW_STAGE ?= $(if $(wildcard $(SLICE_BUILD)/final.odb),final,place)
SLICE_VIEW_DIR := $(SLICE_BUILD)/abstract
SLICE_VIEWS := $(SLICE_VIEW_DIR)/alpm_slice.lef $(SLICE_VIEW_DIR)/alpm_slice.lib \
  $(SLICE_VIEW_DIR)/alpm_slice_fast.lib $(SLICE_VIEW_DIR)/alpm_slice_typical.lib

view_env = $(slice_env) DESIGN=alpm_slice STAGE=$(SLICE_VIEW_STAGE) VIEW_SDC=$(SLICE_VIEW_DIR)/views.sdc

views-slice: $(SLICE_VIEWS)

$(SLICE_BUILD)/views.sum: $(SLICE_BUILD)/$(SLICE_VIEW_STAGE).odb flow-force
	@$(call update_sum,$(SLICE_BUILD)/$(SLICE_VIEW_STAGE).sum $(SLICE_SDC) flow/common.tcl flow/views.tcl)

$(SLICE_VIEW_DIR)/views.sdc: $(SLICE_BUILD)/views.sum
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $(SLICE_SDC) > $@
	! grep -q set_driving_cell $@

$(SLICE_VIEW_DIR)/alpm_slice.lef $(SLICE_VIEW_DIR)/alpm_slice.lib &: $(SLICE_VIEW_DIR)/views.sdc
	$(call run_logged,$(view_env) VIEW_CORNER=SS $(PNR) flow/views.tcl,views_slow)
	test -s $(SLICE_BUILD)/$(SLICE_VIEW_STAGE).spef

$(SLICE_VIEW_DIR)/alpm_slice_fast.lib: $(SLICE_VIEW_DIR)/views.sdc
	$(call run_logged,$(view_env) VIEW_CORNER=FF $(PNR) flow/views.tcl,views_fast)

$(SLICE_VIEW_DIR)/alpm_slice_typical.lib: $(SLICE_VIEW_DIR)/views.sdc
	$(call run_logged,$(view_env) VIEW_CORNER=TT $(PNR) flow/views.tcl,views_typical)

# Floorplan and scan targets of the placed slice
CHECK_STAGE ?= place

check-floorplan: $(SLICE_BUILD)/$(CHECK_STAGE).odb
	$(slice_env) STAGE=$(CHECK_STAGE) DEF=$(SLICE_BUILD)/$(CHECK_STAGE).def $(PNR) flow/check_floorplan.tcl

# A copy of the placed slice with the L1 SRAM turned must fail the check.
check-floorplan-fault: $(SLICE_BUILD)/$(CHECK_STAGE).odb
	mkdir -p $(SLICE_BUILD)/fault
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/^( *- u_l1\.u_mem fakeram_256x128 .*\) )N ;/\1S ;/' \
	  $(SLICE_BUILD)/$(CHECK_STAGE).def > $(SLICE_BUILD)/fault/turned.def
	! cmp -s $(SLICE_BUILD)/$(CHECK_STAGE).def $(SLICE_BUILD)/fault/turned.def
	if $(slice_env) STAGE=$(CHECK_STAGE) DEF=$(SLICE_BUILD)/fault/turned.def $(PNR) flow/check_floorplan.tcl \
	  > $(SLICE_BUILD)/fault/check.log 2>&1; then \
	  cat $(SLICE_BUILD)/fault/check.log; echo "check_floorplan passed a turned SRAM"; exit 1; \
	else grep -E '^(FAIL|PASS)' $(SLICE_BUILD)/fault/check.log; fi
	grep -q '^FAIL orientation u_l1' $(SLICE_BUILD)/fault/check.log
