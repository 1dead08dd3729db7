# Project checks of one product

# checks.mk includes this file once for each product, with PRODUCT set to the product's level
# suffix (empty for the planned block, _dual for the derivative) and PRODUCT_TARGET to its target
# suffix (empty or -dual). Every target and file of the product keeps its own PRODUCT for its
# recipe, bound at the end of this file.

# Quick checks, for CI: the placed lane and the top's synthesized netlist
check-slvt$(PRODUCT_TARGET):
	python3 scripts/check_slvt.py --level lane$(PRODUCT) --design $(or $(SLVT_LANE$(PRODUCT)),$(FLOW)/lane$(PRODUCT)/7_detail_place.def)
	python3 scripts/check_slvt.py --level top$(PRODUCT) --design $(or $(SLVT_TOP$(PRODUCT)),$(FLOW)/top$(PRODUCT)/synth/synth.v)

check-slvt-final$(PRODUCT_TARGET): $(CHECK_LANE_DEF$(PRODUCT)) $(CHECK_TOP_DEF$(PRODUCT))
	python3 scripts/check_slvt.py --level lane$(PRODUCT) --design $(CHECK_LANE_DEF$(PRODUCT))
	python3 scripts/check_slvt.py --level top$(PRODUCT) --design $(CHECK_TOP_DEF$(PRODUCT))

check-fourstate$(PRODUCT_TARGET):
	$(tool_env)tools/fourstate.sh

# Mutant survivors proved to change no output, then one mutant of each kind of proof that does
check-mutant-proofs$(PRODUCT_TARGET):
	$(tool_env)tools/mutant_equiv.sh prach_cmul tests/mutants/$(if $(PRODUCT),dual_)cmul_difference_bit_10.patch
	$(tool_env)tools/mutant_equiv.sh prach_control tests/mutants/event_collect_drop_tags.patch rst_n
	$(tool_env)tools/mutant_equiv.sh --differs prach_cmul tests/mutants/$(if $(PRODUCT),dual_)cmul_difference_bit_14.patch
	$(tool_env)tools/mutant_equiv.sh --differs prach_control tests/mutants/control_alloc_request.patch rst_n

check-scan$(PRODUCT_TARGET): $(FLOW)/lane$(PRODUCT)/6_scan_stitch.odb
	$(tool_env)tools/scan_shift.sh lane $(FLOW)/lane$(PRODUCT)/6_scan_stitch.v

# The sign-off configurations' bench runs and sources against those of tests/run_bench.sh
check-bench-lists$(PRODUCT_TARGET):
	python3 scripts/check_bench_lists.py $(DESIGNS$(PRODUCT))

# Testbench in the four-state simulator, and in both simulators with a table of their verdicts.
# A run that fails in either fails the target.
bench-fourstate$(PRODUCT_TARGET):
	BENCH_SIMULATOR=fourstate BENCH_FOURSTATE=$(BENCH_FOURSTATE) $(bench_env)tests/run_bench.sh $(BENCH_TESTS)

bench-simulators$(PRODUCT_TARGET):
	BENCH_SIMULATOR="verilator fourstate" BENCH_FOURSTATE=$(BENCH_FOURSTATE) $(bench_env)tests/run_bench.sh $(BENCH_TESTS)

# Final layouts, after the sign-off command
$(CHECKS$(PRODUCT))/clock/lane_%.csv: $(CHECK_LANE_DEF$(PRODUCT)) $(call check_spef,lane$(PRODUCT),%) \
  constraints/prach_lane_func.sdc scripts/clock_arrivals.tcl
	@mkdir -p $(@D)
	CHECK_LEVEL=lane$(PRODUCT) CHECK_CORNER=$* CHECK_DEF=$(CHECK_LANE_DEF$(PRODUCT)) CHECK_SPEF=$(call check_spef,lane$(PRODUCT),$*) \
	  CHECK_SDC=constraints/prach_lane_func.sdc CHECK_OUT=$@ \
	  $(PNR_RUN) scripts/clock_arrivals.tcl > $(@:.csv=.log) 2>&1 || (tail -20 $(@:.csv=.log); exit 1)

