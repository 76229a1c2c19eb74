# Bellbird-DWC sign-off

CHECKS := $(FLOW_BUILD)/checks
ROUTED ?= $(RESULTS)/6_final.odb
ROUTED_SPEF ?= $(if $(filter %/6_final.odb,$(ROUTED)),$(RESULTS)/6_final.spef)
FINAL_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt

VIEWS := $(FLOW_BUILD)/views
VIEWS_SDC := constraints/bellbird_dwc.views.sdc
HANDOFF := $(FLOW_BUILD)/handoff
VIEW_CORNERS := views-WC views-TC views-BC
HANDOFF_SDC := handoff-sdc-func handoff-sdc-shift
CLOCK_CORNERS := check-clock-WC check-clock-TC check-clock-BC
LIBERTY_CORNERS := check-liberty-WC check-liberty-TC check-liberty-BC
PORT_CORNERS := report-ports-WC report-ports-TC report-ports-BC
PATH_REPORTS := report-paths-func-WC-setup report-paths-func-BC-hold
OWN_CHECKS := $(CLOCK_CORNERS) check-clock-bad check-routed check-routed-bad check-routed-keepout-bad report-ports-bad \
    $(LIBERTY_CORNERS) check-liberty-bad \
    reset-xcheck reset-xcheck-bad reset-xcheck-netlist reset-xcheck-netlist-bad scan-shift scan-shift-bad
POWER_STEPS := power-groups power-groups-bad grid-drop-routed grid-drop-routed-bad
ATPG_STEPS := atpg atpg-patterns atpg-patterns-bad
SIGNOFF_STEPS := $(VIEW_CORNERS) lef-keepout handoff signoff-run $(PORT_CORNERS) report-cells hold-classes $(PATH_REPORTS) \
    $(OWN_CHECKS) $(POWER_STEPS) $(ATPG_STEPS)

.PHONY: signoff signoff-steps signoff-scripts signoff-run lef-keepout handoff $(VIEW_CORNERS) $(HANDOFF_SDC) $(PORT_CORNERS) report-cells hold-classes \
    $(PATH_REPORTS) $(OWN_CHECKS)

# Print each step's outcome from its marker, and fail when one is missing
define summary
	@failed=0; \
	for step in $(2); do \
	    if [ -f $(CHECKS)/$$step.passed ]; then echo "$(1): $$step PASS"; \
	    else echo "$(1): $$step FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$(1): $$failed of $(words $(2)) steps failed"; \
	[ $$failed -eq 0 ]
endef

# full sign-off
# Every step runs whatever the others give, so the steps go to a second
# make with -k, and the outcome is read from their markers at the end.
# Four steps run at a time; each is one timing session or simulation.
signoff: final
	@$(MAKE) --no-print-directory signoff-steps

# every sign-off step, on the results that exist
signoff-steps:
	@rm -rf $(CHECKS)
	@mkdir -p $(CHECKS)
	-$(MAKE) --no-print-directory -k -j4 $(SIGNOFF_STEPS)
	@verdict=$$(grep "^SIGNOFF" $(CHECKS)/signoff_run.log 2>/dev/null | tail -n 1); \
	    echo "signoff: verdict $${verdict:-missing}"
	$(call summary,signoff,$(SIGNOFF_STEPS))

# project checks alone, on the results that exist
signoff-scripts:
	@mkdir -p $(CHECKS)
	@rm -f $(addprefix $(CHECKS)/,$(addsuffix .passed,$(OWN_CHECKS)))
	-$(MAKE) --no-print-directory -k $(OWN_CHECKS)
	$(call summary,signoff-scripts,$(OWN_CHECKS))

# views
# Each corner's Liberty views are written in a session of their own: with
# several corners loaded, the fast model takes the slow corner's
# clock-to-output. bellbird_dwc_C.lib holds the latest clock-to-output
# arrivals and bellbird_dwc_C_min.lib the earliest; flow/write_views.tcl
# says why. The WC session writes the LEF abstract. The views stay out of
# the results folder, where the GDS merge would read the abstract as a
# second copy of the block.
$(VIEW_CORNERS): views-%:
	@mkdir -p $(CHECKS) $(VIEWS)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl CORNER=$* \
	    RUN_LOG_NAME_STEM=write_views_$* ROUTED_ODB=$(abspath $(ROUTED)) ROUTED_SPEF=$(abspath $(ROUTED_SPEF)) \
	    VIEWS_SDC=$(CURDIR)/$(VIEWS_SDC) VIEW_BASE=$(VIEWS)/bellbird_dwc_$*_opensta.lib \
	    VIEW_TABLE=$(VIEWS)/bellbird_dwc_$*_outputs.tsv \
	    VIEW_LIB=$(VIEWS)/bellbird_dwc_$*.lib VIEW_MIN_LIB=$(VIEWS)/bellbird_dwc_$*_min.lib \
	    $(if $(filter WC,$*),LEF_OUT=$(VIEWS)/bellbird_dwc.lef)
	@touch $(CHECKS)/$@.passed

