# ============================================================================
# Makefile : build, check and sign-off targets of Mistassini-FOE
# ============================================================================

SHELL   := bash
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 8

include flow/foe_port/port.mk
include flow/foe_top/top.mk

.PHONY: ci ci-function ci-layout model cases cases-check bench mutants early floorplan-check clean

# ============================================================================
# Reference model and cases
# ============================================================================

model:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/gen_cases.py

# The committed cases must equal what their generator writes now.
cases-check: cases
	git diff --exit-code --stat -- tests/cases

# ============================================================================
# Function: lock, design, bench and mutants at both levels
# ============================================================================

# The partition is tested where it stands, so its bench run is the top's
# bench seen through u_port0 to u_port3. Mutants are drawn over the top's
# RTL, which holds the partition's.
bench:
	$(SIGNOFF) run signoff/foe_port.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench_port
	$(SIGNOFF) run signoff/foe_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench_top

mutants: bench
	$(SIGNOFF) run signoff/foe_top.toml -j $(JOBS) --only mutants --out build/signoff/mutants_top

# ============================================================================
# Early constraint checks and floorplan check
# ============================================================================

# The top is synthesized on the early views of the placed partition.
early: port-views-place
	$(MAKE) top-synth PORT_VIEWS=$(PORT_VIEWS_PLACE)
	$(SIGNOFF) run signoff/foe_port.toml -j $(JOBS) --early $(PORT_RESULTS)/3_3_place_gp.odb --out build/signoff/early_port
	$(SIGNOFF) run signoff/foe_top.toml -j $(JOBS) -D port_views=build/port_flow/views_place --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_top

floorplan-check: port-check

# ============================================================================
# Continuous integration
# ============================================================================

# The function checks and the flow run side by side: the flows take eight
# and four threads, the simulations four.
ci: cases-check
	$(MAKE) -j2 --output-sync=target ci-function ci-layout

ci-function:
	$(MAKE) JOBS=4 mutants

ci-layout:
	$(MAKE) early
	$(MAKE) floorplan-check

clean:
	rm -rf build/*
