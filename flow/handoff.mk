# Hand-off of one revision to the chip, in build/handoff/REVISION. Included by flow.mk after flow/views.mk.
# FLOW_FINAL=DIR on the command line hands off an existing final folder without the layout stages.

HANDOFF_DIR = build/handoff/$(REVISION)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_TOP = $(VIEWS_TOP)
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = $(VIEWS_CORNERS)
HANDOFF_DB = $(HANDOFF_DIR)/$(HANDOFF_TOP).odb
HANDOFF_LAYOUT_FILES = $(addprefix $(HANDOFF_TOP).,odb def gds v lef) \
                       $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_$(corner).lib)
HANDOFF_REPORT = $(PYTHON) flow/handoff_report.py

# the kit's supply at each corner
HANDOFF_SUPPLY_SS = 0.63
HANDOFF_SUPPLY_TT = 0.70
HANDOFF_SUPPLY_FF = 0.77

handoff_spef = $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(1).spef
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(corner)))

# run one session of the router: $(call handoff_session,NAME,SCRIPT,ENVIRONMENT)
handoff_session = mkdir -p $(HANDOFF_WORK)/$(1); start=$$(date +%s); \
    env $(3) $(PNR_EXE) -exit -no_init -threads 1 $(2) > $(HANDOFF_WORK)/$(1)/session.log 2>&1 \
    || { tail -n 5 $(HANDOFF_WORK)/$(1)/session.log; echo "handoff: $(1) failed, see $(HANDOFF_WORK)/$(1)/session.log"; \
         exit 1; }; \
    echo "handoff: $(1) done in $$(( $$(date +%s) - start )) s"

HANDOFF_SDC_TARGETS = $(addprefix handoff-sdc-,$(HANDOFF_MODES))
HANDOFF_TIMING_TARGETS = $(foreach mode,$(HANDOFF_MODES),$(addprefix handoff-timing-$(mode)-,$(HANDOFF_CORNERS)))
HANDOFF_IR_TARGETS = $(addprefix handoff-ir-,$(HANDOFF_CORNERS))

.PHONY: handoff handoff-files $(HANDOFF_SDC_TARGETS) $(HANDOFF_TIMING_TARGETS) $(HANDOFF_IR_TARGETS)

handoff: $(HANDOFF_SDC_TARGETS) $(HANDOFF_TIMING_TARGETS) $(HANDOFF_IR_TARGETS)
	@$(HANDOFF_REPORT) timing --work $(HANDOFF_WORK) --title "Timing of $(HANDOFF_TOP), $(REVISION) revision" \
	    $(addprefix --mode ,$(HANDOFF_MODES)) $(addprefix --corner ,$(HANDOFF_CORNERS)) \
	    --out $(HANDOFF_DIR)/$(HANDOFF_TOP)_timing.rpt
	@$(HANDOFF_REPORT) ir --work $(HANDOFF_WORK) --title "Static drop of $(HANDOFF_TOP), $(REVISION) revision" \
	    $(addprefix --corner ,$(HANDOFF_CORNERS)) --out $(HANDOFF_DIR)/$(HANDOFF_TOP)_ir.rpt
	@missing=0; for file in $(HANDOFF_LAYOUT_FILES) $(notdir $(handoff_spefs)) \
	        $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)_$(mode).sdc) $(HANDOFF_TOP)_timing.rpt $(HANDOFF_TOP)_ir.rpt; do \
	    test -s $(HANDOFF_DIR)/$$file || { echo "handoff: no $(HANDOFF_DIR)/$$file"; missing=1; }; done; \
	    exit $$missing
	@sed -n '/^mode  *corner  *setup worst/,/^$$/p' $(HANDOFF_DIR)/$(HANDOFF_TOP)_timing.rpt
	@sed -n '/^corner/,$$p' $(HANDOFF_DIR)/$(HANDOFF_TOP)_ir.rpt
	@echo "handoff: $(REVISION) revision in $(HANDOFF_DIR)"

