# Murphi models of the record ordering protocol

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SOURCE := $(ROOT)/model/murphi
OUT := $(ROOT)/build/model

MODELS := ordering pipeline
THREADS := 4
LIMIT := 300

.PHONY: model model-fault clean
.DELETE_ON_ERROR:

model: $(addprefix $(OUT)/,$(addsuffix .pass,$(MODELS)))

# A verifier passes only when it ends with no error inside the time limit.
$(OUT)/%.pass: $(SOURCE)/%.m
	mkdir -p $(OUT)
	rumur --threads $(THREADS) --output $(OUT)/$*.c $<
	cc -O2 -mcx16 -o $(OUT)/$* $(OUT)/$*.c -lpthread
	timeout $(LIMIT) $(OUT)/$* > $(OUT)/$*.log 2>&1 || { tail -40 $(OUT)/$*.log; exit 1; }
	grep -q "No error found" $(OUT)/$*.log || { tail -40 $(OUT)/$*.log; exit 1; }
	grep -A2 "State Space Explored" $(OUT)/$*.log
	touch $@

# Each known fault must be found: out-of-order line release overlaps an
# older record, a grant margin of one overflows the tracker, and a
# completion on an idle tracker leaves a line behind.
model-fault: $(OUT)/ordering_out_of_order.log $(OUT)/pipeline_margin_one.log $(OUT)/pipeline_idle_completion.log
	grep -q "staging line still held by an older record" $(OUT)/ordering_out_of_order.log
	grep -qE "tracker overflow|tracker and merge within the tracker" $(OUT)/pipeline_margin_one.log
	grep -qE "completion with a line in the merge|completion with lines missing" $(OUT)/pipeline_idle_completion.log
	grep -h -E "failed|staging line|tracker overflow|completion with|^Rule" $^

$(OUT)/ordering_out_of_order.m: $(SOURCE)/ordering.m
	mkdir -p $(OUT)
	sed 's/RING_ORDER: true;/RING_ORDER: false;/' $< > $@

$(OUT)/pipeline_margin_one.m: $(SOURCE)/pipeline.m
	mkdir -p $(OUT)
	sed 's/STOP_MARGIN: 2;/STOP_MARGIN: 1;/' $< > $@

$(OUT)/pipeline_idle_completion.m: $(SOURCE)/pipeline.m
	mkdir -p $(OUT)
	sed 's/IDLE_COMPLETION: false;/IDLE_COMPLETION: true;/' $< > $@

# The verifier must stop with an error inside the time limit.
$(OUT)/%.log: $(OUT)/%.m
	rumur --threads $(THREADS) --output $(OUT)/$*.c $<
	cc -O2 -mcx16 -o $(OUT)/$* $(OUT)/$*.c -lpthread
	! timeout $(LIMIT) $(OUT)/$* > $@ 2>&1
	grep -q "error(s) found" $@

clean:
	rm -f $(OUT)/ordering* $(OUT)/pipeline*
