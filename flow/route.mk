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

# GDS of the final DEF in the folder $(1)
define stream_gds
	@echo "$@"
	$(KLAYOUT) -b -zz -r flow/gds.py \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd def_file=$(1)/final.def \
	    -rd lef_files="$(STREAM_LEFS)" \
	    -rd gds_files="$(CELL_GDS)" \
	    -rd macros="$(MACROS)" \
	    -rd top=$(DESIGN) \
	    -rd out_file=$@ > $(1)/final_gds.log 2>&1 || { cat $(1)/final_gds.log; rm -f $@; false; }
	@grep '^gds:' $(1)/final_gds.log
endef

$(PNR)/final.gds: flow/gds.py $(PNR)/final.odb
	$(call stream_gds,$(PNR))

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

# The hand-off folder holds only what goes to integration. Logs, the model
# constraints and the flat timing that the checks compare with stay in the
# work folder, and a check's own log and files go to VIEW_LOG.
# The views are written from the layout of the latest ECO (ECO 02), whose
# database replaces the earlier ones as the released layout.
VIEW_PNR   = $(ECO02_PNR)
VIEW_AUDIT = $(ECO02_AUDIT)

VIEWS     := $(BUILD)/handoff
VIEW_WORK := $(BUILD)/views
VIEW_LOG  := $(VIEW_WORK)
VIEWS_BAD := $(BUILD)/handoff-bad
VIEW_BAD  := $(BUILD)/views-bad

VIEW_MODES   := func shift
VIEW_CORNERS := SS TT FF

VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(mode)_$(corner).lib))
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).spef)

.PHONY: views views-gds views-lef views-netlist views-model-sdc views-timing views-sdc \
	views-reports views-flat views-manifest views-check views-check-bad

views: views-manifest

VIEW_ENV = $(PNR_ENV) VIEWS='$(VIEWS)' VIEW_WORK='$(VIEW_WORK)' VIEW_LOG='$(VIEW_LOG)' \
	FINAL_DB='$(VIEW_PNR)/final.odb'

views-gds: $(VIEW_PNR)/final.gds
	@mkdir -p $(VIEWS)
	cp $(VIEW_PNR)/final.gds $(VIEWS)/$(DESIGN).gds

views-lef views-netlist: $(VIEW_PNR)/final.odb flow/views.tcl flow/view_procs.tcl
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	$(VIEW_ENV) VIEW=$(subst views-,,$@) $(OPENROAD) -log $(VIEW_WORK)/$(subst views-,,$@).log flow/views.tcl

views-model-sdc: flow/views.tcl flow/view_procs.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SDC_FILE)
	@mkdir -p $(VIEW_WORK)
	for mode in $(VIEW_MODES); do \
	    $(VIEW_ENV) VIEW=model-sdc VIEW_MODE=$$mode \
	        $(OPENROAD) -log $(VIEW_WORK)/model_sdc_$$mode.log flow/views.tcl > /dev/null || exit 1; \
	done

# Liberty and SPEF are written in a session for each corner and mode. With
# several corners loaded, the fast view takes the slow clock-to-output and
# hides hold. The functional session of a corner extracts its SPEF, which
# the shift session then reads.
views-timing: $(VIEW_PNR)/final.odb flow/views.tcl flow/view_procs.tcl views-model-sdc
	@mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	    case $$corner in \
	        SS) libs='$(strip $(call corner_libs,SS))';; \
	        TT) libs='$(strip $(call corner_libs,TT))';; \
	        FF) libs='$(strip $(call corner_libs,FF))';; \
	    esac; \
	    for mode in $(VIEW_MODES); do \
	        $(VIEW_ENV) VIEW=timing VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_LIBS="$$libs" \
	            $(OPENROAD) -log $(VIEW_WORK)/timing_$${mode}_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	    done; \
	done

views-sdc: views-timing
	for mode in $(VIEW_MODES); do \
	    $(VIEW_ENV) VIEW=sdc VIEW_MODE=$$mode VIEW_LIBS='$(strip $(call corner_libs,SS))' \
	        $(OPENROAD) -log $(VIEW_WORK)/sdc_$$mode.log flow/views.tcl > /dev/null || exit 1; \
	done

