# Top layout flow to the GDS, and flat timing (after tools/tools.mk, tools/top.mk and flow/flow.mk)

# Slice views from the slice flow
SLICE_LEF ?= $(SLICE_BUILD)/abstract/alpm_slice.lef
SLICE_LIB ?= $(SLICE_BUILD)/abstract/alpm_slice.lib
SLICE_FAST_LIB ?= $(SLICE_BUILD)/abstract/alpm_slice_fast.lib

TOP_HIER_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)
TOP_NETLIST := $(TOP_BUILD)/hier/netlist.v

top_env = FLOW_DIR=flow BUILD_DIR=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) FLOW_VT='$(FLOW_VT)' \
  SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB)


.PHONY: view-error balance-top port-budgets check-budgets check-budgets-fault
.PHONY: synth-top-hier floorplan-top pdn-top place-top cts-top grt-top congestion-top route-top eco-top gds-top flat-timing \
  check-floorplan-top check-floorplan-top-fault

# Synthesis with the slices as hardened blocks
synth-top-hier: $(TOP_NETLIST)

$(TOP_BUILD)/hier.sum: flow-force
	@$(call update_sum,$(TOP_HIER_RTL) $(TOP_SDC) $(SLICE_LIB) tools/synth.tcl tools/top.mk)

$(TOP_NETLIST): $(TOP_BUILD)/hier.sum
	mkdir -p $(@D)
	$(call run_logged,FLOW_VT='$(FLOW_VT)' $(call SYNTH_TOP,$(SLICE_LIB),$(TOP_SDC),$(@D),$(TOP_HIER_RTL)),synth)
	$(SYNTH_SUMMARY) $(@D)/logs/synth.log
	! grep -E '$(SYNTH_REFUSED)' $(@D)/logs/synth.log

# Floorplan, power grid and placement
floorplan-top: $(TOP_BUILD)/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn.odb
place-top: $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.png

$(TOP_BUILD)/floorplan.sum: $(TOP_NETLIST) flow-force
	@$(call update_sum,$< $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB) flow/common.tcl flow/scan.tcl flow/top/floorplan.tcl $(TOP_PIN_FILE))

$(TOP_BUILD)/pdn.sum: $(TOP_BUILD)/floorplan.odb flow-force
	@$(call update_sum,$(TOP_BUILD)/floorplan.sum flow/common.tcl flow/top/pdn.tcl)

$(TOP_BUILD)/place.sum: $(TOP_BUILD)/pdn.odb flow-force
	@$(call update_sum,$(TOP_BUILD)/pdn.sum $(TOP_SDC) flow/common.tcl flow/reports.tcl flow/scan.tcl flow/spares.tcl flow/top/scan.tcl flow/top/place.tcl flow/top/report.tcl)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sum
	$(call run_logged,$(top_env) PIN_FILE=$(TOP_PIN_FILE) $(PNR) flow/top/floorplan.tcl,floorplan)
	grep -E '^(Floorplan|Macros):' $(@D)/logs/floorplan.log

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.sum
	$(call run_logged,$(top_env) $(PNR) flow/top/pdn.tcl,pdn)
	grep -E '^Supply:' $(@D)/logs/pdn.log

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.sum
	$(call run_logged,$(top_env) $(PNR) flow/top/place.tcl,place)
	cat $(@D)/reports/place_summary.rpt
	sed -n '/^Request valid slack/,$$p' $(@D)/reports/place_top_paths.rpt

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb flow/top/picture.tcl
	$(call run_logged,$(top_env) STAGE=place $(PICTURE) flow/top/picture.tcl,picture)

# Clock trees
cts-top: $(TOP_BUILD)/cts.odb

$(TOP_BUILD)/cts.sum: $(TOP_BUILD)/place.odb flow-force
	@$(call update_sum,$(TOP_BUILD)/place.sum $(TOP_SDC) $(SLICE_FAST_LIB) flow/common.tcl flow/reports.tcl \
	  flow/top/cts.tcl flow/top/clock_report.tcl)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sum
	$(call run_logged,$(top_env) $(PNR) flow/top/cts.tcl,cts)
	grep -E '^Clock:' $(@D)/logs/cts.log
	cat $(@D)/reports/cts_summary.rpt
	sed -n '/clk arrivals/,$$p' $(@D)/reports/cts_clock.rpt

# Global routing
grt-top: $(TOP_BUILD)/global_route.odb

$(TOP_BUILD)/global_route.sum: $(TOP_BUILD)/cts.odb flow-force
	@$(call update_sum,$(TOP_BUILD)/cts.sum $(TOP_SDC) flow/common.tcl flow/reports.tcl flow/top/global_route.tcl)

