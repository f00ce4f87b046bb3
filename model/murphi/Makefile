# Murphi models of the request protocol and the scheduler pipeline

ROOT := $(abspath $(CURDIR)/../..)
BUILD := $(ROOT)/build/model
MODELS := pcs_protocol pcs_pipeline
RUMUR := rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 4
TIME_LIMIT := 600

.PHONY: model clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any error; the grep also fails a run that
# was cut short.
$(BUILD)/%.log: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $@.part 2>&1 || { grep -v "^[[:space:]]*thread" $@.part | tail -n 60; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	@grep -E "states, .* rules fired" $@ | sed 's/^[[:space:]]*/$*: /'

clean:
	rm -rf $(BUILD)
