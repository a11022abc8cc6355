# =============================================================================
# route.mk
# Clock trees, routing, GDS, ECO and hand-off views
# =============================================================================

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

.PHONY: cts global route finish final gds eco

cts:    $(PNR)/6_cts.odb
global: $(PNR)/7_global.odb
route:  $(PNR)/7_route.odb
finish: $(PNR)/8_finish.odb
final:  $(PNR)/final.odb
gds:    $(PNR)/final.gds

$(PNR)/6_cts.odb: flow/cts.tcl $(PNR)/5_resize.odb $(FLOW_SDC) $(DONT_USE)
	@echo "$@"
	@$(PNR_ENV) $(OPENROAD) -log $(PNR)/6_cts.log flow/cts.tcl

$(PNR)/7_global.odb: flow/route.tcl $(PNR)/6_cts.odb
	@echo "$@"
	@$(PNR_ENV) ROUTE_STEP=global $(OPENROAD) -log $(PNR)/7_global.log flow/route.tcl

$(PNR)/7_detailed.odb: $(PNR)/7_global.odb
	@echo "$@"
	@$(PNR_ENV) ROUTE_STEP=detailed $(OPENROAD) -log $(PNR)/7_detailed.log flow/route.tcl

$(PNR)/7_route.odb: $(PNR)/7_detailed.odb
	@echo "$@"
	@$(PNR_ENV) ROUTE_STEP=fill $(OPENROAD) -log $(PNR)/7_route.log flow/route.tcl

$(PNR)/8_finish.odb: flow/finish.tcl $(PNR)/7_route.odb
	@echo "$@"
	@$(PNR_ENV) FINISH_IN=7_route FINISH_OUT=8_finish $(OPENROAD) -log $(PNR)/8_finish.log flow/finish.tcl

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# The ECO repairs the last slew and setup misses on the finished database,
# then hold with the fast corner alone, with the frozen stages before it
# unchanged. ECO=0 takes the finished database as it is.
ECO ?= 1

eco: $(PNR)/9_hold.odb

# Router workaround. A routing window of the incremental detailed route
# loads every net whose wire ends inside it, and stops with DRT-1231 when
# such a pin has no access point inside the window. An existing wire can end
# on a pin's M2 bar (the scan flops' SE) away from the pin's access points,
# so a window edge between the two stops the step on a net the ECO never
# touched. The pin is taken from the log, and the step runs again with that
# net's wires destroyed, so that it is routed from its access points, at
# most three times. Both steps share the list of such pins.
ECO_BLOCKED := $(PNR)/eco_blocked_pins.txt

define eco_step
	@echo "$@"
	@touch $(ECO_BLOCKED); \
	for attempt in 1 2 3; do \
	    if [ -f $(PNR)/$(2).log ]; then \
	        sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' \
	            $(PNR)/$(2).log >> $(ECO_BLOCKED); \
	    fi; \
	    $(PNR_ENV) ECO_STEP=$(1) ECO_BLOCKED='$(ECO_BLOCKED)' \
	        $(OPENROAD) -log $(PNR)/$(2).log flow/eco.tcl && exit 0; \
	    grep -q 'ERROR DRT-1231' $(PNR)/$(2).log || exit 1; \
	done; \
	exit 1
endef

$(PNR)/9_eco.odb: flow/eco.tcl $(PNR)/8_finish.odb
	$(call eco_step,design,9_eco)

$(PNR)/9_hold.odb: flow/eco.tcl $(PNR)/9_eco.odb
	$(call eco_step,hold,9_hold)

ifeq ($(ECO),1)
FINAL_STAGE := 9_hold
else
FINAL_STAGE := 8_finish
endif

$(PNR)/final.odb: $(PNR)/$(FINAL_STAGE).odb
	cp $(PNR)/$(FINAL_STAGE).def $(PNR)/final.def
	cp $(PNR)/$(FINAL_STAGE).spef $(PNR)/final.spef
	cp $(PNR)/$(FINAL_STAGE).odb $@

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

KLAYOUT   ?= klayout
CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

$(PNR)/final.gds: flow/gds.py $(PNR)/final.odb
	@echo "$@"
	$(KLAYOUT) -b -zz -r flow/gds.py \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd def_file=$(PNR)/final.def \
	    -rd lef_files="$(STREAM_LEFS)" \
	    -rd gds_files="$(CELL_GDS)" \
	    -rd macros="$(MACROS)" \
	    -rd top=$(DESIGN) \
	    -rd out_file=$@ > $(PNR)/final_gds.log 2>&1 || { cat $(PNR)/final_gds.log; rm -f $@; false; }
	@grep '^gds:' $(PNR)/final_gds.log

