OUT ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
CFLAGS := -std=c11 -O2 -mcx16

# MODELS AND VARIANTS
# Each variant turns off one forwarding rule and must give a counterexample.
MODELS := conn_table track_pipe
VARIANTS := conn_table_no_forward track_pipe_depth_1 track_pipe_no_cancel track_pipe_writers_bypass

conn_table_no_forward := conn_table FORWARD false
track_pipe_depth_1 := track_pipe RECORD_DEPTH 1
track_pipe_no_cancel := track_pipe CANCEL_IN_RECORD false
track_pipe_writers_bypass := track_pipe WRITERS_IN_RECORD false

.PHONY: all clean
.SECONDARY:
.SECONDEXPANSION:
.DELETE_ON_ERROR:

all: $(OUT)/summary.txt

$(OUT):
	mkdir -p $@

# SOURCES
$(MODELS:%=$(OUT)/%.m): $(OUT)/%.m: %.m | $(OUT)
	cp $< $@

# The constant must really change, or the variant would silently rerun the base model.
$(VARIANTS:%=$(OUT)/%.m): $(OUT)/%.m: $$(word 1,$$($$*)).m | $(OUT)
	sed 's/^\(  $(word 2,$($*)):\) *[^;]*;/\1 $(word 3,$($*));/' $< > $@
	grep -q '^  $(word 2,$($*)): $(word 3,$($*));' $@

# VERIFIERS
# Variants run on one thread so that their counterexample is the same on every run.
$(VARIANTS:%=$(OUT)/%.c): THREADS := 1

$(OUT)/%.c: $(OUT)/%.m
	rumur --threads $(THREADS) --output $@ $<

$(OUT)/%.verifier: $(OUT)/%.c
	gcc $(CFLAGS) -o $@ $< -lpthread

# RUNS
$(MODELS:%=$(OUT)/%.pass): $(OUT)/%.pass: $(OUT)/%.verifier
	timeout $(TIME_LIMIT) $< > $(OUT)/$*.log 2>&1 || { echo "$*: FAIL (exit $$?), see $(OUT)/$*.log"; exit 1; }
	grep -q 'No error found' $(OUT)/$*.log || { echo "$*: FAIL, no result in $(OUT)/$*.log"; exit 1; }
	echo "$*: pass" > $@

$(VARIANTS:%=$(OUT)/%.fail): $(OUT)/%.fail: $(OUT)/%.verifier
	timeout $(TIME_LIMIT) $< > $(OUT)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $(OUT)/$*.log; then \
	  echo "$*: FAIL, expected a counterexample (exit $$status), see $(OUT)/$*.log"; exit 1; \
	fi
	echo "$*: counterexample as expected" > $@

# SUMMARY
$(OUT)/summary.txt: $(MODELS:%=$(OUT)/%.pass) $(VARIANTS:%=$(OUT)/%.fail)
	for run in $(MODELS) $(VARIANTS); do \
	  printf '%-28s %-48s %s\n' "$$run" \
	    "$$(grep -h 'states, .* rules fired' $(OUT)/$$run.log | sed 's/^[[:space:]]*//')" \
	    "$$(grep -h -m1 -A2 'error trace for the error' $(OUT)/$$run.log | tail -1 | sed 's/^[[:space:]]*//; s/^.*\.m:[0-9.-]*: //')"; \
	done > $@
	cat $@

clean:
	rm -rf $(OUT)
