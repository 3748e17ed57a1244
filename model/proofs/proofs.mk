# the jobs name their files from the repository root
PROOFS_SOURCE := model/proofs
PROOFS_OUT ?= $(BUILD)/proofs
PROOFS_JOBS := bank_enable issue_ready replay_stage literal_write
PROOFS_TIME := 600
PROOFS_SUMMARY := summary: (successful|engine_0 .*returned|  failed assertion)|DONE

.PHONY: proofs proofs-false proofs-tools

proofs-tools:
	@for tool in sby yosys yosys-abc yosys-smtbmc z3 timeout; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

# A job passes only on its own PASS line. A time-out, an undecided proof or a crash fails it.
proofs: proofs-tools
	@mkdir -p $(PROOFS_OUT)
	@status=0; \
	for job in $(PROOFS_JOBS); do \
	  timeout $(PROOFS_TIME) sby -f -j 2 --prefix $(PROOFS_OUT)/$$job $(PROOFS_SOURCE)/$$job.sby proof > $(PROOFS_OUT)/$$job.log 2>&1; \
	  code=$$?; \
	  grep -E '$(PROOFS_SUMMARY)' $(PROOFS_OUT)/$$job.log | sed 's/^SBY *[0-9:]* //'; \
	  if [ $$code -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(PROOFS_OUT)/$$job.log; then \
	    echo "$$job: proved"; \
	  else \
	    echo "$$job: not proved (exit code $$code, log $(PROOFS_OUT)/$$job.log)"; status=1; \
	  fi; \
	done; \
	timeout $(PROOFS_TIME) yosys -q -l $(PROOFS_OUT)/take_count.log -p "script $(PROOFS_SOURCE)/take_count.ys :false" > /dev/null 2>&1; \
	code=$$?; \
	if [ $$code -eq 0 ] && grep -q 'SAT solving finished - no model found' $(PROOFS_OUT)/take_count.log; then \
	  echo "take_count: proved, no model gives a take count of 3"; \
	else \
	  echo "take_count: not proved (exit code $$code, log $(PROOFS_OUT)/take_count.log)"; status=1; \
	fi; \
	exit $$status

# Every false variant must end with a counterexample.
proofs-false: proofs-tools
	@mkdir -p $(PROOFS_OUT)
	@status=0; \
	for job in $(PROOFS_JOBS); do \
	  timeout $(PROOFS_TIME) sby -f -j 2 --prefix $(PROOFS_OUT)/$$job $(PROOFS_SOURCE)/$$job.sby false > $(PROOFS_OUT)/$$job.false.log 2>&1; \
	  code=$$?; \
	  grep -E '$(PROOFS_SUMMARY)' $(PROOFS_OUT)/$$job.false.log | sed 's/^SBY *[0-9:]* //'; \
	  if [ $$code -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $(PROOFS_OUT)/$$job.false.log \
	     && grep -q 'failed assertion' $(PROOFS_OUT)/$$job.false.log; then \
	    echo "$$job, false variant: fails"; \
	  else \
	    echo "$$job, false variant: did not fail (exit code $$code, log $(PROOFS_OUT)/$$job.false.log)"; status=1; \
	  fi; \
	done; \
	timeout $(PROOFS_TIME) yosys -q -l $(PROOFS_OUT)/take_count.false.log \
	  -p "script $(PROOFS_SOURCE)/take_count.ys :prove; script $(PROOFS_SOURCE)/take_count.ys false:" > /dev/null 2>&1; \
	code=$$?; \
	if [ $$code -ne 0 ] && [ $$code -ne 124 ] && grep -q 'Called with -falsify and found a model' $(PROOFS_OUT)/take_count.false.log; then \
	  grep -A8 'model found:' $(PROOFS_OUT)/take_count.false.log | grep -E '\\(token|queue|fetch)'; \
	  echo "take_count, false variant: fails, a take count of 2 is found"; \
	else \
	  echo "take_count, false variant: did not fail (exit code $$code, log $(PROOFS_OUT)/take_count.false.log)"; status=1; \
	fi; \
	exit $$status
