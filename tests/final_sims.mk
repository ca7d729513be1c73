# Scan shift and four-state reset runs on the final netlist of every revision
# (after tests/scan/scan.mk, tests/reset/reset.mk and the revisions' makefiles)

SCAN_METAL_NETLIST := $(SCAN_DIR)/alpm_metal/final.v
SCAN_ECO_METAL_NETLIST := $(SCAN_DIR)/alpm_eco_metal/final.v
FINAL_SLICE_NETLIST := $(SCAN_DIR)/alpm_slice/final.v
FINAL_TOP_NETLISTS := $(SCAN_DIR)/alpm/final.v $(SCAN_ECO_NETLIST) $(SCAN_METAL_NETLIST) $(SCAN_ECO_METAL_NETLIST)

$(SCAN_METAL_NETLIST): $(BASE_METAL_BUILD)/final.odb flow/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(PNR) flow/write_netlist.tcl > $(@D)/write_final.log 2>&1 || \
	  { cat $(@D)/write_final.log; exit 1; }

$(SCAN_ECO_METAL_NETLIST): $(ECO_METAL_BUILD)/final.odb flow/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(PNR) flow/write_netlist.tcl > $(@D)/write_final.log 2>&1 || \
	  { cat $(@D)/write_final.log; exit 1; }

.PHONY: scan-sim-top-metal scan-sim-top-eco-metal reset-sim-final

scan-sim-top-metal: $(SCAN_METAL_NETLIST) $(FINAL_SLICE_NETLIST) $(VT_CELL_MODELS) tests/scan/scan_shift_check.sv tests/scan/scan_top_tb.sv
	$(call scan_sim,$(SCAN_DIR)/top_metal_run,scan_top_tb,$(SCAN_METAL_NETLIST) $(FINAL_SLICE_NETLIST),$$(( $(call scan_flops,$(SCAN_METAL_NETLIST)) + 4 * $(call scan_flops,$(FINAL_SLICE_NETLIST)) )),alpm write-error fix with alpm_slice final)
	@test "$$(cat $(SCAN_DIR)/top_metal_run/verdict)" = PASS

scan-sim-top-eco-metal: $(SCAN_ECO_METAL_NETLIST) $(FINAL_SLICE_NETLIST) $(VT_CELL_MODELS) tests/scan/scan_shift_check.sv tests/scan/scan_top_tb.sv
	$(call scan_sim,$(SCAN_DIR)/top_eco_metal_run,scan_top_tb,$(SCAN_ECO_METAL_NETLIST) $(FINAL_SLICE_NETLIST),$$(( $(call scan_flops,$(SCAN_ECO_METAL_NETLIST)) + 4 * $(call scan_flops,$(FINAL_SLICE_NETLIST)) )),alpm late change with the write-error fix with alpm_slice final)
	@test "$$(cat $(SCAN_DIR)/top_eco_metal_run/verdict)" = PASS

# Every revision's final top with the final slice in its four places
FINAL_RESET_RUNS := slice_final top_final top_eco_final top_metal_final top_eco_metal_final

reset-sim-final: $(FINAL_SLICE_NETLIST) $(FINAL_TOP_NETLISTS) $(VT_CELL_MODELS) $(RESET_BENCH) tests/reset/reset_slice_tb.sv tests/reset/reset_top_tb.sv
	$(call reset_sim,slice_final,reset_slice_tb,$(GATE_MODELS) $(FINAL_SLICE_NETLIST),$(SIM_NETLIST))
	$(call reset_sim,top_final,reset_top_tb,$(GATE_MODELS) $(SCAN_DIR)/alpm/final.v $(FINAL_SLICE_NETLIST),$(SIM_NETLIST))
	$(call reset_sim,top_eco_final,reset_top_tb,$(GATE_MODELS) $(SCAN_ECO_NETLIST) $(FINAL_SLICE_NETLIST),$(SIM_NETLIST))
	$(call reset_sim,top_metal_final,reset_top_tb,$(GATE_MODELS) $(SCAN_METAL_NETLIST) $(FINAL_SLICE_NETLIST),$(SIM_NETLIST))
	$(call reset_sim,top_eco_metal_final,reset_top_tb,$(GATE_MODELS) $(SCAN_ECO_METAL_NETLIST) $(FINAL_SLICE_NETLIST),$(SIM_NETLIST))
	@passed=$$(cat $(foreach run,$(FINAL_RESET_RUNS),$(RESET_DIR)/$(run)/verdict) 2>/dev/null | grep -c '^PASS$$'); \
	if [ $$passed -eq $(words $(FINAL_RESET_RUNS)) ]; then echo "RESET PASS $$passed final netlists, no control output unknown after reset"; \
	else echo "RESET FAIL $$passed of $(words $(FINAL_RESET_RUNS)) final netlists passed"; exit 1; fi
