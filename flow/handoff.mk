# Hand-off views of one revision (after flow/flow.mk and flow/top.mk)

# The base and the late-change revision share the hardened slice, so its views
# are made once, in the base's folder, and copied into the other. The layout
# databases are read by checksum only, so these targets never start the flow.
REVISION ?= base
HANDOFF_DIR ?= $(BUILD)/handoff$(GRADE_SUFFIX)

ifeq ($(REVISION),base)
HANDOFF_TOP_BUILD = $(TOP_BUILD)
HANDOFF_TOP_CONFIG = $(TOP_CONFIG)
else ifeq ($(REVISION),eco)
HANDOFF_TOP_BUILD = $(or $(ECO_BUILD),build/alpm$(GRADE_SUFFIX)_eco)
HANDOFF_TOP_CONFIG = $(ECO_CONFIG)
else ifeq ($(REVISION),metal)
HANDOFF_TOP_BUILD = $(BASE_METAL_BUILD)
HANDOFF_TOP_CONFIG = $(METAL_CONFIG)
else ifeq ($(REVISION),eco_metal)
HANDOFF_TOP_BUILD = $(ECO_METAL_BUILD)
HANDOFF_TOP_CONFIG = $(ECO_METAL_CONFIG)
else
$(error REVISION is base, eco, metal or eco_metal, not '$(REVISION)')
endif

HANDOFF_OUT := $(HANDOFF_DIR)/$(REVISION)
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_SLICE := $(HANDOFF_OUT)/alpm_slice
HANDOFF_TOP := $(HANDOFF_OUT)/alpm
BASE_SLICE := $(HANDOFF_DIR)/base/alpm_slice
BASE_WORK := $(HANDOFF_DIR)/base/work

SLICE_HANDOFF_VIEWS := alpm_slice.gds alpm_slice.lef alpm_slice.lib alpm_slice_fast.lib alpm_slice_typical.lib \
  alpm_slice.v alpm_slice.spef alpm_slice_func.sdc alpm_slice_shift.sdc alpm_slice_pins.csv
TOP_HANDOFF_VIEWS := alpm.gds alpm.lef alpm.lib alpm_fast.lib alpm_typical.lib \
  alpm.v alpm.spef alpm_func.sdc alpm_shift.sdc alpm_pins.csv alpm_keepout.def
# A fixed revision also lists the masks that differ from the revision it was made on.
TOP_HANDOFF_VIEWS += $(if $(filter metal eco_metal,$(REVISION)),alpm_mask_changes.txt)
HANDOFF_VIEWS := $(addprefix alpm_slice/,$(SLICE_HANDOFF_VIEWS)) $(addprefix alpm/,$(TOP_HANDOFF_VIEWS))

# Views that the two revisions must share
HANDOFF_SAME := $(addprefix alpm_slice/,$(SLICE_HANDOFF_VIEWS)) alpm/alpm.lef alpm/alpm_pins.csv alpm/alpm_keepout.def

# The timer reads the netlists and SPEF files as a chip's sign-off would.
TIMER := sta -no_init -no_splash -threads 4 -exit
handoff_env = FLOW_DIR=flow FLOW_VT='$(FLOW_VT)'

# $(call mode_sdcs,CONFIG,MODE): the SDC files of a mode in a sign-off configuration
mode_sdcs = $(shell $(PYTHON) -c 'import sys, tomllib; \
  modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(" ".join(file for mode in modes if mode["name"] == sys.argv[2] for file in mode["sdc"]))' $(1) $(2))

# $(call handoff_logged,COMMAND,LOG): a session's log is kept, and its end is shown when it fails.
handoff_logged = mkdir -p $(dir $(2)) && $(1) > $(2) 2>&1 || \
  { tail -n 40 $(2); echo "failed, see $(2)"; exit 1; }

