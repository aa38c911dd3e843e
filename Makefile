# Quelimane-DCC build

SHELL := /bin/bash
BUILD := build
THREADS ?= 4

# Tool locations of this machine, unless the environment gives them
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: all ci bench model signoff release views clean-signoff

# Name the main targets
# The default does no work, so that a tool's own make started in this folder runs nothing.
all:
	@echo "targets: ci bench model slice-views top-final top-views views signoff release own-checks"

# Run the landing checks
ci:
	bash scripts/ci.sh

# Run the sign-off bench on the RTL of both levels
bench:
	signoff run signoff/dcc.toml --only lock,design,bench --out $(BUILD)/signoff/bench_dcc

# Check the protocol models (outside CI)
model:
	bash scripts/run_models.sh

# Build both levels to GDS and views, then run the whole sign-off and the own checks
# Thread counts are pinned, since a stage repeats exactly only at a fixed count.
# The top's flow reads the routed slice's views, so the slice goes first; the
# slice's sign-off then runs beside the top's flow. Every step runs, and the
# target fails if any did. The top's sign-off, clock report and own checks
# run once the top is built, whatever the slice's verdict.
SIGNOFF_SLICE_THREADS := 10
SIGNOFF_TOP_THREADS := 10
SIGNOFF_JOBS := 4
signoff:
	$(MAKE) SLICE_THREADS=$(SIGNOFF_SLICE_THREADS) slice-views
	@mkdir -p $(BUILD)/signoff; status=0; top_built=1; \
	signoff run signoff/dcc_slice.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/dcc_slice \
	  > $(BUILD)/signoff/dcc_slice.log 2>&1 & slice_run=$$!; \
	$(MAKE) TOP_THREADS=$(SIGNOFF_TOP_THREADS) top-final top-views || { status=1; top_built=0; }; \
	wait $$slice_run || status=1; \
	cat $(BUILD)/signoff/dcc_slice.log; \
	if [ $$top_built = 1 ]; then \
	  signoff run signoff/dcc.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/dcc || status=1; \
	  $(MAKE) TOP_THREADS=2 top-clock-report || status=1; \
	  $(MAKE) OWN_THREADS=2 own-checks || status=1; \
	fi; \
	exit $$status

# Apply the release bars at both levels, on what make signoff built
# An open item fails a release run, so the target fails while one stands.
# Both levels run side by side, each in a folder of its own.
RELEASE_JOBS := 6
release:
	@mkdir -p $(BUILD)/signoff; status=0; \
	signoff run signoff/dcc_slice.toml -j $(RELEASE_JOBS) --release --out $(BUILD)/signoff/release_dcc_slice \
	  > $(BUILD)/signoff/release_dcc_slice.log 2>&1 & slice_run=$$!; \
	signoff run signoff/dcc.toml -j $(RELEASE_JOBS) --release --out $(BUILD)/signoff/release_dcc \
	  > $(BUILD)/signoff/release_dcc.log 2>&1 || status=1; \
	wait $$slice_run || status=1; \
	tail -n 3 $(BUILD)/signoff/release_dcc_slice.log $(BUILD)/signoff/release_dcc.log; \
	exit $$status

-include flow/slice/slice.mk
-include flow/top/top.mk
-include flow/own.mk
-include flow/views.mk
