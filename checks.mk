# Project checks of the targets that sign-off does not measure
CHECKS := build/checks
CHECK_LANE_DEF ?= $(FLOW)/lane/final.def
CHECK_TOP_DEF ?= $(FLOW)/top/final.def
CHECK_LANE_NETLIST ?= $(FLOW)/lane/final.v
CHECK_TOP_NETLIST ?= $(FLOW)/top/final.v
CHECK_LANE_DB ?= $(FLOW)/lane/11_eco.odb
CHECK_TOP_DB ?= $(FLOW)/top/11_eco.odb
# Extracted parasitics of each final layout, by corner (ss, ff)
check_spef = $(FLOW)/$(1)/final_$(2).spef

.PHONY: power-breakdown check-slvt check-slvt-final check-hold-buffers check-clock check-offsets check-flat check-bumps \
  check-fourstate check-scan check-fourstate-final check-scan-final check-self-test checks checks-ci \
  check-fourstate-mutants check-mutant-proofs \
  check-floorplan-top check-floorplan-final offset-table \
  unit-sizes check-unit-sizes bench-fourstate bench-simulators check-bench-lists

# Quick checks, for CI: the placed lane and the top's synthesized netlist
check-slvt:
	python3 scripts/check_slvt.py --level lane --design $(or $(SLVT_LANE),$(FLOW)/lane/7_detail_place.def)
	python3 scripts/check_slvt.py --level top --design $(or $(SLVT_TOP),$(FLOW)/top/synth/synth.v)

check-slvt-final: $(CHECK_LANE_DEF) $(CHECK_TOP_DEF)
	python3 scripts/check_slvt.py --level lane --design $(CHECK_LANE_DEF)
	python3 scripts/check_slvt.py --level top --design $(CHECK_TOP_DEF)

check-fourstate:
	tools/fourstate.sh

# Lost resets that the four-state run must show as unknown registers or lane outputs
check-fourstate-mutants:
	tools/fourstate.sh --mutant tests/mutants/lane_control_evt_valid_reset.patch
	tools/fourstate.sh --mutant tests/mutants/block_exponent_range_reset.patch
	tools/fourstate.sh --mutant tests/mutants/block_exponent_exponent_reset.patch

# Mutant survivors proved to change no output, then one mutant of each kind of proof that does
check-mutant-proofs:
	tools/mutant_equiv.sh prach_cmul tests/mutants/cmul_difference_bit_10.patch
	tools/mutant_equiv.sh prach_control tests/mutants/event_collect_drop_tags.patch rst_n
	tools/mutant_equiv.sh --differs prach_cmul tests/mutants/cmul_difference_bit_14.patch
	tools/mutant_equiv.sh --differs prach_control tests/mutants/control_alloc_request.patch rst_n

check-scan: $(FLOW)/lane/6_scan_stitch.odb
	tools/scan_shift.sh lane $(FLOW)/lane/6_scan_stitch.v

# The sign-off configurations' bench runs and sources against those of tests/run_bench.sh
check-bench-lists:
	python3 scripts/check_bench_lists.py design.json designs/prach_lane.json

# Testbench in the four-state simulator, and in both simulators with a table of their verdicts.
# A run that fails in either fails the target.
BENCH_TESTS ?=

bench-fourstate:
	BENCH_SIMULATOR=fourstate BENCH_FOURSTATE=$(BENCH_FOURSTATE) tests/run_bench.sh $(BENCH_TESTS)

bench-simulators:
	BENCH_SIMULATOR="verilator fourstate" BENCH_FOURSTATE=$(BENCH_FOURSTATE) tests/run_bench.sh $(BENCH_TESTS)

# Run the floorplan check on one of its cases, which must fail with the fault named
FLOORPLAN_CASES := $(CHECKS)/floorplan_cases
floorplan_case = python3 scripts/check_floorplan.py --level $(1) --build $(FLOORPLAN_CASES)/$(2) \
  --settings flow/$(1)/settings.tcl $(if $(filter top,$(1)),--design $(FLOORPLAN_CASES)/$(2)/final.def --routed) \
  > $(FLOORPLAN_CASES)/$(2).log; test $$? -eq 1 && grep -F '$(3)' $(FLOORPLAN_CASES)/$(2).log