# $(call clean_after,MARKER,LOG[,ALLOWED]): no warning or error after the line
# that starts with MARKER, but for the one message ALLOWED
clean_after = ! sed -n '/^$(1)/,$$p' $(2) | grep -E '^(Warning|Error)' $(if $(3),| grep -v -F '$(3)')

# The sign-off command's SDC procedures time the design halfway through the
# SDC, before the crossings' set_max_delay bounds are read, and the timer then
# notes that the two asynchronous clocks have no common period. The written
# SDC is read without that message by handoff-check.
HALFWAY_MESSAGE := Warning 1010: No common period was found between clocks clk and apb_pclk.

# Checksums and slack records of each mode, named so that make keeps them
.SECONDARY: $(foreach mode,func shift,$(BASE_WORK)/alpm_slice_$(mode)_sdc.sum $(BASE_WORK)/alpm_slice_$(mode).slack \
  $(HANDOFF_WORK)/alpm_$(mode)_sdc.sum $(HANDOFF_WORK)/alpm_$(mode).slack)

.PHONY: handoff handoff-check handoff-check-fault handoff-compare handoff-compare-fault keepout-check keepout-check-fault

handoff: $(HANDOFF_OUT)/SHA256SUMS
	ls -l $(HANDOFF_SLICE) $(HANDOFF_TOP)

$(HANDOFF_OUT)/SHA256SUMS: $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS))
	cd $(HANDOFF_OUT) && sha256sum $(HANDOFF_VIEWS) > SHA256SUMS

# Slice views, made in the base's folder
$(BASE_WORK)/slice.sum: flow-force
	@$(call update_sum,$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.spef $(SLICE_BUILD)/final.gds $(SLICE_VIEWS))

$(BASE_SLICE)/alpm_slice.gds $(BASE_SLICE)/alpm_slice.spef: $(BASE_SLICE)/alpm_slice.%: $(BASE_WORK)/slice.sum
	mkdir -p $(@D)
	cp $(SLICE_BUILD)/final.$* $@

$(addprefix $(BASE_SLICE)/,alpm_slice.lef alpm_slice.lib alpm_slice_fast.lib alpm_slice_typical.lib): $(BASE_WORK)/slice.sum
	mkdir -p $(@D)
	cp $(SLICE_VIEW_DIR)/$(@F) $@

$(BASE_SLICE)/alpm_slice.v $(BASE_SLICE)/alpm_slice_pins.csv &: $(BASE_WORK)/slice.sum flow/handoff.tcl flow/common.tcl
	$(call handoff_logged,$(handoff_env) BUILD_DIR=$(SLICE_BUILD) LEVEL_DIR=$(BASE_SLICE) $(PNR) flow/handoff.tcl,$(BASE_WORK)/alpm_slice_netlist.log)
	grep '^Handoff:' $(BASE_WORK)/alpm_slice_netlist.log

# Each mode's SDC files are those of the sign-off configuration, read by checksum.
$(BASE_WORK)/alpm_slice_%_sdc.sum: flow-force
	@test -n "$(call mode_sdcs,$(SLICE_CONFIG),$*)" || { echo "no mode $* in $(SLICE_CONFIG)"; exit 1; }
	@$(call update_sum,$(call mode_sdcs,$(SLICE_CONFIG),$*) /opt/signoff/sdc.tcl)

$(BASE_SLICE)/alpm_slice_%.sdc $(BASE_WORK)/alpm_slice_%.slack: $(BASE_WORK)/alpm_slice_%_sdc.sum \
    $(BASE_SLICE)/alpm_slice.v $(BASE_SLICE)/alpm_slice.spef flow/handoff_sdc.tcl
	$(call handoff_logged,$(handoff_env) DESIGN=alpm_slice MODE=$* LEVEL_DIR=$(BASE_SLICE) \
	  SDC='$(call mode_sdcs,$(SLICE_CONFIG),$*)' OUT_SDC=$(BASE_SLICE)/alpm_slice_$*.sdc \
	  SLACK_FILE=$(BASE_WORK)/alpm_slice_$*.slack $(TIMER) flow/handoff_sdc.tcl,$(BASE_WORK)/alpm_slice_$*_sdc.log)
	$(call clean_after,Handoff SDC: reading,$(BASE_WORK)/alpm_slice_$*_sdc.log,$(HALFWAY_MESSAGE))
	grep '^Handoff SDC: .*port delays' $(BASE_WORK)/alpm_slice_$*_sdc.log