# the block's mode constraints, written out with their port budgets resolved
$(HANDOFF_SDC): handoff-sdc-%:
	@mkdir -p $(HANDOFF)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/write_sdc.tcl CORNER=WC \
	    RUN_LOG_NAME_STEM=write_sdc_$* ROUTED_ODB=$(abspath $(ROUTED)) ROUTED_SPEF=$(abspath $(ROUTED_SPEF)) \
	    MODE_SDC=$(CURDIR)/constraints/bellbird_dwc.$*.sdc SDC_OUT=$(HANDOFF)/bellbird_dwc.$*.sdc

# hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC, scan chain order
# and the stuck-at patterns
handoff: $(VIEW_CORNERS) lef-keepout $(HANDOFF_SDC) atpg
	@mkdir -p $(HANDOFF) $(CHECKS)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/bellbird_dwc.gds
	cp $(VIEWS)/bellbird_dwc_keepout.lef $(HANDOFF)/bellbird_dwc.lef
	cp $(foreach corner,WC TC BC,$(VIEWS)/bellbird_dwc_$(corner).lib $(VIEWS)/bellbird_dwc_$(corner)_min.lib) $(HANDOFF)/
	cp $(FINAL_NETLIST) $(HANDOFF)/bellbird_dwc.v
	cp $(ROUTED_SPEF) $(HANDOFF)/bellbird_dwc.spef
	cp $(SCAN_CHAINS) $(HANDOFF)/bellbird_dwc.scan_chains.txt
	cp $(ATPG)/patterns.txt $(HANDOFF)/bellbird_dwc.atpg_patterns.txt
	@ls -l $(HANDOFF)
	@touch $(CHECKS)/$@.passed

lef-keepout: views-WC
	@mkdir -p $(TESTS)
	python3 scripts/lef_keepout.py $(VIEWS)/bellbird_dwc.lef $(VIEWS)/bellbird_dwc_keepout.lef
	python3 scripts/check_lef_keepout.py $(VIEWS)/bellbird_dwc_keepout.lef
	! python3 scripts/check_lef_keepout.py tests/cases/lef_keepout_bad.lef > $(TESTS)/lef_keepout_bad.log
	grep -q "shapes overlap the sensor" $(TESTS)/lef_keepout_bad.log
	@echo "lef-keepout: check_lef_keepout failed on the bad abstract, as it must"
	@touch $(CHECKS)/$@.passed

# sign-off command, which compares the hand-off views with views/
signoff-run: handoff
	@mkdir -p $(CHECKS)
	signoff run signoff/bellbird_dwc.toml --out build/signoff | tee $(CHECKS)/signoff_run.log
	@touch $(CHECKS)/$@.passed

# The power reports and the power table's bad case read sign-off's power
# and activity outputs.
power-groups power-groups-bad grid-drop-routed: signoff-run

# port transitions and loads
# A report for the integration notes. Sign-off's electrical check judges
# the output transitions against the SDC's limit.
# The report also fails where a port's first or last cell stands more than
# 10 um from its pin, and at SS where an output exceeds 100 ps at 10 fF.
REPORT_PORTS = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/report_ports.tcl \
    MODE_SDC=$(CURDIR)/constraints/bellbird_dwc.func.sdc ROUTED_SPEF=$(abspath $(ROUTED_SPEF)) PORT_DISTANCE_LIMIT=10

$(PORT_CORNERS): report-ports-%:
	@mkdir -p $(CHECKS) $(REPORTS)
	$(REPORT_PORTS) CORNER=$* RUN_LOG_NAME_STEM=report_ports_$* ROUTED_ODB=$(abspath $(ROUTED)) \
	    PORT_REPORT=$(abspath $(REPORTS))/ports_$*.tsv $(if $(filter WC,$*),PORT_TRANSITION_LIMIT=100)
	@touch $(CHECKS)/$@.passed