# Run the bench on a test that it does not have, with a pending row for a run that passes, and
# on a copy of one case whose first expected detection has its metric changed
BENCH_PLANTED := $(CHECKS)/bench_planted
bench_planted = BENCH_SIMULATOR=fourstate BENCH_FOURSTATE=$(BENCH_FOURSTATE) BENCH_BUILD=$(BENCH_PLANTED) \
  tests/run_bench.sh

# Run the power breakdown on a two-cell case, as it is and with its sign-off total changed
POWER_CASE := tests/cases/own_checks/power_case
power_case = python3 scripts/power_breakdown.py --level lane --signoff $(1) --netlist $(1)/final.v \
  --config $(1)/config.toml

# Each check must fail on its bad input
check-self-test: check-fourstate-mutants
	! python3 scripts/check_slvt.py --level lane --design tests/cases/own_checks/bad_level.def
	! python3 scripts/check_hold_buffers.py --level lane --design tests/cases/own_checks/bad_level.def
	! python3 scripts/check_clock.py --level lane --ss tests/cases/own_checks/lane_ss_bad.csv
	! python3 scripts/check_offsets.py --level lane --ss tests/cases/own_checks/lane_ss_bad.csv
	python3 scripts/check_clock.py --level lane --ss tests/cases/own_checks/lane_ss_good.csv
	! python3 scripts/check_clock.py --level top --ss tests/cases/own_checks/top_ss_bad.csv \
	  --lane-ss tests/cases/own_checks/lane_ss_good.csv
	python3 scripts/check_clock.py --level top --ss tests/cases/own_checks/top_ss_good.csv \
	  --lane-ss tests/cases/own_checks/lane_ss_good.csv
	python3 scripts/check_offsets.py --level lane --ss tests/cases/own_checks/lane_ss_good.csv
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/offsets_bad.rst
	python3 scripts/check_offsets.py --level top --ss tests/cases/own_checks/top_offsets_ss.csv \
	  --ff tests/cases/own_checks/top_offsets_ff.csv --lane-ss tests/cases/own_checks/lane_ss_good.csv \
	  --lane-ff tests/cases/own_checks/lane_offsets_ff.csv --slack tests/cases/own_checks/offset_slack.csv \
	  --table $(CHECKS)/offsets_good.rst
	! python3 scripts/check_offsets.py --level top --ss tests/cases/own_checks/top_offsets_ss.csv \
	  --ff tests/cases/own_checks/top_offsets_ff.csv --lane-ss tests/cases/own_checks/lane_ss_bad.csv \
	  --lane-ff tests/cases/own_checks/lane_offsets_ff.csv --slack tests/cases/own_checks/offset_slack.csv \
	  --table $(CHECKS)/offsets_bad.rst
	test ! -e $(CHECKS)/offsets_bad.rst
	! python3 scripts/bump_sources.py tests/cases/own_checks/bad_level.def --out $(CHECKS)/bad_bumps.toml
	tools/fourstate.sh --self-test
	! python3 scripts/check_bench_lists.py tests/cases/own_checks/bench_lists_bad.json
	$(call power_case,$(POWER_CASE)) > $(CHECKS)/power_case.log
	rm -rf $(CHECKS)/power_bad
	cp -r $(POWER_CASE) $(CHECKS)/power_bad
	sed -i 's/"power_mw": 0.4002/"power_mw": 1.0/' $(CHECKS)/power_bad/report.json
	$(call power_case,$(CHECKS)/power_bad) > $(CHECKS)/power_bad.log; test $$? -eq 1
	grep -F 'the classes add up to 0.400 mW, sign-off reports 1.000 mW' $(CHECKS)/power_bad.log
	rm -rf $(BENCH_PLANTED)
	mkdir -p $(BENCH_PLANTED)/cases
	$(bench_planted) no_such_test > $(BENCH_PLANTED)/unknown.log; test $$? -eq 1
	grep -F 'no run of test no_such_test' $(BENCH_PLANTED)/unknown.log
	echo 'bench-fourstate/long_basic  listed to see the row fail' > $(BENCH_PLANTED)/pending
	BENCH_PENDING=$(BENCH_PLANTED)/pending $(bench_planted) long_basic > $(BENCH_PLANTED)/listed.log; test $$? -eq 1
	grep -F 'passes, but bench-fourstate/long_basic is listed' $(BENCH_PLANTED)/listed.log
	cp -r tests/cases/long_basic $(BENCH_PLANTED)/cases/
	sed -i '1s/37$$/38/' $(BENCH_PLANTED)/cases/long_basic/expected.hex
	BENCH_PLUSARGS=+case_dir=$(BENCH_PLANTED)/cases $(bench_planted) long_basic > $(BENCH_PLANTED)/planted.log; \
	  test $$? -eq 1
	cat $(BENCH_PLANTED)/planted.log
	grep -q -F 'BENCH FAIL reports: unexpected detection 0190800c05600037' $(BENCH_PLANTED)/planted.log
	tools/scan_shift.sh lane --self-test $(FLOW)/lane/6_scan_stitch.v
	python3 tests/cases/own_checks/floorplan_cases.py --lane-build $(FLOW)/lane --out $(FLOORPLAN_CASES)
	python3 scripts/check_floorplan.py --level top --build $(FLOORPLAN_CASES)/top_good --settings flow/top/settings.tcl \
	  --design $(FLOORPLAN_CASES)/top_good/final.def --routed > $(FLOORPLAN_CASES)/top_good.log
	tail -1 $(FLOORPLAN_CASES)/top_good.log
	$(call floorplan_case,top,top_outline,is not the frozen outline)
	$(call floorplan_case,top,top_outline,outline 1.488:1 is not within)
	$(call floorplan_case,top,top_lane_orientation,lane 5 is N)
	$(call floorplan_case,top,top_bank_pair,banks 2 and 3 do not face each other)
	$(call floorplan_case,top,top_channel,channel between lanes 2 and 3 is 13.314 um)
	$(call floorplan_case,top,top_fence,fence pass_west reaches 120.0 um)
	$(call floorplan_case,top,top_stage_flop,1 west stage flops beyond)
	$(call floorplan_case,top,top_pin_side,port pt_in_data[0] is not on the west edge)
	$(call floorplan_case,top,top_signal_layer,signal wiring above M7 on M8)
	$(call floorplan_case,top,top_supply_layer,no supply wiring on M9)
	$(call floorplan_case,lane,lane_utilization,is outside 50% to 56%)
	$(call floorplan_case,lane,lane_outline,is not the frozen outline)
	$(call floorplan_case,lane,lane_sram_turned,is turned (FS))
	$(call floorplan_case,lane,lane_pin_side,signal pins off the inner (south) edge)
	$(call floorplan_case,lane,lane_signal_layer,signal wiring above M6 on M7)
	$(call floorplan_case,lane,lane_unread,CHECK floorplan_lane FAIL unread)