# The late-change revision takes copies.
ifneq ($(REVISION),base)
$(addprefix $(HANDOFF_SLICE)/,$(SLICE_HANDOFF_VIEWS)): $(HANDOFF_SLICE)/%: $(BASE_SLICE)/%
	mkdir -p $(@D)
	cp $< $@
endif

# Top views of the revision
$(HANDOFF_WORK)/top.sum: flow-force
	@$(call update_sum,$(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_BUILD)/final.spef $(HANDOFF_TOP_BUILD)/final.gds)

$(HANDOFF_TOP)/alpm.gds $(HANDOFF_TOP)/alpm.spef: $(HANDOFF_TOP)/alpm.%: $(HANDOFF_WORK)/top.sum
	mkdir -p $(@D)
	cp $(HANDOFF_TOP_BUILD)/final.$* $@

$(HANDOFF_TOP)/alpm_mask_changes.txt: $(HANDOFF_TOP_BUILD)/mask_changes.txt
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/alpm.v $(HANDOFF_TOP)/alpm_pins.csv $(HANDOFF_TOP)/alpm_keepout.def &: $(HANDOFF_WORK)/top.sum \
    flow/handoff.tcl flow/common.tcl
	$(call handoff_logged,$(handoff_env) BUILD_DIR=$(HANDOFF_TOP_BUILD) LEVEL_DIR=$(HANDOFF_TOP) KEEPOUT=1 \
	  $(PNR) flow/handoff.tcl,$(HANDOFF_WORK)/alpm_netlist.log)
	grep '^Handoff:' $(HANDOFF_WORK)/alpm_netlist.log

# The slices are timed by their hand-off views, at the corner of each library.
top_block_libs = BLOCK_LIB_SS=$(HANDOFF_SLICE)/alpm_slice.lib BLOCK_LIB_FF=$(HANDOFF_SLICE)/alpm_slice_fast.lib \
  BLOCK_LIB_TT=$(HANDOFF_SLICE)/alpm_slice_typical.lib

$(HANDOFF_WORK)/alpm_%_sdc.sum: flow-force
	@test -n "$(call mode_sdcs,$(HANDOFF_TOP_CONFIG),$*)" || { echo "no mode $* in $(HANDOFF_TOP_CONFIG)"; exit 1; }
	@$(call update_sum,$(call mode_sdcs,$(HANDOFF_TOP_CONFIG),$*) /opt/signoff/sdc.tcl)

$(HANDOFF_TOP)/alpm_%.sdc $(HANDOFF_WORK)/alpm_%.slack: $(HANDOFF_WORK)/alpm_%_sdc.sum \
    $(HANDOFF_TOP)/alpm.v $(HANDOFF_TOP)/alpm.spef flow/handoff_sdc.tcl \
    $(addprefix $(HANDOFF_SLICE)/,alpm_slice.lib alpm_slice_fast.lib alpm_slice_typical.lib)
	$(call handoff_logged,$(handoff_env) $(top_block_libs) DESIGN=alpm MODE=$* LEVEL_DIR=$(HANDOFF_TOP) \
	  SDC='$(call mode_sdcs,$(HANDOFF_TOP_CONFIG),$*)' OUT_SDC=$(HANDOFF_TOP)/alpm_$*.sdc \
	  SLACK_FILE=$(HANDOFF_WORK)/alpm_$*.slack $(TIMER) flow/handoff_sdc.tcl,$(HANDOFF_WORK)/alpm_$*_sdc.log)
	$(call clean_after,Handoff SDC: reading,$(HANDOFF_WORK)/alpm_$*_sdc.log,$(HALFWAY_MESSAGE))
	grep '^Handoff SDC: .*port delays' $(HANDOFF_WORK)/alpm_$*_sdc.log