# The cell list's report of removed cells goes as the cell list wrote it.
# The audit covers the synthesized netlist, every stage database, the final
# DEF and the hand-off netlist, and its report is kept even when it fails.
views-reports: views-netlist
	test -f $(CELLS_DIR)/removed.rpt || { echo "views: $(CELLS_DIR)/removed.rpt is missing"; exit 1; }
	cp $(CELLS_DIR)/removed.rpt $(VIEWS)/$(DESIGN)_removed_cells.rpt
	$(PYTHON) scripts/audit_cells.py --dont-use $(DONT_USE) $(VIEW_AUDIT) $(VIEWS)/$(DESIGN).v \
	    > $(VIEWS)/$(DESIGN)_audit.rpt; status=$$?; cat $(VIEWS)/$(DESIGN)_audit.rpt; exit $$status

# -----------------------------------------------------------------------------
# Checks of the views
# -----------------------------------------------------------------------------

# Each check runs in a session of its own and keeps its log in VIEW_LOG. A
# failed check prints its findings and stops the target. The checks have no
# prerequisites, so that they can be run on any folder of views without
# building it.
VIEW_CHECK_ENV = $(VIEW_ENV) VIEW_LEFS='$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)' TECH_LEF='$(TECH_LEF)' \
	VIEW_LIBS='$(strip $(call corner_libs,SS))'

STA := sta -no_init -no_splash -exit -threads $(THREADS)

log_failure = { grep -h '^views:\|^Error' $(VIEW_LOG)/$(1).log; exit 1; }

view_check = $(VIEW_CHECK_ENV) VIEW=$(1) $(2) $(OPENROAD) flow/views.tcl > $(VIEW_LOG)/$(3).log 2>&1 \
	|| $(call log_failure,$(3))

# Mode and corner of a target named ...-MODE-CORNER
view_mode   = $(word $(words $(subst -, ,$(1))),x $(subst -, ,$(1)))
view_corner = $(lastword $(subst -, ,$(1)))

liberty_env = VIEWS='$(VIEWS)' VIEW_WORK='$(VIEW_WORK)' VIEW_LOG='$(VIEW_LOG)' VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	VIEW_SDC='$(VIEW_WORK)/$(DESIGN)_model_$(1).sdc' VIEW_LIBS='$(strip $(call corner_libs,$(2)))'

VIEW_LIBERTY_CHECKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),view-check-liberty-$(mode)-$(corner)))
VIEW_TIMING_CHECKS  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),view-check-timing-$(mode)-$(corner)))
VIEW_FLATS          := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),view-flat-$(mode)-$(corner)))
VIEW_CORNER_CHECKS  := $(foreach mode,$(VIEW_MODES),view-check-corners-$(mode))

VIEW_CHECKS := $(VIEW_LIBERTY_CHECKS) $(VIEW_CORNER_CHECKS) $(VIEW_TIMING_CHECKS) \
	view-check-netlist view-check-abstract view-check-outline view-check-pins

.PHONY: $(VIEW_CHECKS) $(VIEW_FLATS) view-check-manifest

# Each Liberty read alone by OpenSTA, its pins against the abstract's
$(VIEW_LIBERTY_CHECKS):
	@mkdir -p $(VIEW_LOG)
	$(call liberty_env,$(call view_mode,$@),$(call view_corner,$@)) CHECK=load \
	    $(STA) scripts/check_liberty.tcl > $(VIEW_LOG)/$(subst -,_,$(subst view-,,$@)).log 2>&1 \
	    || $(call log_failure,$(subst -,_,$(subst view-,,$@)))

$(VIEW_CORNER_CHECKS):
	@mkdir -p $(VIEW_LOG)
	$(call liberty_env,$(subst view-check-corners-,,$@),SS) CHECK=corners \
	    $(STA) scripts/check_liberty.tcl > $(VIEW_LOG)/$(subst -,_,$(subst view-,,$@)).log 2>&1 \
	    || $(call log_failure,$(subst -,_,$(subst view-,,$@)))