report-ports-bad:
	@mkdir -p $(TESTS) $(CHECKS)
	ROUTED_ODB=$(ROUTED) BAD_ODB=$(TESTS)/ports_bad.odb $(OPENROAD) tests/cases/ports_bad.tcl
	! $(REPORT_PORTS) CORNER=WC RUN_LOG_NAME_STEM=report_ports_bad ROUTED_ODB=$(TESTS)/ports_bad.odb \
	    PORT_REPORT=$(TESTS)/ports_bad.tsv PORT_TRANSITION_LIMIT=100 > $(TESTS)/ports_bad.log
	grep -q "^FAIL port_cells .*krn_ready" $(TESTS)/ports_bad.log
	@grep "^FAIL\|^PASS" $(TESTS)/ports_bad.log
	@echo "report-ports-bad: report_ports failed on the moved buffer, as it must"
	@touch $(CHECKS)/$@.passed

# cell counts by unit, hold buffers and the clk branches at FF
report-cells:
	@mkdir -p $(CHECKS) $(REPORTS)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/report_cells.tcl CORNER=BC \
	    RUN_LOG_NAME_STEM=report_cells ROUTED_ODB=$(abspath $(ROUTED)) ROUTED_SPEF=$(abspath $(ROUTED_SPEF)) \
	    MODE_SDC=$(CURDIR)/constraints/bellbird_dwc.func.sdc CELL_REPORT=$(abspath $(REPORTS))/cells.tsv
	@touch $(CHECKS)/$@.passed

# hold buffers by class: scan hop, scan pin, SRAM pin and logic by unit,
# on the final database and on the routed one before the hold ECO
hold-classes:
	@mkdir -p $(CHECKS) $(REPORTS)
	HOLD_ODB=$(abspath $(ROUTED)) $(OPENROAD) flow/hold_classes.tcl | tee $(REPORTS)/hold_classes.txt
	HOLD_ODB=$(RESULTS)/6_1_fill_routed.odb $(OPENROAD) flow/hold_classes.tcl | tee $(REPORTS)/hold_classes_routed.txt
	@touch $(CHECKS)/$@.passed

# worst paths in func, at sign-off's corners
# Shift is left to sign-off's own reports. With test_mode at 1, OpenSTA
# passes no clock through the ICG cells, so a plain session leaves the gated
# registers untimed in shift.
$(PATH_REPORTS): report-paths-%:
	@mkdir -p $(CHECKS) $(REPORTS)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/report_paths.tcl \
	    CORNER=$(word 2,$(subst -, ,$*)) PATH_CHECK=$(word 3,$(subst -, ,$*)) RUN_LOG_NAME_STEM=report_paths_$* \
	    ROUTED_ODB=$(abspath $(ROUTED)) ROUTED_SPEF=$(abspath $(ROUTED_SPEF)) \
	    MODE_SDC=$(CURDIR)/constraints/bellbird_dwc.$(word 1,$(subst -, ,$*)).sdc PATH_REPORT=$(abspath $(REPORTS))/paths_$*.rpt
	@touch $(CHECKS)/$@.passed

# clock tree and Vt
# The flow's environment gives each corner's Liberty list and the
# extraction rules.
CHECK_CLOCK = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/scripts/check_clock.tcl \
    MODE_SDC=$(CURDIR)/constraints/bellbird_dwc.func.sdc ROUTED_SPEF=$(abspath $(ROUTED_SPEF))

$(CLOCK_CORNERS): check-clock-%:
	@mkdir -p $(CHECKS)
	$(CHECK_CLOCK) CORNER=$* RUN_LOG_NAME_STEM=check_clock_$* ROUTED_ODB=$(abspath $(ROUTED))
	@touch $(CHECKS)/$@.passed

check-clock-bad:
	@mkdir -p $(TESTS) $(CHECKS)
	ROUTED_ODB=$(ROUTED) SKEW_ODB=$(TESTS)/clock_bad_skew.odb VT_ODB=$(TESTS)/clock_bad_vt.odb \
	    $(OPENROAD) tests/cases/clock_bad.tcl
	! $(CHECK_CLOCK) CORNER=WC RUN_LOG_NAME_STEM=check_clock_bad_skew ROUTED_ODB=$(TESTS)/clock_bad_skew.odb \
	    > $(TESTS)/clock_bad_skew.log
	grep -q "^FAIL skew WC" $(TESTS)/clock_bad_skew.log
	! $(CHECK_CLOCK) CORNER=WC RUN_LOG_NAME_STEM=check_clock_bad_vt ROUTED_ODB=$(TESTS)/clock_bad_vt.odb \
	    > $(TESTS)/clock_bad_vt.log
	grep -q "^FAIL slvt_share" $(TESTS)/clock_bad_vt.log
	@grep -h "^FAIL\|check_clock:" $(TESTS)/clock_bad_skew.log $(TESTS)/clock_bad_vt.log
	@echo "check-clock-bad: check_clock failed on both broken copies, as it must"
	@touch $(CHECKS)/$@.passed

