# ============================================================================
# Makefile: Murphi models of the line protocol
# ============================================================================

# Run from the repository root as: make -C model model

BUILD      := ../build/model
MODELS     := ftq_messages ftq_pipeline
BINARIES   := $(MODELS:%=$(BUILD)/%)
SOURCES    := $(MODELS:%=$(BUILD)/%.c)
THREADS    := 2
TIME_LIMIT := 300
CFLAGS     := -O2 -mcx16

.PHONY: model tools clean
.NOTPARALLEL:
.SECONDARY:

# ============================================================================
# Check
# ============================================================================

model: $(BINARIES)
	@for name in $(MODELS); do \
	  log=$(BUILD)/$$name.log; \
	  echo "model $$name: checking, time limit $(TIME_LIMIT) s"; \
	  start=$$(date +%s); \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  elapsed=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, time limit reached"; \
	    exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    grep -h -A2 "error trace for the error\|violated" $$log | grep -v "^--" | head -n 3; \
	    grep "fired\.$$" $$log | head -n 60; \
	    echo "model $$name: FAIL, trace in $$log"; \
	    exit 1; \
	  fi; \
	  states=$$(grep "states, .* rules fired" $$log | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$$//'); \
	  echo "model $$name: pass, $$states, $$elapsed s"; \
	done

# ============================================================================
# Build
# ============================================================================

$(SOURCES): $(BUILD)/%.c: %.m | tools $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BINARIES): $(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

tools:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur > /dev/null

clean:
	rm -rf $(BUILD)
