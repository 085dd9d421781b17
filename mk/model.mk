# MURPHI MODELS OF THE CONTEXT PROTOCOL
MODEL_SOURCES := $(wildcard model/murphi/*.m)
MODEL_DIR := build/model
MODEL_RESULTS := $(patsubst model/murphi/%.m,$(MODEL_DIR)/%.log,$(MODEL_SOURCES))

.PHONY: model
model: $(MODEL_RESULTS)

.SECONDARY: $(MODEL_RESULTS:.log=.c) $(MODEL_RESULTS:.log=.verifier)

$(MODEL_DIR)/rumur.version:
	mkdir -p $(MODEL_DIR)
	command -v rumur >/dev/null || apt-get install -y rumur
	rumur --version > $@

$(MODEL_DIR)/%.c: model/murphi/%.m $(MODEL_DIR)/rumur.version
	rumur --threads 2 --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A model that runs past five minutes fails, and so does a log without the clean summary.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	rm -f $@
	timeout 300 $< > $@.run 2>&1 || { tail -n 40 $@.run; exit 1; }
	grep -q 'No error found' $@.run && grep -q 'states, .* rules fired' $@.run || { tail -n 40 $@.run; exit 1; }
	mv $@.run $@
	grep -E 'No error|states, ' $@
