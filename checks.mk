# Project checks of the targets that sign-off does not measure
CHECKS := build/checks
CHECK_LANE_DEF ?= $(FLOW)/lane/final.def
CHECK_TOP_DEF ?= $(FLOW)/top/final.def
CHECK_LANE_NETLIST ?= $(FLOW)/lane/final.v
CHECK_TOP_NETLIST ?= $(FLOW)/top/final.v
# Extracted parasitics of each final layout, by corner (ss, ff)
check_spef = $(FLOW)/$(1)/final_$(2).spef

.PHONY: check-slvt check-slvt-final check-hold-buffers check-clock check-offsets check-flat check-bumps \
  check-fourstate check-scan check-fourstate-final check-scan-final check-self-test checks checks-ci

# Quick checks, for CI: the placed lane and the top's synthesized netlist
check-slvt:
	python3 scripts/check_slvt.py --level lane --design $(or $(SLVT_LANE),$(FLOW)/lane/7_detail_place.def)
	python3 scripts/check_slvt.py --level top --design $(or $(SLVT_TOP),$(FLOW)/top/synth/synth.v)

check-slvt-final: $(CHECK_LANE_DEF) $(CHECK_TOP_DEF)
	python3 scripts/check_slvt.py --level lane --design $(CHECK_LANE_DEF)
	python3 scripts/check_slvt.py --level top --design $(CHECK_TOP_DEF)

check-fourstate:
	tools/fourstate.sh

check-scan: $(FLOW)/lane/6_scan_stitch.odb
	tools/scan_shift.sh lane $(FLOW)/lane/6_scan_stitch.v

# Each check must fail on its bad input
check-self-test:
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
	! python3 scripts/bump_sources.py tests/cases/own_checks/bad_level.def --out $(CHECKS)/bad_bumps.toml
	tools/fourstate.sh --self-test
	tools/scan_shift.sh lane --self-test $(FLOW)/lane/6_scan_stitch.v

checks-ci: check-slvt check-fourstate check-scan check-self-test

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

check-offsets: $(CLOCK_TABLES) signoff/offsets.toml
	python3 scripts/check_offsets.py --level lane --ss $(CHECKS)/clock/lane_ss.csv --ff $(CHECKS)/clock/lane_ff.csv
	python3 scripts/check_offsets.py --level top --ss $(CHECKS)/clock/top_ss.csv --ff $(CHECKS)/clock/top_ff.csv \
	  --lane-ss $(CHECKS)/clock/lane_ss.csv --lane-ff $(CHECKS)/clock/lane_ff.csv \
	  --table $(CHECKS)/scheduled_offsets.rst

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

check-fourstate-final: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	tools/fourstate.sh netlist $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	tools/fourstate.sh netlist --self-test $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)

checks: check-slvt-final check-hold-buffers check-clock check-offsets check-flat check-bumps check-fourstate check-scan \
  check-fourstate-final check-scan-final