# Liberty views against the block's own timing
# Each corner times the block and then the model inside a wrapper with the
# same ports, each in a session of its own, and compares.
CHECK_LIBERTY = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/scripts/check_liberty.tcl \
    VIEWS_SDC=$(CURDIR)/$(VIEWS_SDC) VIEW_LEF=$(VIEWS)/bellbird_dwc.lef

$(LIBERTY_CORNERS): check-liberty-%: views-% views-WC
	@mkdir -p $(CHECKS) $(TESTS)
	$(CHECK_LIBERTY) CORNER=$* LIBERTY_SIDE=block RUN_LOG_NAME_STEM=check_liberty_block_$* \
	    ROUTED_ODB=$(abspath $(ROUTED)) ROUTED_SPEF=$(abspath $(ROUTED_SPEF)) \
	    VIEW_LIB=$(VIEWS)/bellbird_dwc_$*.lib TABLE=$(TESTS)/liberty_block_$*.tsv WRAPPER=$(TESTS)/liberty_wrapper_$*.v
	$(CHECK_LIBERTY) CORNER=$* LIBERTY_SIDE=model RUN_LOG_NAME_STEM=check_liberty_$* \
	    VIEW_LIB=$(VIEWS)/bellbird_dwc_$*.lib VIEW_MIN_LIB=$(VIEWS)/bellbird_dwc_$*_min.lib \
	    TABLE=$(TESTS)/liberty_block_$*.tsv WRAPPER=$(TESTS)/liberty_wrapper_$*.v
	@touch $(CHECKS)/$@.passed

# The bad case moves one setup arc of the slow model by 8 ps.
check-liberty-bad: check-liberty-WC
	@mkdir -p $(CHECKS) $(TESTS)
	python3 tests/cases/liberty_bad.py $(VIEWS)/bellbird_dwc_WC.lib $(TESTS)/liberty_bad_WC.lib
	! $(CHECK_LIBERTY) CORNER=WC LIBERTY_SIDE=model RUN_LOG_NAME_STEM=check_liberty_bad \
	    VIEW_LIB=$(TESTS)/liberty_bad_WC.lib VIEW_MIN_LIB=$(VIEWS)/bellbird_dwc_WC_min.lib \
	    TABLE=$(TESTS)/liberty_block_WC.tsv WRAPPER=$(TESTS)/liberty_wrapper_WC.v > $(TESTS)/liberty_bad.log
	grep -q "^FAIL setup WC" $(TESTS)/liberty_bad.log
	@grep "^FAIL\|check_liberty:" $(TESTS)/liberty_bad.log
	@echo "check-liberty-bad: check_liberty failed on the moved arc, as it must"
	@touch $(CHECKS)/$@.passed

# utilization, pin tracks and the keep-out
check-routed:
	@mkdir -p $(CHECKS)
	ROUTED_ODB=$(ROUTED) $(OPENROAD) scripts/check_routed.tcl
	@touch $(CHECKS)/$@.passed

check-routed-bad:
	@mkdir -p $(TESTS) $(CHECKS)
	ROUTED_ODB=$(ROUTED) BAD_ODB=$(TESTS)/routed_bad.odb $(OPENROAD) tests/cases/routed_bad.tcl
	! ROUTED_ODB=$(TESTS)/routed_bad.odb $(OPENROAD) scripts/check_routed.tcl > $(TESTS)/routed_bad.log
	grep -q "^FAIL result_tracks" $(TESTS)/routed_bad.log
	@grep "^FAIL\|check_routed:" $(TESTS)/routed_bad.log
	@echo "check-routed-bad: check_routed failed on the moved pin, as it must"
	@touch $(CHECKS)/$@.passed

check-routed-keepout-bad:
	@mkdir -p $(TESTS) $(CHECKS)
	ROUTED_ODB=$(ROUTED) BAD_ODB=$(TESTS)/keepout_routed_bad.odb $(OPENROAD) tests/cases/keepout_routed_bad.tcl
	! ROUTED_ODB=$(TESTS)/keepout_routed_bad.odb $(OPENROAD) scripts/check_routed.tcl > $(TESTS)/keepout_routed_bad.log
	grep -q "^FAIL keepout_instances: 1 instances inside {keepout_bad_cell " $(TESTS)/keepout_routed_bad.log
	grep -q "^FAIL keepout_shapes: 0 supply, 4 signal and clock, 0 pin shapes" $(TESTS)/keepout_routed_bad.log
	@grep "^FAIL\|check_routed:" $(TESTS)/keepout_routed_bad.log
	@echo "check-routed-keepout-bad: check_routed failed on the cell and wire in the keep-out, as it must"
	@touch $(CHECKS)/$@.passed

