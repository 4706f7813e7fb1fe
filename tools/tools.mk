# Synthesis, place-and-route and simulation tools of the snapshot cycler.
# The rest of the build names only the variables below.

TOOLS_MK = 1
THREADS ?= 8

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
ASAP7_LIB_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                   SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SYNTH_VT ?= RVT LVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(ASAP7_LIB_GROUPS)))) \
             $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
SYNTH_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SYNTH_MACROS = fakeram_256x128 fakeregfile_128x64
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
                  DHL* DLL*
SYNTH_CLOCK_GATING ?= 1
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R
SYNTH_EFFORT ?= medium

# gatesyn reads its settings from the environment
synth_env = SYNTH_TOP='$(FLOW_TOP)' SYNTH_FILES='$(FLOW_RTL)' SYNTH_INCLUDES='$(FLOW_INCLUDES)' \
            SYNTH_DEFINES='$(FLOW_DEFINES)' SYNTH_OUT_DIR='$(1)' SYNTH_THREADS=$(THREADS) SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
            SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) \
            SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_MACROS='$(SYNTH_MACROS)' SYNTH_BOXES='$(SYNTH_BOXES)' SYNTH_EFFORT=$(SYNTH_EFFORT) \
            SYNTH_SDC=constraints/func.sdc SYNTH_SDC_DIR=/opt/signoff
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) --run-record $(1)/run.json $(SYNTH_SCRIPT)

# laypnr settings that OpenROAD lacks
# The tree builder trades skew for slack unless -max_skew bounds it; the port registers must stay near the
# mean clock arrival and the two clocks must meet at their crossing, so the tree is held to 30 ps.
PNR_CTS_BUFFERS = BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
ifeq ($(REVISION),trailer)
PNR_CTS_BUFFERS = BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
endif
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
               -buf_list {$(PNR_CTS_BUFFERS)} -max_skew 30
PNR_ECO_REPAIR = $(CURDIR)/tools/eco_repair.tcl
PNR_POST_PDN = $(CURDIR)/tools/pdn_rail_ends.tcl