# Top abstract and timing views, one corner a session, from the functional
# hand-off SDC without its driving cells
$(HANDOFF_WORK)/alpm_views.sdc: $(HANDOFF_TOP)/alpm_func.sdc
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

top_view_env = $(handoff_env) BUILD_DIR=$(HANDOFF_TOP_BUILD) LEVEL_DIR=$(HANDOFF_TOP) \
  VIEW_SDC=$(HANDOFF_WORK)/alpm_views.sdc SPEF=$(HANDOFF_TOP)/alpm.spef

$(HANDOFF_TOP)/alpm.lef $(HANDOFF_TOP)/alpm.lib &: $(HANDOFF_WORK)/alpm_views.sdc $(HANDOFF_SLICE)/alpm_slice.lib \
    $(HANDOFF_TOP)/alpm.spef flow/handoff_views.tcl flow/common.tcl
	$(call handoff_logged,$(top_view_env) VIEW_CORNER=SS BLOCK_LIB=$(HANDOFF_SLICE)/alpm_slice.lib \
	  $(PNR) flow/handoff_views.tcl,$(HANDOFF_WORK)/alpm_views_SS.log)

$(HANDOFF_TOP)/alpm_fast.lib: $(HANDOFF_WORK)/alpm_views.sdc $(HANDOFF_SLICE)/alpm_slice_fast.lib \
    $(HANDOFF_TOP)/alpm.spef flow/handoff_views.tcl flow/common.tcl
	$(call handoff_logged,$(top_view_env) VIEW_CORNER=FF BLOCK_LIB=$(HANDOFF_SLICE)/alpm_slice_fast.lib \
	  $(PNR) flow/handoff_views.tcl,$(HANDOFF_WORK)/alpm_views_FF.log)

$(HANDOFF_TOP)/alpm_typical.lib: $(HANDOFF_WORK)/alpm_views.sdc $(HANDOFF_SLICE)/alpm_slice_typical.lib \
    $(HANDOFF_TOP)/alpm.spef flow/handoff_views.tcl flow/common.tcl
	$(call handoff_logged,$(top_view_env) VIEW_CORNER=TT BLOCK_LIB=$(HANDOFF_SLICE)/alpm_slice_typical.lib \
	  $(PNR) flow/handoff_views.tcl,$(HANDOFF_WORK)/alpm_views_TT.log)

# Clean read of the hand-off SDC
# Each mode of each level is read at the slow and the fast corner by a fresh
# timer session that has the kit's Liberty and the hand-off files alone. It
# fails on any warning or error from the hand-off files, and on a worst slack
# other than the one seen when the SDC was written.
HANDOFF_CHECK_CORNERS := SS FF

# $(call handoff_check,DESIGN,LEVEL_DIR,SDC,SLACK_FILE,CORNER,BLOCK_LIBS,LOG)
handoff_check = $(handoff_env) DESIGN=$(1) LEVEL_DIR=$(2) HANDOFF_SDC=$(3) SLACK_FILE=$(4) CORNER=$(5) BLOCK_LIBS="$(6)" \
  $(TIMER) flow/handoff_check.tcl > $(7) 2>&1 && $(call clean_after,Handoff check: hand-off files,$(7)) && \
  grep -q '^Handoff check: read cleanly' $(7)