$(CHECKS$(PRODUCT))/clock/top_%.csv: $(CHECK_TOP_DEF$(PRODUCT)) $(call check_spef,top$(PRODUCT),%) \
  constraints/prach_top_func.sdc scripts/clock_arrivals.tcl
	@mkdir -p $(@D)
	CHECK_LEVEL=top$(PRODUCT) CHECK_CORNER=$* CHECK_DEF=$(CHECK_TOP_DEF$(PRODUCT)) CHECK_SPEF=$(call check_spef,top$(PRODUCT),$*) \
	  CHECK_SDC=constraints/prach_top_func.sdc CHECK_OUT=$@ \
	  CHECK_BLOCK_LEF=$(FLOW)/lane$(PRODUCT)/prach_lane$(PRODUCT).lef CHECK_BLOCK_LIB=$(FLOW)/lane$(PRODUCT)/prach_lane$(PRODUCT)_$*.lib \
	  $(PNR_RUN) scripts/clock_arrivals.tcl > $(@:.csv=.log) 2>&1 || (tail -20 $(@:.csv=.log); exit 1)

CLOCK_TABLES$(PRODUCT) := $(foreach level,lane top,$(foreach corner,ss ff,$(CHECKS$(PRODUCT))/clock/$(level)_$(corner).csv))

check-clock$(PRODUCT_TARGET): $(CLOCK_TABLES$(PRODUCT))
	python3 scripts/check_clock.py --level lane$(PRODUCT) --ss $(CHECKS$(PRODUCT))/clock/lane_ss.csv --ff $(CHECKS$(PRODUCT))/clock/lane_ff.csv
	python3 scripts/check_clock.py --level top$(PRODUCT) --ss $(CHECKS$(PRODUCT))/clock/top_ss.csv --ff $(CHECKS$(PRODUCT))/clock/top_ff.csv \
	  --lane-ss $(CHECKS$(PRODUCT))/clock/lane_ss.csv --lane-ff $(CHECKS$(PRODUCT))/clock/lane_ff.csv

# Slack at the scheduled sinks, on the routed databases, one corner a session. At the top the
# lane is its timing view.
$(CHECKS$(PRODUCT))/offsets/lane_%.csv: $(CHECK_LANE_DB$(PRODUCT)) $(call check_spef,lane$(PRODUCT),%) constraints/prach_lane_func.sdc \
  constraints/prach_lane_shift.sdc scripts/offset_slack.tcl
	@mkdir -p $(@D)
	CHECK_LEVEL=lane$(PRODUCT) CHECK_CORNER=$* CHECK_DB=$(CHECK_LANE_DB$(PRODUCT)) CHECK_SPEF=$(call check_spef,lane$(PRODUCT),$*) CHECK_OUT=$@ \
	  $(PNR_RUN) scripts/offset_slack.tcl > $(@:.csv=.log) 2>&1 || (tail -20 $(@:.csv=.log); exit 1)

$(CHECKS$(PRODUCT))/offsets/top_%.csv: $(CHECK_TOP_DB$(PRODUCT)) $(call check_spef,top$(PRODUCT),%) constraints/prach_top_func.sdc \
  constraints/prach_top_shift.sdc $(FLOW)/lane$(PRODUCT)/prach_lane$(PRODUCT)_%.lib scripts/offset_slack.tcl
	@mkdir -p $(@D)
	CHECK_LEVEL=top$(PRODUCT) CHECK_CORNER=$* CHECK_DB=$(CHECK_TOP_DB$(PRODUCT)) CHECK_SPEF=$(call check_spef,top$(PRODUCT),$*) CHECK_OUT=$@ \
	  CHECK_BLOCK_LIB=$(FLOW)/lane$(PRODUCT)/prach_lane$(PRODUCT)_$*.lib \
	  $(PNR_RUN) scripts/offset_slack.tcl > $(@:.csv=.log) 2>&1 || (tail -20 $(@:.csv=.log); exit 1)

