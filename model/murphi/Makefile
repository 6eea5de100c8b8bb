# ----------------------------------------------------------------------------
# Makefile : protocol model checks (outside CI)
# ----------------------------------------------------------------------------
BUILD ?= ../../build/model

.PHONY: all
all:
	@command -v rumur >/dev/null || { echo "model: rumur not installed (apt-get install -y rumur)"; exit 1; }
	mkdir -p $(BUILD)
	rumur -q -o $(BUILD)/link_messages.c link_messages.m
	cc -O2 -mcx16 -o $(BUILD)/link_messages $(BUILD)/link_messages.c -lpthread
	$(BUILD)/link_messages > $(BUILD)/link_messages.log 2>&1 || { cat $(BUILD)/link_messages.log; exit 1; }
	@echo "link_messages: `tail -n 1 $(BUILD)/link_messages.log`"
	rumur -q --deadlock-detection off -o $(BUILD)/ring_pipeline.c ring_pipeline.m
	cc -O2 -mcx16 -o $(BUILD)/ring_pipeline $(BUILD)/ring_pipeline.c -lpthread
	$(BUILD)/ring_pipeline > $(BUILD)/ring_pipeline.log 2>&1 || { cat $(BUILD)/ring_pipeline.log; exit 1; }
	@echo "ring_pipeline: `tail -n 1 $(BUILD)/ring_pipeline.log`"