handoff-check: $(HANDOFF_OUT)/SHA256SUMS
	rm -rf $(HANDOFF_WORK)/check
	mkdir -p $(HANDOFF_WORK)/check
	@failed=0; \
	for mode in func shift; do for corner in $(HANDOFF_CHECK_CORNERS); do \
	  slice_lib=$(HANDOFF_SLICE)/alpm_slice$$([ $$corner = FF ] && echo _fast).lib; \
	  for level in alpm_slice alpm; do \
	    log=$(HANDOFF_WORK)/check/$${level}_$${mode}_$$corner.log; \
	    level_dir=$(HANDOFF_OUT)/$$level; \
	    slack=$$([ $$level = alpm_slice ] && echo $(BASE_WORK) || echo $(HANDOFF_WORK))/$${level}_$$mode.slack; \
	    libs=$$([ $$level = alpm ] && echo $$slice_lib); \
	    if $(call handoff_check,$$level,$$level_dir,$$level_dir/$${level}_$$mode.sdc,$$slack,$$corner,$$libs,$$log); then \
	      grep '^Handoff check: worst' $$log | sed "s|^|$$level $$mode $$corner: |"; \
	    else \
	      sed -n '/^Handoff check: hand-off files/,$$p' $$log | head -n 20; echo "FAILED: $$log"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; done; \
	echo "handoff-check: $$failed of $$((4 * $(words $(HANDOFF_CHECK_CORNERS)))) reads failed"; test $$failed -eq 0

# Two bad copies of the slice's functional SDC must each fail the read: one
# with a port delay left to the sign-off procedures, and one whose reference
# register does not exist.
HANDOFF_FAULT := $(HANDOFF_WORK)/fault

handoff-check-fault: $(BASE_SLICE)/alpm_slice_func.sdc $(BASE_WORK)/alpm_slice_func.slack
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/unresolved $(HANDOFF_FAULT)/missing_pin
	cp $(BASE_SLICE)/alpm_slice.v $(BASE_SLICE)/alpm_slice.spef $(HANDOFF_FAULT)/unresolved/
	cp $(BASE_SLICE)/alpm_slice.v $(BASE_SLICE)/alpm_slice.spef $(HANDOFF_FAULT)/missing_pin/
	sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//{*}[at_mean_arrival clk]/' $< > $(HANDOFF_FAULT)/unresolved/alpm_slice_func.sdc
	sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_pivots.no_such_register\/CLK}]/' $< \
	  > $(HANDOFF_FAULT)/missing_pin/alpm_slice_func.sdc
	@for fault in unresolved missing_pin; do \
	  diff $< $(HANDOFF_FAULT)/$$fault/alpm_slice_func.sdc | grep '^>' | cut -c1-160; \
	  ! cmp -s $< $(HANDOFF_FAULT)/$$fault/alpm_slice_func.sdc || { echo "the $$fault copy is unchanged"; exit 1; }; \
	  log=$(HANDOFF_FAULT)/$$fault/check.log; \
	  if $(call handoff_check,alpm_slice,$(HANDOFF_FAULT)/$$fault,$(HANDOFF_FAULT)/$$fault/alpm_slice_func.sdc,$(BASE_WORK)/alpm_slice_func.slack,SS,,$$log); then \
	    cat $$log; echo "handoff-check passed the $$fault copy"; exit 1; \
	  fi; \
	  sed -n '/^Handoff check: hand-off files/,$$p' $$log | grep -E '^(Warning|Error)' | head -n 3; \
	  echo "handoff-check failed the $$fault copy, as it must"; \
	done

# Keep-out view of the revision against its top's final DEF. The fault is a
# copy with one more entry, an M6 obstruction on the keep-out's rectangle.
KEEPOUT_FAULT := $(HANDOFF_WORK)/keepout_fault

keepout-check: $(HANDOFF_TOP)/alpm_keepout.def
	$(PYTHON) flow/check_keepout.py $< --final-def $(HANDOFF_TOP_BUILD)/final.def