$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/global_route.sum
	$(call run_logged,$(top_env) $(PNR) flow/top/global_route.tcl,global_route)
	grep -E 'GRT-0(096|097|098)|GRT-901[01]|[Oo]verflow' $(@D)/logs/global_route.log | tail -n 6
	cat $(@D)/reports/global_route_summary.rpt

# Congestion picture of the global route. OpenROAD draws heat maps only
# with a display, so it runs under a virtual one (Debian's xvfb).
GUI_PICTURE := xvfb-run -a -s '-screen 0 1600x1200x24' openroad -no_init -no_splash -threads 4 -gui -exit

congestion-top: $(TOP_BUILD)/global_route_congestion.png

$(TOP_BUILD)/global_route_congestion.png: $(TOP_BUILD)/global_route.odb flow/top/congestion.tcl
	@command -v xvfb-run > /dev/null || { echo "congestion picture: xvfb-run is not installed"; exit 1; }
	rm -f $@
	$(call run_logged,$(top_env) $(GUI_PICTURE) flow/top/congestion.tcl,congestion)
	grep -A12 'GRT-0096' $(@D)/logs/congestion.log
	test -s $@

# Detailed routing
route-top: $(TOP_BUILD)/route.odb

$(TOP_BUILD)/route.sum: $(TOP_BUILD)/global_route.odb flow-force
	@$(call update_sum,$(TOP_BUILD)/global_route.sum $(TOP_SDC) flow/common.tcl flow/reports.tcl flow/top/route.tcl)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.sum
	$(call run_logged,$(top_env) $(PNR) flow/top/route.tcl,route)
	grep -E '^Route:' $(@D)/logs/route.log
	cat $(@D)/reports/route_summary.rpt

# Clock balance between the top's registers and the slices on the routed top,
# then the ECO, which gives the final database, and its GDS with the slices'
# and the SRAMs' layouts
balance-top: $(TOP_BUILD)/balance.odb
eco-top: $(TOP_BUILD)/final.odb
gds-top: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/balance.sum: $(TOP_BUILD)/route.odb flow-force
	@$(call update_sum,$(TOP_BUILD)/route.sum $(TOP_SDC) $(SLICE_LIB) $(SLICE_FAST_LIB) flow/common.tcl flow/eco.tcl flow/top/balance.tcl)

$(TOP_BUILD)/balance.odb: $(TOP_BUILD)/balance.sum
	$(call run_logged,$(top_env) $(PNR) flow/top/balance.tcl,balance)
	grep -E '^Balance:' $(@D)/logs/balance.log

$(TOP_BUILD)/final.sum: $(TOP_BUILD)/balance.odb flow-force
	@$(call update_sum,$(TOP_BUILD)/balance.sum $(TOP_SDC) flow/common.tcl flow/reports.tcl flow/eco.tcl flow/top/eco.tcl flow/top/clock_report.tcl flow/top/report.tcl)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.sum
	$(call run_logged,$(top_env) $(PNR) flow/top/eco.tcl,eco)
	grep -E '^ECO:' $(@D)/logs/eco.log
	cat $(@D)/reports/final_summary.rpt $(@D)/reports/final_corners.rpt
	sed -n '/clk arrivals/,$$p' $(@D)/reports/final_clock.rpt
	sed -n '/^Request valid slack/,$$p' $(@D)/reports/final_top_paths.rpt

# The slice's GDS is read by checksum only, so the top never starts the slice flow.
SLICE_GDS ?= $(SLICE_BUILD)/final.gds

$(TOP_BUILD)/gds.sum: $(TOP_BUILD)/final.odb flow-force
	@test -s $(SLICE_GDS) || { echo "no slice GDS at $(SLICE_GDS)"; exit 1; }
	@$(call update_sum,$(TOP_BUILD)/final.def $(SLICE_GDS) $(SLICE_LEF) flow/top/gds.py)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.sum
	$(call run_logged,FLOW_VT='$(FLOW_VT)' klayout -zz -r flow/top/gds.py -rd def_file=$(TOP_BUILD)/final.def \
	  -rd slice_lef=$(SLICE_LEF) -rd slice_gds=$(SLICE_GDS) -rd gds_file=$@,gds)
	grep -E '^GDS:' $(@D)/logs/gds.log

# Flat timing of the top and the four slices, both modes and corners, each in its own session
FLAT_STAGE ?= final
FLAT_SLICE_STAGE ?= final
FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,$(TOP_BUILD)/reports/flat_$(mode)_$(corner).rpt))

