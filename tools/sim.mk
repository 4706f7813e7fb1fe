# Four-state runs of the project's own checks, from an all-X start.
# $(call sim_fourstate_cmd,TOP,SOURCES,LIBRARIES) takes a module from the libraries only where the sources have
# none, and exits non-zero on $error or a failed assertion. sim_gate_cmd runs a netlist with the cells' timing
# blocks left out.

ifndef TOOLS_MK
include tools/tools.mk
endif

sim_fourstate_cmd = $(SIM_EXE) sim --threads 1 --timescale 1ns/1ps --top $(1) $(2) $(addprefix -v ,$(3))
sim_gate_cmd = $(call sim_fourstate_cmd,$(1),$(2),$(3)) -nospecify
