# ============================================================================
# Makefile : build, flow and check targets of the scheduler
# ============================================================================

VARIANT   ?= base
BUILD     ?= build/$(VARIANT)
CHANNELS  ?= 24
THREADS   ?= 8
RTL_FILES ?= rtl/tms_pkg.sv $(filter-out rtl/tms_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The ECO revision reads a patched copy of rtl/ (rules under ECO revision)
ECO_RTL := build/eco/rtl
ifeq ($(VARIANT),eco)
RTL_FILES := $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_FILES))
endif

# Yosys's abc hangs under a long TMPDIR
export TMPDIR := /tmp
export BUILD CHANNELS THREADS RTL_FILES

YOSYS    := yosys
OPENROAD := openroad -threads $(THREADS) -no_init -exit
KLAYOUT  := klayout -zz

.DELETE_ON_ERROR:
.PHONY: all synth scan floorplan pins grid ir-grid place chains report repair repair-report \
        cts groute groute-report route eco final views runs-picture final-picture size-units signoff ci ci-flow FORCE
all: report

-include model/model.mk
-include scripts/checks.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's stamp holds the sha1 sums of its inputs, of the sections of
# flow/settings.tcl that it reads (a section title is the line between two
# rules), and of the values that steer it. It is rewritten only when that
# content changes, so a stage runs again when its inputs change, whatever
# their dates.
SECTIONS = awk -v names='$(1)' 'prev ~ /^\# -{10}/ && before !~ /^\# [A-Z]/ && /^\# [A-Z]/ { seen = 1; keep = index("|" names "|", "|" substr($$0, 3) "|") > 0 } !seen || keep; { before = prev; prev = $$0 }' flow/settings.tcl

