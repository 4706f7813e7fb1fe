# Abstract and timing views of the routed block in the final folder, for the chip. Included by flow.mk.
# FLOW_FINAL=DIR on the command line makes the views of an existing final folder without the layout stages.

VIEWS_CORNERS = SS TT FF
VIEWS_VT = RVT LVT SLVT
VIEWS_CLOCKS = clk axi_clk
VIEWS_TOP = snap_cycler
VIEWS_LAYOUT = $(if $(filter command line,$(origin FLOW_FINAL)),,gds)
VIEWS_WORK = $(dir $(patsubst %/,%,$(FLOW_FINAL)))views
VIEWS_CHECK = $(PYTHON) flow/check_views.py --top $(VIEWS_TOP) $(addprefix --clock ,$(VIEWS_CLOCKS))

# The trailer revision keeps the base's outline, pins and macro places, so its check compares its abstract and
# macros with those in the base's final folder.
ifeq ($(REVISION),trailer)
VIEWS_MATCH ?= build/flow/final
endif
VIEWS_MATCH_ARGS = $(if $(VIEWS_MATCH),--match-lef $(VIEWS_MATCH)/$(VIEWS_TOP).lef --def $(FLOW_FINAL)/$(VIEWS_TOP).def \
    --match-def $(VIEWS_MATCH)/$(VIEWS_TOP).def $(addprefix --macro ,$(SYNTH_MACROS)))