checks-ci: check-slvt check-fourstate bench-fourstate check-bench-lists check-scan check-self-test

# Final layouts, after the sign-off command
$(CHECKS)/clock/lane_%.csv: $(CHECK_LANE_DEF) $(call check_spef,lane,%) constraints/prach_lane_func.sdc scripts/clock_arrivals.tcl
	@mkdir -p $(@D)
	CHECK_LEVEL=lane CHECK_CORNER=$* CHECK_DEF=$(CHECK_LANE_DEF) CHECK_SPEF=$(call check_spef,lane,$*) \
	  CHECK_SDC=constraints/prach_lane_func.sdc CHECK_OUT=$@ \
	  $(PNR_RUN) scripts/clock_arrivals.tcl > $(@:.csv=.log) 2>&1 || (tail -20 $(@:.csv=.log); exit 1)

$(CHECKS)/clock/top_%.csv: $(CHECK_TOP_DEF) $(call check_spef,top,%) constraints/prach_top_func.sdc scripts/clock_arrivals.tcl
	@mkdir -p $(@D)
	CHECK_LEVEL=top CHECK_CORNER=$* CHECK_DEF=$(CHECK_TOP_DEF) CHECK_SPEF=$(call check_spef,top,$*) \
	  CHECK_SDC=constraints/prach_top_func.sdc CHECK_OUT=$@ \
	  CHECK_BLOCK_LEF=$(FLOW)/lane/prach_lane.lef CHECK_BLOCK_LIB=$(FLOW)/lane/prach_lane_$*.lib \
	  $(PNR_RUN) scripts/clock_arrivals.tcl > $(@:.csv=.log) 2>&1 || (tail -20 $(@:.csv=.log); exit 1)

