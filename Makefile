# ============================================================================
# Makefile : build, check and sign-off targets of Mistassini-FOE
# ============================================================================

SHELL   := bash
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 8

include flow/foe_port/port.mk
include flow/foe_top/top.mk
include flow/foe_top/eco.mk
include flow/views.mk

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
# Function: lock, design, bench, coverage and mutants
# ============================================================================

# The partition is tested where it stands, so its bench run is the top's
# bench seen through u_port0 to u_port3. Coverage and mutants are taken over
# the top's RTL, which holds the partition's.
bench:
	$(SIGNOFF) run signoff/foe_port.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench_port
	$(SIGNOFF) run signoff/foe_top.toml -j $(JOBS) --only lock,design,bench,coverage --out build/signoff/bench_top

mutants: bench
	$(SIGNOFF) run signoff/foe_top.toml -j $(JOBS) --only mutants --out build/signoff/mutants_top

# ============================================================================
# Early constraint checks and floorplan check
# ============================================================================

# The top is synthesized on the early views of the placed partition.
early: port-views-place
	$(MAKE) top-synth PORT_VIEWS=$(PORT_VIEWS_PLACE) PORT_VIEWS_TARGET=
	$(SIGNOFF) run signoff/foe_port.toml -j $(JOBS) --early $(PORT_RESULTS)/3_3_place_gp.odb --out build/signoff/early_port
	$(SIGNOFF) run signoff/foe_top.toml -j $(JOBS) -D port_views=build/port_flow/views_place --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_top

floorplan-check: port-check

# ============================================================================
# Sign-off
# ============================================================================

# Every level is rebuilt to GDS from the checkout and then judged: the
# sign-off command at each level, and the project's own scripts for the
# targets that the command does not measure. Every check runs even when
# another fails, and the target fails if any did. Logs go to build/checks.
CHECKS    := build/checks
CHECK_CPU ?= 0-7
FLAT_STA   = taskset -c $(CHECK_CPU) sta -no_init -no_splash -threads 4 -exit

OWN_CHECKS := flat-timing clock-report idle-power slvt-share utilization scan-shift reset-xcheck

.PHONY: signoff signoff-levels own-checks $(OWN_CHECKS)

# The top's base flow runs on the partition's final views, and the
# partition's sign-off runs beside it on CPUs of its own. The top's ECO
# stage and sign-off follow.
PORT_SIGNOFF_JOBS ?= 7
TOP_SIGNOFF_CPUS  ?= 0-9
TOP_SIGNOFF_JOBS  ?= 10
OWN_CHECK_CPUS    ?= 10-14
# SIGNOFF_RECORD=--record makes both sign-off runs write their figures to
# runs/signoff.csv.
SIGNOFF_RECORD    ?=
PORT_SIGNOFF_LOG   = $(CHECKS)/signoff_foe_port.log

.PHONY: port-signoff

signoff:
	rm -f $(PORT_SIGNOFF_LOG)
	$(MAKE) -j2 port-signoff top-route
	$(MAKE) top-eco
	$(MAKE) -k -j2 signoff-levels own-checks

# The project's own checks run one after another, on CPUs of their own,
# beside the top's sign-off.
own-checks:
	$(MAKE) -k $(OWN_CHECKS) CHECK_CPU=$(OWN_CHECK_CPUS)

