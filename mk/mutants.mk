# Mutants of the release 1.2 allocator change, each run by the allocator check

MUTANT_FIRST ?= 1
MUTANT_LAST ?= 4
MUTANT_DIR ?= $(BUILD)/mutants

.PHONY: xbar-alloc-mutants case-xbar-alloc-mutants case-xbar-alloc-fallback

xbar-alloc-mutants:
	OUT=$(MUTANT_DIR)/xbar_alloc tests/mutants/xbar_alloc.sh $(MUTANT_FIRST) $(MUTANT_LAST)

# A patch whose context is gone and a patch that changes only a comment must each fail the mutant run, the
# first as not judged and the second as a survivor
case-xbar-alloc-mutants:
	mkdir -p $(MUTANT_DIR)/case
	sed 's/sent_delay\[4\]/sent_delay[5]/' tests/mutants/xbar_alloc/mark_early.patch > $(MUTANT_DIR)/case/stale_context.patch
	cp tests/cases/xbar_alloc_comment_only.patch $(MUTANT_DIR)/case/comment_only.patch
	status=0; MUTANTS="$(MUTANT_DIR)/case/stale_context.patch $(MUTANT_DIR)/case/comment_only.patch" OUT=$(MUTANT_DIR)/case \
	  MODES=random CYCLES=2000 tests/mutants/xbar_alloc.sh 1 1 > $(MUTANT_DIR)/case.log 2>&1 || status=$$?; \
	cat $(MUTANT_DIR)/case.log; \
	if [ $$status -ne 0 ] && grep -q "^mutants: stale_context: the patch does not apply" $(MUTANT_DIR)/case.log && \
	  grep -q "^mutants: comment_only SURVIVED" $(MUTANT_DIR)/case.log; then \
	  echo "CASE xbar_alloc_mutants PASS: the run failed on a patch that does not apply and on a survivor"; \
	else echo "CASE xbar_alloc_mutants FAIL: the run did not fail on a patch that does not apply and on a survivor"; exit 1; fi

# A stage that does not fall back to its waiting port when its atomic loses must fail the pass order check
case-xbar-alloc-fallback:
	status=0; MUTANTS=tests/cases/xbar_alloc_no_fallback.patch OUT=$(MUTANT_DIR)/case_fallback \
	  tests/mutants/xbar_alloc.sh 1 2 > $(MUTANT_DIR)/case_fallback.log 2>&1 || status=$$?; \
	cat $(MUTANT_DIR)/case_fallback.log; \
	if [ $$status -eq 0 ] && grep -q "^    ALLOC ERROR .*pass order: .*, beside stage [0-3]'s take, and passed nothing" \
	  $(MUTANT_DIR)/case_fallback.log; then \
	  echo "CASE xbar_alloc_fallback PASS: the pass order check failed on a stage that does not fall back"; \
	else echo "CASE xbar_alloc_fallback FAIL: the pass order check did not fail on a stage that does not fall back"; exit 1; fi
