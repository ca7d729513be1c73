# Write-error fix: patched sources, testbench, lint and synthesis (after eco/eco.mk)
#
# The fix is made on the base (REVISION=base, the default) or on the late
# change (REVISION=eco). The late change's copy takes its own patches first,
# then the fix's pair written against them.

METAL_ON := $(if $(filter eco eco_metal,$(REVISION)),eco,base)
METAL_NAME := alpm$(GRADE_SUFFIX)$(if $(filter eco,$(METAL_ON)),_eco)_metal
METAL_DIR := build/$(METAL_NAME)
METAL_SRC := $(METAL_DIR)/src
ifeq ($(METAL_ON),eco)
METAL_PATCHES := $(ECO_PATCHES) eco/metal/rtl_eco.patch $(wildcard eco/metal/tb_eco.patch)
METAL_CROSSING_SDC := $(ECO_CROSSING_SDC)
METAL_BASE_RUNS := $(ECO_BENCH_RUNS)
else
METAL_PATCHES := eco/metal/rtl.patch $(wildcard eco/metal/tb.patch)
METAL_CROSSING_SDC :=
METAL_BASE_RUNS := $(BENCH_RUNS)
endif
METAL_INPUTS := $(shell find rtl tb -type f | sort) $(METAL_PATCHES)
METAL_RUNS ?= $(METAL_BASE_RUNS) ro_write

METAL_RTL_FILES := $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_TOP_HIER_RTL := $(addprefix $(METAL_SRC)/,$(TOP_HIER_RTL))
METAL_MODELS := $(addprefix $(METAL_SRC)/,$(wildcard tb/models/*.v))

.PHONY: metal-sources bench-metal lint-metal synth-top-hier-metal

# Patched copies, by the late change's zero-fuzz rule
metal-sources: $(METAL_SRC)/patches.log

$(METAL_DIR)/sources.sum: flow-force
	@$(call update_sum,$(METAL_INPUTS))

$(METAL_SRC)/patches.log: $(METAL_DIR)/sources.sum
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -R rtl tb $(METAL_SRC)/
	@for patch in $(abspath $(METAL_PATCHES)); do \
	  echo "applying $$patch" | tee -a $@.new; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC) -i $$patch > $@.out 2>&1; \
	  status=$$?; cat $@.out >> $@.new; \
	  if [ $$status -ne 0 ] || grep -q -v '^patching file ' $@.out; then cat $@.out; echo "$$patch does not apply cleanly"; exit 1; fi; \
	done
	@rm -f $@.out
	@mv $@.new $@

# Testbench on the patched sources
METAL_BENCH_DIR := $(METAL_DIR)/bench
METAL_BENCH_BINARY := $(METAL_BENCH_DIR)/verilator/Valpm_tb

$(METAL_BENCH_BINARY): $(METAL_SRC)/patches.log
	@mkdir -p $(METAL_BENCH_DIR)
	verilator --binary --timing -j 4 --top-module alpm_tb -Wno-fatal -Wno-lint -Wno-style \
		--Mdir $(METAL_BENCH_DIR)/verilator -o Valpm_tb $(METAL_MODELS) $(METAL_RTL_FILES) $(METAL_SRC)/tb/alpm_tb.sv \
		> $(METAL_BENCH_DIR)/verilator.log 2>&1 || { tail -n 40 $(METAL_BENCH_DIR)/verilator.log; exit 1; }

bench-metal: BENCH_DIR := $(METAL_BENCH_DIR)
bench-metal: BENCH_RUNS := $(METAL_RUNS)
bench-metal: $(METAL_BENCH_BINARY)
	$(call bench_loop,verilator,$(METAL_BENCH_BINARY))

lint-metal: $(METAL_SRC)/patches.log
	printf '`verilator_config\nlint_off -rule LATCH -file "*/tb/models/*"\n' > $(METAL_DIR)/lint.vlt
	verilator --lint-only -Wall --top-module alpm $(METAL_DIR)/lint.vlt $(METAL_MODELS) $(METAL_RTL_FILES) \
		> $(METAL_DIR)/lint.log 2>&1 || { cat $(METAL_DIR)/lint.log; exit 1; }
	@echo "lint: no warnings"

# Synthesis of the patched top, for the equivalence of the fixed layout
METAL_SYNTH_SDC := $(TOP_SDC) $(METAL_CROSSING_SDC)
METAL_NETLIST := $(METAL_DIR)/hier/netlist.v

synth-top-hier-metal: $(METAL_NETLIST)

$(METAL_DIR)/hier.sum: $(METAL_SRC)/patches.log flow-force
	@$(call update_sum,$(METAL_TOP_HIER_RTL) $(METAL_SYNTH_SDC) $(SLICE_LIB) tools/synth.tcl tools/top.mk)

$(METAL_NETLIST): $(METAL_DIR)/hier.sum
	mkdir -p $(@D)
	cat $(METAL_SYNTH_SDC) > $(@D)/constraints.sdc
	$(call run_logged,FLOW_VT='$(FLOW_VT)' $(call SYNTH_TOP,$(SLICE_LIB),$(@D)/constraints.sdc,$(@D),$(METAL_TOP_HIER_RTL)),synth)
	$(SYNTH_SUMMARY) $(@D)/logs/synth.log
	! grep -E '$(SYNTH_REFUSED)' $(@D)/logs/synth.log
