MODEL_SOURCE := model/murphi
MODEL_OUT := $(BUILD)/model
MODEL_THREADS := 2
MODEL_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuttering --pack-state off --set-capacity 1073741824

PARTIAL := s/^  COPY : 2;/  COPY : 1;/; s/^  ROWS : 6;/  ROWS : 4;/; s/^  PARTIAL_CYCLES : false;/  PARTIAL_CYCLES : true;/
BOUND := $(PARTIAL); s/^  BYPASS : 9 \* COPY + WORD;/  BYPASS : 6 * COPY + WORD - 1;/

# name, source, configuration
define model_pass
	sed -e '$(3)' $(MODEL_SOURCE)/$(2).m > $(MODEL_OUT)/$(1).m
	rumur $(MODEL_FLAGS) --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	( time $(MODEL_OUT)/$(1) ) > $(MODEL_OUT)/$(1).log 2>&1 || { tail -60 $(MODEL_OUT)/$(1).log; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$(1).log
	grep -A2 'State Space Explored' $(MODEL_OUT)/$(1).log | tail -1
endef

# source, fault switch, the message that its counterexample must end with, configuration
define model_fault
	sed -e 's/^  $(2) : false;/  $(2) : true;/' -e '$(4)' $(MODEL_SOURCE)/$(1).m > $(MODEL_OUT)/$(1)_$(2).m
	grep -q '^  $(2) : true;' $(MODEL_OUT)/$(1)_$(2).m
	rumur $(MODEL_FLAGS) --output $(MODEL_OUT)/$(1)_$(2).c $(MODEL_OUT)/$(1)_$(2).m
	cc -O2 -mcx16 -o $(MODEL_OUT)/$(1)_$(2) $(MODEL_OUT)/$(1)_$(2).c -lpthread
	if $(MODEL_OUT)/$(1)_$(2) > $(MODEL_OUT)/$(1)_$(2).log 2>&1; then echo "$(1) $(2): no counterexample"; exit 1; fi
	grep -A2 'error trace for the error' $(MODEL_OUT)/$(1)_$(2).log | grep -q -F '$(3)' || { tail -40 $(MODEL_OUT)/$(1)_$(2).log; exit 1; }
	echo "$(1) $(2): $(3)"
endef

.PHONY: model model-tools

model-tools:
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "no C compiler"; exit 1; }

model: model-tools
	mkdir -p $(MODEL_OUT)
	rumur --version
	$(call model_pass,checkpoint,checkpoint,)
	$(call model_pass,pipeline,pipeline,)
	$(call model_pass,pipeline_partial,pipeline,$(PARTIAL))
	$(call model_pass,pipeline_bound,pipeline,$(BOUND))
	$(call model_fault,checkpoint,RESTART_FROM_COMMITTED,consumer mark and restart point disagree at the drop)
	$(call model_fault,checkpoint,PACKER_DROPS_MARK,consumer mark and restart point disagree at the drop)
	$(call model_fault,checkpoint,REFETCH_BEFORE_DROP,final buffer differs from the expected stream)
	$(call model_fault,checkpoint,CONSUMER_EARLY_DROP,final buffer differs from the expected stream)
	$(call model_fault,checkpoint,RELEASE_ON_ASSEMBLY,entries released only after their mark is accepted)
	$(call model_fault,checkpoint,NO_EARLY_CHECKPOINT,deadlock)
	$(call model_fault,pipeline,SHORT_BYPASS,bank read before the write of its word completed,$(BOUND))
	$(call model_fault,pipeline,REUSE_KEPT_ON_WRITE,reuse word holds an older write of its row)
	$(call model_fault,pipeline,REPLAY_WITHOUT_BYPASS,bank read before the write of its word completed)
	$(call model_fault,pipeline,NO_DEFERRAL,byte served from a word of another row)
	$(call model_fault,pipeline,BUSY_IGNORED,buffered word missed its write bound)
	$(call model_fault,pipeline,WAIT_ISSUES_READS,a cycle waited twice)
