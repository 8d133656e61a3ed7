# ============================================================================
# views.mk : hand-off views of both levels for chip integration
# ============================================================================

VIEWS_GOAL := $(.DEFAULT_GOAL)

VIEWS_DIR     ?= build/views
VIEWS_WORK     = $(VIEWS_DIR)/logs
VIEWS_PORT_DB ?= $(PORT_FINAL)/6_final.odb
VIEWS_TOP_DB  ?= $(TOP_ECO_RESULTS)/6_final.odb
VIEWS_CPU     ?= $(CHECK_CPU)
VIEWS_THREADS ?= 1

# GDS, SPEF and netlist come from beside each database.
VIEWS_PORT_BASE = $(basename $(VIEWS_PORT_DB))
VIEWS_TOP_BASE  = $(basename $(VIEWS_TOP_DB))

VIEWS_CORNERS := slow typical fast
VIEWS_BANK_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

VIEWS_CLOCK := clock_report_slow.log clock_report_fast.log \
               clock_leaves_slow.txt clock_leaves_fast.txt

VIEWS_FILES := foe_top.gds foe_port.gds \
               foe_top.lef foe_port.lef \
               $(foreach corner,$(VIEWS_CORNERS),foe_top_$(corner).lib foe_port_$(corner).lib) \
               foe_top.v foe_top_physical.v foe_port.v foe_port_physical.v \
               foe_top.spef foe_port.spef \
               foe_top.func.sdc foe_top.shift.sdc foe_port.func.sdc foe_port.shift.sdc \
               $(VIEWS_CLOCK)

VIEWS_OPENROAD = taskset -c $(VIEWS_CPU) openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

VIEWS_TOP_STEPS := $(addprefix views-top-,$(VIEWS_CORNERS))
VIEWS_STEPS     := views-port views-copy views-gds views-clock $(VIEWS_TOP_STEPS)

.PHONY: views $(VIEWS_STEPS)

# ============================================================================
# Hand-off set
# ============================================================================

# Every step runs even when another fails, and the summary then names each
# view that is missing. Views of an earlier run are removed first, so that
# none of them can stand in for one that failed.
views:
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	mkdir -p $(VIEWS_WORK)
	set -o pipefail; status=0; \
	$(MAKE) --no-print-directory -k $(VIEWS_STEPS) || status=1; \
	scripts/views_summary.sh $(VIEWS_DIR) $(VIEWS_FILES) | tee $(VIEWS_WORK)/summary.log || status=1; \
	exit $$status

# ============================================================================
# Partition
# ============================================================================

