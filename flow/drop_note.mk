# Note of what the trailer revision changes against the base, from both revisions' sign-off runs

PYTHON ?= python3

DROP_NOTE_BASE_RUN ?=
DROP_NOTE_TRAILER_RUN ?=
DROP_NOTE_UNITS_RUN ?=
DROP_NOTE_BASE_REPORTS ?= build/signoff/snap_cycler/report.json
DROP_NOTE_TRAILER_REPORTS ?= build/signoff/snap_cycler_trailer/report.json
DROP_NOTE_BASE_FLOW ?= build/flow
DROP_NOTE_OUT ?= doc/trailer_changes.rst
DROP_NOTE_ARGS ?=
DROP_NOTE_BAD = build/drop_note/bad

drop_note = $(PYTHON) flow/drop_note.py --base-run $(DROP_NOTE_BASE_RUN) --trailer-run $(DROP_NOTE_TRAILER_RUN) \
    --units-run $(DROP_NOTE_UNITS_RUN) --trailer-report $(DROP_NOTE_TRAILER_REPORTS) $(DROP_NOTE_ARGS)

.PHONY: drop-note drop-note-runs drop-note-bad

drop-note-runs:
	@test -n "$(DROP_NOTE_BASE_RUN)" -a -n "$(DROP_NOTE_TRAILER_RUN)" -a -n "$(DROP_NOTE_UNITS_RUN)" \
	    || { echo "drop-note: name DROP_NOTE_BASE_RUN, DROP_NOTE_TRAILER_RUN and DROP_NOTE_UNITS_RUN"; exit 1; }

drop-note: drop-note-runs
	$(drop_note) --base-report $(DROP_NOTE_BASE_REPORTS) --base-flow $(DROP_NOTE_BASE_FLOW) --out $(DROP_NOTE_OUT)

# the note must fail on a missing report, an IR figure it cannot read and a clock report line cut short
# $(call drop_note_fails,CASE,ARGUMENTS,PATTERN)
drop_note_fails = $(drop_note) --draft $(2) --out $(DROP_NOTE_BAD)/$(1).rst > $(DROP_NOTE_BAD)/$(1).log 2>&1; \
    if [ $$? -eq 0 ] || ! grep -q -E '^drop_note: FAIL .*$(3)' $(DROP_NOTE_BAD)/$(1).log; then \
        cat $(DROP_NOTE_BAD)/$(1).log; echo "drop-note: did not fail as expected on $(1)"; exit 1; fi; \
    cat $(DROP_NOTE_BAD)/$(1).log; echo "drop-note: failed on $(1), as it must"

DROP_NOTE_BAD_REPORTS = $(addprefix $(DROP_NOTE_BAD)/,$(subst /,_,$(DROP_NOTE_BASE_REPORTS)))
DROP_NOTE_BAD_FLOW = $(DROP_NOTE_BAD)/flow

drop-note-bad: drop-note-runs
	@rm -rf $(DROP_NOTE_BAD) && mkdir -p $(DROP_NOTE_BAD_FLOW)/orfs/reports/asap7/snap_cycler/base
	@$(call drop_note_fails,missing_report,--base-report $(DROP_NOTE_BAD)/report.json \
	    --base-flow $(DROP_NOTE_BASE_FLOW),base report: no file)

	@for report in $(DROP_NOTE_BASE_REPORTS); do \
	    sed -f tests/cases/drop_note_ir_unreadable.sed $$report > $(DROP_NOTE_BAD)/$$(echo $$report | tr / _); done
	@grep -q '"about ' $(DROP_NOTE_BAD_REPORTS) || { echo "drop-note: no IR drop item in the base reports"; exit 1; }
	@$(call drop_note_fails,ir_unreadable,--base-report $(DROP_NOTE_BAD_REPORTS) --base-flow $(DROP_NOTE_BASE_FLOW),\
	    IR item drop/VDD not understood)

	@ln -s $(abspath $(DROP_NOTE_BASE_FLOW))/final $(DROP_NOTE_BAD_FLOW)/final
	@ln -s $(abspath $(DROP_NOTE_BASE_FLOW))/orfs/results $(DROP_NOTE_BAD_FLOW)/orfs/results
	@ln -s $(abspath $(DROP_NOTE_BASE_FLOW))/orfs/logs $(DROP_NOTE_BAD_FLOW)/orfs/logs
	@sed -f tests/cases/drop_note_clock_line_cut.sed \
	    $(DROP_NOTE_BASE_FLOW)/orfs/reports/asap7/snap_cycler/base/clock_groups.rpt \
	    > $(DROP_NOTE_BAD_FLOW)/orfs/reports/asap7/snap_cycler/base/clock_groups.rpt
	@$(call drop_note_fails,clock_line_cut,--base-report $(DROP_NOTE_BASE_REPORTS) --base-flow $(DROP_NOTE_BAD_FLOW),\
	    clock groups .* line [0-9]+ not understood)