flat-timing: $(FLAT_REPORTS)

$(TOP_BUILD)/reports/flat_%.rpt: $(TOP_BUILD)/$(FLAT_STAGE).odb constraints/alpm_func.sdc constraints/alpm_shift.sdc \
    flow/flat_timing.tcl flow/flat_design.tcl flow/common.tcl flow-force
	mkdir -p $(TOP_BUILD)/logs $(@D)
	test -s $(SLICE_BUILD)/$(FLAT_SLICE_STAGE).v && test -s $(SLICE_BUILD)/$(FLAT_SLICE_STAGE).spef
	$(top_env) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  SDC=constraints/alpm_$(word 1,$(subst _, ,$*)).sdc CLOCK_TREE=$(if $(filter place,$(FLAT_STAGE)),0,1) \
	  TOP_NETLIST=$(TOP_BUILD)/$(FLAT_STAGE).v TOP_SPEF=$(TOP_BUILD)/$(FLAT_STAGE).spef \
	  SLICE_NETLIST=$(SLICE_BUILD)/$(FLAT_SLICE_STAGE).v SLICE_SPEF=$(SLICE_BUILD)/$(FLAT_SLICE_STAGE).spef \
	  $(PNR) flow/flat_timing.tcl > $(TOP_BUILD)/logs/flat_$*.log 2>&1 || \
	  { tail -n 40 $(TOP_BUILD)/logs/flat_$*.log; echo "flat timing failed, see $(TOP_BUILD)/logs/flat_$*.log"; exit 1; }
	sed -n '/^Flat timing/,/hold  WNS/p' $@

# Hold budgets of the slice ports from flat timing at FF, both modes. The
# routed netlists and parasitics are read as they stand, without remaking the
# layouts, since a change of the slice's budgets would start a new slice.
PORT_BUDGET_TABLES := $(foreach mode,func shift,$(TOP_BUILD)/reports/port_budgets_$(mode).txt)

port-budgets: $(PORT_BUDGET_TABLES)

$(TOP_BUILD)/reports/port_budgets_%.txt: constraints/alpm_func.sdc constraints/alpm_shift.sdc \
    flow/top/port_budgets.tcl flow/flat_design.tcl flow/common.tcl flow-force
	mkdir -p $(TOP_BUILD)/logs $(@D)
	test -s $(TOP_BUILD)/$(FLAT_STAGE).v && test -s $(TOP_BUILD)/$(FLAT_STAGE).spef
	test -s $(SLICE_BUILD)/$(FLAT_SLICE_STAGE).v && test -s $(SLICE_BUILD)/$(FLAT_SLICE_STAGE).spef
	$(top_env) MODE=$* CORNER=FF SDC=constraints/alpm_$*.sdc CLOCK_TREE=1 \
	  TOP_NETLIST=$(TOP_BUILD)/$(FLAT_STAGE).v TOP_SPEF=$(TOP_BUILD)/$(FLAT_STAGE).spef \
	  SLICE_NETLIST=$(SLICE_BUILD)/$(FLAT_SLICE_STAGE).v SLICE_SPEF=$(SLICE_BUILD)/$(FLAT_SLICE_STAGE).spef \
	  $(PNR) flow/top/port_budgets.tcl > $(TOP_BUILD)/logs/port_budgets_$*.log 2>&1 || \
	  { tail -n 40 $(TOP_BUILD)/logs/port_budgets_$*.log; echo "port budgets failed, see $(TOP_BUILD)/logs/port_budgets_$*.log"; exit 1; }
	sed -n '/^Slice port hold budgets/,$$p' $(TOP_BUILD)/logs/port_budgets_$*.log

# The slice SDCs' minimum delays against those tables
BUDGET_SLICE_SDC ?= constraints/alpm_slice_func.sdc
BUDGET_SLICE_SHIFT_SDC ?= constraints/alpm_slice_shift.sdc

check-budgets: $(PORT_BUDGET_TABLES)
	tclsh flow/check_budgets.tcl func $(BUDGET_SLICE_SDC) $(TOP_BUILD)/reports/port_budgets_func.txt \
	  shift $(BUDGET_SLICE_SHIFT_SDC) $(TOP_BUILD)/reports/port_budgets_shift.txt

