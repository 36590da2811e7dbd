# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================
# The Makefile includes this file once BUILD, THREADS and OPENROAD are set.

.PHONY: check-floorplan check-floorplan-case check-figures check-figures-case \
        check-scan-flush check-scan-flush-case check-feed-points check-feed-points-case \
        check-four-state check-four-state-case check-reset-sync check-reset-sync-case check-ahb \
        check-mutant-equiv check-mutant-equiv-case check-ir-stated check-ir-stated-case check-cases \
        check-bench-cases

CASES := $(BUILD)/cases

# ----------------------------------------------------------------------------
# Floorplan, scan chains and routing layers
# ----------------------------------------------------------------------------
check-floorplan: $(BUILD)/chains/tms.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

FLOORPLAN_FAULTS := orientation pin_side keep_out routing_layers scan_chains scan_coverage \
                    scan_domains scan_balance scan_chain_end

check-floorplan-case: $(BUILD)/chains/tms.odb
	@mkdir -p $(CASES)
	CASE_IN=$< CASE_OUT=$(CASES)/bad_floorplan.odb \
	    $(OPENROAD) tests/cases/bad_floorplan.tcl > $(CASES)/bad_floorplan.log 2>&1
	@if CHECK_DB=$(CASES)/bad_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(CASES)/check_floorplan.log 2>&1; then \
	    echo "check-floorplan-case: the check passed a bad floorplan"; exit 1; fi
	@grep "^FAIL" $(CASES)/check_floorplan.log
	@for item in $(FLOORPLAN_FAULTS); do \
	    grep -q "^FAIL $$item" $(CASES)/check_floorplan.log || \
	    { echo "check-floorplan-case: no $$item failure reported"; exit 1; }; done
	@echo "check-floorplan-case: the bad floorplan was rejected"

# ----------------------------------------------------------------------------
# Design figures
# ----------------------------------------------------------------------------
# Clock figures need the tree. On a stage before it, give FIGURES_CLOCKS=ideal.
# Without FIGURES_SPEF the parasitics are estimated from placement.
FIGURES_STAGE  ?= final
FIGURES_CLOCKS ?= tree
FIGURES_SPEF   ?=

check-figures: $(BUILD)/$(FIGURES_STAGE)/tms.odb
	@mkdir -p $(BUILD)/figures
	FIGURES_DB=$< FIGURES_OUT=$(BUILD)/figures/$(FIGURES_STAGE) FIGURES_CLOCKS=$(FIGURES_CLOCKS) \
	    $(if $(FIGURES_SPEF),FIGURES_SPEF=$(FIGURES_SPEF)) \
	    $(OPENROAD) scripts/design_figures.tcl > $(BUILD)/figures/$(FIGURES_STAGE).log 2>&1 || \
	    { tail -n 60 $(BUILD)/figures/$(FIGURES_STAGE).log; exit 1; }
	@cat $(BUILD)/figures/$(FIGURES_STAGE)/figures.txt

check-figures-case: $(BUILD)/chains/tms.odb
	@mkdir -p $(CASES)
	CASE_IN=$< CASE_OUT=$(CASES)/bad_figures.odb \
	    $(OPENROAD) tests/cases/bad_figures.tcl > $(CASES)/bad_figures.log 2>&1
	@if FIGURES_DB=$(CASES)/bad_figures.odb FIGURES_OUT=$(CASES)/figures FIGURES_CLOCKS=tree \
	        $(OPENROAD) scripts/design_figures.tcl > $(CASES)/design_figures.log 2>&1; then \
	    echo "check-figures-case: the figures of a bad database passed"; exit 1; fi
	@for figure in slvt_cells_pct core_clk_sinks_on_port_net; do \
	    grep -E "^$$figure .* FAIL$$" $(CASES)/design_figures.log || \
	    { echo "check-figures-case: no $$figure failure reported"; exit 1; }; done
	@echo "check-figures-case: the bad database was rejected"

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------
FLUSH_STAGE ?= final

check-scan-flush: $(BUILD)/$(FLUSH_STAGE)/tms.odb
	THREADS=$(THREADS) scripts/scan_flush.sh $< $(BUILD)/scan-flush/$(FLUSH_STAGE)