keepout-check-fault: $(HANDOFF_TOP)/alpm_keepout.def
	mkdir -p $(KEEPOUT_FAULT)
	awk '/^BLOCKAGES / { $$2 += 1 } /- LAYER M4 RECT/ { print; sub(/M4/, "M6") } { print }' $< > $(KEEPOUT_FAULT)/alpm_keepout.def
	diff $< $(KEEPOUT_FAULT)/alpm_keepout.def || true
	@if $(PYTHON) flow/check_keepout.py $(KEEPOUT_FAULT)/alpm_keepout.def --final-def $(HANDOFF_TOP_BUILD)/final.def; then \
	  echo "keepout-check passed a view with an M6 entry"; exit 1; \
	else echo "keepout-check failed the view with an M6 entry, as it must"; fi

# Comparison of the two revisions
# $(call compare_views,DIR,DIR): the views that the revisions share, byte for byte
compare_views = failed=0; for view in $(HANDOFF_SAME); do \
  if cmp -s $(1)/$$view $(2)/$$view; then echo "same     $$view"; \
  else echo "DIFFERS  $$view"; cmp $(1)/$$view $(2)/$$view; failed=$$((failed + 1)); fi; \
  done; echo "handoff-compare: $$failed of $(words $(HANDOFF_SAME)) views differ"; test $$failed -eq 0

handoff-compare:
	$(MAKE) handoff REVISION=base
	$(MAKE) handoff REVISION=eco
	$(MAKE) handoff REVISION=metal
	$(MAKE) handoff REVISION=eco_metal
	@failed=0; for revision in eco metal eco_metal; do \
	  echo "base against $$revision:"; ( $(call compare_views,$(HANDOFF_DIR)/base,$(HANDOFF_DIR)/$$revision) ) || failed=1; \
	done; test $$failed -eq 0

# A copy of the base's views must compare equal, and fail once one pin has moved.
handoff-compare-fault:
	$(MAKE) handoff REVISION=base
	rm -rf $(HANDOFF_DIR)/compare_fault
	mkdir -p $(HANDOFF_DIR)/compare_fault/copy/alpm_slice $(HANDOFF_DIR)/compare_fault/copy/alpm
	for view in $(HANDOFF_SAME); do cp $(HANDOFF_DIR)/base/$$view $(HANDOFF_DIR)/compare_fault/copy/$$view; done
	@$(call compare_views,$(HANDOFF_DIR)/base,$(HANDOFF_DIR)/compare_fault/copy)
	cp -r $(HANDOFF_DIR)/compare_fault/copy $(HANDOFF_DIR)/compare_fault/moved
	awk -F, -v OFS=, 'NR == 2 { $$2 = sprintf("%.3f", $$2 + 0.864) } { print }' \
	  $(HANDOFF_DIR)/base/alpm/alpm_pins.csv > $(HANDOFF_DIR)/compare_fault/moved/alpm/alpm_pins.csv
	diff $(HANDOFF_DIR)/base/alpm/alpm_pins.csv $(HANDOFF_DIR)/compare_fault/moved/alpm/alpm_pins.csv || true
	@if ( $(call compare_views,$(HANDOFF_DIR)/base,$(HANDOFF_DIR)/compare_fault/moved) ); then \
	  echo "handoff-compare passed a moved pin"; exit 1; \
	else echo "handoff-compare failed the moved pin, as it must"; fi

# README pictures of the routed levels
.PHONY: pictures
pictures: doc/alpm$(GRADE_SUFFIX)_layout.png doc/alpm_slice$(GRADE_SUFFIX)_layout.png

doc/alpm$(GRADE_SUFFIX)_layout.png: $(TOP_BUILD)/final.def flow/layout_picture.tcl
	$(top_env) PICTURE_FILE=$@ $(PICTURE) flow/layout_picture.tcl

doc/alpm_slice$(GRADE_SUFFIX)_layout.png: $(SLICE_BUILD)/final.def flow/layout_picture.tcl
	FLOW_DIR=flow BUILD_DIR=$(SLICE_BUILD) FLOW_VT='$(FLOW_VT)' PICTURE_FILE=$@ $(PICTURE) flow/layout_picture.tcl
