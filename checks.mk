# Project checks of the targets that sign-off does not measure

# Both products have every check. The planned block's targets read its levels (lane, top) and
# write into build/checks. The derivative's targets end in -dual, read its levels (lane_dual,
# top_dual) and write into build/checks_dual. A product's variables end in its level suffix,
# which is empty for the planned block.
CHECKS := build/checks
CHECKS_dual := build/checks_dual
CHECK_LANE_DEF ?= $(FLOW)/lane/final.def
CHECK_TOP_DEF ?= $(FLOW)/top/final.def
CHECK_LANE_NETLIST ?= $(FLOW)/lane/final.v
CHECK_TOP_NETLIST ?= $(FLOW)/top/final.v
CHECK_LANE_DB ?= $(FLOW)/lane/11_eco.odb
CHECK_TOP_DB ?= $(FLOW)/top/11_eco.odb
CHECK_LANE_DEF_dual ?= $(FLOW)/lane_dual/final.def
CHECK_TOP_DEF_dual ?= $(FLOW)/top_dual/final.def
CHECK_LANE_NETLIST_dual ?= $(FLOW)/lane_dual/final.v
CHECK_TOP_NETLIST_dual ?= $(FLOW)/top_dual/final.v
CHECK_LANE_DB_dual ?= $(FLOW)/lane_dual/11_eco.odb
CHECK_TOP_DB_dual ?= $(FLOW)/top_dual/11_eco.odb
UNIT_LANE_NETLIST ?= $(FLOW)/lane/synth/synth.v
UNIT_TOP_NETLIST ?= $(FLOW)/top/synth/synth.v
UNIT_LANE_NETLIST_dual ?= $(FLOW)/lane_dual/synth/synth.v
UNIT_TOP_NETLIST_dual ?= $(FLOW)/top_dual/synth/synth.v
# Extracted parasitics of each final layout, by corner (ss, ff)
check_spef = $(FLOW)/$(1)/final_$(2).spef

# Design descriptions of each product, its top's first. The simulation and equivalence scripts
# and the bench read the top's, and take the planned block's when none is named.
DESIGNS := design.json designs/prach_lane.json
DESIGNS_dual := designs/prach_top_dual.json designs/prach_lane_dual.json
tool_env = $(if $(PRODUCT),CHECK_DESIGN=$(firstword $(DESIGNS$(PRODUCT))) CHECK_BUILD=$(CHECKS$(PRODUCT)) )
bench_env = $(if $(PRODUCT),BENCH_DESIGN=$(firstword $(DESIGNS$(PRODUCT))) BENCH_BUILD=$(CHECKS$(PRODUCT))/bench )

BENCH_TESTS ?=
POWER_RUN ?= this build

PRODUCT_CHECKS := check-slvt check-slvt-final check-fourstate check-mutant-proofs check-scan check-bench-lists \
  bench-fourstate bench-simulators check-clock offset-table check-offsets check-hold-buffers check-bumps check-flat \
  check-scan-final check-floorplan-top check-floorplan-final check-fourstate-final unit-sizes check-unit-sizes \
  power-breakdown port-slack

.PHONY: power-breakdown check-slvt check-slvt-final check-hold-buffers check-clock check-offsets check-flat check-bumps \
  check-fourstate check-scan check-fourstate-final check-scan-final check-self-test checks checks-ci \
  check-fourstate-mutants check-mutant-proofs \
  check-floorplan-top check-floorplan-final offset-table \
  unit-sizes check-unit-sizes bench-fourstate bench-simulators check-bench-lists port-slack \
  $(addsuffix -dual,$(PRODUCT_CHECKS)) checks-dual checks-dual-ci check-product-levels

# The planned block's checks, then the derivative's
PRODUCT :=
PRODUCT_TARGET :=
include product_checks.mk
PRODUCT := _dual
PRODUCT_TARGET := -dual
include product_checks.mk
PRODUCT :=
PRODUCT_TARGET :=

# Lost resets that the four-state run must show as unknown registers or lane outputs
check-fourstate-mutants:
	tools/fourstate.sh --mutant tests/mutants/lane_control_evt_valid_reset.patch
	tools/fourstate.sh --mutant tests/mutants/block_exponent_range_reset.patch
	tools/fourstate.sh --mutant tests/mutants/block_exponent_exponent_reset.patch
	tools/fourstate.sh --mutant tests/mutants/block_exponent_range_clear.patch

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