# four-state reset simulation
reset-xcheck:
	@mkdir -p $(CHECKS)
	scripts/reset_xcheck.sh rtl
	@touch $(CHECKS)/$@.passed

reset-xcheck-bad:
	@mkdir -p $(TESTS) $(CHECKS)
	! scripts/reset_xcheck.sh rtl --patch tests/cases/reset_xcheck_lost_reset.patch > $(TESTS)/reset_xcheck_bad.log
	grep -q "unknown control output; FAIL" $(TESTS)/reset_xcheck_bad.log
	@echo "reset-xcheck-bad: reset_xcheck failed on the patched RTL, as it must"
	@touch $(CHECKS)/$@.passed

reset-xcheck-netlist:
	@mkdir -p $(CHECKS)
	FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck.sh netlist $(FINAL_NETLIST)
	@touch $(CHECKS)/$@.passed

# Each bad case shares its check's work folder, so it runs after it.
reset-xcheck-netlist-bad: reset-xcheck-netlist
	@mkdir -p $(TESTS) $(CHECKS)
	python3 tests/cases/reset_xcheck_netlist_bad.py $(FINAL_NETLIST) $(TESTS)/reset_xcheck_netlist_bad.v
	! FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck.sh netlist $(TESTS)/reset_xcheck_netlist_bad.v \
	    > $(TESTS)/reset_xcheck_netlist_bad.log
	grep -q "res_valid=x" $(TESTS)/reset_xcheck_netlist_bad.log
	@tail -n 2 $(TESTS)/reset_xcheck_netlist_bad.log
	@echo "reset-xcheck-netlist-bad: reset_xcheck failed on the broken netlist, as it must"
	@touch $(CHECKS)/$@.passed

# scan shift on the final netlist
scan-shift:
	@mkdir -p $(CHECKS)
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh $(FINAL_NETLIST) $(SCAN_CHAINS)
	@touch $(CHECKS)/$@.passed

scan-shift-bad: scan-shift
	@mkdir -p $(TESTS) $(CHECKS)
	! FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh $(FINAL_NETLIST) $(SCAN_CHAINS) --break > $(TESTS)/scan_shift_bad.log
	grep -q "bits wrong; FAIL" $(TESTS)/scan_shift_bad.log
	@tail -n 2 $(TESTS)/scan_shift_bad.log
	@echo "scan-shift-bad: scan_shift failed on the broken chain, as it must"
	@touch $(CHECKS)/$@.passed

# routed layout picture
.PHONY: routed-image
routed-image: final
	QT_QPA_PLATFORM=offscreen ROUTED_ODB=$(RESULTS)/6_final.odb IMAGE=$(CURDIR)/runs/bellbird_dwc_routed.png \
	    openroad -no_init -threads 1 -gui flow/routed_image.tcl

# classes of the hold ECO router's own DRC markers (design review, U8)
# Not a sign-off step: sign-off's drc check judges the layout.
.PHONY: report-drc-markers report-drc-markers-bad
report-drc-markers:
	@mkdir -p $(REPORTS)
	ROUTED_ODB=$(RESULTS)/6_1_hold_eco.odb REFERENCE_ODB=$(RESULTS)/6_1_fill_routed.odb \
	    DRC_REPORT=$(REPORTS)/6_hold_eco_drc.rpt MARKER_REPORT=$(REPORTS)/6_hold_eco_drc_classes.txt \
	    openroad -python -no_init -threads 1 -exit flow/report_drc_markers.py
	@cat $(REPORTS)/6_hold_eco_drc_classes.txt

report-drc-markers-bad:
	@mkdir -p $(TESTS)
	! ROUTED_ODB=$(RESULTS)/6_1_hold_eco.odb DRC_REPORT=$(CURDIR)/tests/cases/drc_markers_bad.rpt \
	    MARKER_REPORT=$(TESTS)/drc_markers_bad.txt openroad -python -no_init -threads 1 -exit flow/report_drc_markers.py \
	    > $(TESTS)/drc_markers_bad.log 2>&1
	grep -q "marker 2 not read" $(TESTS)/drc_markers_bad.log
	@echo "report-drc-markers-bad: the report stopped on the unread marker, as it must"