# A copy of the functional SDC with the line data budget of the grade raised
# past what the top gives must fail on exactly that group.
check-budgets-fault: $(PORT_BUDGET_TABLES)
	mkdir -p $(TOP_BUILD)/fault
	sed -E '/^  $(GRADE) \{/s/line_data -?[0-9]+/line_data 90/' constraints/alpm_slice_func.sdc > $(TOP_BUILD)/fault/alpm_slice_func.sdc
	! cmp -s constraints/alpm_slice_func.sdc $(TOP_BUILD)/fault/alpm_slice_func.sdc || { echo "the fault copy is unchanged"; exit 1; }
	if $(MAKE) --no-print-directory check-budgets BUDGET_SLICE_SDC=$(TOP_BUILD)/fault/alpm_slice_func.sdc \
	    > $(TOP_BUILD)/fault/check_budgets.log 2>&1; then \
	  cat $(TOP_BUILD)/fault/check_budgets.log; echo "check_budgets passed the raised budget"; exit 1; fi
	grep -E '^FAIL' $(TOP_BUILD)/fault/check_budgets.log | head -n 3
	! grep -E '^FAIL' $(TOP_BUILD)/fault/check_budgets.log | grep -v ' bc_line_data ' || { echo "check_budgets failed another group"; exit 1; }
	echo "check_budgets failed the raised line data budget, as it must"

# Floorplan and scan targets of the placed top, or of a later stage
CHECK_TOP_STAGE ?= place

check-floorplan-top: $(TOP_BUILD)/$(CHECK_TOP_STAGE).odb
	$(top_env) DEF=$(TOP_BUILD)/$(CHECK_TOP_STAGE).def $(PNR) flow/check_floorplan_top.tcl

# A copy of the placed top with slice 1 moved 8 um south must fail the check,
# and so must a copy with one inverter put into a scan chain.
check-floorplan-top-fault: $(TOP_BUILD)/place.odb $(TOP_BUILD)/$(CHECK_TOP_STAGE).odb
	mkdir -p $(TOP_BUILD)/fault
	awk '/^ *- u_slice1 alpm_slice / { $$8 = $$8 - 8000 } { print }' $(TOP_BUILD)/place.def > $(TOP_BUILD)/fault/moved.def
	! cmp -s $(TOP_BUILD)/place.def $(TOP_BUILD)/fault/moved.def
	if $(top_env) DEF=$(TOP_BUILD)/fault/moved.def $(PNR) flow/check_floorplan_top.tcl \
	  > $(TOP_BUILD)/fault/check.log 2>&1; then \
	  cat $(TOP_BUILD)/fault/check.log; echo "check_floorplan_top passed a moved slice"; exit 1; \
	else grep -E '^(FAIL|PASS)' $(TOP_BUILD)/fault/check.log; echo "check_floorplan_top failed the moved slice, as it must"; fi
	$(top_env) STAGE=$(CHECK_TOP_STAGE) FAULT_DEF=$(TOP_BUILD)/fault/inverted_chain.def $(PNR) flow/top/fault_chain.tcl \
	  > $(TOP_BUILD)/fault/chain.log 2>&1 || { tail -n 20 $(TOP_BUILD)/fault/chain.log; exit 1; }
	grep '^Fault:' $(TOP_BUILD)/fault/chain.log
	if $(top_env) DEF=$(TOP_BUILD)/fault/inverted_chain.def $(PNR) flow/check_floorplan_top.tcl \
	  > $(TOP_BUILD)/fault/check_chain.log 2>&1; then \
	  cat $(TOP_BUILD)/fault/check_chain.log; echo "check_floorplan_top passed an inverted scan chain"; exit 1; \
	else grep -E '^FAIL' $(TOP_BUILD)/fault/check_chain.log; echo "check_floorplan_top failed the inverted chain, as it must"; fi

# Error of the slice's timing views: the worst slack across the slices' edges
# at the top, with the slices by their views, against flat timing.
BOUNDARY_REPORTS := $(foreach corner,SS FF,$(TOP_BUILD)/reports/boundary_$(corner).rpt)

$(TOP_BUILD)/reports/boundary_%.rpt: $(TOP_BUILD)/final.odb $(SLICE_LIB) $(SLICE_FAST_LIB) constraints/alpm_func.sdc \
    flow/top/boundary_timing.tcl flow/boundary.tcl flow/common.tcl flow-force
	mkdir -p $(TOP_BUILD)/logs $(@D)
	$(top_env) CORNER=$* SDC=constraints/alpm_func.sdc SLICE_LIB_SS=$(SLICE_LIB) SLICE_LIB_FF=$(SLICE_FAST_LIB) \
	  $(PNR) flow/top/boundary_timing.tcl > $(TOP_BUILD)/logs/boundary_$*.log 2>&1 || \
	  { tail -n 40 $(TOP_BUILD)/logs/boundary_$*.log; echo "boundary timing failed, see $(TOP_BUILD)/logs/boundary_$*.log"; exit 1; }