OFFSET_SLACK$(PRODUCT) := $(foreach level,lane top,$(foreach corner,ss ff,$(CHECKS$(PRODUCT))/offsets/$(level)_$(corner).csv))

# Table of scheduled offsets, committed as doc/scheduled_offsets.rst for the planned block and
# as doc/scheduled_offsets_dual.rst for the derivative. It fails when any sink of either level
# misses its plan.
$(CHECKS$(PRODUCT))/scheduled_offsets.rst: $(CLOCK_TABLES$(PRODUCT)) $(OFFSET_SLACK$(PRODUCT)) signoff/offsets.toml \
  scripts/check_offsets.py
	python3 scripts/check_offsets.py --level top$(PRODUCT) --ss $(CHECKS$(PRODUCT))/clock/top_ss.csv --ff $(CHECKS$(PRODUCT))/clock/top_ff.csv \
	  --lane-ss $(CHECKS$(PRODUCT))/clock/lane_ss.csv --lane-ff $(CHECKS$(PRODUCT))/clock/lane_ff.csv --slack $(OFFSET_SLACK$(PRODUCT)) --table $@

offset-table$(PRODUCT_TARGET): $(CHECKS$(PRODUCT))/scheduled_offsets.rst

# The derivative's page is compared once it is committed
check-offsets$(PRODUCT_TARGET): $(CLOCK_TABLES$(PRODUCT)) signoff/offsets.toml $(CHECKS$(PRODUCT))/scheduled_offsets.rst
	python3 scripts/check_offsets.py --level lane$(PRODUCT) --ss $(CHECKS$(PRODUCT))/clock/lane_ss.csv --ff $(CHECKS$(PRODUCT))/clock/lane_ff.csv
	python3 scripts/check_offsets.py --level top$(PRODUCT) --ss $(CHECKS$(PRODUCT))/clock/top_ss.csv --ff $(CHECKS$(PRODUCT))/clock/top_ff.csv \
	  --lane-ss $(CHECKS$(PRODUCT))/clock/lane_ss.csv --lane-ff $(CHECKS$(PRODUCT))/clock/lane_ff.csv
ifeq ($(PRODUCT),)
	@diff -u doc/scheduled_offsets.rst $(CHECKS)/scheduled_offsets.rst \
	  || (echo "offsets: doc/scheduled_offsets.rst differs from $(CHECKS)/scheduled_offsets.rst"; exit 1)
	@echo "offsets: doc/scheduled_offsets.rst matches the final layouts"
else
	@if [ ! -e doc/scheduled_offsets$(PRODUCT).rst ]; then \
	  echo "offsets: no doc/scheduled_offsets$(PRODUCT).rst committed, the table is $(CHECKS$(PRODUCT))/scheduled_offsets.rst"; \
	elif diff -u doc/scheduled_offsets$(PRODUCT).rst $(CHECKS$(PRODUCT))/scheduled_offsets.rst; then \
	  echo "offsets: doc/scheduled_offsets$(PRODUCT).rst matches the final layouts"; \
	else \
	  echo "offsets: doc/scheduled_offsets$(PRODUCT).rst differs from $(CHECKS$(PRODUCT))/scheduled_offsets.rst"; exit 1; \
	fi
endif

check-hold-buffers$(PRODUCT_TARGET): $(CHECK_LANE_DEF$(PRODUCT)) $(CHECK_TOP_DEF$(PRODUCT))
	python3 scripts/check_hold_buffers.py --level lane$(PRODUCT) --design $(CHECK_LANE_DEF$(PRODUCT))
	python3 scripts/check_hold_buffers.py --level top$(PRODUCT) --design $(CHECK_TOP_DEF$(PRODUCT))