# The stream must be refused when a kit library is missing and when the
# DEF's top cell is not the design.
.PHONY: gds-bad
gds-bad: $(PNR)/final.odb
	! $(KLAYOUT) -b -zz -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd def_file=$(PNR)/final.def -rd lef_files="$(STREAM_LEFS)" \
	    -rd gds_files="$(filter-out %_R_220121a.gds,$(CELL_GDS))" -rd macros="$(MACROS)" \
	    -rd top=$(DESIGN) -rd out_file=$(PNR)/gds_bad.gds > $(PNR)/gds_bad_library.log 2>&1
	grep -q 'ASAP7_75t_R has no layout' $(PNR)/gds_bad_library.log
	! $(KLAYOUT) -b -zz -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd def_file=$(PNR)/final.def -rd lef_files="$(STREAM_LEFS)" \
	    -rd gds_files="$(CELL_GDS)" -rd macros="$(MACROS)" \
	    -rd top=$(DESIGN)_top -rd out_file=$(PNR)/gds_bad.gds > $(PNR)/gds_bad_top.log 2>&1
	grep -q 'the DEF has no cell $(DESIGN)_top' $(PNR)/gds_bad_top.log
	@echo "gds-bad: the stream refused both faults"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

VIEWS     := $(BUILD)/views
VIEWS_BAD := $(BUILD)/views-bad

.PHONY: views views-gds views-lef views-netlist views-timing views-sdc views-check views-check-bad

views: views-check

VIEW_ENV = $(PNR_ENV) VIEWS='$(VIEWS)' FINAL_DB='$(PNR)/final.odb'

views-gds: $(PNR)/final.gds
	@mkdir -p $(VIEWS)
	cp $(PNR)/final.gds $(VIEWS)/$(DESIGN).gds

views-lef views-netlist: $(PNR)/final.odb flow/views.tcl
	@mkdir -p $(VIEWS)
	$(VIEW_ENV) VIEW=$(subst views-,,$@) $(OPENROAD) -log $(VIEWS)/$(subst views-,,$@).log flow/views.tcl

# Liberty and SPEF are written in a session for each corner. With several
# corners loaded, the fast view takes the slow clock-to-output and hides hold.
views-timing: $(PNR)/final.odb flow/views.tcl
	@mkdir -p $(VIEWS)
	for corner in SS TT FF; do \
	    case $$corner in \
	        SS) libs='$(strip $(call corner_libs,SS))';; \
	        TT) libs='$(strip $(call corner_libs,TT))';; \
	        FF) libs='$(strip $(call corner_libs,FF))';; \
	    esac; \
	    $(VIEW_ENV) VIEW=timing VIEW_CORNER=$$corner VIEW_LIBS="$$libs" \
	        $(OPENROAD) -log $(VIEWS)/timing_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done

views-sdc: views-timing
	for mode in func shift; do \
	    $(VIEW_ENV) VIEW=sdc VIEW_MODE=$$mode VIEW_LIBS='$(strip $(call corner_libs,SS))' \
	        $(OPENROAD) -log $(VIEWS)/sdc_$$mode.log flow/views.tcl > /dev/null || exit 1; \
	done

# Each check runs in a session of its own and keeps its log in the folder
# that it checks. A failed check prints its findings and stops the target.
VIEW_CHECK_ENV = $(VIEW_ENV) VIEW_LEFS='$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)' \
	VIEW_LIBS='$(strip $(call corner_libs,SS))'

view_check = $(VIEW_CHECK_ENV) VIEW=$(1) $(2) $(OPENROAD) flow/views.tcl > $(VIEWS)/$(3).log 2>&1 \
	|| { grep -h '^views:\|^Error' $(VIEWS)/$(3).log; exit 1; }

VIEW_CHECKS := view-check-liberty-SS view-check-liberty-TT view-check-liberty-FF \
	view-check-corners view-check-netlist view-check-abstract

.PHONY: $(VIEW_CHECKS)

view-check-liberty-SS view-check-liberty-TT view-check-liberty-FF:
	$(call view_check,check-liberty,VIEW_CORNER=$(subst view-check-liberty-,,$@),$(subst -,_,$(subst view-check-,check-,$@)))

view-check-corners view-check-netlist view-check-abstract:
	$(call view_check,$(subst view-,,$@),,$(subst -,_,$(subst view-,,$@)))