# Flat timing of the hand-off netlist with its SPEF, under the constraints
# that the model was written from. It is the reference of the timing checks
# and is kept in the work folder.
$(VIEW_FLATS):
	$(call liberty_env,$(call view_mode,$@),$(call view_corner,$@)) CHECK=flat VIEW_LOG='$(VIEW_WORK)' \
	    $(STA) scripts/check_liberty.tcl > $(VIEW_WORK)/$(subst -,_,$(subst view-,,$@)).log 2>&1 \
	    || { grep -h '^views:\|^Error' $(VIEW_WORK)/$(subst -,_,$(subst view-,,$@)).log; exit 1; }

# The model in a top of its own, against the flat timing of its corner and
# mode, port by port
$(VIEW_TIMING_CHECKS):
	@mkdir -p $(VIEW_LOG)
	$(call liberty_env,$(call view_mode,$@),$(call view_corner,$@)) CHECK=model \
	    $(STA) scripts/check_liberty.tcl > $(VIEW_LOG)/$(subst -,_,$(subst view-,,$@)).log 2>&1 \
	    || $(call log_failure,$(subst -,_,$(subst view-,,$@)))

view-check-netlist view-check-abstract:
	@mkdir -p $(VIEW_LOG)
	$(call view_check,$(subst view-,,$@),,$(subst -,_,$(subst view-,,$@)))

# The abstract in a test outline of its own, against the routed database
view-check-outline:
	@mkdir -p $(VIEW_LOG)
	{ $(VIEW_CHECK_ENV) ABSTRACT_STEP=outline $(OPENROAD) scripts/check_abstract.tcl \
	  && $(VIEW_CHECK_ENV) ABSTRACT_STEP=block $(OPENROAD) scripts/check_abstract.tcl \
	  && $(KLAYOUT) -b -zz -r scripts/check_abstract.py \
	      -rd block_file=$(VIEW_LOG)/abstract_block.txt -rd outline_file=$(VIEW_LOG)/abstract_outline.txt \
	      -rd block_def=$(VIEW_LOG)/abstract_block.def -rd tech_lef=$(TECH_LEF) \
	      -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)"; } > $(VIEW_LOG)/check_outline.log 2>&1 \
	    || $(call log_failure,check_outline)

# The abstract's pins against the pin plan, by the floorplan check
view-check-pins:
	@mkdir -p $(VIEW_LOG)
	$(PYTHON) scripts/check_floorplan.py --lef $(VIEWS)/$(DESIGN).lef > $(VIEW_LOG)/check_pins.txt 2>&1; \
	    status=$$?; sed -e 's/^check_floorplan: PASS/views: kgrid.lef pins match the pin plan/' -e 's/^check_floorplan: /views: /' $(VIEW_LOG)/check_pins.txt > $(VIEW_LOG)/check_pins.log; \
	    test $$status -eq 0 || $(call log_failure,check_pins)

view-check-manifest:
	@mkdir -p $(VIEW_LOG)
	$(PYTHON) scripts/handoff_manifest.py check --folder $(VIEWS) > $(VIEW_LOG)/check_manifest.log 2>&1 \
	    || $(call log_failure,check_manifest)

views-flat: views-netlist views-timing
	$(MAKE) --no-print-directory $(VIEW_FLATS)

views-check: views-gds views-lef views-netlist views-timing views-sdc views-reports views-flat
	$(MAKE) --no-print-directory $(VIEW_CHECKS)
	grep -h '^views:' $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/timing_$(mode)_$(corner).log)) \
	    $(addprefix $(VIEW_LOG)/,$(addsuffix .log,$(subst -,_,$(subst view-,,$(VIEW_CHECKS))))) \
	    > $(VIEWS)/$(DESIGN)_view_checks.rpt
	cat $(VIEWS)/$(DESIGN)_view_checks.rpt

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

# Each hand-off file with the target and script that made it
HANDOFF_FILES := \
	$(DESIGN).gds:views-gds:flow/gds.py \
	$(DESIGN).lef:views-lef:flow/views.tcl \
	$(DESIGN).v:views-netlist:flow/views.tcl \
	$(foreach file,$(VIEW_LIBS) $(VIEW_SPEF),$(file):views-timing:flow/views.tcl) \
	$(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc:views-sdc:flow/views.tcl) \
	$(DESIGN)_removed_cells.rpt:cells:scripts/cell_list.py \
	$(DESIGN)_audit.rpt:views-reports:scripts/audit_cells.py \
	$(DESIGN)_view_checks.rpt:views-check:flow/route.mk