# Run the product level check on one of its cases, which must fail with the fault named
PRODUCT_CASES := $(CHECKS)/product_level_cases
product_case = $(KLAYOUT_PYTHON) scripts/check_product_levels.py --flow $(PRODUCT_CASES)/$(1)$(if $(filter dual_%,$(1)), --derivative) \
  > $(PRODUCT_CASES)/$(1).log; test $$? -eq 1 && grep -F '$(2)' $(PRODUCT_CASES)/$(1).log

# Each check must fail on its bad input
check-self-test: check-fourstate-mutants
	! python3 scripts/check_slvt.py --level lane --design tests/cases/own_checks/bad_level.def
	! python3 scripts/check_hold_buffers.py --level lane --design tests/cases/own_checks/bad_level.def
	@mkdir -p $(CHECKS)
	python3 scripts/clock_buffers.py --level lane --design tests/cases/own_checks/clock_port_missing.def \
	  > $(CHECKS)/clock_port_missing.log; test $$? -eq 1 && grep -F 'ERROR no clock port core_clk' $(CHECKS)/clock_port_missing.log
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
	$(KLAYOUT_PYTHON) tests/cases/own_checks/product_levels_cases.py --out $(PRODUCT_CASES)
	$(KLAYOUT_PYTHON) scripts/check_product_levels.py --flow $(PRODUCT_CASES)/planned_good > $(PRODUCT_CASES)/planned_good.log
	tail -1 $(PRODUCT_CASES)/planned_good.log
	$(KLAYOUT_PYTHON) scripts/check_product_levels.py --flow $(PRODUCT_CASES)/dual_good --derivative \
	  > $(PRODUCT_CASES)/dual_good.log
	tail -1 $(PRODUCT_CASES)/dual_good.log
	$(call product_case,dual_def_planned_lane,FAIL top DEF: 1 x prach_lane)
	$(call product_case,dual_netlist_planned_lane,FAIL top netlist: 1 x prach_lane)
	$(call product_case,dual_gds_planned_lane,FAIL top GDS: structure prach_lane)
	$(call product_case,dual_lef_planned_macro,FAIL lane LEF: MACRO prach_lane)
	$(call product_case,dual_liberty_planned_cell,FAIL lane Liberty prach_lane_dual_tt.lib: cell prach_lane)
	$(call product_case,dual_def_unread,CHECK product_levels FAIL unread)
	$(call product_case,planned_def_dual_lane,FAIL top DEF: 1 x prach_lane_dual)

checks-ci: check-slvt check-fourstate bench-fourstate check-bench-lists check-scan check-self-test

# The derivative's quick checks, for CI: its placed lane, its top's synthesized netlist, its RTL
# and its stitched lane
checks-dual-ci: check-slvt-dual check-fourstate-dual bench-fourstate-dual check-bench-lists-dual check-scan-dual

checks: check-slvt-final check-hold-buffers check-clock check-offsets check-flat check-bumps check-fourstate check-scan \
  check-fourstate-final check-scan-final check-floorplan check-floorplan-top check-floorplan-final check-unit-sizes \
  bench-simulators check-bench-lists check-mutant-proofs power-breakdown

# The derivative's checks, after its sign-off. The product check reads both products' hand-off
# views, so it runs only here, where both are built.
checks-dual: check-slvt-final-dual check-hold-buffers-dual check-clock-dual check-offsets-dual check-flat-dual \
  check-bumps-dual check-fourstate-dual check-scan-dual check-fourstate-final-dual check-scan-final-dual \
  check-floorplan-dual check-floorplan-final-dual check-unit-sizes-dual bench-simulators-dual check-bench-lists-dual \
  check-mutant-proofs-dual power-breakdown-dual check-product-levels

# Each product's top holds eight of its own lanes and none of the other product's, in its final
# DEF, netlist and GDS, and the lane's abstract and timing views carry the lane's name. It reads
# the views that make handoff and make handoff-dual build, and has no prerequisites, so that it
# never rebuilds a released layout.
check-product-levels:
	$(KLAYOUT_PYTHON) scripts/check_product_levels.py --flow $(FLOW)
	$(KLAYOUT_PYTHON) scripts/check_product_levels.py --flow $(FLOW) --derivative