# The top's bump feed points, which sign-off reads from signoff/prach_top_power.toml (the
# derivative's from signoff/prach_top_dual_power.toml), must still lie on the power grid's stripes
check-bumps$(PRODUCT_TARGET): $(FLOW)/top$(PRODUCT)/3_pdn.odb
	@mkdir -p $(CHECKS$(PRODUCT))
	python3 scripts/bump_sources.py $(FLOW)/top$(PRODUCT)/3_pdn.def --out $(CHECKS$(PRODUCT))/prach_top$(PRODUCT)_power.toml
	cmp $(CHECKS$(PRODUCT))/prach_top$(PRODUCT)_power.toml signoff/prach_top$(PRODUCT)_power.toml

# Flat timing runs in OpenSTA, which annotates a lane instance by its path and times the nets on
# the lanes' pins with both levels' wires
check-flat$(PRODUCT_TARGET): $(CHECK_TOP_NETLIST$(PRODUCT)) $(CHECK_LANE_NETLIST$(PRODUCT))
	@mkdir -p $(CHECKS$(PRODUCT))/flat
	status=0; for mode in func shift; do for corner in ss ff; do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner $(if $(PRODUCT),CHECK_LEVEL=top$(PRODUCT) )CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST$(PRODUCT)) \
	  CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST$(PRODUCT)) CHECK_TOP_SPEF=$(call check_spef,top$(PRODUCT),$$corner) \
	  CHECK_LANE_SPEF=$(call check_spef,lane$(PRODUCT),$$corner) \
	  $(STA) -no_splash -exit -threads $(FLOW_THREADS) scripts/flat_timing.tcl \
	  > $(CHECKS$(PRODUCT))/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(flat|CHECK)' $(CHECKS$(PRODUCT))/flat/$${mode}_$$corner.log | grep -v 'worst'; \
	done; done; exit $$status

# Simulations of the final netlists, each followed by its self-test
check-scan-final$(PRODUCT_TARGET): $(CHECK_LANE_NETLIST$(PRODUCT)) $(CHECK_TOP_NETLIST$(PRODUCT))
	$(tool_env)tools/scan_shift.sh lane $(CHECK_LANE_NETLIST$(PRODUCT))
	$(tool_env)tools/scan_shift.sh lane --self-test $(CHECK_LANE_NETLIST$(PRODUCT))
	$(tool_env)tools/scan_shift.sh top $(CHECK_TOP_NETLIST$(PRODUCT)) $(CHECK_LANE_NETLIST$(PRODUCT))
	$(tool_env)tools/scan_shift.sh top --self-test $(CHECK_TOP_NETLIST$(PRODUCT)) $(CHECK_LANE_NETLIST$(PRODUCT))

# Floorplan of the placed top, and of both final layouts
check-floorplan-top$(PRODUCT_TARGET): $(FLOW)/top$(PRODUCT)/7_detail_place.odb
	python3 scripts/check_floorplan.py --level top$(PRODUCT) --build $(FLOW)/top$(PRODUCT) --settings flow/top$(PRODUCT)/settings.tcl

check-floorplan-final$(PRODUCT_TARGET): $(CHECK_LANE_DEF$(PRODUCT)) $(CHECK_TOP_DEF$(PRODUCT))
	python3 scripts/check_floorplan.py --level lane$(PRODUCT) --build $(FLOW)/lane$(PRODUCT) --settings flow/lane$(PRODUCT)/settings.tcl \
	  --design $(CHECK_LANE_DEF$(PRODUCT)) --routed
	python3 scripts/check_floorplan.py --level top$(PRODUCT) --build $(FLOW)/top$(PRODUCT) --settings flow/top$(PRODUCT)/settings.tcl \
	  --design $(CHECK_TOP_DEF$(PRODUCT)) --routed