HANDOFF_COMMIT = $(or $(shell git rev-parse --short HEAD 2> /dev/null),unknown)$(if $(shell git status --porcelain --untracked-files=no 2> /dev/null), with local changes)

views-manifest: views-check
	$(PYTHON) scripts/handoff_manifest.py write --folder $(VIEWS) --commit '$(HANDOFF_COMMIT)' \
	    --database $(VIEW_PNR)/final.odb $(addprefix --entry ,$(HANDOFF_FILES))
	$(MAKE) --no-print-directory view-check-manifest
	@grep -h '^views:' $(VIEW_LOG)/check_manifest.log
	@ls -l $(VIEWS)

# -----------------------------------------------------------------------------
# Checks refusing damaged views
# -----------------------------------------------------------------------------

# The bad copy holds a filler in the netlist; an abstract without one pin,
# with another pin moved and without its M4 obstruction; the slow models
# under the fast names; a shift model whose hold checks of one input are
# 10 ps short; one net's capacitance changed; and the good folder's manifest
# beside files that differ from it or are missing, and one that it does not
# list. Each check must refuse its copy. The timing checks compare with the
# good flat timing. Last, a shift session of the TT model, given the sign-off
# case analysis of scan_en on the port, must stop on the registers behind
# the clock gates.
views-check-bad: views-manifest
	rm -rf $(VIEWS_BAD) $(VIEW_BAD)
	mkdir -p $(VIEWS_BAD) $(VIEW_BAD)
	sed '/^endmodule/i FILLER_ASAP7_75t_R filler_bad ();' $(VIEWS)/$(DESIGN).v > $(VIEWS_BAD)/$(DESIGN).v
	sed -e '/^  PIN s_axis_tlast$$/,/^  END s_axis_tlast$$/d' \
	    -e '/^  PIN m_axis_tvalid$$/,/^  END m_axis_tvalid$$/s/RECT .*/RECT  0 0 0.024 0.084 ;/' \
	    -e '/^  OBS$$/,/^  END$$/{/LAYER M4 ;/{N;d}}' $(VIEWS)/$(DESIGN).lef > $(VIEWS_BAD)/$(DESIGN).lef
	for mode in $(VIEW_MODES); do \
	    cp $(VIEWS)/$(DESIGN)_$${mode}_SS.lib $(VIEWS)/$(DESIGN)_$${mode}_TT.lib $(VIEWS_BAD)/ || exit 1; \
	    sed "s/^library ($(DESIGN)_$${mode}_SS)/library ($(DESIGN)_$${mode}_FF)/" \
	        $(VIEWS)/$(DESIGN)_$${mode}_SS.lib > $(VIEWS_BAD)/$(DESIGN)_$${mode}_FF.lib || exit 1; \
	done
	awk '/^ *pin\(/ {pin = ($$0 ~ /pin\("m_axis_tready"\)/)} \
	     pin && /timing_type : hold_rising;/ {hold = 1} \
	     hold && match($$0, /values\("-?[0-9.]+"\)/) {$$0 = sprintf("          values(\"%.5f\");", substr($$0, RSTART + 8, RLENGTH - 10) - 10); changed++} \
	     hold && /^      }$$/ {hold = 0} \
	     {print} END {exit changed < 2}' $(VIEWS)/$(DESIGN)_shift_TT.lib > $(VIEWS_BAD)/$(DESIGN)_shift_TT.lib
	sed '0,/^\*D_NET /s/^\*D_NET \([^ ]*\) .*/*D_NET \1 999.0/' $(VIEWS)/$(DESIGN)_SS.spef > $(VIEWS_BAD)/$(DESIGN)_SS.spef
	ln -s $(abspath $(VIEWS))/$(DESIGN)_TT.spef $(abspath $(VIEWS))/$(DESIGN)_FF.spef $(VIEWS_BAD)/
	cp $(VIEWS)/kgrid_manifest.txt $(VIEWS_BAD)/
	echo "not a view" > $(VIEWS_BAD)/notes.txt

	! $(MAKE) --no-print-directory VIEWS=$(VIEWS_BAD) VIEW_LOG=$(VIEW_BAD) view-check-liberty-func-TT > /dev/null 2>&1
	grep -q 'kgrid_func_TT.lib pin s_axis_tlast is not in the abstract' $(VIEW_BAD)/check_liberty_func_TT.log
	! $(MAKE) --no-print-directory VIEWS=$(VIEWS_BAD) VIEW_LOG=$(VIEW_BAD) view-check-liberty-shift-SS > /dev/null 2>&1
	grep -q 'kgrid_shift_SS.lib pin s_axis_tlast is not in the abstract' $(VIEW_BAD)/check_liberty_shift_SS.log
	for mode in $(VIEW_MODES); do \
	    ! $(MAKE) --no-print-directory VIEWS=$(VIEWS_BAD) VIEW_LOG=$(VIEW_BAD) view-check-corners-$$mode > /dev/null 2>&1 || exit 1; \
	    grep -q "$$mode .* clock-to-output SS .* is out of order" $(VIEW_BAD)/check_corners_$$mode.log || exit 1; \
	done
	! $(MAKE) --no-print-directory VIEWS=$(VIEWS_BAD) VIEW_LOG=$(VIEW_BAD) view-check-timing-func-FF > /dev/null 2>&1
	grep -q 'kgrid_func_FF.lib .* beyond 5 ps' $(VIEW_BAD)/check_timing_func_FF.log
	! $(MAKE) --no-print-directory VIEWS=$(VIEWS_BAD) VIEW_LOG=$(VIEW_BAD) view-check-timing-shift-TT > /dev/null 2>&1
	grep -q 'kgrid_shift_TT.lib m_axis_tready input hold .* beyond 5 ps' $(VIEW_BAD)/check_timing_shift_TT.log
	test $$(grep -c 'FAIL' $(VIEW_BAD)/check_timing_shift_TT.log) -eq 1
	! $(MAKE) --no-print-directory VIEWS=$(VIEWS_BAD) VIEW_LOG=$(VIEW_BAD) view-check-netlist > /dev/null 2>&1
	grep -q 'kgrid.v has 1 physical-only instances' $(VIEW_BAD)/check_netlist.log
	grep -q 'kgrid.v has 333 ports, the abstract 332 signal pins' $(VIEW_BAD)/check_netlist.log
	! $(MAKE) --no-print-directory VIEWS=$(VIEWS_BAD) VIEW_LOG=$(VIEW_BAD) view-check-abstract > /dev/null 2>&1
	grep -q 'kgrid.lef has no pin s_axis_tlast' $(VIEW_BAD)/check_abstract.log
	grep -q 'kgrid.lef leaves .* open on M4' $(VIEW_BAD)/check_abstract.log
	grep -q 'kgrid_SS.spef differs from the final SPEF at line' $(VIEW_BAD)/check_abstract.log
	! $(MAKE) --no-print-directory VIEWS=$(VIEWS_BAD) VIEW_LOG=$(VIEW_BAD) view-check-outline > /dev/null 2>&1
	grep -q 'kgrid.lef has no pin s_axis_tlast' $(VIEW_BAD)/check_outline.log
	grep -q 'kgrid.lef pin m_axis_tvalid lacks' $(VIEW_BAD)/check_outline.log
	grep -q "kgrid.lef leaves .* of the block's M4 open" $(VIEW_BAD)/check_outline.log
	test $$(grep -c 'FAIL' $(VIEW_BAD)/check_outline.log) -eq 4
	! $(MAKE) --no-print-directory VIEWS=$(VIEWS_BAD) VIEW_LOG=$(VIEW_BAD) view-check-pins > /dev/null 2>&1
	grep -q 'kgrid.lef has no pin s_axis_tlast' $(VIEW_BAD)/check_pins.log
	grep -q 'kgrid.lef pin m_axis_tvalid is at (0.012, 0.042), planned (192.090, 87.900)' $(VIEW_BAD)/check_pins.log
	test $$(grep -c 'FAIL' $(VIEW_BAD)/check_pins.log) -eq 2
	! $(MAKE) --no-print-directory VIEWS=$(VIEWS_BAD) VIEW_LOG=$(VIEW_BAD) view-check-manifest > /dev/null 2>&1
	grep -q 'kgrid.gds is listed but missing' $(VIEW_BAD)/check_manifest.log
	grep -q 'kgrid_shift_TT.lib does not match its checksum' $(VIEW_BAD)/check_manifest.log
	grep -q 'notes.txt is in the folder but not listed' $(VIEW_BAD)/check_manifest.log
	sed 's/^set_case_analysis 1 \[get_pins .*/set_case_analysis 1 [get_ports scan_en]/' \
	    $(VIEW_WORK)/$(DESIGN)_model_shift.sdc > $(VIEW_BAD)/$(DESIGN)_model_shift.sdc
	grep -q '^set_case_analysis 1 \[get_ports scan_en\]$$' $(VIEW_BAD)/$(DESIGN)_model_shift.sdc
	! $(VIEW_ENV) VIEWS='$(VIEWS_BAD)' VIEW_WORK='$(VIEW_BAD)' VIEW=timing VIEW_MODE=shift VIEW_CORNER=TT \
	    VIEW_LIBS='$(strip $(call corner_libs,TT))' \
	    $(OPENROAD) -log $(VIEW_BAD)/timing_shift_TT.log flow/views.tcl > /dev/null 2>&1
	grep -q 'shift TT, [1-9][0-9]* of [0-9]* register clock pins without a rising edge' $(VIEW_BAD)/timing_shift_TT.log
	@echo "views-check-bad: every check refused its copy"