view-error: $(BOUNDARY_REPORTS) $(TOP_BUILD)/reports/flat_func_SS.rpt $(TOP_BUILD)/reports/flat_func_FF.rpt
	@set -o pipefail; for corner in SS FF; do \
	  awk -v corner=$$corner 'FNR == 1 { file++ } /^Boundary:/ { key = $$2 " " $$3; \
	    if (file == 1) top[key] = $$4; else flat[key] = $$4 } \
	    END { n = 0; for (key in top) { if (!(key in flat)) { print "view error: no flat figure for " key; exit 1 } \
	      printf "%s %-22s top %8.1f  flat %8.1f  error of the views %6.1f ps\n", corner, key, top[key], flat[key], top[key] - flat[key]; n++ } \
	      if (n != 10) { print "view error: " n " of 10 groups"; exit 1 } }' \
	    $(TOP_BUILD)/reports/boundary_$$corner.rpt $(TOP_BUILD)/reports/flat_func_$$corner.rpt | sort -k2 || exit 1; \
	done | tee $(TOP_BUILD)/reports/view_error.rpt

# Hold spreads: each endpoint's FF hold slack as the clock tree and global route
# stages time it, on the routed and extracted layout, and flat, for the slice
# and the top (with the slices by their views), in both modes
SPREADS_DIR ?= $(TOP_BUILD)/spreads
SPREAD_FILES := $(foreach mode,func shift,$(foreach session,estimate routed,\
  $(SPREADS_DIR)/slice_$(mode)_$(session).tsv $(SPREADS_DIR)/top_$(mode)_$(session).tsv) $(SPREADS_DIR)/flat_$(mode).tsv) \
  $(SPREADS_DIR)/slice_func_tree.tsv $(SPREADS_DIR)/top_func_tree.tsv $(SPREADS_DIR)/top_func_route.tsv

spread_env = FLOW_DIR=flow BUILD_DIR=$(SPREADS_DIR) FLOW_VT='$(FLOW_VT)'
spread_run = $(1) $(PNR) flow/hold_spreads.tcl > $(@:.tsv=.log) 2>&1 || \
  { tail -n 30 $(@:.tsv=.log); echo "hold spreads failed, see $(@:.tsv=.log)"; exit 1; }

.PHONY: hold-spreads
hold-spreads: $(SPREADS_DIR)/hold_spreads.rpt

$(SPREADS_DIR)/slice_%.tsv: flow/hold_spreads.tcl flow/common.tcl
	mkdir -p $(@D)
	$(call spread_run,$(spread_env) SDC=constraints/alpm_slice_$(word 1,$(subst _, ,$*)).sdc \
	  SESSION=$(word 2,$(subst _, ,$*)) LEVEL_DIR=$(SLICE_BUILD) OUTPUT=$@)

$(SPREADS_DIR)/top_%.tsv: flow/hold_spreads.tcl flow/common.tcl
	mkdir -p $(@D)
	$(call spread_run,$(spread_env) SDC=constraints/alpm_$(word 1,$(subst _, ,$*)).sdc \
	  SESSION=$(word 2,$(subst _, ,$*)) LEVEL_DIR=$(TOP_BUILD) OUTPUT=$@ \
	  SLICE_LIB=$(if $(filter tree,$(word 2,$(subst _, ,$*))),$(TOP_BUILD)/cts_views/alpm_slice.lib,$(SLICE_LIB)) \
	  SLICE_FAST_LIB=$(if $(filter tree,$(word 2,$(subst _, ,$*))),$(TOP_BUILD)/cts_views/alpm_slice_fast.lib,$(SLICE_FAST_LIB)))

$(SPREADS_DIR)/flat_%.tsv: $(SPREADS_DIR)/slice_%_routed.tsv flow/hold_spreads.tcl flow/common.tcl
	$(call spread_run,$(spread_env) SDC=constraints/alpm_$*.sdc SESSION=flat LEVEL_DIR=$(TOP_BUILD) OUTPUT=$@ \
	  SLICE_PORTS=$< TOP_NETLIST=$(TOP_BUILD)/final.v TOP_SPEF=$(TOP_BUILD)/final.spef \
	  SLICE_NETLIST=$(SLICE_BUILD)/final.v SLICE_SPEF=$(SLICE_BUILD)/final.spef)

$(SPREADS_DIR)/hold_spreads.rpt: $(SPREAD_FILES) flow/hold_spreads.py
	$(PYTHON) flow/hold_spreads.py $(SPREADS_DIR) | tee $@
