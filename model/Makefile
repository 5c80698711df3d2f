RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300
BUILD ?= ../build/model

runs := vpf_messages vpf_messages_liveness vpf_bank_pipeline vpf_bank_pipeline_liveness vpf_bank_pipeline_overdue

.PHONY: model clean
model: $(addprefix $(BUILD)/,$(addsuffix .log,$(runs)))

$(BUILD):
	mkdir -p $@

$(BUILD)/vpf_messages.m: vpf_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/vpf_bank_pipeline.m: vpf_bank_pipeline.m | $(BUILD)
	cp $< $@

# liveness runs: smaller, no coverage points
$(BUILD)/vpf_messages_liveness.m: vpf_messages.m | $(BUILD)
	sed -e 's/^  prefetching: true;/  prefetching: false;/' \
	    -e 's/^  check_liveness: false;/  check_liveness: true;/' \
	    -e '/^ *cover "/d' $< > $@

$(BUILD)/vpf_bank_pipeline_liveness.m: vpf_bank_pipeline.m | $(BUILD)
	sed -e 's/^  prefetch_choices: 2;/  prefetch_choices: 1;/' \
	    -e 's/^  check_liveness: false;/  check_liveness: true;/' \
	    -e '/^ *cover "/d' $< > $@

# overdue run: the overdue grant must be taken and the overdue fill written in its window
$(BUILD)/vpf_bank_pipeline_overdue.m: vpf_bank_pipeline.m | $(BUILD)
	sed -e 's/^  prefetch_choices: 2;/  prefetch_choices: 1;/' \
	    -e 's/^  check_overdue: false;/  check_overdue: true;/' \
	    -e 's/^  overdue_choices: 0;/  overdue_choices: 2;/' \
	    -e '/^ *cover "/d' $< > $@

$(BUILD)/vpf_messages.c $(BUILD)/vpf_messages_liveness.c: $(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/vpf_bank_pipeline.c $(BUILD)/vpf_bank_pipeline_liveness.c $(BUILD)/vpf_bank_pipeline_overdue.c: $(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a run fails on any error, an unreached coverage point or the time limit
$(BUILD)/%.log: $(BUILD)/%
	@status=0; timeout $(LIMIT) $< > $@.tmp 2>&1 || status=$$?; \
	grep -E 'cover|liveness "|No error found|error\(s\) found|states,' $@.tmp | grep -v 'further liveness'; \
	if [ $$status -eq 124 ]; then echo "$*: stopped after $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.tmp; then echo "$*: failed, see $@.tmp"; exit 1; fi; \
	mv $@.tmp $@

clean:
	rm -f $(addprefix $(BUILD)/,$(runs) $(addsuffix .m,$(runs)) $(addsuffix .c,$(runs)) $(addsuffix .log,$(runs)) $(addsuffix .log.tmp,$(runs)))