check-fourstate-final$(PRODUCT_TARGET): $(CHECK_LANE_NETLIST$(PRODUCT)) $(CHECK_TOP_NETLIST$(PRODUCT))
	$(tool_env)tools/fourstate.sh netlist $(CHECK_TOP_NETLIST$(PRODUCT)) $(CHECK_LANE_NETLIST$(PRODUCT))
	$(tool_env)tools/fourstate.sh netlist --self-test $(CHECK_TOP_NETLIST$(PRODUCT)) $(CHECK_LANE_NETLIST$(PRODUCT))
	$(tool_env)tools/fourstate.sh netlist --flush-self-test $(CHECK_TOP_NETLIST$(PRODUCT)) $(CHECK_LANE_NETLIST$(PRODUCT))

# Size of each unit after synthesis, whose tables the specification holds
unit-sizes$(PRODUCT_TARGET): $(UNIT_LANE_NETLIST$(PRODUCT)) $(UNIT_TOP_NETLIST$(PRODUCT))
	@mkdir -p $(CHECKS$(PRODUCT))
	python3 scripts/unit_cells.py $(if $(PRODUCT),--dual )--lane $(UNIT_LANE_NETLIST$(PRODUCT)) --top $(UNIT_TOP_NETLIST$(PRODUCT)) --out $(CHECKS$(PRODUCT))/unit_sizes.rst

# The stale copy differs from the netlists in one count, so its comparison must fail. The
# derivative's table is compared once the specification holds it.
check-unit-sizes$(PRODUCT_TARGET): unit-sizes$(PRODUCT_TARGET)
ifeq ($(PRODUCT),)
	python3 scripts/unit_cells.py --table $(CHECKS)/unit_sizes.rst --compare doc/specification.rst
	! python3 scripts/unit_cells.py --table $(CHECKS)/unit_sizes.rst \
	  --compare tests/cases/own_checks/unit_sizes_stale.rst > $(CHECKS)/unit_sizes_stale.log
	cat $(CHECKS)/unit_sizes_stale.log
	grep -q '^CHECK unit_sizes FAIL [1-9]' $(CHECKS)/unit_sizes_stale.log
else
	if grep -q -F '(make unit-sizes$(PRODUCT_TARGET))' doc/specification.rst; then \
	  python3 scripts/unit_cells.py --dual --table $(CHECKS$(PRODUCT))/unit_sizes.rst --compare doc/specification.rst; \
	else \
	  echo "unit cells: doc/specification.rst holds no table of the derivative, so $(CHECKS$(PRODUCT))/unit_sizes.rst is not compared"; \
	fi
endif

# Power of both levels by class and by unit, from the sign-off command's power figures and
# table of instances, and the final netlists for the units
power-breakdown$(PRODUCT_TARGET): $(CHECK_LANE_NETLIST$(PRODUCT)) $(CHECK_TOP_NETLIST$(PRODUCT))
	@mkdir -p $(CHECKS$(PRODUCT))
	python3 scripts/power_breakdown.py --level lane$(PRODUCT) --signoff build/signoff/prach_lane$(PRODUCT) \
	  --netlist $(CHECK_LANE_NETLIST$(PRODUCT)) --config signoff/prach_lane$(PRODUCT).toml --run "$(POWER_RUN)" \
	  --out $(CHECKS$(PRODUCT))/power_lane.rst
	python3 scripts/power_breakdown.py --level top$(PRODUCT) --signoff build/signoff/prach_top$(PRODUCT) \
	  --netlist $(CHECK_TOP_NETLIST$(PRODUCT)) --config signoff/prach_top$(PRODUCT).toml \
	  --lane-report build/signoff/prach_lane$(PRODUCT)/report.json --run "$(POWER_RUN)" --out $(CHECKS$(PRODUCT))/power_top.rst

# Worst setup and hold slack at each interface of both levels, in both modes, one corner a
# session. At the top the lane is its timing view, as in sign-off. The last run drops the lane's
# ring budgets, so its ring ports are untimed and it must fail.
$(CHECKS$(PRODUCT))/port_slack/lane_%.csv: $(CHECK_LANE_DB$(PRODUCT)) $(call check_spef,lane$(PRODUCT),%) constraints/prach_lane_func.sdc \
  constraints/prach_lane_shift.sdc scripts/port_slack.tcl
	@mkdir -p $(@D)
	CHECK_LEVEL=lane$(PRODUCT) CHECK_CORNER=$* CHECK_DB=$(CHECK_LANE_DB$(PRODUCT)) CHECK_SPEF=$(call check_spef,lane$(PRODUCT),$*) CHECK_OUT=$@ \
	  $(PNR_RUN) scripts/port_slack.tcl > $(@:.csv=.log) 2>&1 || (tail -20 $(@:.csv=.log); exit 1)

$(CHECKS$(PRODUCT))/port_slack/top_%.csv: $(CHECK_TOP_DB$(PRODUCT)) $(call check_spef,top$(PRODUCT),%) constraints/prach_top_func.sdc \
  constraints/prach_top_shift.sdc $(FLOW)/lane$(PRODUCT)/prach_lane$(PRODUCT)_%.lib scripts/port_slack.tcl
	@mkdir -p $(@D)
	CHECK_LEVEL=top$(PRODUCT) CHECK_CORNER=$* CHECK_DB=$(CHECK_TOP_DB$(PRODUCT)) CHECK_SPEF=$(call check_spef,top$(PRODUCT),$*) CHECK_OUT=$@ \
	  CHECK_BLOCK_LIB=$(FLOW)/lane$(PRODUCT)/prach_lane$(PRODUCT)_$*.lib \
	  $(PNR_RUN) scripts/port_slack.tcl > $(@:.csv=.log) 2>&1 || (tail -20 $(@:.csv=.log); exit 1)

PORT_SLACK_TABLES$(PRODUCT) := $(foreach level,lane top,$(foreach corner,ss ff,$(CHECKS$(PRODUCT))/port_slack/$(level)_$(corner).csv))

port-slack$(PRODUCT_TARGET): $(PORT_SLACK_TABLES$(PRODUCT))
	head -1 $(CHECKS$(PRODUCT))/port_slack/lane_ss.csv > $(CHECKS$(PRODUCT))/port_slack.csv
	tail -q -n +2 $(PORT_SLACK_TABLES$(PRODUCT)) >> $(CHECKS$(PRODUCT))/port_slack.csv
	cut -d, -f1-8 $(CHECKS$(PRODUCT))/port_slack.csv
	@echo "port slack: wrote $(CHECKS$(PRODUCT))/port_slack.csv"
	@mkdir -p $(CHECKS$(PRODUCT))/port_slack/no_ring
	grep -v -F '$$ring_outside' constraints/prach_lane_func.sdc > $(CHECKS$(PRODUCT))/port_slack/no_ring/prach_lane_func.sdc
	! CHECK_LEVEL=lane$(PRODUCT) CHECK_CORNER=ss CHECK_MODES=func CHECK_SDC_DIR=$(CHECKS$(PRODUCT))/port_slack/no_ring CHECK_DB=$(CHECK_LANE_DB$(PRODUCT)) \
	  CHECK_SPEF=$(call check_spef,lane$(PRODUCT),ss) CHECK_OUT=$(CHECKS$(PRODUCT))/port_slack/no_ring/lane_ss.csv \
	  $(PNR_RUN) scripts/port_slack.tcl > $(CHECKS$(PRODUCT))/port_slack/no_ring/lane_ss.log 2>&1
	grep -F 'func ring in has no max path' $(CHECKS$(PRODUCT))/port_slack/no_ring/lane_ss.log

# Keep the product's suffix for the recipes of its targets and of every file in its folder
$(addsuffix $(PRODUCT_TARGET),$(PRODUCT_CHECKS)): PRODUCT := $(PRODUCT)
$(addsuffix $(PRODUCT_TARGET),$(PRODUCT_CHECKS)): PRODUCT_TARGET := $(PRODUCT_TARGET)
$(CHECKS$(PRODUCT))/%: PRODUCT := $(PRODUCT)