CLOCK_TABLES := $(foreach level,lane top,$(foreach corner,ss ff,$(CHECKS)/clock/$(level)_$(corner).csv))

check-clock: $(CLOCK_TABLES)
	python3 scripts/check_clock.py --level lane --ss $(CHECKS)/clock/lane_ss.csv --ff $(CHECKS)/clock/lane_ff.csv
	python3 scripts/check_clock.py --level top --ss $(CHECKS)/clock/top_ss.csv --ff $(CHECKS)/clock/top_ff.csv \
	  --lane-ss $(CHECKS)/clock/lane_ss.csv --lane-ff $(CHECKS)/clock/lane_ff.csv

# Slack at the scheduled sinks, on the routed databases, one corner a session. At the top the
# lane is its timing view.
$(CHECKS)/offsets/lane_%.csv: $(CHECK_LANE_DB) $(call check_spef,lane,%) constraints/prach_lane_func.sdc \
  constraints/prach_lane_shift.sdc scripts/offset_slack.tcl
	@mkdir -p $(@D)
	CHECK_LEVEL=lane CHECK_CORNER=$* CHECK_DB=$(CHECK_LANE_DB) CHECK_SPEF=$(call check_spef,lane,$*) CHECK_OUT=$@ \
	  $(PNR_RUN) scripts/offset_slack.tcl > $(@:.csv=.log) 2>&1 || (tail -20 $(@:.csv=.log); exit 1)

$(CHECKS)/offsets/top_%.csv: $(CHECK_TOP_DB) $(call check_spef,top,%) constraints/prach_top_func.sdc \
  constraints/prach_top_shift.sdc $(FLOW)/lane/prach_lane_%.lib scripts/offset_slack.tcl
	@mkdir -p $(@D)
	CHECK_LEVEL=top CHECK_CORNER=$* CHECK_DB=$(CHECK_TOP_DB) CHECK_SPEF=$(call check_spef,top,$*) CHECK_OUT=$@ \
	  CHECK_BLOCK_LIB=$(FLOW)/lane/prach_lane_$*.lib \
	  $(PNR_RUN) scripts/offset_slack.tcl > $(@:.csv=.log) 2>&1 || (tail -20 $(@:.csv=.log); exit 1)

OFFSET_SLACK := $(foreach level,lane top,$(foreach corner,ss ff,$(CHECKS)/offsets/$(level)_$(corner).csv))

# Table of scheduled offsets, committed as doc/scheduled_offsets.rst. It fails when any sink of
# either level misses its plan.
$(CHECKS)/scheduled_offsets.rst: $(CLOCK_TABLES) $(OFFSET_SLACK) signoff/offsets.toml scripts/check_offsets.py
	python3 scripts/check_offsets.py --level top --ss $(CHECKS)/clock/top_ss.csv --ff $(CHECKS)/clock/top_ff.csv \
	  --lane-ss $(CHECKS)/clock/lane_ss.csv --lane-ff $(CHECKS)/clock/lane_ff.csv --slack $(OFFSET_SLACK) --table $@

offset-table: $(CHECKS)/scheduled_offsets.rst

check-offsets: $(CLOCK_TABLES) signoff/offsets.toml $(CHECKS)/scheduled_offsets.rst
	python3 scripts/check_offsets.py --level lane --ss $(CHECKS)/clock/lane_ss.csv --ff $(CHECKS)/clock/lane_ff.csv
	python3 scripts/check_offsets.py --level top --ss $(CHECKS)/clock/top_ss.csv --ff $(CHECKS)/clock/top_ff.csv \
	  --lane-ss $(CHECKS)/clock/lane_ss.csv --lane-ff $(CHECKS)/clock/lane_ff.csv
	@diff -u doc/scheduled_offsets.rst $(CHECKS)/scheduled_offsets.rst \
	  || (echo "offsets: doc/scheduled_offsets.rst differs from $(CHECKS)/scheduled_offsets.rst"; exit 1)
	@echo "offsets: doc/scheduled_offsets.rst matches the final layouts"