# -----------------------------------------------------------------------------
# Full sign-off
# -----------------------------------------------------------------------------

SIGNOFF_FULL := $(BUILD)/signoff/full
AUDIT_FILES   = $(BUILD)/synth/kgrid.v $(wildcard $(PNR)/[0-9]_*.odb) $(PNR)/final.odb $(PNR)/final.def

.PHONY: signoff-full signoff-base audit-all

audit-all: $(PNR)/final.odb
	$(PYTHON) scripts/audit_cells.py --dont-use $(DONT_USE) $(AUDIT_FILES)
	$(PYTHON) scripts/slvt_share.py --max-pct $(SLVT_MAX_PCT) $(PNR)/final.odb

# Release 1.1 is built first, with the patched syntheses of both ECOs beside
# it. The sign-off of release 1.1 and both ECO branches then run side by
# side. ECO 02 starts from ECO 01's final database, so its layout waits for
# ECO 01's.
signoff-full:
	$(MAKE) --no-print-directory -j3 $(PNR)/final.gds $(ECO01_SYNTH)/kgrid.v $(ECO02_SYNTH)/kgrid.v
	$(MAKE) --no-print-directory -j3 signoff-base signoff-eco01 signoff-eco02

# The command and the project's own checks all run, and the target fails if
# any one of them failed. The skew check is given the extracted SPEF, because
# placement estimates leave its clock nets without wires.
signoff-base: $(PNR)/final.gds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_FULL) -j $(THREADS) || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) scan-sim SCAN_DB=$(PNR)/final.odb || status=1; \
	SKEW_SPEF=$(PNR)/final.spef $(MAKE) skew SKEW_DB=$(PNR)/final.odb || status=1; \
	$(MAKE) audit-all || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-clock-rule check-clock-rule-bad || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Clock-net rule
# -----------------------------------------------------------------------------

.PHONY: check-clock-rule check-clock-rule-bad

check-clock-rule: $(PNR)/final.odb
	$(PYTHON) scripts/check_clock_rule.py $(PNR)/final.def > $(PNR)/clock_rule.txt; \
	    status=$$?; cat $(PNR)/clock_rule.txt; exit $$status

# The bad copy of the final DEF has the rule taken off its first clock net,
# and the check must refuse it for that reason alone.
check-clock-rule-bad: $(PNR)/final.odb
	sed '0,/ + NONDEFAULTRULE CLOCK_2S/s/ + NONDEFAULTRULE CLOCK_2S//' $(PNR)/final.def > $(PNR)/clock_rule_bad.def
	! $(PYTHON) scripts/check_clock_rule.py $(PNR)/clock_rule_bad.def > $(PNR)/clock_rule_bad.txt
	grep -q 'FAIL 1 of [0-9]* clock nets do not carry CLOCK_2S' $(PNR)/clock_rule_bad.txt
	test $$(grep -c 'FAIL' $(PNR)/clock_rule_bad.txt) -eq 2
	@echo "check-clock-rule-bad: the check refused the DEF without the rule on one clock net"
