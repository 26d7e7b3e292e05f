DESIGN ?= design.json
BUILD := build/flow
THREADS ?= 4
# The stages after placement run on more threads, mostly for the router. Each
# count is fixed, since results repeat exactly only at the same count.
LATE_THREADS ?= 8
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD_BIN ?= openroad
OPENROAD ?= $(OPENROAD_BIN) -no_init -exit -threads $(THREADS)
OPENROAD_LATE ?= $(OPENROAD_BIN) -no_init -exit -threads $(LATE_THREADS)

design = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(DESIGN) $(1))
RTL = $(call design,files)
RTL_INCLUDES = $(call design,inc)

.PHONY: all synth floorplan pdn place cts grt repair route eco finish gds views tables place_congestion check_floorplan check_clock check_cells check_loop scan_shift clean
all: gds

# Stages are skipped by content, never by date, because build/ comes back from
# a cache while the checkout is laid anew. Each stage records a digest of its
# script, its inputs, the tool version and the stamp of the stage before it,
# and runs again whenever that digest changes or its output is missing.
define stage
	@mkdir -p $(BUILD)/logs
	@digest=$$( { sha256sum $(2); $(4); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(3) ] && [ "$$(cat $(BUILD)/$(1).stamp 2>/dev/null)" = "$$digest" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(BUILD)/$(1).stamp; \
	  echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(5) > $(BUILD)/logs/$(1).log 2>&1; then tail -n 30 $(BUILD)/logs/$(1).log; echo "$(1): failed"; exit 1; fi; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$digest > $(BUILD)/$(1).stamp; \
	fi
endef

# Synthesis follows the RTL files that design.json lists, not the rest of it,
# so that a change to the bench's runs does not rebuild the layout.
synth:
	$(call stage,synth,flow/config.tcl flow/synth.tcl $(RTL),$(BUILD)/synth.v,$(YOSYS) -V,\
	  RTL_FILES="$(RTL)" RTL_INCLUDES="$(RTL_INCLUDES)" $(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,flow/config.tcl flow/floorplan.tcl flow/pins.tcl $(BUILD)/synth.stamp,$(BUILD)/floorplan.odb,$(OPENROAD_BIN) -version,\
	  $(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,flow/config.tcl flow/pdn.tcl $(BUILD)/floorplan.stamp,$(BUILD)/pdn.odb,$(OPENROAD_BIN) -version,\
	  $(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,place,flow/config.tcl flow/place.tcl flow/pins.tcl flow/scan_swap.tcl flow/scan_stitch.tcl constraints/func.sdc $(BUILD)/pdn.stamp,$(BUILD)/place.odb,$(OPENROAD_BIN) -version,\
	  $(OPENROAD) flow/place.tcl)

cts: place
	$(call stage,cts,flow/config.tcl flow/cts.tcl flow/clock_tree.tcl constraints/func.sdc $(BUILD)/place.stamp,$(BUILD)/cts.odb,$(OPENROAD_BIN) -version,\
	  $(OPENROAD_LATE) flow/cts.tcl)

grt: cts
	$(call stage,grt,flow/config.tcl flow/grt.tcl flow/clock_guides.tcl constraints/func.sdc $(BUILD)/cts.stamp,$(BUILD)/grt.odb,$(OPENROAD_BIN) -version,\
	  sh -c '$(OPENROAD_LATE) flow/grt.tcl && $(OPENROAD_LATE) flow/clock_guides.tcl')

# At 8 threads the router's memory grew past 45 GB in its first pass and the
# kernel killed it. Two malloc arenas made pin access ten times slower, so the
# router runs on jemalloc where the machine has it (Debian package libjemalloc2).
ROUTE_MALLOC ?= $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2))
# ROUTE_ITERATIONS is the number of router passes. The router stops sooner
# when no violation is left, and the cap keeps a congested run within a
# working session.
ROUTE_ITERATIONS ?= 5
repair: grt
	$(call stage,repair,flow/config.tcl flow/repair.tcl constraints/func.sdc $(BUILD)/grt.stamp,$(BUILD)/repair.odb,$(OPENROAD_BIN) -version,\
	  $(OPENROAD_LATE) flow/repair.tcl)

route: repair
	$(call stage,route,flow/config.tcl flow/route.tcl scripts/route.sh $(BUILD)/repair.stamp,$(BUILD)/route.odb,$(OPENROAD_BIN) -version; echo $(ROUTE_ITERATIONS),\
	  ROUTE_LOG=$(BUILD)/logs/route.log ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) bash scripts/route.sh env LD_PRELOAD=$(ROUTE_MALLOC) $(OPENROAD_LATE) flow/route.tcl)

# The ECO runs on four threads without jemalloc, because setup repair stopped
# with signal 11 in the delay calculator's parasitics on six threads with it
# (runs eco-7 and eco-9). Its router peaked at 25.9 GB in run eco-2.
# ECO_ROUTE_ITERATIONS caps its passes as ROUTE_ITERATIONS does, high enough
# to clear what the route stage leaves, and the router stops sooner when no
# violation is left.
ECO_THREADS ?= 4
ECO_ROUTE_ITERATIONS ?= 20
# ECO_ROUNDS caps the rounds of repair and routing. A round after the first
# runs only while the one before left a miss. The third is for a tree that
# gives the labeler's pending_any paths less useful skew, where repair on
# global-route parasitics stopped at -41.3 ps against -0.8 ps (repair-9).
ECO_ROUNDS ?= 3
eco: route
	$(call stage,eco,flow/config.tcl flow/eco.tcl flow/eco_shift.tcl flow/extract.tcl constraints/func.sdc constraints/shift.sdc scripts/eco.sh $(BUILD)/route.stamp,$(BUILD)/eco.odb,$(OPENROAD_BIN) -version; echo $(ECO_THREADS) $(ECO_ROUTE_ITERATIONS) $(ECO_ROUNDS),\
	  ECO_ROUNDS=$(ECO_ROUNDS) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_THREADS=$(ECO_THREADS) bash scripts/eco.sh $(OPENROAD_BIN))

finish: eco
	$(call stage,finish,flow/config.tcl flow/finish.tcl constraints/func.sdc $(BUILD)/eco.stamp,$(BUILD)/final.odb,$(OPENROAD_BIN) -version,\
	  $(OPENROAD_LATE) flow/finish.tcl)

gds: finish
	$(call stage,gds,scripts/stream_gds.py $(BUILD)/finish.stamp,$(BUILD)/final.gds,klayout -v,\
	  $(PYTHON_EXE) scripts/stream_gds.py $(BUILD)/final.def $(BUILD)/final.gds madtom_dpa "L R SL" "fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64")

# hand-off views of the final database, each read back by the tool that uses it
VIEW_JOBS ?= 2
VIEW_THREADS ?= 2
STA ?= sta
views: gds
	$(call stage,views,flow/config.tcl flow/views.sh flow/views.tcl flow/timing_model.tcl scripts/check_views.tcl scripts/check_netlist.tcl constraints/func.sdc constraints/shift.sdc $(BUILD)/finish.stamp $(BUILD)/gds.stamp,build/views/check.txt,$(OPENROAD_BIN) -version; $(STA) -version,\
	  OPENROAD_BIN=$(OPENROAD_BIN) STA=$(STA) VIEW_JOBS=$(VIEW_JOBS) VIEW_THREADS=$(VIEW_THREADS) bash flow/views.sh)

# tables of figures for the integration notes, from the views and the clock
# check of the run named by RUN, e.g. RUN=2026-12-24-signoff-1
tables:
	tclsh scripts/handoff_tables.tcl "$(RUN)" "$(RUN_NOTE)"

check_floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# global route of the placed database, overflow by 20 um tile
place_congestion: place
	$(OPENROAD) scripts/place_congestion.tcl

# Both read build/flow/final.odb unless CHECK_DB names another database.
check_clock:
	$(OPENROAD) scripts/check_clock.tcl

check_cells:
	$(OPENROAD) scripts/check_cells.tcl

# worst delay of each label-table bank's combine stage at SS, with CHECK_DB and
# CHECK_SPEF as for check_clock
check_loop:
	$(OPENROAD) scripts/check_loop.tcl

# SCAN_INPUT may name another database or a netlist
SCAN_INPUT ?= $(BUILD)/final.odb
scan_shift:
	bash scripts/scan_shift.sh $(SCAN_INPUT) $(BUILD)/reports/scan_chains.txt

clean:
	rm -rf $(BUILD)

.PHONY: signoff checks
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
# The whole sign-off: every stage and the hand-off views, the command in both
# modes, then the own checks, which run even when the command fails.
signoff: gds views
	@status=0; \
	signoff run signoff/madtom_dpa.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/madtom_dpa || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

checks: check_floorplan check_clock check_cells check_loop scan_shift four_state

.PHONY: ci
ci:
	bash scripts/ci.sh

# four-state check of the RTL, or of a netlist given as NETLIST=path
.PHONY: four_state
four_state:
	bash scripts/four_state.sh $(NETLIST)

.PHONY: picture
picture: place
	DATABASE=$(BUILD)/place.odb DEF=$(BUILD)/place.def $(OPENROAD) scripts/layout_def.tcl
	$(PYTHON_EXE) scripts/layout_png.py $(BUILD)/place.def runs/place.png