check-hold-buffers: $(CHECK_LANE_DEF) $(CHECK_TOP_DEF)
	python3 scripts/check_hold_buffers.py --level lane --design $(CHECK_LANE_DEF)
	python3 scripts/check_hold_buffers.py --level top --design $(CHECK_TOP_DEF)

# The top's bump feed points, which sign-off reads from signoff/prach_top_power.toml, must
# still lie on the power grid's stripes
check-bumps: $(FLOW)/top/3_pdn.odb
	@mkdir -p $(CHECKS)
	python3 scripts/bump_sources.py $(FLOW)/top/3_pdn.def --out $(CHECKS)/prach_top_power.toml
	cmp $(CHECKS)/prach_top_power.toml signoff/prach_top_power.toml

# Flat timing runs in OpenROAD, whose Tcl annotates a lane instance by its path
check-flat: $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	@mkdir -p $(CHECKS)/flat
	status=0; for mode in func shift; do for corner in ss ff; do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) CHECK_TOP_SPEF=$(call check_spef,top,$$corner) \
	  CHECK_LANE_SPEF=$(call check_spef,lane,$$corner) \
	  $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) scripts/flat_timing.tcl \
	  > $(CHECKS)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(flat|CHECK)' $(CHECKS)/flat/$${mode}_$$corner.log | grep -v 'worst'; \
	done; done; exit $$status

# Simulations of the final netlists, each followed by its self-test
check-scan-final: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	tools/scan_shift.sh lane $(CHECK_LANE_NETLIST)
	tools/scan_shift.sh lane --self-test $(CHECK_LANE_NETLIST)
	tools/scan_shift.sh top $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	tools/scan_shift.sh top --self-test $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)

# Floorplan of the placed top, and of both final layouts
check-floorplan-top: $(FLOW)/top/7_detail_place.odb
	python3 scripts/check_floorplan.py --level top --build $(FLOW)/top --settings flow/top/settings.tcl

check-floorplan-final: $(CHECK_LANE_DEF) $(CHECK_TOP_DEF)
	python3 scripts/check_floorplan.py --level lane --build $(FLOW)/lane --settings flow/lane/settings.tcl \
	  --design $(CHECK_LANE_DEF) --routed
	python3 scripts/check_floorplan.py --level top --build $(FLOW)/top --settings flow/top/settings.tcl \
	  --design $(CHECK_TOP_DEF) --routed

check-fourstate-final: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	tools/fourstate.sh netlist $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	tools/fourstate.sh netlist --self-test $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	tools/fourstate.sh netlist --flush-self-test $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)

# Size of each unit after synthesis, whose tables the specification holds
UNIT_LANE_NETLIST ?= $(FLOW)/lane/synth/synth.v
UNIT_TOP_NETLIST ?= $(FLOW)/top/synth/synth.v

unit-sizes: $(UNIT_LANE_NETLIST) $(UNIT_TOP_NETLIST)
	@mkdir -p $(CHECKS)
	python3 scripts/unit_cells.py --lane $(UNIT_LANE_NETLIST) --top $(UNIT_TOP_NETLIST) --out $(CHECKS)/unit_sizes.rst

# The stale copy differs from the netlists in one count, so its comparison must fail
check-unit-sizes: unit-sizes
	python3 scripts/unit_cells.py --table $(CHECKS)/unit_sizes.rst --compare doc/specification.rst
	! python3 scripts/unit_cells.py --table $(CHECKS)/unit_sizes.rst \
	  --compare tests/cases/own_checks/unit_sizes_stale.rst > $(CHECKS)/unit_sizes_stale.log
	cat $(CHECKS)/unit_sizes_stale.log
	grep -q '^CHECK unit_sizes FAIL [1-9]' $(CHECKS)/unit_sizes_stale.log