define stamp
$(BUILD)/$(1)/inputs.sha1: $(2) flow/settings.tcl FORCE
	@mkdir -p $$(@D)
	@{ sha1sum $(2); $$(call SECTIONS,Kit views|$(3)) | sha1sum; echo "$(4)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A stage's run, with its log, run time and peak memory beside its checkpoint
define run
	@mkdir -p $(BUILD)/$(1)
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	/usr/bin/time -f "%M" -o $(BUILD)/$(1)/memory.txt env $(2) > $(BUILD)/$(1)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s $$(( $$(tail -n 1 $(BUILD)/$(1)/memory.txt) / 1024 )) MB" > $(BUILD)/$(1)/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -n 30 $(BUILD)/$(1)/$(1).log; echo "flow: $(1) failed, see $(BUILD)/$(1)/$(1).log"; exit $$status; fi
endef

COMMON    := flow/views.tcl
SDC_FILES := $(wildcard constraints/*.sdc)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(eval $(call stamp,synth,flow/synth.tcl $(RTL_FILES),Synthesis,CHANNELS=$(CHANNELS)))
$(BUILD)/synth/tms.v: $(BUILD)/synth/inputs.sha1
	$(call run,synth,$(YOSYS) -c flow/synth.tcl)

$(eval $(call stamp,scan,flow/scan.tcl $(COMMON) $(BUILD)/synth/tms.v,Scan))
$(BUILD)/scan/tms.odb: $(BUILD)/scan/inputs.sha1
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

$(eval $(call stamp,floorplan,flow/floorplan.tcl $(COMMON) $(BUILD)/scan/tms.odb,Floorplan))
$(BUILD)/floorplan/tms.odb: $(BUILD)/floorplan/inputs.sha1
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(eval $(call stamp,pins,flow/pins.tcl flow/pin_order.csv $(COMMON) $(BUILD)/floorplan/tms.odb,Pins))
$(BUILD)/pins/tms.odb: $(BUILD)/pins/inputs.sha1
	$(call run,pins,$(OPENROAD) flow/pins.tcl)

$(eval $(call stamp,grid,flow/grid.tcl $(COMMON) $(BUILD)/pins/tms.odb,Power grid|Floorplan))
$(BUILD)/grid/tms.odb: $(BUILD)/grid/inputs.sha1
	$(call run,grid,$(OPENROAD) flow/grid.tcl)

# IR_LOAD=bound loads every cell at the block density, on top of the macros
# IR_MACRO=stated leaves the macros' Liberty power out
IR_LOAD  ?= plan
IR_MACRO ?= signoff
$(eval $(call stamp,ir-grid,flow/ir_grid.tcl $(BUILD)/grid/tms.odb,Floorplan,IR_LOAD=$(IR_LOAD) IR_MACRO=$(IR_MACRO)))
$(BUILD)/ir-grid/drop.txt: $(BUILD)/ir-grid/inputs.sha1
	$(call run,ir-grid,IR_LOAD=$(IR_LOAD) IR_MACRO=$(IR_MACRO) $(OPENROAD) flow/ir_grid.tcl)

$(eval $(call stamp,place,flow/place.tcl $(COMMON) $(SDC_FILES) $(BUILD)/grid/tms.odb,Synthesis|Placement))
$(BUILD)/place/tms.odb: $(BUILD)/place/inputs.sha1
	$(call run,place,$(OPENROAD) flow/place.tcl)

$(eval $(call stamp,report,flow/report.tcl flow/picture.py $(COMMON) $(SDC_FILES) $(BUILD)/place/tms.odb,Placement))
$(BUILD)/report/summary.txt: $(BUILD)/report/inputs.sha1
	$(call run,report,$(OPENROAD) flow/report.tcl)
	$(KLAYOUT) -rd def_file=$(BUILD)/report/tms.def -rd image=$(BUILD)/report/tms.png -rd width=1600 \
	    -rd lefs="$$(cat $(BUILD)/report/lefs.txt)" -r flow/picture.py

$(eval $(call stamp,chains,flow/chains.tcl flow/chain_ends.tcl $(COMMON) $(SDC_FILES) $(BUILD)/place/tms.odb,Synthesis|Scan|Floorplan|Placement|Scan chains))
$(BUILD)/chains/tms.odb: $(BUILD)/chains/inputs.sha1
	$(call run,chains,$(OPENROAD) flow/chains.tcl)
$(BUILD)/chains/order.txt: $(BUILD)/chains/tms.odb

$(eval $(call stamp,repair,flow/repair.tcl flow/repair_common.tcl $(COMMON) $(SDC_FILES) $(BUILD)/chains/tms.odb,Synthesis|Placement|Threshold voltage))
$(BUILD)/repair/tms.odb: $(BUILD)/repair/inputs.sha1
	$(call run,repair,$(OPENROAD) flow/repair.tcl)

$(eval $(call stamp,repair-report,flow/report.tcl flow/picture.py $(COMMON) $(SDC_FILES) $(BUILD)/repair/tms.odb,Placement))
$(BUILD)/repair-report/summary.txt: $(BUILD)/repair-report/inputs.sha1
	$(call run,repair-report,REPORT_STAGE=repair $(OPENROAD) flow/report.tcl)
	$(KLAYOUT) -rd def_file=$(BUILD)/repair-report/tms.def -rd image=$(BUILD)/repair-report/tms.png -rd width=1600 \
	    -rd lefs="$$(cat $(BUILD)/repair-report/lefs.txt)" -r flow/picture.py

$(eval $(call stamp,cts,flow/cts.tcl flow/repair_common.tcl flow/chain_ends.tcl $(COMMON) $(SDC_FILES) $(BUILD)/repair/tms.odb $(BUILD)/chains/order.txt,Synthesis|Scan|Placement|Threshold voltage|Clock tree))
$(BUILD)/cts/tms.odb: $(BUILD)/cts/inputs.sha1
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

$(eval $(call stamp,groute,flow/groute.tcl flow/repair_common.tcl $(COMMON) $(SDC_FILES) $(BUILD)/cts/tms.odb,Synthesis|Placement|Threshold voltage|Clock tree|Routing))
$(BUILD)/groute/tms.odb: $(BUILD)/groute/inputs.sha1
	$(call run,groute,$(OPENROAD) flow/groute.tcl)

$(eval $(call stamp,route,flow/route.tcl $(COMMON) $(BUILD)/groute/tms.odb,Placement|Routing))
$(BUILD)/route/tms.odb: $(BUILD)/route/inputs.sha1
	$(call run,route,$(OPENROAD) flow/route.tcl)

# Timing on extracted parasitics, repaired by ECO where it misses
$(eval $(call stamp,eco,flow/eco.tcl flow/eco_route.tcl flow/extract.tcl flow/repair_common.tcl $(COMMON) $(SDC_FILES) $(BUILD)/route/tms.odb,Placement|Threshold voltage|Routing|ECO|Hand-off views))
$(BUILD)/eco/tms.odb: $(BUILD)/eco/inputs.sha1
	$(call run,eco,$(OPENROAD) flow/eco.tcl)

# The final stage streams the GDS with KLayout at its end. The ECO revision
# makes its final database from the base revision's (rules under ECO revision).
ifneq ($(VARIANT),eco)
$(eval $(call stamp,final,flow/final.tcl flow/shift_sdc.tcl flow/stream.py $(COMMON) $(SDC_FILES) $(BUILD)/eco/tms.odb,Floorplan|Placement|Final))
$(BUILD)/final/tms.gds: $(BUILD)/final/inputs.sha1
	$(call run,final,$(OPENROAD) flow/final.tcl)
endif

# Hand-off views, one OpenROAD session a corner
VIEW_CORNERS := slow fast
$(eval $(call stamp,views,flow/handoff.tcl $(COMMON) $(SDC_FILES) $(BUILD)/final/tms.gds,Placement|Hand-off views))
$(BUILD)/views/tms.lef: $(BUILD)/views/inputs.sha1
	@echo "flow: views"
	@start=$$(date +%s); \
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner /usr/bin/time -f "%M" -o $(BUILD)/views/memory_$$corner.txt \
	        $(OPENROAD) flow/handoff.tcl > $(BUILD)/views/views_$$corner.log 2>&1 || \
	    { tail -n 30 $(BUILD)/views/views_$$corner.log; echo "flow: views failed at $$corner"; exit 1; }; \
	done; \
	echo "views $$(( $$(date +%s) - start )) s $$(( $$(cat $(BUILD)/views/memory_*.txt | sort -n | tail -n 1) / 1024 )) MB" \
	    > $(BUILD)/views/runtime.txt
	cp $(BUILD)/final/tms.odb $(BUILD)/final/tms.gds $(BUILD)/final/tms.v $(BUILD)/final/tms_func.sdc \
	    $(BUILD)/final/tms_shift.sdc flow/pin_order.csv \
	    $(BUILD)/views/

$(eval $(call stamp,groute-report,flow/report.tcl flow/picture.py $(COMMON) $(SDC_FILES) $(BUILD)/groute/tms.odb,Placement))
$(BUILD)/groute-report/summary.txt: $(BUILD)/groute-report/inputs.sha1
	$(call run,groute-report,REPORT_STAGE=groute $(OPENROAD) flow/report.tcl)
	$(KLAYOUT) -rd def_file=$(BUILD)/groute-report/tms.def -rd image=$(BUILD)/groute-report/tms.png -rd width=1600 \
	    -rd lefs="$$(cat $(BUILD)/groute-report/lefs.txt)" -r flow/picture.py

synth:     $(BUILD)/synth/tms.v
scan:      $(BUILD)/scan/tms.odb
floorplan: $(BUILD)/floorplan/tms.odb
pins:      $(BUILD)/pins/tms.odb
grid:      $(BUILD)/grid/tms.odb
ir-grid:   $(BUILD)/ir-grid/drop.txt
	@cat $(BUILD)/ir-grid/drop.txt
place:     $(BUILD)/place/tms.odb
chains:    $(BUILD)/chains/tms.odb
report:    $(BUILD)/report/summary.txt
	@cat $(BUILD)/report/summary.txt
	@cat $(BUILD)/*/runtime.txt

repair:        $(BUILD)/repair/tms.odb
cts:           $(BUILD)/cts/tms.odb
groute:        $(BUILD)/groute/tms.odb
route:         $(BUILD)/route/tms.odb
eco:           $(BUILD)/eco/tms.odb
final:         $(BUILD)/final/tms.gds
views:         $(BUILD)/views/tms.lef
repair-report: $(BUILD)/repair-report/summary.txt
	@cat $(BUILD)/repair-report/summary.txt
	@cat $(BUILD)/*/runtime.txt

groute-report: $(BUILD)/groute-report/summary.txt
	@cat $(BUILD)/groute-report/summary.txt

# Cells by unit, from a synthesis that keeps each unit a module of its own
size-units:
	$(call run,size-units,$(YOSYS) -c flow/size_units.tcl)
	@cat $(BUILD)/size-units/units.txt

# The picture after global routing is kept in runs/ for the README
runs-picture: $(BUILD)/groute-report/summary.txt
	@mkdir -p runs
	cp $(BUILD)/groute-report/tms.png runs/tms_groute.png

# The routed picture, with the signal wires, is kept in runs/ as well
final-picture: $(BUILD)/final/tms.gds
	@mkdir -p runs
	$(KLAYOUT) -rd def_file=$(BUILD)/final/tms.def -rd image=runs/tms_final.png -rd width=1600 -rd wires=1 \
	    -rd lefs="$$(cat $(BUILD)/final/lefs.txt)" -r flow/picture.py

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The project's own checks come from scripts/checks.mk
ci-flow: place check-floorplan check-floorplan-case

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole run takes hours and stays outside CI. The project's own checks run
# even when the command fails, so that every miss shows in one pass.
SIGNOFF_OUT := build/signoff-run/$(VARIANT)
OWN_CHECKS  := check-figures check-scan-flush check-four-state check-reset-sync check-ahb \
               check-feed-points check-mutant-equiv check-ir-stated check-cases

signoff: final views
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	signoff run signoff/tms.toml -D variant=$(VARIANT) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT).log 2>&1 || status=1; \
	tail -n 60 $(SIGNOFF_OUT).log; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	echo "signoff: command and own checks $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
# The functional checks, coverage, the ECO revision's functional checks, the
# bench on its fault cases and the flow run side by side, each into its own
# log, and every verdict counts.
# Coverage has a run of its own so that it does not wait for the mutants. The
# early sign-off needs the placed database, so it runs only once the flow has
# passed.
CI_OUT := build/ci

ci:
	@mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	echo "ci: function, coverage, ECO revision, bench fault cases and flow started, logs in $(CI_OUT)"; \
	signoff run signoff/tms.toml --only lock,design,bench,mutants -j 4 --out $(CI_OUT)/function \
	    > $(CI_OUT)/function.log 2>&1 & function_job=$$!; \
	signoff run signoff/tms.toml --only coverage -j 3 --out $(CI_OUT)/coverage \
	    > $(CI_OUT)/coverage.log 2>&1 & coverage_job=$$!; \
	$(MAKE) --no-print-directory ci-flow > $(CI_OUT)/flow.log 2>&1 & flow_job=$$!; \
	{ $(MAKE) --no-print-directory eco-rtl && \
	  signoff run signoff/tms.toml -D variant=eco --only design,bench,coverage,mutants -j 3 --out $(CI_OUT)/eco; } \
	    > $(CI_OUT)/eco.log 2>&1 & eco_job=$$!; \
	$(MAKE) --no-print-directory -j 2 check-bench-cases > $(CI_OUT)/cases.log 2>&1 & cases_job=$$!; \
	trap 'kill $$function_job $$coverage_job $$flow_job $$eco_job $$cases_job 2>/dev/null; exit 1' INT TERM; \
	wait $$function_job; function_status=$$?; \
	wait $$coverage_job; coverage_status=$$?; \
	wait $$eco_job; eco_status=$$?; \
	wait $$cases_job; cases_status=$$?; \
	wait $$flow_job; flow_status=$$?; \
	echo "ci: function exit $$function_status"; tail -n 40 $(CI_OUT)/function.log; \
	echo "ci: coverage exit $$coverage_status"; tail -n 20 $(CI_OUT)/coverage.log; \
	echo "ci: ECO revision exit $$eco_status"; tail -n 40 $(CI_OUT)/eco.log; \
	echo "ci: bench fault cases exit $$cases_status"; tail -n 20 $(CI_OUT)/cases.log; \
	echo "ci: flow exit $$flow_status"; tail -n 40 $(CI_OUT)/flow.log; \
	early_status=1; \
	if [ $$flow_status -eq 0 ]; then \
	    signoff run signoff/tms.toml --early $(BUILD)/place/tms.odb --out $(CI_OUT)/early \
	        > $(CI_OUT)/early.log 2>&1; early_status=$$?; \
	    echo "ci: early exit $$early_status"; tail -n 40 $(CI_OUT)/early.log; \
	else \
	    echo "ci: early not run, the flow failed"; \
	fi; \
	verdict=PASS; \
	if [ $$function_status -ne 0 ] || [ $$coverage_status -ne 0 ] || [ $$eco_status -ne 0 ] || \
	   [ $$cases_status -ne 0 ] || [ $$flow_status -ne 0 ] || [ $$early_status -ne 0 ]; then verdict=FAIL; fi; \
	echo "ci: $$verdict (function $$function_status, coverage $$coverage_status, ECO revision $$eco_status, bench fault cases $$cases_status, flow $$flow_status, early $$early_status) in $$(( $$(date +%s) - start )) s"; \
	[ $$verdict = PASS ]

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------
# The base RTL stays as it is, so that its netlist does not change. The copy
# is patched in a folder of its own and moved into place only once every
# patch of eco/ has applied. The design file for sign-off follows the base
# one, with the patched RTL and the bench define of the revision.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN  := build/eco/design.json

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL)/patched.txt $(ECO_DESIGN)

$(ECO_DESIGN): design.json eco/design.py
	@mkdir -p $(@D)
	python3 eco/design.py design.json $(ECO_RTL) $@

$(ECO_RTL)/patched.txt: $(wildcard rtl/*.sv) $(ECO_PATCHES)
	@test -n "$(ECO_PATCHES)" || { echo "eco-rtl: no patch in eco/"; exit 1; }
	@rm -rf $(ECO_RTL).new
	@mkdir -p $(ECO_RTL).new/rtl
	cp rtl/*.sv $(ECO_RTL).new/rtl/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; \
	    patch --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -p1 -d $(ECO_RTL).new < $$patch || \
	    { echo "eco-rtl: $$patch does not apply to rtl/"; exit 1; }; \
	done
	@rm -rf $(ECO_RTL)
	@mv $(ECO_RTL).new/rtl $(ECO_RTL)
	@rm -rf $(ECO_RTL).new
	@sha1sum $(ECO_PATCHES) > $@

$(patsubst rtl/%,$(ECO_RTL)/%,$(wildcard rtl/*.sv)): $(ECO_RTL)/patched.txt ;

# The revision is made on the base revision's final database. The patch is
# computed from the synthesis of the patched RTL against the base synthesis,
# and the revision stage places, routes, extracts, fills and streams it.
ECO_START         ?= build/base/final/tms.odb
ECO_START_NETLIST ?= $(ECO_START:.odb=.v)
ECO_REFERENCE     ?= build/base/synth/tms.v
ECO_LIBERTY       := $(foreach vt,LVT SLVT RVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*)) \
                     $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fake*.lib)

ifeq ($(VARIANT),eco)
$(BUILD)/revision/patch.tcl: eco/functional_patch.py eco/patch_care.txt $(BUILD)/synth/tms.v $(ECO_REFERENCE) \
                             $(ECO_START_NETLIST)
	@mkdir -p $(@D)
	python3 eco/functional_patch.py --liberty $(ECO_LIBERTY) --care eco/patch_care.txt \
	    --target $(ECO_START_NETLIST) --reference $(ECO_REFERENCE) --revised $(BUILD)/synth/tms.v \
	    --out $@ --report $(BUILD)/revision/patch.txt

# Four sessions: the netlist change with the placement and sizing of the new
# cells on placement parasitics; the same change, sized, routed and
# extracted; timing with the repair of the new gates; fill and GDS, by the
# final stage's script in a folder whose eco and final entries point here.
# The sized patch is checked against the revised synthesis before it is
# routed.
$(BUILD)/final/tms.odb: $(BUILD)/revision/patch.tcl flow/revision.tcl flow/revision_timing.tcl flow/eco_route.tcl \
                        flow/extract.tcl flow/final.tcl flow/shift_sdc.tcl flow/stream.py flow/repair_common.tcl $(COMMON) \
                        $(SDC_FILES) $(ECO_START)
	$(call run,revision-place,REVISION_STEP=place ECO_START=$(ECO_START) $(OPENROAD) flow/revision.tcl)
	python3 eco/functional_patch.py --liberty $(ECO_LIBERTY) --care eco/patch_care.txt \
	    --target $(ECO_START_NETLIST) --reference $(ECO_REFERENCE) --revised $(BUILD)/synth/tms.v \
	    --verify $(BUILD)/revision/sized.tcl --report $(BUILD)/revision/sized_check.txt
	$(call run,revision,REVISION_STEP=route ECO_START=$(ECO_START) $(OPENROAD) flow/revision.tcl)
	$(call run,revision-timing,$(OPENROAD) flow/revision_timing.tcl)
	@mkdir -p $(BUILD)/revision/fill $(BUILD)/final
	@ln -sfn $(abspath $(BUILD)/revision) $(BUILD)/revision/fill/eco
	@ln -sfn $(abspath $(BUILD)/final) $(BUILD)/revision/fill/final
	$(call run,revision-final,BUILD=$(BUILD)/revision/fill $(OPENROAD) flow/final.tcl)
	@cat $(BUILD)/revision-place/runtime.txt $(BUILD)/revision/runtime.txt $(BUILD)/revision-timing/runtime.txt \
	    $(BUILD)/revision-final/runtime.txt >> $(BUILD)/revision/summary.txt

.PHONY: revision
revision: $(BUILD)/final/tms.odb
	@cat $(BUILD)/revision/placed.txt $(BUILD)/revision/summary.txt

# final and views reach the revision's database through this
$(BUILD)/final/tms.gds: $(BUILD)/final/tms.odb ;
endif

# Macros and the power grid are frozen as well, which [frozen] of the sign-off
# configuration does not cover. Both are listed from the base revision's
# final database and from this one, and must match line by line.
.PHONY: check-eco-frozen check-eco-frozen-case
check-eco-frozen: $(BUILD)/final/tms.odb
	@mkdir -p $(BUILD)/frozen
	FROZEN_DB=$(ECO_START) FROZEN_OUT=$(BUILD)/frozen/start.txt \
	    $(OPENROAD) scripts/frozen_layout.tcl > $(BUILD)/frozen/start.log 2>&1 || \
	    { tail -n 20 $(BUILD)/frozen/start.log; exit 1; }
	FROZEN_DB=$< FROZEN_OUT=$(BUILD)/frozen/final.txt FROZEN_START=$(BUILD)/frozen/start.txt \
	    $(OPENROAD) scripts/frozen_layout.tcl > $(BUILD)/frozen/final.log 2>&1 || \
	    { grep -v "^\[INFO" $(BUILD)/frozen/final.log | tail -n 20; exit 1; }
	@grep -E "^(PASS|FAIL)" $(BUILD)/frozen/final.log

check-eco-frozen-case: build/base/grid/tms.odb
	@mkdir -p $(CASES)
	FROZEN_DB=$< FROZEN_OUT=$(CASES)/frozen_start.txt \
	    $(OPENROAD) scripts/frozen_layout.tcl > $(CASES)/frozen_start.log 2>&1 || \
	    { tail -n 20 $(CASES)/frozen_start.log; exit 1; }
	CASE_IN=$< CASE_OUT=$(CASES)/bad_eco_frozen.odb \
	    $(OPENROAD) tests/cases/bad_eco_frozen.tcl > $(CASES)/bad_eco_frozen.log 2>&1
	@if FROZEN_DB=$(CASES)/bad_eco_frozen.odb FROZEN_OUT=$(CASES)/frozen_bad.txt FROZEN_START=$(CASES)/frozen_start.txt \
	        $(OPENROAD) scripts/frozen_layout.tcl > $(CASES)/frozen_layout.log 2>&1; then \
	    echo "check-eco-frozen-case: a moved macro and a cut strap passed"; exit 1; fi
	@for class in macro grid; do \
	    grep "^FAIL $$class" $(CASES)/frozen_layout.log || \
	    { echo "check-eco-frozen-case: no $$class failure reported"; exit 1; }; done
	@echo "check-eco-frozen-case: the moved macro and the cut strap were found"

# The ECO revision keeps the base revision's floorplan, grid and pins, whose
# checks and bad cases run with the base revision. Its own checks are those of
# its final database and RTL, and the frozen macros and grid.
ifeq ($(VARIANT),eco)
OWN_CHECKS := check-figures check-scan-flush check-four-state check-reset-sync check-ahb \
              check-eco-frozen check-eco-frozen-case
signoff: eco-rtl

# From an empty build folder the base revision is built first. BUILD and
# RTL_FILES are exported for the scripts, so a make of the other revision
# starts without them and takes its own.
$(ECO_START) $(ECO_START_NETLIST) $(ECO_REFERENCE) &:
	env -u BUILD -u RTL_FILES $(MAKE) --no-print-directory VARIANT=base final
endif

# Both revisions, the base revision first, since the ECO revision starts from
# its final database. Each make starts without the exported BUILD and
# RTL_FILES of this one, which name the base revision's folder and RTL. The ECO revision is signed off even when the base
# revision's run fails, as long as its final database was built.
.PHONY: signoff-both
signoff-both:
	@status=0; \
	env -u BUILD -u RTL_FILES $(MAKE) --no-print-directory VARIANT=base signoff || status=1; \
	if [ -f build/base/final/tms.odb ]; then \
	    env -u BUILD -u RTL_FILES $(MAKE) --no-print-directory VARIANT=eco signoff || status=1; \
	else echo "signoff-both: no final database of the base revision, the ECO revision not built"; status=1; fi; \
	echo "signoff-both: $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

FORCE:
