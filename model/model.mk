# ============================================================================
# model.mk : Murphi model checking of ordering and heap pipeline
# ============================================================================

MODEL_DIR     := build/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

MODEL_RUNS := tms_order tms_order_group tms_order_lookahead tms_heap tms_heap_full

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODEL_RUNS)))

$(MODEL_DIR):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Model sources and sized variants
# ----------------------------------------------------------------------------

$(MODEL_DIR)/tms_order.m: model/tms_order.m | $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/tms_heap.m: model/tms_heap.m | $(MODEL_DIR)
	cp $< $@

# Both channels in one group
$(MODEL_DIR)/tms_order_group.m: model/tms_order.m | $(MODEL_DIR)
	sed 's/^  SAME_GROUP : false;/  SAME_GROUP : true;/' $< > $@
	grep -q '^  SAME_GROUP : true;' $@

# Lookahead of two, times up to 4
$(MODEL_DIR)/tms_order_lookahead.m: model/tms_order.m | $(MODEL_DIR)
	sed -e 's/^  LOOKAHEAD  : 1;/  LOOKAHEAD  : 2;/' \
	    -e 's/^  LAST_TIME  : 3;/  LAST_TIME  : 4;/' $< > $@
	test $$(grep -c -e '^  LOOKAHEAD  : 2;' -e '^  LAST_TIME  : 4;' $@) -eq 2

# Three levels and a full heap, three keys
$(MODEL_DIR)/tms_heap_full.m: model/tms_heap.m | $(MODEL_DIR)
	sed -e 's/^  LEVELS    : 4;/  LEVELS    : 3;/' \
	    -e 's/^  NODES     : 15;/  NODES     : 7;/' \
	    -e 's/^  CAPACITY  : 9;/  CAPACITY  : 7;/' \
	    -e 's/^  KEYS      : 2;/  KEYS      : 3;/' $< > $@
	test $$(grep -c -e '^  LEVELS    : 3;' -e '^  NODES     : 7;' -e '^  CAPACITY  : 7;' -e '^  KEYS      : 3;' $@) -eq 4

# ----------------------------------------------------------------------------
# Generate, compile and run
# ----------------------------------------------------------------------------

# A verifier that finds an error, runs out of time or prints no verdict fails.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.m
	rm -f $@
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 \
	  || { grep -v 'states explored in' $(MODEL_DIR)/$*.log | tail -60; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1 | sed 's/^\s*/$*: /' | tee $@
