# ----------------------------------------------------------------------------
# model.mk    Murphi protocol and pipeline model runs
# ----------------------------------------------------------------------------

MODEL_DIR     := build/model
MODEL_THREADS := 4
MODEL_RUMUR   := rumur --threads $(MODEL_THREADS)
MODEL_CC      := cc -O2 -mcx16 -std=gnu11
MODEL_RUNS    := message_protocol dir_pipeline dir_pipeline_room

.PHONY: model

model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.pass)

$(MODEL_DIR):
	mkdir -p $@

# Room run of the pipeline model, same file with its room constant set
$(MODEL_DIR)/dir_pipeline_room.m: model/dir_pipeline.m | $(MODEL_DIR)
	sed 's/^  ROOM_RUN       : false;/  ROOM_RUN       : true;/' $< > $@
	grep -q '^  ROOM_RUN       : true;' $@

$(MODEL_DIR)/message_protocol.m $(MODEL_DIR)/dir_pipeline.m: $(MODEL_DIR)/%.m: model/%.m | $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found: apt-get install -y rumur"; exit 1; }
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# The verifier exits nonzero on any error, and the log must say so too
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	./$< > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1 > $@
	cat $@