# cell libraries of one corner; the macros have typical views only, which serve every corner as in the flow
views_libs = $(foreach vt,$(VIEWS_VT),\
                 $(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst _SS_,_$(1)_,$(subst %,$(vt),$(ASAP7_LIB_GROUPS))))) \
             $(foreach macro,$(SYNTH_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

# run one session of flow/views.tcl: $(call views_session,NAME,ENVIRONMENT)
views_session = start=$$(date +%s); \
    env $(2) $(PNR_EXE) -exit -no_init -threads 1 flow/views.tcl > $(VIEWS_WORK)/$(1).log 2>&1 \
    || { tail -n 5 $(VIEWS_WORK)/$(1).log; echo "views: $(1) failed, see $(VIEWS_WORK)/$(1).log"; exit 1; }; \
    echo "views: $(1) written in $$(( $$(date +%s) - start )) s"

.PHONY: views views-lef $(addprefix views-,$(VIEWS_CORNERS)) views-bad views-bad-match

views: views-lef $(addprefix views-,$(VIEWS_CORNERS))
	@$(VIEWS_CHECK) --netlist $(FLOW_FINAL)/$(VIEWS_TOP).v --lef $(FLOW_FINAL)/$(VIEWS_TOP).lef \
	    $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(FLOW_FINAL)/$(VIEWS_TOP)_$(corner).lib \
	    --sdc $(corner)=$(VIEWS_WORK)/$(VIEWS_TOP)_$(corner).sdc) $(VIEWS_MATCH_ARGS) > $(VIEWS_WORK)/check.log 2>&1; \
	    status=$$?; cat $(VIEWS_WORK)/check.log; exit $$status

views-lef: $(VIEWS_LAYOUT)
	@mkdir -p $(VIEWS_WORK)
	@$(STAMP) $(VIEWS_WORK)/stamps/lef --in $(FLOW_FINAL)/$(VIEWS_TOP).odb flow/views.tcl \
	    --out $(FLOW_FINAL)/$(VIEWS_TOP).lef -- \
	    sh -c '$(call views_session,lef,VIEWS_DB=$(FLOW_FINAL)/$(VIEWS_TOP).odb VIEWS_LEF=$(FLOW_FINAL)/$(VIEWS_TOP).lef)'

$(addprefix views-,$(VIEWS_CORNERS)): views-%: $(VIEWS_LAYOUT)
	@mkdir -p $(VIEWS_WORK)
	@$(STAMP) $(VIEWS_WORK)/stamps/$* --in $(FLOW_FINAL)/$(VIEWS_TOP).odb $(FLOW_FINAL)/$(VIEWS_TOP).spef \
	    flow/views.tcl constraints/views.sdc constraints/func.sdc --set LIBS='$(call views_libs,$*)' \
	    --out $(FLOW_FINAL)/$(VIEWS_TOP)_$*.lib $(VIEWS_WORK)/$(VIEWS_TOP)_$*.sdc -- \
	    sh -c '$(call views_session,$*,VIEWS_CORNER=$* VIEWS_LIBS="$(call views_libs,$*)" \
	        VIEWS_DB=$(FLOW_FINAL)/$(VIEWS_TOP).odb VIEWS_SPEF=$(FLOW_FINAL)/$(VIEWS_TOP).spef \
	        VIEWS_SDC=constraints/views.sdc VIEWS_WRITTEN_SDC=$(VIEWS_WORK)/$(VIEWS_TOP)_$*.sdc \
	        VIEWS_LIB=$(FLOW_FINAL)/$(VIEWS_TOP)_$*.lib)'

# the check must fail on an abstract without one pin, on a view with a line it cannot read, and on a missing view
VIEWS_BAD = $(VIEWS_WORK)/bad
views_bad_run = $(VIEWS_CHECK) --netlist $(FLOW_FINAL)/$(VIEWS_TOP).v $(2) > $(VIEWS_BAD)/$(1).log 2>&1; \
    if [ $$? -eq 0 ] || ! grep -q -E '^VIEWS FAIL $(3)' $(VIEWS_BAD)/$(1).log; then \
        cat $(VIEWS_BAD)/$(1).log; echo "views: the check did not fail as expected on $(1)"; exit 1; fi; \
    grep '^VIEWS FAIL' $(VIEWS_BAD)/$(1).log; echo "views: the check failed on $(1), as it must"

views-bad: views
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@sed -f tests/cases/views_lef_pin_removed.sed $(FLOW_FINAL)/$(VIEWS_TOP).lef > $(VIEWS_BAD)/$(VIEWS_TOP).lef
	@sed -f tests/cases/views_lib_unreadable.sed $(FLOW_FINAL)/$(VIEWS_TOP)_SS.lib > $(VIEWS_BAD)/$(VIEWS_TOP)_SS.lib
	@$(call views_bad_run,pin_removed,--lef $(VIEWS_BAD)/$(VIEWS_TOP).lef \
	    --liberty SS=$(FLOW_FINAL)/$(VIEWS_TOP)_SS.lib,abstract: netlist port s_axi_rdata\[7\] has no pin$$)
	@$(call views_bad_run,unreadable,--lef $(FLOW_FINAL)/$(VIEWS_TOP).lef \
	    --liberty SS=$(VIEWS_BAD)/$(VIEWS_TOP)_SS.lib,SS Liberty: line [0-9]+: .area. is followed by)
	@$(call views_bad_run,missing,--lef $(FLOW_FINAL)/$(VIEWS_TOP).lef \
	    --liberty SS=$(VIEWS_BAD)/$(VIEWS_TOP)_XX.lib,SS Liberty: no file)

# the trailer's check must fail on its abstract with one pin moved along the north edge
views-bad-match: VIEWS_BAD = $(VIEWS_WORK)/bad_match
views-bad-match: views
	@test -n "$(VIEWS_MATCH)" || { echo "views-bad-match: compares two revisions, run it with REVISION=trailer"; exit 1; }
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@awk -v pin='s_axi_rdata[7]' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	    inside && $$1 == "RECT" { $$2 += 1.08; $$4 += 1.08 } $$1 == "END" && $$2 == pin { inside = 0 } { print }' \
	    $(FLOW_FINAL)/$(VIEWS_TOP).lef > $(VIEWS_BAD)/$(VIEWS_TOP).lef
	@! cmp -s $(FLOW_FINAL)/$(VIEWS_TOP).lef $(VIEWS_BAD)/$(VIEWS_TOP).lef \
	    || { echo "views: s_axi_rdata[7] was not found in the abstract to move"; exit 1; }
	@$(call views_bad_run,pin_moved,--lef $(VIEWS_BAD)/$(VIEWS_TOP).lef --liberty SS=$(FLOW_FINAL)/$(VIEWS_TOP)_SS.lib \
	    $(VIEWS_MATCH_ARGS),match: pin s_axi_rdata\[7\] lies at M5 )