# layout and views as the flow left them
# The kit's extraction rules hold one RC corner, so every corner's parasitics are the flow's one extraction.
handoff-files: $(VIEWS_LAYOUT) views
	@mkdir -p $(HANDOFF_DIR)
	@for file in $(HANDOFF_LAYOUT_FILES); do \
	    cmp -s $(FLOW_FINAL)/$$file $(HANDOFF_DIR)/$$file || cp $(FLOW_FINAL)/$$file $(HANDOFF_DIR)/$$file || exit 1; done
	@for spef in $(handoff_spefs); do \
	    cmp -s $(FLOW_FINAL)/$(HANDOFF_TOP).spef $$spef || cp $(FLOW_FINAL)/$(HANDOFF_TOP).spef $$spef || exit 1; done

# constraints of each mode as the chip reads them, with every corner loaded so that the port budgets' reference
# pins suit them all
$(HANDOFF_SDC_TARGETS): handoff-sdc-%: handoff-files
	@$(STAMP) $(HANDOFF_WORK)/stamps/sdc_$* --in $(HANDOFF_DB) $(handoff_spefs) flow/handoff_timing.tcl \
	    constraints/$*.sdc --set $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)='$(call views_libs,$(corner))') \
	    --out $(HANDOFF_DIR)/$(HANDOFF_TOP)_$*.sdc -- \
	    sh -c '$(call handoff_session,sdc_$*,flow/handoff_timing.tcl,HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	        $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call views_libs,$(corner))" \
	            HANDOFF_SPEF_$(corner)=$(call handoff_spef,$(corner))) \
	        HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=constraints/$*.sdc \
	        HANDOFF_WRITTEN_SDC=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$*.sdc)'

# timing of each mode at each corner, one corner a session
handoff_mode = $(word 1,$(subst -, ,$(1)))
handoff_corner = $(word 2,$(subst -, ,$(1)))
$(HANDOFF_TIMING_TARGETS): handoff-timing-%: handoff-files
	@$(STAMP) $(HANDOFF_WORK)/stamps/timing_$* --in $(HANDOFF_DB) $(call handoff_spef,$(call handoff_corner,$*)) \
	    flow/handoff_timing.tcl constraints/$(call handoff_mode,$*).sdc \
	    --set LIBS='$(call views_libs,$(call handoff_corner,$*))' \
	    --out $(addprefix $(HANDOFF_WORK)/$(subst -,_,$*)/,summary.tsv clock_pairs.tsv paths.rpt ports.tsv) -- \
	    sh -c '$(call handoff_session,$(subst -,_,$*),flow/handoff_timing.tcl,\
	        HANDOFF_CORNERS=$(call handoff_corner,$*) \
	        HANDOFF_LIBS_$(call handoff_corner,$*)="$(call views_libs,$(call handoff_corner,$*))" \
	        HANDOFF_SPEF_$(call handoff_corner,$*)=$(call handoff_spef,$(call handoff_corner,$*)) \
	        HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=constraints/$(call handoff_mode,$*).sdc \
	        HANDOFF_WRITTEN_SDC=$(HANDOFF_WORK)/$(subst -,_,$*)/constraints.sdc \
	        HANDOFF_REPORTS=$(HANDOFF_WORK)/$(subst -,_,$*))'

# static drop on both rails at each corner, in functional mode
$(HANDOFF_IR_TARGETS): handoff-ir-%: handoff-files
	@$(STAMP) $(HANDOFF_WORK)/stamps/ir_$* --in $(HANDOFF_DB) $(call handoff_spef,$*) flow/handoff_ir.tcl \
	    flow/final_pre.tcl constraints/func.sdc --set LIBS='$(call views_libs,$*)' SUPPLY=$(HANDOFF_SUPPLY_$*) \
	    --out $(addprefix $(HANDOFF_WORK)/ir_$*/,session.log VDD.voltage.csv VSS.voltage.csv) -- \
	    sh -c '$(call handoff_session,ir_$*,flow/handoff_ir.tcl,HANDOFF_LIBS="$(call views_libs,$*)" \
	        HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(call handoff_spef,$*) HANDOFF_SDC=constraints/func.sdc \
	        HANDOFF_SUPPLY=$(HANDOFF_SUPPLY_$*) HANDOFF_REPORTS=$(HANDOFF_WORK)/ir_$*)'
