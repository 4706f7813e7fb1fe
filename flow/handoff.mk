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

# The drop report is handed over from the revision's sign-off run, whose folder depends on the configuration and
# on the run's --out. HANDOFF_SIGNOFF_RUN=DIR names another run.
HANDOFF_SIGNOFF_CONFIG ?= signoff/snap_cycler$(if $(filter trailer,$(REVISION)),_trailer).toml
HANDOFF_SIGNOFF_RUN ?= build/signoff/$(basename $(notdir $(HANDOFF_SIGNOFF_CONFIG)))
HANDOFF_IR_FILES = $(HANDOFF_TOP)_ir.rpt $(HANDOFF_TOP)_VDD.voltage.csv $(HANDOFF_TOP)_VSS.voltage.csv
handoff_ir = $(HANDOFF_REPORT) ir --run $(1) --config $(2) --top $(HANDOFF_TOP) --def $(3) \
    --title "Static drop of $(HANDOFF_TOP), $(REVISION) revision" --out $(4)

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

.PHONY: handoff handoff-files handoff-ir handoff-ir-bad $(HANDOFF_SDC_TARGETS) $(HANDOFF_TIMING_TARGETS)

handoff: $(HANDOFF_SDC_TARGETS) $(HANDOFF_TIMING_TARGETS) handoff-ir
	@$(HANDOFF_REPORT) timing --work $(HANDOFF_WORK) --title "Timing of $(HANDOFF_TOP), $(REVISION) revision" \
	    $(addprefix --mode ,$(HANDOFF_MODES)) $(addprefix --corner ,$(HANDOFF_CORNERS)) \
	    --out $(HANDOFF_DIR)/$(HANDOFF_TOP)_timing.rpt
	@missing=0; for file in $(HANDOFF_LAYOUT_FILES) $(notdir $(handoff_spefs)) \
	        $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)_$(mode).sdc) $(HANDOFF_TOP)_timing.rpt $(HANDOFF_IR_FILES); do \
	    test -s $(HANDOFF_DIR)/$$file || { echo "handoff: no $(HANDOFF_DIR)/$$file"; missing=1; }; done; \
	    exit $$missing
	@sed -n '/^mode  *corner  *setup worst/,/^$$/p' $(HANDOFF_DIR)/$(HANDOFF_TOP)_timing.rpt
	@sed -n '/^rail /,/^$$/p' $(HANDOFF_DIR)/$(HANDOFF_TOP)_ir.rpt
	@echo "handoff: $(REVISION) revision in $(HANDOFF_DIR), drop from $(HANDOFF_SIGNOFF_RUN)"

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

# static drop of the sign-off run, on the DEF of this set
handoff-ir: handoff-files
	@$(call handoff_ir,$(HANDOFF_SIGNOFF_RUN),$(HANDOFF_SIGNOFF_CONFIG),$(HANDOFF_DIR)/$(HANDOFF_TOP).def,\
	    $(HANDOFF_DIR)/$(HANDOFF_TOP)_ir.rpt)

# the drop report must fail on a missing run or report, an ir check that is missing, failed or unreadable, a run
# of another configuration and a layout other than the one that the run checked
# $(call handoff_ir_fails,CASE,RUN,CONFIG,DEF,PATTERN)
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_BAD_CONFIG = signoff/snap_cycler$(if $(filter trailer,$(REVISION)),,_trailer).toml
handoff_ir_fails = mkdir -p $(HANDOFF_BAD)/$(1); \
    $(call handoff_ir,$(2),$(3),$(4),$(HANDOFF_BAD)/$(1)/$(HANDOFF_TOP)_ir.rpt) > $(HANDOFF_BAD)/$(1).log 2>&1; \
    if [ $$? -eq 0 ] || ! grep -q -E '^handoff: ir report: $(strip $(5))' $(HANDOFF_BAD)/$(1).log \
            || [ -e $(HANDOFF_BAD)/$(1)/$(HANDOFF_TOP)_ir.rpt ]; then \
        cat $(HANDOFF_BAD)/$(1).log; echo "handoff: the drop report did not fail as expected on $(1)"; exit 1; fi; \
    cat $(HANDOFF_BAD)/$(1).log; echo "handoff: the drop report failed on $(1), as it must"

handoff-ir-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@$(PYTHON) tests/cases/handoff_ir_bad.py --run $(HANDOFF_SIGNOFF_RUN) --def $(FLOW_FINAL)/$(HANDOFF_TOP).def \
	    --out $(HANDOFF_BAD)
	@$(call handoff_ir_fails,no_run,$(HANDOFF_BAD)/absent_run,$(HANDOFF_SIGNOFF_CONFIG),\
	    $(FLOW_FINAL)/$(HANDOFF_TOP).def,no sign-off run folder )
	@mkdir -p $(HANDOFF_BAD)/empty_run
	@$(call handoff_ir_fails,no_report,$(HANDOFF_BAD)/empty_run,$(HANDOFF_SIGNOFF_CONFIG),\
	    $(FLOW_FINAL)/$(HANDOFF_TOP).def,no file \S+/empty_run/report.json$$)
	@$(call handoff_ir_fails,ir_missing,$(HANDOFF_BAD)/ir_missing_run,$(HANDOFF_SIGNOFF_CONFIG),\
	    $(FLOW_FINAL)/$(HANDOFF_TOP).def,.* no ir check \(not run\)$$)
	@$(call handoff_ir_fails,ir_failed,$(HANDOFF_BAD)/ir_failed_run,$(HANDOFF_SIGNOFF_CONFIG),\
	    $(FLOW_FINAL)/$(HANDOFF_TOP).def,.* the ir check did not pass \(status fail\)$$)
	@$(call handoff_ir_fails,ir_unreadable,$(HANDOFF_BAD)/ir_unreadable_run,$(HANDOFF_SIGNOFF_CONFIG),\
	    $(FLOW_FINAL)/$(HANDOFF_TOP).def,.* ir item drop/VDD not understood: about )
	@$(call handoff_ir_fails,other_configuration,$(HANDOFF_SIGNOFF_RUN),$(HANDOFF_BAD_CONFIG),\
	    $(FLOW_FINAL)/$(HANDOFF_TOP).def,.* is a run of configuration \S+$(comma) not \S+ )
	@$(call handoff_ir_fails,other_layout,$(HANDOFF_SIGNOFF_RUN),$(HANDOFF_SIGNOFF_CONFIG),\
	    $(HANDOFF_BAD)/$(HANDOFF_TOP).def,.* is not the layout that the run checked as )