check-scan-flush-case: $(BUILD)/chains/tms.odb
	@mkdir -p $(CASES)
	CASE_IN=$< CASE_OUT=$(CASES)/bad_scan_flush.odb \
	    $(OPENROAD) tests/cases/bad_scan_flush.tcl > $(CASES)/bad_scan_flush.log 2>&1
	@if THREADS=$(THREADS) scripts/scan_flush.sh $(CASES)/bad_scan_flush.odb $(CASES)/scan-flush \
	        > $(CASES)/scan_flush.log 2>&1; then \
	    echo "check-scan-flush-case: the flush passed a broken chain"; exit 1; fi
	@for chain in 3 7; do \
	    grep -E "^ +$$chain .* FAIL$$" $(CASES)/scan_flush.log || \
	    { echo "check-scan-flush-case: chain $$chain not reported"; exit 1; }; done
	@echo "check-scan-flush-case: the broken chains were found"

# ----------------------------------------------------------------------------
# IR-drop feed points
# ----------------------------------------------------------------------------
# The points follow the outline, so they are generated again from the grid
# database. The committed file is replaced only after the generator passes.
signoff/power_sources.toml: $(BUILD)/grid/tms.odb scripts/feed_points.tcl
	@mkdir -p $(BUILD)/feed-points
	FEED_DB=$< FEED_TOML=$(BUILD)/feed-points/power_sources.toml FEED_REPORT=$(BUILD)/feed-points/feed_points.txt \
	    $(OPENROAD) scripts/feed_points.tcl > $(BUILD)/feed-points/feed_points.log 2>&1 || \
	    { tail -n 20 $(BUILD)/feed-points/feed_points.log; exit 1; }
	cp $(BUILD)/feed-points/power_sources.toml $@

check-feed-points: signoff/power_sources.toml
	@cat $(BUILD)/feed-points/feed_points.txt
	@cmp -s $(BUILD)/feed-points/power_sources.toml $< || \
	    { echo "check-feed-points: $< differs from the grid database"; exit 1; }

check-feed-points-case: $(BUILD)/grid/tms.odb
	@mkdir -p $(CASES)
	CASE_IN=$< CASE_OUT=$(CASES)/bad_grid.odb \
	    $(OPENROAD) tests/cases/bad_grid.tcl > $(CASES)/bad_grid.log 2>&1
	@if FEED_DB=$(CASES)/bad_grid.odb FEED_TOML=$(CASES)/power_sources.toml FEED_REPORT=$(CASES)/feed_points.txt \
	        $(OPENROAD) scripts/feed_points.tcl > $(CASES)/feed_points.log 2>&1; then \
	    echo "check-feed-points-case: feed points were written for a grid without straps"; exit 1; fi
	@grep "no VSS strap" $(CASES)/feed_points.log
	@echo "check-feed-points-case: the bad grid was rejected"

# ----------------------------------------------------------------------------
# Static IR drop at the stated macro power
# ----------------------------------------------------------------------------
# Sign-off adds the stated macro power to the macros' Liberty power, while the
# requirements state the load as the macro power alone. The grid estimate
# takes that load here, with the routed design's cell power and sign-off's
# feed points. The case takes sign-off's load, which this grid does not meet.
check-ir-stated:
	$(MAKE) --no-print-directory ir-grid IR_MACRO=stated
	@grep -q "^macro_load  *stated" $(BUILD)/ir-grid/drop.txt || \
	    { echo "check-ir-stated: the estimate did not take the stated load"; exit 1; }

check-ir-stated-case:
	@if $(MAKE) --no-print-directory ir-grid IR_MACRO=signoff > $(BUILD)/ir-grid-case.log 2>&1; then \
	    echo "check-ir-stated-case: the Liberty-inclusive load passed"; exit 1; fi
	@grep -E "^worst drop V(DD|SS) .* FAIL" $(BUILD)/ir-grid/ir-grid.log || \
	    { tail -n 20 $(BUILD)/ir-grid-case.log; echo "check-ir-stated-case: no failing drop reported"; exit 1; }
	@echo "check-ir-stated-case: the drop above the limit was found"

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
check-four-state:
	scripts/four_state.sh $(BUILD)/four-state