# The checks have no prerequisites, so that they can be run on any folder
# of views without building it.
views-check: views-gds views-lef views-netlist views-timing views-sdc
	$(MAKE) --no-print-directory $(VIEW_CHECKS)
	@grep -h '^views:' $(VIEWS)/check_*.log
	@ls -l $(VIEWS)/$(DESIGN).* $(VIEWS)/$(DESIGN)_*.lib $(VIEWS)/$(DESIGN)_*.spef \
	    $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc

# The bad case copies the views with a filler in the netlist, a pin and an
# M4 obstruction dropped from the abstract, the slow model under the fast
# name and one net's capacitance changed. Each check must refuse its copy.
views-check-bad: views-check
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	sed '/^endmodule/i FILLER_ASAP7_75t_R filler_bad ();' $(VIEWS)/$(DESIGN).v > $(VIEWS_BAD)/$(DESIGN).v
	sed -e '/^  PIN s_axis_tlast$$/,/^  END s_axis_tlast$$/d' \
	    -e '/^  OBS$$/,/^  END$$/{/LAYER M4 ;/{N;d}}' $(VIEWS)/$(DESIGN).lef > $(VIEWS_BAD)/$(DESIGN).lef
	cp $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_TT.lib $(VIEWS_BAD)/
	sed 's/^library (kgrid_SS)/library (kgrid_FF)/' $(VIEWS)/$(DESIGN)_SS.lib > $(VIEWS_BAD)/$(DESIGN)_FF.lib
	sed '0,/^\*D_NET /s/^\*D_NET \([^ ]*\) .*/*D_NET \1 999.0/' $(VIEWS)/$(DESIGN)_SS.spef > $(VIEWS_BAD)/$(DESIGN)_SS.spef
	ln -s $(abspath $(VIEWS))/$(DESIGN)_TT.spef $(abspath $(VIEWS))/$(DESIGN)_FF.spef $(VIEWS_BAD)/
	! $(MAKE) --no-print-directory VIEWS=$(VIEWS_BAD) view-check-liberty-TT > /dev/null 2>&1
	grep -q 'kgrid_TT.lib pin s_axis_tlast is not in the abstract' $(VIEWS_BAD)/check_liberty_TT.log
	! $(MAKE) --no-print-directory VIEWS=$(VIEWS_BAD) view-check-corners > /dev/null 2>&1
	grep -q 'm_axis_tvalid clock-to-output SS .* is out of order' $(VIEWS_BAD)/check_corners.log
	! $(MAKE) --no-print-directory VIEWS=$(VIEWS_BAD) view-check-netlist > /dev/null 2>&1
	grep -q 'kgrid.v has 1 physical-only instances' $(VIEWS_BAD)/check_netlist.log
	grep -q 'kgrid.v has 333 ports, the abstract 332 signal pins' $(VIEWS_BAD)/check_netlist.log
	! $(MAKE) --no-print-directory VIEWS=$(VIEWS_BAD) view-check-abstract > /dev/null 2>&1
	grep -q 'kgrid.lef has no pin s_axis_tlast' $(VIEWS_BAD)/check_abstract.log
	grep -q 'kgrid.lef leaves .* open on M4' $(VIEWS_BAD)/check_abstract.log
	grep -q 'kgrid_SS.spef differs from the final SPEF at line' $(VIEWS_BAD)/check_abstract.log
	@echo "views-check-bad: every check refused its copy"

# -----------------------------------------------------------------------------
# Full sign-off
# -----------------------------------------------------------------------------

SIGNOFF_FULL := $(BUILD)/signoff/full
AUDIT_FILES   = $(BUILD)/synth/kgrid.v $(wildcard $(PNR)/[0-9]_*.odb) $(PNR)/final.odb $(PNR)/final.def

.PHONY: signoff-full audit-all

audit-all: $(PNR)/final.odb
	$(PYTHON) scripts/audit_cells.py --dont-use $(DONT_USE) $(AUDIT_FILES)
	$(PYTHON) scripts/slvt_share.py --max-pct $(SLVT_MAX_PCT) $(PNR)/final.odb

# The command and the project's own checks all run, and the target fails if
# any one of them failed. The skew check is given the extracted SPEF, because
# placement estimates leave its clock nets without wires.
signoff-full: $(PNR)/final.gds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_FULL) -j $(THREADS) || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) scan-sim SCAN_DB=$(PNR)/final.odb || status=1; \
	SKEW_SPEF=$(PNR)/final.spef $(MAKE) skew SKEW_DB=$(PNR)/final.odb || status=1; \
	$(MAKE) audit-all || status=1; \
	$(MAKE) check-floorplan || status=1; \
	exit $$status
