# ==============================================================================
# model.mk  Murphi model checks
# ==============================================================================

MODEL_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath build/model)
MODELS      := fse_protocol slice_beat

.PHONY: model
.SECONDARY:
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODELS)))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run over five minutes fails, as does any error or a missing verdict
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	rm -f $@
	timeout 300 $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep "states, .* rules fired" $(MODEL_BUILD)/$*.log > $@
