# Four-state run of one unit bench: $(call unit_sim_cmd,TOP,ABSOLUTE_FILES,OUT_DIR,SEED).
# It exits non-zero on $error or a failed assertion.

ifndef TOOLS_MK
include tools/tools.mk
endif

UNIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

unit_sim_cmd = cd $(3) && $(SIM_EXE) sim --threads 1 --top $(1) --seed $(4) \
               $(2) -v $(UNIT_CELL_MODELS)
