TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# versions, part of every stage stamp
TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; poppy --version; eqcheck --version)

comma := ,
empty :=
space := $(empty) $(empty)

# synthesis, slow corner, lvt first
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(ASAP7_LIB_DIR)/fakeram_256x128.lib
SYNTH_THREADS ?= 8
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1

# place and route
export OPENROAD_EXE := $(shell command -v laypnr)

# The tree builder spends skew on timing unless a bound is given, and
# delays whole trees to spare hold buffers, which raises every insertion
# delay.
export SRU_CTS_ARGS = -max_skew 40 -no_tree_balance

# Hold repair pads ends that already meet the hold margin unless told to
# keep nothing in hand beyond it. In r23 that padding was 2,225 of the
# 3,895 hold buffers added at global route.
export SRU_REPAIR_TIMING_ARGS = -hold_missed_only

# wire estimates at global route, from the extraction rules
export SRU_ESTIMATE_TCL = $(abspath $(TOOLS_DIR)/estimate_rules.tcl)
TOOLS_LAYOUT_FILES = $(TOOLS_DIR)/estimate_rules.tcl

# The flow takes the synthesized netlist as it stands. Its own synthesis
# results are marked as up to date, since it would otherwise redo every
# stage on each call.
export SYNTH_NETLIST_FILES = $(abspath $(SYNTH_NETLIST))
FLOW_KEEP_SYNTH = -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# simulation
simulate = poppy sim $(addprefix -I ,$(2)) $(1) --top $(3) --seed 1 $(4)
