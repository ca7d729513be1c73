# Tools of the flow and their command lines (tools/README.rst)

# Synthesis: gatesyn tools/synth.tcl TOP SDC OUT_DIR RTL_FILES..
SYNTH := gatesyn tools/synth.tcl
SYNTH_SUMMARY := grep -E 'FLOW-04[0126]|^(cells|registers|area|worst slack|total negative slack) '

# A constraint that synthesis can't apply is only a warning there, so the log is searched for it.
SYNTH_REFUSED := SDC-002

# Layout stages: the router runs an OpenROAD Tcl script and exits. Its own
# settings beyond OpenROAD's commands are in router_settings.tcl.
PNR := ROUTER_SETTINGS=tools/router_settings.tcl laypnr -exit

# Pictures come from OpenROAD, since the router draws none.
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit

# Simulation of the testbench in four states
SIM := poppy sim

# $(call SIM_RUN,FILE_LIST,TOP): compiles and runs at once, in four states, on one thread
SIM_RUN = $(SIM) -f $(1) --top $(2) --threads 1

# Netlists start from X with the kit's cell models, without their timing paths and checks.
SIM_NETLIST := -nospecify