# The partition's verdict is kept in its log, whatever it is, so that the
# top's flow beside it goes on.
port-signoff: port-views
	mkdir -p $(CHECKS)
	taskset -c $(PORT_CPUS) $(SIGNOFF) run signoff/foe_port.toml -j $(PORT_SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	  > $(PORT_SIGNOFF_LOG) 2>&1; echo "exit status $$?" >> $(PORT_SIGNOFF_LOG)

# The top's check of its levels reads the partition's run, so the partition
# goes first.
signoff-levels:
	status=0; \
	grep -q "^exit status 0$$" $(PORT_SIGNOFF_LOG) || { echo "signoff: foe_port did not pass, see $(PORT_SIGNOFF_LOG)"; status=1; }; \
	taskset -c $(TOP_SIGNOFF_CPUS) $(SIGNOFF) run signoff/foe_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	exit $$status

# Flat timing across the hierarchy: both netlists with their SPEF in sta.
flat-timing:
	mkdir -p $(CHECKS)
	status=0; \
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner FOE_ROOT=$(CURDIR) $(FLAT_STA) scripts/flat_timing.tcl \
	    > $(CHECKS)/flat_timing_$$corner.log 2>&1 || status=1; \
	  grep -E "^FLAT " $(CHECKS)/flat_timing_$$corner.log | tail -3; \
	done; \
	exit $$status

# Latency at every regional gate and leaf, insertion, skews and gate spread.
clock-report:
	mkdir -p $(CHECKS)
	status=0; \
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner FOE_ROOT=$(CURDIR) CLOCK_LEAVES=$(CHECKS)/clock_leaves_$$corner.txt \
	    $(FLAT_STA) scripts/clock_report.tcl > $(CHECKS)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -E "^(CLOCK|FLAT) " $(CHECKS)/clock_report_$$corner.log | grep -v "^CLOCK leaf" | tail -20; \
	done; \
	exit $$status

# Standard-cell power between bursts against full load, from the workload's
# two windows.
idle-power:
	mkdir -p $(CHECKS)
	POWER_WORK=build/power taskset -c $(CHECK_CPU) scripts/idle_power.sh > $(CHECKS)/idle_power.log 2>&1; \
	status=$$?; grep -E "^(IDLE_POWER|idle_power: FAIL)" $(CHECKS)/idle_power.log; exit $$status

slvt-share:
	mkdir -p $(CHECKS)
	SLVT_PORT_DB=$(PORT_FINAL)/6_final.odb SLVT_TOP_DB=$(TOP_ECO_RESULTS)/6_final.odb \
	openroad -no_init -no_splash -threads 1 -exit scripts/slvt_share.tcl > $(CHECKS)/slvt_share.log 2>&1; \
	status=$$?; grep -E "^(SLVT|slvt_share: FAIL)" $(CHECKS)/slvt_share.log; exit $$status

# Utilization at placement, keep-outs, pin sides, chains and channels at
# both levels, on the placed database and again on the routed one, which
# reports its utilization beside the judged figure.
utilization:
	mkdir -p $(CHECKS)
	status=0; \
	for level in foe_port foe_top; do \
	  case $$level in \
	    foe_port) placed=$(PORT_RESULTS)/3_place.odb; routed=$(PORT_FINAL)/6_final.odb ;; \
	    foe_top)  placed=$(TOP_RESULTS)/3_place.odb;  routed=$(TOP_ECO_RESULTS)/6_final.odb ;; \
	  esac; \
	  for stage in placed routed; do \
	    if [ $$stage = placed ]; then db=$$placed; else db=$$routed; fi; \
	    CHECK_LEVEL=$$level CHECK_STAGE=$$stage CHECK_DB=$$db CHECK_CONFIG=$(CURDIR)/flow/$$level/config.mk \
	      openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CHECKS)/floorplan_$${level}_$$stage.log 2>&1 || status=1; \
	    grep -E "FAIL|utilization|channel" $(CHECKS)/floorplan_$${level}_$$stage.log | head -12; \
	  done; \
	done; \
	exit $$status

# A pattern through every scan chain of the final netlists, at each level.
scan-shift:
	mkdir -p $(CHECKS)
	status=0; \
	SCAN_SHIFT_WORK=build/scan_shift/foe_port taskset -c $(CHECK_CPU) scripts/scan_shift.sh foe_port \
	  $(PORT_FINAL)/6_final.v > $(CHECKS)/scan_shift_foe_port.log 2>&1 || status=1; \
	SCAN_SHIFT_WORK=build/scan_shift/foe_top taskset -c $(CHECK_CPU) scripts/scan_shift.sh foe_top \
	  $(TOP_ECO_RESULTS)/6_final.v $(PORT_FINAL)/6_final.v > $(CHECKS)/scan_shift_foe_top.log 2>&1 || status=1; \
	grep -hE "scan_shift: (foe_|ERROR)" $(CHECKS)/scan_shift_foe_port.log $(CHECKS)/scan_shift_foe_top.log; \
	exit $$status

# No control output unknown after both resets, from an all-unknown start.
reset-xcheck:
	mkdir -p $(CHECKS)
	RESET_XCHECK_WORK=build/reset_xcheck scripts/reset_xcheck.sh > $(CHECKS)/reset_xcheck.log 2>&1; \
	status=$$?; grep -E "^reset_x: (PASS|FAIL|ERROR|unknown)" $(CHECKS)/reset_xcheck.log; exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# The function checks and the flow run side by side: the flows take eight
# and four threads, the simulations four.
ci: cases-check
	$(MAKE) -j2 --output-sync=target ci-function ci-layout

ci-function:
	$(MAKE) JOBS=4 mutants
	$(MAKE) reset-xcheck

ci-layout:
	$(MAKE) early
	$(MAKE) floorplan-check

clean:
	rm -rf build/*