checks: check-slvt-final check-hold-buffers check-clock check-offsets check-flat check-bumps check-fourstate check-scan \
  check-fourstate-final check-scan-final check-floorplan check-floorplan-top check-floorplan-final check-unit-sizes \
  bench-simulators check-bench-lists check-mutant-proofs power-breakdown

# Power of both levels by class and by unit, from the sign-off command's power figures and
# table of instances, and the final netlists for the units
POWER_RUN ?= this build
power-breakdown: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS)
	python3 scripts/power_breakdown.py --level lane --signoff build/signoff/prach_lane \
	  --netlist $(CHECK_LANE_NETLIST) --config signoff/prach_lane.toml --run "$(POWER_RUN)" \
	  --out $(CHECKS)/power_lane.rst
	python3 scripts/power_breakdown.py --level top --signoff build/signoff/prach_top \
	  --netlist $(CHECK_TOP_NETLIST) --config signoff/prach_top.toml \
	  --lane-report build/signoff/prach_lane/report.json --run "$(POWER_RUN)" --out $(CHECKS)/power_top.rst

# Worst setup and hold slack at each interface of both levels, in both modes, one corner a
# session. At the top the lane is its timing view, as in sign-off. The last run drops the lane's
# ring budgets, so its ring ports are untimed and it must fail.
.PHONY: port-slack
PORT_SLACK := $(CHECKS)/port_slack

$(PORT_SLACK)/lane_%.csv: $(CHECK_LANE_DB) $(call check_spef,lane,%) constraints/prach_lane_func.sdc \
  constraints/prach_lane_shift.sdc scripts/port_slack.tcl
	@mkdir -p $(@D)
	CHECK_LEVEL=lane CHECK_CORNER=$* CHECK_DB=$(CHECK_LANE_DB) CHECK_SPEF=$(call check_spef,lane,$*) CHECK_OUT=$@ \
	  $(PNR_RUN) scripts/port_slack.tcl > $(@:.csv=.log) 2>&1 || (tail -20 $(@:.csv=.log); exit 1)

$(PORT_SLACK)/top_%.csv: $(CHECK_TOP_DB) $(call check_spef,top,%) constraints/prach_top_func.sdc \
  constraints/prach_top_shift.sdc $(FLOW)/lane/prach_lane_%.lib scripts/port_slack.tcl
	@mkdir -p $(@D)
	CHECK_LEVEL=top CHECK_CORNER=$* CHECK_DB=$(CHECK_TOP_DB) CHECK_SPEF=$(call check_spef,top,$*) CHECK_OUT=$@ \
	  CHECK_BLOCK_LIB=$(FLOW)/lane/prach_lane_$*.lib \
	  $(PNR_RUN) scripts/port_slack.tcl > $(@:.csv=.log) 2>&1 || (tail -20 $(@:.csv=.log); exit 1)

PORT_SLACK_TABLES := $(foreach level,lane top,$(foreach corner,ss ff,$(PORT_SLACK)/$(level)_$(corner).csv))

port-slack: $(PORT_SLACK_TABLES)
	head -1 $(PORT_SLACK)/lane_ss.csv > $(CHECKS)/port_slack.csv
	tail -q -n +2 $(PORT_SLACK_TABLES) >> $(CHECKS)/port_slack.csv
	cut -d, -f1-8 $(CHECKS)/port_slack.csv
	@echo "port slack: wrote $(CHECKS)/port_slack.csv"
	@mkdir -p $(PORT_SLACK)/no_ring
	grep -v -F '$$ring_outside' constraints/prach_lane_func.sdc > $(PORT_SLACK)/no_ring/prach_lane_func.sdc
	! CHECK_LEVEL=lane CHECK_CORNER=ss CHECK_MODES=func CHECK_SDC_DIR=$(PORT_SLACK)/no_ring CHECK_DB=$(CHECK_LANE_DB) \
	  CHECK_SPEF=$(call check_spef,lane,ss) CHECK_OUT=$(PORT_SLACK)/no_ring/lane_ss.csv \
	  $(PNR_RUN) scripts/port_slack.tcl > $(PORT_SLACK)/no_ring/lane_ss.log 2>&1
	grep -F 'func ring in has no max path' $(PORT_SLACK)/no_ring/lane_ss.log
