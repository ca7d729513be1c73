# Testbench runs: Verilator (bench) and the simulator named in tools/tools.mk (bench-sim)

RTL_FILES ?= $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv)
BENCH_DIR := build/bench
BENCH_SOURCES := $(wildcard tb/models/*.v) $(RTL_FILES) tb/alpm_tb.sv
BENCH_BINARY := $(BENCH_DIR)/verilator/Valpm_tb
BENCH_RUNS := workload split_merge interlock slot_errors tag_installed queue_full apb core_reset apb_reset \
	random:1 idle_commit pivot_select slot_spacing held_write spaced_update debug_wait debug_cut reset_response \
	idle_after_reset early_landing
BENCH_TIMEOUT := 120

# "random:1" runs as +test=random +seed=1. Lines that start with "- " are the
# simulator's own closing report, printed after the bench's verdict.
define bench_loop
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; args="+test=$$name"; log=$(BENCH_DIR)/logs/$(1)-$$name.log; \
	  if [ "$$run" != "$$name" ]; then args="$$args +seed=$${run#*:}"; log=$(BENCH_DIR)/logs/$(1)-$$name-$${run#*:}.log; fi; \
	  start=$$(date +%s%N); \
	  timeout $(BENCH_TIMEOUT) $(2) $$args > $$log 2>&1; \
	  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ "$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1)" = "BENCH PASS" ]; then passed=$$((passed + 1)); verdict=pass; \
	  else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  printf '%-24s %-4s %6d ms  %s\n' "$$args" $$verdict $$seconds $$log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench bench-sim

$(BENCH_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --top-module alpm_tb -Wno-fatal -Wno-lint -Wno-style \
		--Mdir $(BENCH_DIR)/verilator -o Valpm_tb $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1 \
		|| { tail -n 40 $(BENCH_DIR)/verilator.log; exit 1; }

bench: $(BENCH_BINARY)
	$(call bench_loop,verilator,$(BENCH_BINARY))

$(BENCH_DIR)/sim/files.f: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/sim
	@printf '%s\n' $(abspath $(BENCH_SOURCES)) > $@

bench-sim: $(BENCH_DIR)/sim/files.f
	@test -n "$(SIM)" || { echo "SIM is not set: tools/tools.mk names the simulator"; exit 1; }
	$(call bench_loop,sim,$(call SIM_RUN,$(BENCH_DIR)/sim/files.f,alpm_tb))
