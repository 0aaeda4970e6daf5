SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN := l2pf
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
NUM_THREADS ?= 4
export NUM_THREADS

PYTHON := /usr/bin/python3
OPENROAD := openroad -no_init -exit
YOSYS := yosys

# A stage runs again when the content of one of its inputs changes, never because of a date.
# Each stamp holds the hash of its stage's inputs, the upstream stamps included.
hash = cat $(1) | sha256sum | cut -d' ' -f1
define run_stage
	@mkdir -p $(LOGS) $(STAMPS)
	@hash=$$($(call hash,$(2))); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ] && ls $(3) >/dev/null 2>&1; then \
	  echo "$(notdir $(1)): up to date"; \
	else \
	  rm -f $(1); \
	  $(4); \
	  echo $$hash > $(1); \
	fi
endef

LIB_INPUTS := scripts/restrict_liberty.py
SYNTH_INPUTS := $(sort $(wildcard rtl/*.v)) design.json flow/synth.tcl $(STAMPS)/lib
FLOORPLAN_INPUTS := $(STAMPS)/synth $(BUILD)/1_synth.v flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl
GLOBAL_PLACE_INPUTS := $(STAMPS)/floorplan flow/settings.tcl flow/global_place.tcl flow/scan_swap.tcl \
  flow/constraints/$(DESIGN)_func.sdc
PLACE_INPUTS := $(STAMPS)/scan flow/settings.tcl flow/place.tcl flow/constraints/$(DESIGN)_func.sdc

.PHONY: all lib synth floorplan global_place place early early-global check-floorplan \
  check-floorplan-global check-floorplan-cases check-cell-report model model-check bench-signoff \
  picture test FORCE

all: place

lib: $(STAMPS)/lib
$(STAMPS)/lib: FORCE
	$(call run_stage,$@,$(LIB_INPUTS),build/lib/*.lib,\
	  $(PYTHON) scripts/restrict_liberty.py --out build/lib 2>&1 | tee $(LOGS)/0_lib.log)

synth: $(STAMPS)/synth
$(STAMPS)/synth: $(STAMPS)/lib FORCE
	$(call run_stage,$@,$(SYNTH_INPUTS),$(BUILD)/1_synth.v,\
	  $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log)

floorplan: $(STAMPS)/floorplan
$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call run_stage,$@,$(FLOORPLAN_INPUTS),$(BUILD)/2_2_pdn.odb,\
	  $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log; \
	  $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_2_pdn.log)

global_place: $(STAMPS)/global_place
$(STAMPS)/global_place: $(STAMPS)/floorplan FORCE
	$(call run_stage,$@,$(GLOBAL_PLACE_INPUTS),$(BUILD)/3_1_global_place.odb,\
	  $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log)

place: $(STAMPS)/place
$(STAMPS)/place: $(STAMPS)/scan FORCE
	$(call run_stage,$@,$(PLACE_INPUTS),$(BUILD)/3_place.odb,\
	  $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log)

early: place
	@test -f signoff/$(DESIGN).toml || { echo "early: signoff/$(DESIGN).toml is missing"; exit 1; }
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

check-floorplan-global: scan
	CHECK_DB=$(BUILD)/3_2_scan.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LOGS)/check_floorplan_global.log

early-global: scan
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_2_scan.odb --out build/signoff/early_global

# The check must fail on each database that these cases write.
check-floorplan-cases: global_place
	@for case in tests/cases/keepout_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  $(OPENROAD) $$case > $(LOGS)/case_$$name.log 2>&1; \
	  if CHECK_DB=$(BUILD)/cases/$$name.odb $(OPENROAD) scripts/check_floorplan.tcl \
	      > $(LOGS)/check_$$name.log 2>&1; then \
	    echo "$$name: check_floorplan passed a bad database"; exit 1; \
	  fi; \
	  grep '^FAIL' $(LOGS)/check_$$name.log; \
	done

# The cell report must fail on a netlist that holds excluded cells.
check-cell-report: lib
	@if $(PYTHON) scripts/cell_report.py tests/cases/excluded_cell_netlist.v --macro fakeregfile_64x64 \
	    > $(LOGS)/case_excluded_cell.log 2>&1; then \
	  echo "cell_report passed a netlist with excluded cells"; exit 1; \
	fi
	grep 'FAIL' $(LOGS)/case_excluded_cell.log

model:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/test_model.py

model-check:
	@mkdir -p $(LOGS)
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/test_model.py

bench-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) \
	  --out build/signoff/bench

# The counters run takes 2^24 requests, far beyond the time that the signed-off runs share, so it
# runs here on its own build of the bench.
BENCH_SOURCES := tb/models/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_L.v $(sort $(wildcard rtl/*.v)) \
  tb/l2pf_tb.sv

.PHONY: bench-counters
bench-counters:
	@mkdir -p build/bench_counters
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(NUM_THREADS) \
	  --top-module l2pf_tb -o bench --Mdir build/bench_counters/obj $(BENCH_SOURCES) \
	  > build/bench_counters/build.log 2>&1
	build/bench_counters/obj/bench +test=counters +period_ns=1.176 | tee build/bench_counters/counters.log
	grep -q '^BENCH PASS' build/bench_counters/counters.log

picture: place
	@mkdir -p build/picture
	LAYOUT_DB=$(BUILD)/3_place.odb LAYOUT_BOXES=build/picture/boxes.txt $(OPENROAD) scripts/layout_boxes.tcl
	klayout -zz -rd boxes=build/picture/boxes.txt -rd png=doc/l2pf_placed.png -rd width=400 -rd height=600 \
	  -r scripts/layout_picture.py

# CI runs two branches side by side: the bench, model and reset checks, which read no build stage,
# with BENCH_THREADS jobs, and the flow with NUM_THREADS threads. In the flow branch the bad-input
# case of the cell report, which reads the restricted libraries, and the checks of the global
# placement and its scan chains run three at a time beside the detailed placement, and the
# floorplan and scan check judges both placements.
BENCH_THREADS ?= 6
TEST_BENCH := model-check requirement-cases requirement-cases-case bench-signoff reset-sim reset-sim-case
TEST_SCAN := check-cell-report early-global check-floorplan-global check-floorplan-cases scan-sim scan-sim-case
TEST_FLOW := $(TEST_SCAN) check-floorplan

.PHONY: test-bench test-flow test-scan
test:
	@mkdir -p $(LOGS)
	$(MAKE) --no-print-directory -j2 --output-sync=target test-bench test-flow
	@echo "test: $(words $(TEST_BENCH) $(TEST_FLOW)) passed, 0 failed"

test-bench:
	$(MAKE) --no-print-directory -j1 NUM_THREADS=$(BENCH_THREADS) $(TEST_BENCH)

test-flow:
	$(MAKE) --no-print-directory -j1 scan
	$(MAKE) --no-print-directory -j2 --output-sync=target place test-scan
	$(MAKE) --no-print-directory -j1 check-floorplan

test-scan:
	$(MAKE) --no-print-directory -j3 --output-sync=target $(TEST_SCAN)

FORCE:

# CLOCK TREE, ROUTING, FINISH
# The stage scripts find the build folder in L2PF_BUILD_DIR, so BUILD= on the command line names a
# trial's folder for every stage and check.
export L2PF_BUILD_DIR := $(abspath $(BUILD))
MODE_SDC := flow/constraints/$(DESIGN)_func.sdc flow/constraints/$(DESIGN)_shift.sdc
CTS_INPUTS := $(STAMPS)/place flow/settings.tcl flow/cts.tcl flow/scan_restitch.tcl flow/cts_repair.tcl $(MODE_SDC)
ROUTE_INPUTS := $(STAMPS)/cts flow/settings.tcl flow/route.tcl $(MODE_SDC)
ECO_INPUTS := $(STAMPS)/route flow/settings.tcl flow/eco.tcl flow/eco_apply.tcl $(MODE_SDC)
FINISH_INPUTS := $(STAMPS)/eco flow/settings.tcl flow/finish.tcl scripts/stream_gds.py
VIEWS_INPUTS := $(STAMPS)/finish flow/settings.tcl flow/views.tcl $(MODE_SDC)

.PHONY: cts route eco finish views

cts: $(STAMPS)/cts
$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call run_stage,$@,$(CTS_INPUTS),$(BUILD)/4_cts.odb,\
	  $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log; \
	  $(OPENROAD) flow/scan_restitch.tcl 2>&1 | tee $(LOGS)/4_2_scan_restitch.log; \
	  $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/4_cts_repair.log)

route: $(STAMPS)/route
$(STAMPS)/route: $(STAMPS)/cts FORCE
	$(call run_stage,$@,$(ROUTE_INPUTS),$(BUILD)/5_route.odb,\
	  $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log)

# The ECO swaps Vt flavours on the routed database; wires and parasitics stay as routed. One
# session chooses the swaps and another makes them on a fresh copy of the database.
eco: $(STAMPS)/eco
$(STAMPS)/eco: $(STAMPS)/route FORCE
	$(call run_stage,$@,$(ECO_INPUTS),$(BUILD)/5_2_eco.odb,\
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_2_eco.log; \
	  $(OPENROAD) flow/eco_apply.tcl 2>&1 | tee $(LOGS)/5_2_eco_apply.log)

finish: $(STAMPS)/finish
$(STAMPS)/finish: $(STAMPS)/eco FORCE
	$(call run_stage,$@,$(FINISH_INPUTS),$(BUILD)/6_final.gds,\
	  $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log)

# VIEWS
# One session for the abstract, netlist and constraints, then one for each corner. The GDS of the
# finish stage is copied beside them, so that build/l2pf/views holds the whole hand-off.
views: $(STAMPS)/views
$(STAMPS)/views: $(STAMPS)/finish FORCE
	$(call run_stage,$@,$(VIEWS_INPUTS),$(BUILD)/views/$(DESIGN).gds,\
	  rm -f $(BUILD)/views/$(DESIGN).gds; \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views.log; \
	  for corner in SS TT FF; do \
	    L2PF_VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$$corner.log; \
	  done; \
	  cp $(BUILD)/6_final.gds $(BUILD)/views/$(DESIGN).gds)

# SCAN
SCAN_INPUTS := $(STAMPS)/global_place flow/settings.tcl flow/scan_stitch.tcl
RESET_SIM_SOURCES := tb/reset_x_tb.v $(sort $(wildcard rtl/*.v)) tb/models/fakeregfile_64x64.v \
  tb/models/ICGx1_ASAP7_75t_L.v

.PHONY: scan scan-sim scan-sim-case reset-sim reset-sim-case

scan: $(STAMPS)/scan
$(STAMPS)/scan: $(STAMPS)/global_place FORCE
	$(call run_stage,$@,$(SCAN_INPUTS),$(BUILD)/3_2_scan.odb,\
	  $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_2_scan.log)

scan-sim: scan
	$(PYTHON) scripts/scan_shift_sim.py --db $(BUILD)/3_2_scan.odb --work build/scan_sim 2>&1 \
	  | tee $(LOGS)/scan_sim.log

# The shift simulation must fail on a copy with one SI left open.
scan-sim-case: scan
	$(OPENROAD) tests/cases/scan_cut_si.tcl > $(LOGS)/case_scan_cut_si.log 2>&1
	@if $(PYTHON) scripts/scan_shift_sim.py --db $(BUILD)/cases/scan_cut_si.odb --work build/scan_sim/case \
	    > $(LOGS)/check_scan_cut_si.log 2>&1; then \
	  echo "scan_shift_sim passed a broken chain"; exit 1; \
	fi
	grep -E 'errors|passed' $(LOGS)/check_scan_cut_si.log | grep -v ' 0 errors'

reset-sim:
	@mkdir -p build/reset_sim
	iverilog -g2012 -s reset_x_tb -o build/reset_sim/reset_x_tb.vvp $(RESET_SIM_SOURCES)
	vvp -n build/reset_sim/reset_x_tb.vvp | tee build/reset_sim/reset_x_tb.log
	grep -qE '^reset_x_tb: [0-9]+ passed, 0 failed$$' build/reset_sim/reset_x_tb.log

# The reset simulation must fail when the bench leaves both resets high.
reset-sim-case:
	@mkdir -p build/reset_sim
	iverilog -g2012 -DSKIP_RESET -s reset_x_tb -o build/reset_sim/skip_reset.vvp $(RESET_SIM_SOURCES)
	vvp -n build/reset_sim/skip_reset.vvp > build/reset_sim/skip_reset.log
	grep -E '^reset_x_tb: [0-9]+ passed, [1-9][0-9]* failed$$' build/reset_sim/skip_reset.log

# Throughput and latency of the replay cases hazards_2 and crossing_3, which the bench replays
# cycle by cycle; a miss passes only while the pending list holds its row.
.PHONY: requirement-cases requirement-cases-case
requirement-cases:
	@mkdir -p $(LOGS)
	$(PYTHON) scripts/requirement_cases.py | tee $(LOGS)/requirement_cases.log
	grep -q '^requirement cases: PASS$$' $(LOGS)/requirement_cases.log

# Both bad inputs must fail: the misses without their rows, and a walk accepted back to back (met)
# while its row is still listed.
requirement-cases-case:
	@mkdir -p $(LOGS) build/requirement_cases
	! $(PYTHON) scripts/requirement_cases.py --pending /dev/null > $(LOGS)/requirement_cases_unlisted.log
	grep -q '^FAIL walk_events_per_kcycle' $(LOGS)/requirement_cases_unlisted.log
	grep -q '^FAIL crossing_to_request_cycles' $(LOGS)/requirement_cases_unlisted.log
	rm -rf build/requirement_cases/cases && cp -r tests/cases build/requirement_cases/cases
	$(PYTHON) -c 'import sys; open(sys.argv[1], "w").write("".join("%08x\n" % k for k in range(600)))' \
	  build/requirement_cases/cases/hazards_2/accept.hex
	! $(PYTHON) scripts/requirement_cases.py --cases build/requirement_cases/cases \
	  > $(LOGS)/requirement_cases_met.log
	grep -q '^FAIL walk_events_per_kcycle 1000 .* but the pending list holds' $(LOGS)/requirement_cases_met.log

# SIGNOFF
# make signoff rebuilds everything up to the views, then runs every check below. A failing check
# does not stop the others; the target fails at the end if any failed.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_CHECKS := signoff-run ir-bumps cell-report-synth cell-report-place cell-report-final \
  cell-report-routed check-floorplan-final abstract-top-check clock-report clock-gate-report scan-sim-final \
  reset-sim requirement-cases timing-model-check

.PHONY: signoff signoff-checks $(SIGNOFF_CHECKS) clock-report-case clock-gate-report-case

signoff: views
	$(MAKE) --no-print-directory signoff-checks

signoff-checks:
	@mkdir -p $(LOGS); failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then \
	    echo "signoff-checks: $$check passed"; \
	  else \
	    echo "signoff-checks: $$check FAILED"; failed="$$failed $$check"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "signoff-checks: every check passed"

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run.
signoff-run:
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 \
	  | tee $(LOGS)/signoff_run.log

cell-report-synth:
	$(PYTHON) scripts/cell_report.py $(BUILD)/1_synth.v --out $(BUILD)/reports/cell_report_synth.txt

cell-report-place:
	$(PYTHON) scripts/cell_report.py $(BUILD)/3_place.v --out $(BUILD)/reports/cell_report_place.txt

cell-report-final:
	$(PYTHON) scripts/cell_report.py $(BUILD)/6_final.v --out $(BUILD)/reports/cell_report_final.txt

cell-report-routed:
	$(PYTHON) scripts/cell_report.py $(BUILD)/6_final.odb --out $(BUILD)/reports/cell_report_routed.txt

# The final database and the hand-off abstract.
check-floorplan-final:
	CHECK_DB=$(BUILD)/6_final.odb CHECK_LEF=$(BUILD)/views/$(DESIGN).lef $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LOGS)/check_floorplan_final.log

clock-report:
	for corner in SS FF; do \
	  CHECK_DB=$(BUILD)/6_final.odb CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl 2>&1 \
	    | tee $(LOGS)/clock_report_$$corner.log; \
	done

# Gating setup and hold on every clock-gate enable, and the gate's clock against its registers'.
clock-gate-report:
	for corner in SS FF; do \
	  CHECK_DB=$(BUILD)/6_final.odb CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_gate_report.tcl 2>&1 \
	    | tee $(LOGS)/clock_gate_report_$$corner.log; \
	done

scan-sim-final:
	$(PYTHON) scripts/scan_shift_sim.py --db $(BUILD)/6_final.odb --chains $(BUILD)/reports/4_2_scan_chains.rpt \
	  --work $(BUILD)/scan_sim_final 2>&1 | tee $(LOGS)/scan_sim_final.log

# The clock report must fail on a copy of the final database with one register's clock pin open.
clock-report-case:
	$(OPENROAD) tests/cases/clock_open_sink.tcl > $(LOGS)/case_clock_open_sink.log 2>&1
	@if CHECK_DB=$(BUILD)/cases/clock_open_sink.odb $(OPENROAD) scripts/clock_report.tcl \
	    > $(LOGS)/check_clock_open_sink.log 2>&1; then \
	  echo "clock_report passed a database with an unclocked register"; exit 1; \
	fi
	grep '^FAIL' $(LOGS)/check_clock_open_sink.log

# The clock gate report must fail on a copy of the final database with one enable open and one gate
# clocked from the port.
clock-gate-report-case:
	$(OPENROAD) tests/cases/clock_gate_faults.tcl > $(LOGS)/case_clock_gate_faults.log 2>&1
	@if CHECK_DB=$(BUILD)/cases/clock_gate_faults.odb $(OPENROAD) scripts/clock_gate_report.tcl \
	    > $(LOGS)/check_clock_gate_faults.log 2>&1; then \
	  echo "clock_gate_report passed a database with faulty clock gates"; exit 1; \
	fi
	grep -q '^FAIL: .* has no setup check on ENA' $(LOGS)/check_clock_gate_faults.log
	grep -q '^FAIL: .* setup slack -' $(LOGS)/check_clock_gate_faults.log
	grep '^FAIL' $(LOGS)/check_clock_gate_faults.log

# The feed points of both IR configurations follow the M9 pins of the committed abstract.
.PHONY: power-feeds
power-feeds:
	$(PYTHON) scripts/power_feeds.py --lef views/$(DESIGN).lef

# STATIC IR DROP AT BUMPS
# The top feeds the M9 pins at bumps 50 um apart for each rail (signoff/l2pf-bumps.toml), so this
# check holds the grid to the specification's drop with that feed, not with whole pins.
IR_BUMPS_OUT ?= build/signoff/$(DESIGN)_bumps
.PHONY: ir-bumps ir-feeds
ir-bumps:
	@mkdir -p $(LOGS)
	signoff run signoff/$(DESIGN)-bumps.toml -D build=$(BUILD) --only power,ir -v -j $(NUM_THREADS) \
	  --out $(IR_BUMPS_OUT) 2>&1 | tee $(LOGS)/ir_bumps.log
	grep -E '^PASS +ir ' $(LOGS)/ir_bumps.log

# Every M9 pin fed at points 50 um apart, a comparison for the integration notes. It is a
# measurement, so only a missing drop line fails it.
ir-feeds:
	@mkdir -p $(LOGS)
	signoff run signoff/$(DESIGN)-rows.toml -D build=$(BUILD) --only power,ir -v -j $(NUM_THREADS) \
	  --out build/signoff/ir_rows > $(LOGS)/ir_rows.log 2>&1 || true
	grep -E 'drop/(VDD|VSS)|points of power.sources' $(LOGS)/ir_rows.log
	test $$(grep -cE 'drop/(VDD|VSS)' $(LOGS)/ir_rows.log) -eq 2

# The routed picture in doc/, drawn from the streamed GDS (M3 to M9).
.PHONY: picture-routed
picture-routed: finish
	klayout -zz -rd gds=$(BUILD)/6_final.gds -rd png=doc/l2pf_routed.png -rd width=600 -rd height=900 \
	  -r scripts/routed_picture.py

# HAND-OFF
# The LEF abstract and the timing models are committed in views/; make handoff copies them there
# from the views of the build, and the sign-off run's rebuilt check compares the two.
STA := sta -no_init -no_splash -exit
HANDOFF_VIEWS := $(DESIGN).lef $(foreach corner,SS TT FF,$(DESIGN)_$(corner).lib $(DESIGN)_$(corner)_early.lib)

.PHONY: handoff integration-tables timing-model-check timing-model-check-case check-lef-case abstract-top-check \
  cell-document picture-layout release release-checks

handoff: views
	@mkdir -p views
	for view in $(HANDOFF_VIEWS); do cp $(BUILD)/views/$$view views/$$view; done

# doc/cell_report.rst from the synthesized, placed and final netlists, the stage databases and
# the routed database; CELL_RUN names the run record of the build.
CELL_RUN ?= signoff-3
cell-document:
	$(PYTHON) scripts/cell_document.py --build $(BUILD) --run $(CELL_RUN) --out doc/cell_report.rst

# The README picture from the final database: macro columns (T tag, S state, L link banks), cell
# density in 5 um bins in steps of 20%, the keep-out hatched and each interface's pins in a colour.
picture-layout: finish
	@mkdir -p build/picture
	LAYOUT_DB=$(BUILD)/6_final.odb LAYOUT_BOXES=build/picture/density.txt $(OPENROAD) scripts/layout_density.tcl
	klayout -zz -rd boxes=build/picture/density.txt -rd png=doc/l2pf_layout.png -rd width=400 -rd height=640 \
	  -rd text_size=3 -r scripts/layout_picture.py

# The port, latency and model tables of the integration notes, from the views and the model check.
integration-tables: views
	$(PYTHON) scripts/port_table.py --build $(BUILD) --run $(CELL_RUN) --out doc/integration_tables.rst

# Each Liberty model, the latest for max and the early for min analysis, against the flat final
# netlist and its SPEF, at SS and FF.
timing-model-check:
	@mkdir -p $(LOGS); failed=""; \
	for corner in SS FF; do \
	  MODEL_CORNER=$$corner $(STA) scripts/model_check.tcl 2>&1 | tee $(LOGS)/model_check_$$corner.log \
	    || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "timing-model-check: failed at$$failed"; exit 1; fi

# The model check must fail on a copy of the SS model with one setup arc 40 ps longer, and on one
# with it 20 ps shorter, which stays inside the derate's range but not within 7 ps of the flat
# netlist without derates; and on a copy of the SS early model with the clock-to-output of
# tr_ready 20 ps earlier.
timing-model-check-case:
	@mkdir -p $(LOGS)
	for shift in 40 -20; do \
	  MODEL_ARC_SHIFT=$$shift tclsh tests/cases/model_arc_shifted.tcl; \
	  if MODEL_CORNER=SS MODEL_LIB=$(BUILD)/cases/l2pf_SS_arc_shifted_$$shift.lib \
	      MODEL_TABLE=$(BUILD)/cases/model_check_arc_shifted_$$shift.txt $(STA) scripts/model_check.tcl \
	      > $(LOGS)/check_model_arc_shifted_$$shift.log 2>&1; then \
	    echo "model_check passed a model with a setup arc moved by $$shift ps"; exit 1; \
	  fi; \
	  grep 'FAIL' $(LOGS)/check_model_arc_shifted_$$shift.log; \
	done
	MODEL_ARC_SHIFT=-20 tclsh tests/cases/model_early_arc_shifted.tcl
	@if MODEL_CORNER=SS MODEL_EARLY_LIB=$(BUILD)/cases/l2pf_SS_early_arc_shifted_-20.lib \
	    MODEL_TABLE=$(BUILD)/cases/model_check_early_arc_shifted.txt $(STA) scripts/model_check.tcl \
	    > $(LOGS)/check_model_early_arc_shifted.log 2>&1; then \
	  echo "model_check passed an early model with a clock-to-output arc moved by -20 ps"; exit 1; \
	fi
	grep -E '^tr_ready +early .*FAIL: .* ps from the flat netlist without derates' $(LOGS)/check_model_early_arc_shifted.log

# The abstract check must fail on a copy with a pin on the wrong layer, an obstruction missing and
# a supply pin off M9; on one that obstructs M1 in the keep-out; and on one that leaves part of the
# block's own area open on M3. The top placement check must fail on the abstract as
# write_abstract_lef gives it, without the OVERLAP footprint.
LEF_CASES := lef_bad_abstract:^FAIL lef_keepout_obstructed:'^FAIL: abstract obstructs M1 in the keep-out' \
  lef_block_open:'^FAIL: abstract leaves [0-9.]+ um2 of the block.s own area open on M3'
check-lef-case:
	@mkdir -p $(LOGS)
	@for entry in $(LEF_CASES); do \
	  name=$${entry%%:*}; expected=$${entry#*:}; \
	  tclsh tests/cases/$$name.tcl; \
	  if CHECK_DB=$(BUILD)/6_final.odb CHECK_LEF=$(BUILD)/cases/$$name.lef $(OPENROAD) \
	      scripts/check_floorplan.tcl > $(LOGS)/check_$$name.log 2>&1; then \
	    echo "check_floorplan passed the bad abstract $$name"; exit 1; \
	  fi; \
	  grep -E "$$expected" $(LOGS)/check_$$name.log; \
	done
	@if TOP_LEF=$(BUILD)/abstract/$(DESIGN)_bloated.lef TOP_WORK=$(BUILD)/cases/abstract_top \
	    $(OPENROAD) scripts/abstract_top_check.tcl > $(LOGS)/check_abstract_top_bloated.log 2>&1; then \
	  echo "abstract_top_check passed an abstract without the OVERLAP footprint"; exit 1; \
	fi
	grep '^FAIL' $(LOGS)/check_abstract_top_bloated.log

# The top's placer, with the technology's OVERLAP layer restored in a run-time copy, reads the
# abstract's L-shaped footprint: cells in the keep-out stand clear of the block, cells in its own
# area overlap it.
abstract-top-check:
	TOP_LEF=$(BUILD)/views/$(DESIGN).lef TOP_WORK=$(BUILD)/abstract_top $(OPENROAD) scripts/abstract_top_check.tcl 2>&1 \
	  | tee $(LOGS)/abstract_top_check.log

# RELEASE
# make release rebuilds every stage from a clean checkout, printing the wall-clock time of each,
# then runs the sign-off command with the release bars, every own check of make signoff and the
# bad-input cases of the hand-off checks. A failing check does not stop the others; the target
# fails at the end if any failed.
STAGES := lib synth floorplan global_place scan place cts route eco finish views
RELEASE_OUT ?= build/signoff/release
RELEASE_CHECKS := release-run $(filter-out signoff-run,$(SIGNOFF_CHECKS)) timing-model-check-case check-lef-case

.PHONY: release-run

release:
	@if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then \
	  echo "release: the checkout has local changes"; exit 1; \
	fi
	@mkdir -p $(LOGS); echo "release: commit $$(git rev-parse HEAD)" | tee $(LOGS)/release_times.log
	@for stage in $(STAGES); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$stage || exit 1; \
	  echo "release: $$stage took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/release_times.log; \
	done
	$(MAKE) --no-print-directory release-checks

release-checks:
	@mkdir -p $(LOGS); failed=""; \
	for check in $(RELEASE_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then \
	    echo "release-checks: $$check passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "release-checks: $$check FAILED in $$(( $$(date +%s) - start )) s"; failed="$$failed $$check"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "release-checks: failed:$$failed"; exit 1; fi; \
	echo "release-checks: every check passed"

# The release bars compare the run's figures with runs/signoff.csv, and the command refuses
# --record with --release. The record comes from an earlier whole run on the same commit
# (make signoff SIGNOFF_FLAGS=--record), committed before the release.
release-run:
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(NUM_THREADS) --release --out $(RELEASE_OUT) 2>&1 \
	  | tee $(LOGS)/release_run.log
