# SYNTHESIS
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := $(LEG_ROOT)/tools/synth.tcl
SYNTH_RUN = $(SYNTH_EXE) $(SYNTH_SCRIPT)
# The reference of a top module (first argument) on a list of Liberty files (second).
SYNTH_REF = $(SYNTH_EXE) ref --top $(1) --remove-port scan_out --threads 8 $(addprefix --lib ,$(2))
SYNTH_REF_RUN = $(call SYNTH_REF,leg_matcher,$(SYNTH_LIBS))
SYNTH_LIBS = $(SLOW_LIBS)
# Lines of the synthesis log worth printing: the size and timing summary and the warnings.
SYNTH_SUMMARY := FLOW-040|Warning

# PLACE AND ROUTE
# The stock flow runs on the router through OPENROAD_EXE.
export OPENROAD_EXE := /usr/local/bin/laypnr
PNR_THREADS := 8
PNR_RUN = $(OPENROAD_EXE) -exit -no_splash -threads $(PNR_THREADS)

# EQUIVALENCE
EQUIV_EXE := eqcheck
EQUIV_JOB := $(LEG_ROOT)/tools/eqcheck_job.yaml
EQUIV_NETLIST_SCRIPT := $(LEG_ROOT)/tools/eqcheck_netlist.tcl
EQUIV_RUN = $(EQUIV_EXE) --config
# The job file of a top module (first argument) on a list of Liberty files (second).
EQUIV_JOB_FOR = sed -e 's|LIBERTY_FILES|[$(shell echo $(2) | sed 's/ /, /g')]|' \
	-e 's|^\(verilog_design[12]_top:\) leg_matcher$$|\1 $(1)|' $(EQUIV_JOB)

# SIMULATION
# Netlists run from X with the kit's cell models and no specify blocks.
SIM_EXE := poppy
SIM_NETLIST_RUN = $(SIM_EXE) sim -nospecify --threads 8 --top
# The RTL runs in four states with the kit's cell models for its clock gates.
SIM_RTL_RUN = $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --threads 4 --top

# PICTURES
# The router draws no picture, so the layout is drawn by OpenROAD from the DEF.
IMAGE_EXE := openroad