# The partition's abstract and timing views are the ones that the top was
# built and signed off with, written by port-views one corner a session.
views-port:
	VIEWS_DB=$(VIEWS_PORT_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_NETLIST=1 \
	  $(VIEWS_OPENROAD) scripts/views_write.tcl > $(VIEWS_WORK)/foe_port.log 2>&1 || { \
	  grep "^VIEWS FAIL" $(VIEWS_WORK)/foe_port.log || tail -3 $(VIEWS_WORK)/foe_port.log; exit 1; }

views-copy:
	status=0; \
	for view in foe_port.lef $(foreach corner,$(VIEWS_CORNERS),foe_port_$(corner).lib); do \
	  if [ $(PORT_VIEWS_FINAL)/$$view -nt $(VIEWS_PORT_DB) ]; then \
	    cp $(PORT_VIEWS_FINAL)/$$view $(VIEWS_DIR)/$$view; \
	  else \
	    echo "views: $(PORT_VIEWS_FINAL)/$$view is missing or older than $(VIEWS_PORT_DB), run make port-views"; \
	    status=1; \
	  fi; \
	done; \
	cp $(VIEWS_PORT_BASE).spef $(VIEWS_DIR)/foe_port.spef || status=1; \
	cp $(VIEWS_TOP_BASE).spef  $(VIEWS_DIR)/foe_top.spef  || status=1; \
	cp $(VIEWS_PORT_BASE).gds  $(VIEWS_DIR)/foe_port.gds  || status=1; \
	for mode in func shift; do \
	  for level in foe_top foe_port; do \
	    cp constraints/$$level.$$mode.sdc $(VIEWS_DIR)/$$level.$$mode.sdc || status=1; \
	  done; \
	done; \
	exit $$status

# ============================================================================
# Top
# ============================================================================

# One corner a session, as for the partition. The slow session also writes
# the abstract and the netlists. The banks have a typical Liberty view only,
# which every corner reads. A static pattern, since make looks for no
# implicit rule for a phony target.
$(VIEWS_TOP_STEPS): views-top-%:
	VIEWS_DB=$(VIEWS_TOP_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	VIEWS_CORNER=$* \
	VIEWS_SDC=constraints/foe_top.func.sdc \
	VIEWS_SPEF=$(VIEWS_TOP_BASE).spef \
	VIEWS_LIBS="$(VIEWS_BANK_LIB) $(PORT_VIEWS_FINAL)/foe_port_$*.lib" \
	VIEWS_NETLIST=$(if $(filter slow,$*),1,0) \
	VIEWS_LEF=$(if $(filter slow,$*),1,0) \
	FOE_ROOT=$(CURDIR) \
	  $(VIEWS_OPENROAD) scripts/views_write.tcl > $(VIEWS_WORK)/foe_top_$*.log 2>&1 || { \
	  grep "^VIEWS FAIL" $(VIEWS_WORK)/foe_top_$*.log || tail -3 $(VIEWS_WORK)/foe_top_$*.log; exit 1; }

# The flow's GDS of the top already holds the partition. The check fills in
# any cell that is still empty, and fails on one that it cannot fill, but
# for the banks, which the kit gives as an abstract only.
views-gds:
	VIEWS_GDS_EMPTY=fakeregfile_64x64 taskset -c $(VIEWS_CPU) \
	  scripts/views_gds.sh $(VIEWS_DIR)/foe_top.gds $(VIEWS_TOP_BASE).gds $(VIEWS_PORT_BASE).gds \
	  > $(VIEWS_WORK)/gds.log 2>&1 || { \
	  grep "^views_gds: FAIL" $(VIEWS_WORK)/gds.log || tail -3 $(VIEWS_WORK)/gds.log; exit 1; }

# ============================================================================
# Clock report
# ============================================================================

# The report of make clock-report is copied while it is newer than the
# netlists and parasitics that it reads, and made again otherwise. A report
# whose verdict is FAIL is still handed over, and the summary shows it. The
# report reads the flow's own results, so other databases have none.
VIEWS_CLOCK_INPUTS = $(TOP_ECO_RESULTS)/6_final.v $(TOP_ECO_RESULTS)/6_final.spef \
                     $(PORT_FINAL)/6_final.v $(PORT_FINAL)/6_final.spef

views-clock:
	for database in $(abspath $(VIEWS_TOP_DB)) $(abspath $(VIEWS_PORT_DB)); do \
	  case $$database in \
	    $(abspath $(TOP_ECO_RESULTS)/6_final.odb)|$(abspath $(PORT_FINAL)/6_final.odb)) ;; \
	    *) echo "views: make clock-report reads the flow's results, not $$database"; exit 1 ;; \
	  esac; \
	done; \
	for input in $(VIEWS_CLOCK_INPUTS); do \
	  [ -f $$input ] || { echo "views: clock report input $$input is missing"; exit 1; }; \
	done; \
	stale=0; \
	for file in $(VIEWS_CLOCK); do \
	  if [ ! -f $(CHECKS)/$$file ] || [ -n "$$(find $(VIEWS_CLOCK_INPUTS) -newer $(CHECKS)/$$file)" ]; then \
	    stale=1; \
	  fi; \
	done; \
	if [ $$stale = 1 ]; then \
	  $(MAKE) clock-report CHECK_CPU=$(VIEWS_CPU); \
	fi; \
	for file in $(VIEWS_CLOCK); do \
	  cp $(CHECKS)/$$file $(VIEWS_DIR)/$$file || exit 1; \
	done

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(VIEWS_GOAL)