# The case must fail on the unknown AHB outputs themselves, not on any other
# fault of the run.
check-four-state-case:
	@mkdir -p $(CASES)
	@if scripts/four_state.sh $(CASES)/four-state tests/cases/four_state_no_reset.patch \
	        > $(CASES)/four_state.log 2>&1; then \
	    echo "check-four-state-case: the simulation passed a missing reset"; exit 1; fi
	@grep -m 1 "AHB control unknown" $(CASES)/four_state.log || \
	    { tail -n 20 $(CASES)/four_state.log; echo "check-four-state-case: no unknown AHB output reported"; exit 1; }
	@echo "check-four-state-case: the missing reset was found"

# ----------------------------------------------------------------------------
# Reset synchronizer
# ----------------------------------------------------------------------------
check-reset-sync:
	tb/reset/run.sh $(BUILD)/reset-sync

check-reset-sync-case:
	@mkdir -p $(CASES)
	@if tb/reset/run.sh $(CASES)/reset-sync tests/cases/reset_sync_first_stage.patch \
	        > $(CASES)/reset_sync.log 2>&1; then \
	    echo "check-reset-sync-case: the bench passed an early reset from the first flop"; exit 1; fi
	@grep -m 1 "undecided change, edge 1: rst_early x" $(CASES)/reset_sync.log || \
	    { tail -n 20 $(CASES)/reset_sync.log; echo "check-reset-sync-case: no unknown early reset reported"; exit 1; }
	@echo "check-reset-sync-case: the early reset from the first flop was found"

# ----------------------------------------------------------------------------
# AHB slave and registers
# ----------------------------------------------------------------------------
check-ahb:
	CHANNELS=$(CHANNELS) tb/ahb/run.sh $(BUILD)/ahb

# ----------------------------------------------------------------------------
# Surviving mutants said to change no output
# ----------------------------------------------------------------------------
# Each must be proved equal to its original module. One that is not needs a
# test instead, and leaves this list.
MUTANT_EQUIV := $(BUILD)/mutant-equiv

check-mutant-equiv:
	CHANNELS=$(CHANNELS) scripts/mutant_equiv.sh $(MUTANT_EQUIV)/mutant_92 \
	    tests/cases/mutant_92_start_busy.patch

check-mutant-equiv-case:
	@mkdir -p $(CASES)
	@if CHANNELS=$(CHANNELS) scripts/mutant_equiv.sh $(CASES)/mutant-equiv tests/cases/mutant_stale_error.patch \
	        > $(CASES)/mutant_equiv.log 2>&1; then \
	    echo "check-mutant-equiv-case: a stale answer without ERROR was proved equal"; exit 1; fi
	@grep -m 1 "outputs differ .*(cross_error)" $(CASES)/mutant_equiv.log || \
	    { tail -n 20 $(CASES)/mutant_equiv.log; echo "check-mutant-equiv-case: no difference at cross_error reported"; exit 1; }
	@echo "check-mutant-equiv-case: the stale answer without ERROR was found"

# ----------------------------------------------------------------------------
# Testbench on faults
# ----------------------------------------------------------------------------
# A fault that once passed every run of the bench, with the test that now
# fails on it and the failure that test must report, in both revisions.
BENCH_CASE_REVISIONS := base eco

check-bench-cases: $(addprefix check-bench-case-,$(BENCH_CASE_REVISIONS))

check-bench-case-%:
	@mkdir -p $(CASES)
	@if scripts/bench_case.sh $(CASES)/bench-merge-equal-$* tests/cases/mutant_merge_equal_1.patch \
	        group_order $* > $(CASES)/bench_merge_equal_$*.log 2>&1; then \
	    echo "check-bench-case-$*: group_order passed heads 0 and 1 always equal"; exit 1; fi
	@grep -m 1 "BENCH FAIL group order: .* left late" $(CASES)/bench-merge-equal-$*/run.log || \
	    { tail -n 20 $(CASES)/bench_merge_equal_$*.log; echo "check-bench-case-$*: no late message reported"; exit 1; }
	@echo "check-bench-case-$*: heads 0 and 1 always equal were found ($* revision)"

# ----------------------------------------------------------------------------
# All faulty inputs
# ----------------------------------------------------------------------------
check-cases: check-floorplan-case check-figures-case check-scan-flush-case check-feed-points-case \
             check-four-state-case check-reset-sync-case check-mutant-equiv-case \
             check-ir-stated-case check-bench-cases
