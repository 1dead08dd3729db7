# MATUTUM-PRACH build

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE signoff early-top-netlist view-agreement view-agreement-self-test images early ci-flow \
  signoff-dual handoff-dual images-dual early-dual ci-flow-dual \
  $(foreach level,$(LEVELS),synth-$(level) place-$(level) views-$(level) handoff-$(level) early-$(level) \
    $(foreach stage,$(STAGES),$(stage)-$(level))) equiv-lane equiv-lane_dual check-floorplan check-floorplan-dual

FLOW := build/flow

# Levels: the planned block and the derivative with two multipliers a lane, which shares the
# planned levels' scripts and constraints (base_level) and names its views after itself
LEVELS := lane top lane_dual top_dual
base_level = $(patsubst %_dual,%,$(1))

# Sources
COMMON_RTL := rtl/common/prach_size_pkg.sv rtl/common/prach_pkg.sv \
  $(filter-out rtl/common/prach_size_pkg.sv rtl/common/prach_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
RTL_lane := $(LANE_RTL)
RTL_top := $(TOP_RTL)
# The derivative keeps its own versions of the units that its fused pass changes
DUAL_UNITS := $(filter-out rtl/dual/prach_size_pkg.sv,$(sort $(wildcard rtl/dual/*.sv)))
DUAL_REPLACED := rtl/common/prach_size_pkg.sv $(subst rtl/dual/,rtl/lane/,$(DUAL_UNITS))
RTL_lane_dual := rtl/dual/prach_size_pkg.sv $(filter-out $(DUAL_REPLACED),$(LANE_RTL)) $(DUAL_UNITS)
RTL_top_dual := rtl/dual/prach_size_pkg.sv $(filter-out $(DUAL_REPLACED),$(TOP_RTL)) $(DUAL_UNITS)
DEFINES_lane :=
DEFINES_top :=
DEFINES_lane_dual := PRACH_DUAL=1 PRACH_LANE=prach_lane_dual PRACH_TOP=prach_top_dual
DEFINES_top_dual := $(DEFINES_lane_dual)
RESETS_lane := core_rst_n fh_rst_n ring_rst_n
RESETS_top := core_rst_n fh_rst0_n fh_rst1_n ring_rst_n
RESETS_lane_dual := $(RESETS_lane)
RESETS_top_dual := $(RESETS_top)
BLACKBOX_lane := -
BLACKBOX_top := prach_lane
BLACKBOX_lane_dual := -
BLACKBOX_top_dual := prach_lane_dual

# Rewrite a stamp only when the content of its inputs changed, so that a stage
# reruns on an edit and not on a touch
define update_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "threads $(FLOW_THREADS)" >> $@.new
	@$(if $(STAMP_EXTRA),echo "$(STAMP_EXTRA)" >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis, the top with its lane as a black box
define synth_rule
$(FLOW)/$(1)/synth.sum: $(RTL_$(1)) $(SYNTH_SCRIPT) constraints/prach_$(call base_level,$(1))_func.sdc FORCE
	$$(update_sum)

$(FLOW)/$(1)/synth.sum: STAMP_EXTRA := $(if $(DEFINES_$(1)),defines $(DEFINES_$(1)))

$(FLOW)/$(1)/synth/synth.v: $(FLOW)/$(1)/synth.sum
	@echo "flow: synthesis of prach_$(1)"
	SYNTH_DEFINES="$(DEFINES_$(1))" $$(SYNTH) $$(SYNTH_SCRIPT) prach_$(1) $(FLOW)/$(1)/synth \
	  constraints/prach_$(call base_level,$(1))_func.sdc $$(FLOW_THREADS) $(BLACKBOX_$(1)) "$(RESETS_$(1))" \
	  $(RTL_$(1)) > $(FLOW)/$(1)/synth.log 2>&1 || (tail -20 $(FLOW)/$(1)/synth.log; exit 1)

synth-$(1): $(FLOW)/$(1)/synth/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# Layout stages, each from the previous stage's database
STAGES := floorplan pins pdn scan-swap global-place scan-stitch detail-place cts global-route detail-route eco
stage_file = $(word $(1),1_floorplan 2_pins 3_pdn 4_scan_swap 5_global_place 6_scan_stitch 7_detail_place \
  8_cts 9_global_route 10_detail_route 11_eco)
stage_script = $(word $(1),$(addprefix flow/$(call base_level,$(2))/,floorplan.tcl pins.tcl pdn.tcl) flow/scan_swap.tcl \
  flow/global_place.tcl flow/scan_stitch.tcl flow/detail_place.tcl flow/cts.tcl flow/global_route.tcl \
  flow/detail_route.tcl flow/eco.tcl)
stage_input = $(if $(filter 1,$(1)),$(FLOW)/$(2)/synth/synth.v,$(FLOW)/$(2)/$(call stage_file,$(shell expr $(1) - 1)).odb)

# Further inputs of single stages
STAGE_INPUTS_8 = flow/$(call base_level,$(1))/clock.tcl flow/sram_clock.tcl signoff/offsets.toml tools/layout_hooks.tcl
STAGE_INPUTS_10 = tools/layout_hooks.tcl
STAGE_INPUTS_11 = flow/sram_clock.tcl signoff/offsets.toml tools/layout_hooks.tcl

LEVEL_INPUTS_lane :=
LEVEL_INPUTS_top := $(FLOW)/lane/prach_lane.lef $(foreach corner,ss tt ff,$(FLOW)/lane/prach_lane_$(corner).lib)
LEVEL_INPUTS_lane_dual := flow/lane/settings.tcl
LEVEL_INPUTS_top_dual := flow/top/settings.tcl $(FLOW)/lane_dual/prach_lane_dual.lef \
  $(foreach corner,ss tt ff,$(FLOW)/lane_dual/prach_lane_dual_$(corner).lib)

define stage_rule
$(FLOW)/$(2)/$(call stage_file,$(1)).sum: $(call stage_script,$(1),$(2)) flow/stage.tcl flow/$(2)/settings.tcl \
  constraints/prach_$(call base_level,$(2))_func.sdc $(call stage_input,$(1),$(2)) $(LEVEL_INPUTS_$(2)) \
  $(call STAGE_INPUTS_$(1),$(2)) FORCE
	$$(update_sum)

$(FLOW)/$(2)/$(call stage_file,$(1)).odb: $(FLOW)/$(2)/$(call stage_file,$(1)).sum
	@echo "flow: $(2) $(call stage_file,$(1))"
	FLOW_LEVEL=$(2) FLOW_BUILD=$(FLOW)/$(2) FLOW_THREADS=$(FLOW_THREADS) \
	  $$(PNR_RUN) $(call stage_script,$(1),$(2)) > $(FLOW)/$(2)/$(call stage_file,$(1)).log 2>&1 \
	  || (tail -20 $(FLOW)/$(2)/$(call stage_file,$(1)).log; exit 1)
	$$(STAGE_LOG_CHECK) $(FLOW)/$(2)/$(call stage_file,$(1)).log

$(word $(1),$(STAGES))-$(2): $(FLOW)/$(2)/$(call stage_file,$(1)).odb
endef

$(foreach level,$(LEVELS),$(foreach index,1 2 3 4 5 6 7 8 9 10 11,$(eval $(call stage_rule,$(index),$(level)))))
$(foreach level,$(LEVELS),$(eval place-$(level): $(FLOW)/$(level)/7_detail_place.odb))

# Final database, DEF and netlist, written by the ECO stage
$(FLOW)/%/final.def $(FLOW)/%/final.v: $(FLOW)/%/11_eco.odb
	@test -f $@

# Hand-off views of each corner from the routed database, each corner in a session of its
# own: parasitics, timing view and abstract of both levels
CORNERS := ss tt ff
corner_name = $(shell echo $(1) | tr a-z A-Z)

$(FLOW)/lane/views_ss.done: $(FLOW)/lane/11_eco.odb flow/views.tcl flow/stage.tcl flow/lane/settings.tcl \
  constraints/prach_lane_func.sdc
$(FLOW)/lane/views_tt.done $(FLOW)/lane/views_ff.done: $(FLOW)/lane/views_ss.done
$(FLOW)/top/views_ss.done $(FLOW)/top/views_tt.done $(FLOW)/top/views_ff.done: $(FLOW)/top/11_eco.odb \
  flow/views.tcl flow/stage.tcl flow/top/settings.tcl constraints/prach_top_func.sdc
$(FLOW)/lane_dual/views_ss.done: $(FLOW)/lane_dual/11_eco.odb flow/views.tcl flow/stage.tcl flow/lane_dual/settings.tcl \
  flow/lane/settings.tcl constraints/prach_lane_func.sdc
$(FLOW)/lane_dual/views_tt.done $(FLOW)/lane_dual/views_ff.done: $(FLOW)/lane_dual/views_ss.done
$(FLOW)/top_dual/views_ss.done $(FLOW)/top_dual/views_tt.done $(FLOW)/top_dual/views_ff.done: \
  $(FLOW)/top_dual/11_eco.odb flow/views.tcl flow/stage.tcl flow/top_dual/settings.tcl flow/top/settings.tcl \
  constraints/prach_top_func.sdc

$(FLOW)/%.done:
	@echo "flow: $(*D) views at $(subst views_,,$(*F))"
	FLOW_LEVEL=$(*D) FLOW_BUILD=$(FLOW)/$(*D) FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_CORNER=$(call corner_name,$(subst views_,,$(*F))) \
	  $(PNR_RUN) flow/views.tcl > $(FLOW)/$*.log 2>&1 || (tail -20 $(FLOW)/$*.log; exit 1)
	$(STAGE_LOG_CHECK) $(FLOW)/$*.log
	@touch $@

# The views' parasitics are read by the project's checks through pattern rules, and make must
# never delete them as intermediate files
.SECONDARY: $(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(FLOW)/$(level)/final_$(corner).spef))

level_views = $(foreach corner,$(CORNERS),$(FLOW)/$(1)/views_$(corner).done)
LANE_VIEWS := $(call level_views,lane)
TOP_VIEWS := $(call level_views,top)
$(FLOW)/lane/prach_lane.lef $(foreach corner,$(CORNERS),$(FLOW)/lane/prach_lane_$(corner).lib): $(LANE_VIEWS)
	@test -f $@
$(FLOW)/lane_dual/prach_lane_dual.lef $(foreach corner,$(CORNERS),$(FLOW)/lane_dual/prach_lane_dual_$(corner).lib): \
  $(call level_views,lane_dual)
	@test -f $@
$(foreach level,$(LEVELS),$(eval views-$(level): $(call level_views,$(level))))

# Constraints of both modes, written on the routed database
define sdc_rule
$(FLOW)/$(1)/prach_$(1)_$(2).sdc: $(FLOW)/$(1)/11_eco.odb constraints/prach_$(call base_level,$(1))_$(2).sdc flow/write_sdc.tcl \
  flow/stage.tcl flow/$(1)/settings.tcl $(LEVEL_INPUTS_$(1))
	@echo "flow: $(1) constraints of mode $(2)"
	FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW)/$(1) FLOW_THREADS=$(FLOW_THREADS) FLOW_MODE=$(2) \
	  $$(PNR_RUN) flow/write_sdc.tcl > $(FLOW)/$(1)/sdc_$(2).log 2>&1 || (tail -20 $(FLOW)/$(1)/sdc_$(2).log; exit 1)
	$$(STAGE_LOG_CHECK) $(FLOW)/$(1)/sdc_$(2).log
endef
$(foreach level,$(LEVELS),$(foreach mode,func shift,$(eval $(call sdc_rule,$(level),$(mode)))))

# GDS of each level, merged from the final DEF and the cells' layouts; the top takes the
# lane's abstract and GDS
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

$(FLOW)/lane/final.gds: $(FLOW)/lane/final.def flow/gds.py
	@echo "flow: GDS of prach_lane"
	GDS_DESIGN=prach_lane GDS_DEF=$< GDS_OUT=$@ $(KLAYOUT_PYTHON) flow/gds.py > $(FLOW)/lane/gds.log 2>&1 \
	  || (tail -20 $(FLOW)/lane/gds.log; exit 1)

$(FLOW)/top/final.gds: $(FLOW)/top/final.def flow/gds.py $(FLOW)/lane/final.gds $(FLOW)/lane/prach_lane.lef
	@echo "flow: GDS of prach_top"
	GDS_DESIGN=prach_top GDS_DEF=$< GDS_OUT=$@ GDS_BLOCK_LEFS=$(FLOW)/lane/prach_lane.lef \
	  GDS_BLOCK_GDS=$(FLOW)/lane/final.gds $(KLAYOUT_PYTHON) flow/gds.py > $(FLOW)/top/gds.log 2>&1 \
	  || (tail -20 $(FLOW)/top/gds.log; exit 1)

$(FLOW)/lane_dual/final.gds: $(FLOW)/lane_dual/final.def flow/gds.py
	@echo "flow: GDS of prach_lane_dual"
	GDS_DESIGN=prach_lane_dual GDS_DEF=$< GDS_OUT=$@ $(KLAYOUT_PYTHON) flow/gds.py > $(FLOW)/lane_dual/gds.log 2>&1 \
	  || (tail -20 $(FLOW)/lane_dual/gds.log; exit 1)

$(FLOW)/top_dual/final.gds: $(FLOW)/top_dual/final.def flow/gds.py $(FLOW)/lane_dual/final.gds \
  $(FLOW)/lane_dual/prach_lane_dual.lef
	@echo "flow: GDS of prach_top_dual"
	GDS_DESIGN=prach_top_dual GDS_DEF=$< GDS_OUT=$@ GDS_BLOCK_LEFS=$(FLOW)/lane_dual/prach_lane_dual.lef \
	  GDS_BLOCK_GDS=$(FLOW)/lane_dual/final.gds $(KLAYOUT_PYTHON) flow/gds.py > $(FLOW)/top_dual/gds.log 2>&1 \
	  || (tail -20 $(FLOW)/top_dual/gds.log; exit 1)

# Everything a level hands over, gathered under the level's name in its handoff folder with a
# list of checksums. The kit's extraction has a single RC model, so the SPEF of every corner
# holds the same parasitics.
handoff = $(FLOW)/$(1)/final.gds $(FLOW)/$(1)/final.v $(FLOW)/$(1)/prach_$(1)_func.sdc $(FLOW)/$(1)/prach_$(1)_shift.sdc
handoff_names = prach_$(1).gds prach_$(1).v prach_$(1).lef $(foreach corner,$(CORNERS),prach_$(1)_$(corner).lib \
  prach_$(1)_$(corner).spef) prach_$(1)_func.sdc prach_$(1)_shift.sdc

define handoff_rule
$(FLOW)/$(1)/handoff/files.sha256: $(call handoff,$(1)) $(2)
	@echo "flow: hand-off files of prach_$(1)"
	rm -rf $(FLOW)/$(1)/handoff
	mkdir -p $(FLOW)/$(1)/handoff
	cp $(FLOW)/$(1)/final.gds $(FLOW)/$(1)/handoff/prach_$(1).gds
	cp $(FLOW)/$(1)/final.v $(FLOW)/$(1)/handoff/prach_$(1).v
	cp $(FLOW)/$(1)/prach_$(1).lef $(FLOW)/$(1)/prach_$(1)_func.sdc $(FLOW)/$(1)/prach_$(1)_shift.sdc \
	  $(foreach corner,$(CORNERS),$(FLOW)/$(1)/prach_$(1)_$(corner).lib) $(FLOW)/$(1)/handoff/
	$(foreach corner,$(CORNERS),cp $(FLOW)/$(1)/final_$(corner).spef $(FLOW)/$(1)/handoff/prach_$(1)_$(corner).spef;)
	cd $(FLOW)/$(1)/handoff && sha256sum $(call handoff_names,$(1)) > files.sha256.new && mv files.sha256.new files.sha256
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level),$(call level_views,$(level)))))
$(foreach level,$(LEVELS),$(eval handoff-$(level): $(FLOW)/$(level)/handoff/files.sha256))
handoff: handoff-lane handoff-top
handoff-dual: handoff-lane_dual handoff-top_dual

# Agreement of the lane's timing views with its layout: the top timed at SS and FF in both
# modes, flat with the lane's netlist and parasitics under each lane, and on the lane's view.
# The sessions run in the open timer, because the router's Tcl can't annotate a lane instance
# by its path. They read copies of the hand-off files, with four threads and about 5.6 GB for a
# flat session.
STA ?= sta
AGREEMENT := build/view_agreement
AGREEMENT_THREADS := 4
AGREEMENT_RUNS := $(foreach style,flat view,$(foreach mode,func shift,$(foreach corner,ss ff,$(style)_$(mode)_$(corner))))
AGREEMENT_LANE := prach_lane.v prach_lane_ss.spef prach_lane_ff.spef prach_lane_ss.lib prach_lane_ff.lib
AGREEMENT_TOP := prach_top.v prach_top_ss.spef prach_top_ff.spef

$(AGREEMENT)/inputs/copied: $(FLOW)/lane/handoff/files.sha256 $(FLOW)/top/handoff/files.sha256
	@echo "view agreement: copying the hand-off files"
	rm -rf $(AGREEMENT)/inputs
	mkdir -p $(AGREEMENT)/inputs/lane $(AGREEMENT)/inputs/top
	cp $(addprefix $(FLOW)/lane/handoff/,$(AGREEMENT_LANE)) $(AGREEMENT)/inputs/lane/
	cp $(addprefix $(FLOW)/top/handoff/,$(AGREEMENT_TOP)) $(AGREEMENT)/inputs/top/
	cd $(AGREEMENT)/inputs/lane && grep -E ' ($(subst $(eval) ,|,$(AGREEMENT_LANE)))$$' $(abspath $(FLOW))/lane/handoff/files.sha256 \
	  | sha256sum --check --quiet
	cd $(AGREEMENT)/inputs/top && grep -E ' ($(subst $(eval) ,|,$(AGREEMENT_TOP)))$$' $(abspath $(FLOW))/top/handoff/files.sha256 \
	  | sha256sum --check --quiet
	@touch $@

$(AGREEMENT)/%.csv: $(AGREEMENT)/inputs/copied scripts/view_agreement.tcl constraints/prach_top_func.sdc \
  constraints/prach_top_shift.sdc
	@echo "view agreement: $*"
	VIEW_STYLE=$(word 1,$(subst _, ,$*)) VIEW_MODE=$(word 2,$(subst _, ,$*)) VIEW_CORNER=$(word 3,$(subst _, ,$*)) \
	  VIEW_INPUTS=$(AGREEMENT)/inputs VIEW_OUT=$@ \
	  $(STA) -no_splash -exit -threads $(AGREEMENT_THREADS) scripts/view_agreement.tcl > $(AGREEMENT)/$*.log 2>&1 \
	  || (tail -20 $(AGREEMENT)/$*.log; exit 1)

view-agreement: $(foreach run,$(AGREEMENT_RUNS),$(AGREEMENT)/$(run).csv)
	VIEW_STYLE=compare VIEW_RESULTS=$(AGREEMENT) VIEW_OUT=$(AGREEMENT)/agreement.csv tclsh scripts/view_agreement.tcl

# The comparison must fail on tables in which the view reads a boundary path too well, and on
# a missing table
view-agreement-self-test:
	@mkdir -p $(AGREEMENT)/self_test
	VIEW_STYLE=compare VIEW_RESULTS=tests/cases/own_checks/view_agreement_good VIEW_OUT=$(AGREEMENT)/self_test/good.csv \
	  tclsh scripts/view_agreement.tcl
	rm -rf $(AGREEMENT)/self_test/optimistic $(AGREEMENT)/self_test/missing
	cp -r tests/cases/own_checks/view_agreement_good $(AGREEMENT)/self_test/optimistic
	cp tests/cases/own_checks/view_agreement_optimistic.csv $(AGREEMENT)/self_test/optimistic/view_func_ff.csv
	! VIEW_STYLE=compare VIEW_RESULTS=$(AGREEMENT)/self_test/optimistic VIEW_OUT=$(AGREEMENT)/self_test/optimistic.csv \
	  tclsh scripts/view_agreement.tcl
	cp -r tests/cases/own_checks/view_agreement_good $(AGREEMENT)/self_test/missing
	rm $(AGREEMENT)/self_test/missing/flat_shift_ss.csv
	! VIEW_STYLE=compare VIEW_RESULTS=$(AGREEMENT)/self_test/missing VIEW_OUT=$(AGREEMENT)/self_test/missing.csv \
	  tclsh scripts/view_agreement.tcl

# Pictures of each level: the placement, the congestion at global route and the final layout.
# The picture tool runs with its window offscreen, which its heat maps need.
IMAGE_STAGE_placed := 7_detail_place
IMAGE_STAGE_congestion := 9_global_route
IMAGE_STAGE_final := 11_eco

# The picture tool exits with 0 even on an error, so only a new picture counts as success.
$(FLOW)/%.png: flow/image.tcl flow/image_run.tcl
	@echo "flow: picture $*"
	@rm -f $@
	FLOW_LEVEL=$(*D) FLOW_BUILD=$(FLOW)/$(*D) FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_IMAGE_STAGE=$(IMAGE_STAGE_$(*F)) FLOW_IMAGE=$(abspath $@) \
	  $(if $(filter %_gcells.csv,$^),FLOW_IMAGE_GCELLS=$(filter %_gcells.csv,$^)) \
	  $(IMAGE_RUN) flow/image_run.tcl > $(FLOW)/$*_image.log 2>&1 || (tail -20 $(FLOW)/$*_image.log; exit 1)
	@test -f $@

$(foreach level,$(LEVELS),$(foreach picture,placed congestion final,\
  $(eval $(FLOW)/$(level)/$(picture).png: $(FLOW)/$(level)/$(IMAGE_STAGE_$(picture)).odb)))

# The congestion picture draws the router's usage and capacity by GCell from its global route
# database. Only the router reads that database, so a short session of it writes them out.
$(foreach level,$(LEVELS),$(eval $(FLOW)/$(level)/congestion.png: $(FLOW)/$(level)/9_global_route_gcells.csv))

$(FLOW)/%/9_global_route_gcells.csv: $(FLOW)/%/9_global_route.odb scripts/gcell_usage.tcl
	@echo "flow: $* usage by GCell"
	FLOW_BUILD=$(FLOW)/$* FLOW_THREADS=$(FLOW_THREADS) FLOW_IMAGE_STAGE=9_global_route FLOW_IMAGE_GCELLS=$@ \
	  $(PNR_RUN) scripts/gcell_usage.tcl > $(FLOW)/$*/gcell_usage.log 2>&1 || (tail -20 $(FLOW)/$*/gcell_usage.log; exit 1)

# Floorplan pictures of the final layouts for the documents. The top's fences are dropped after
# global placement, so they are read from its floorplan.
doc/images/prach_top_floorplan.png: $(FLOW)/top/final.def $(FLOW)/top/1_floorplan.def $(FLOW)/lane/prach_lane.lef \
  scripts/draw_floorplan.py
	@echo "flow: floorplan picture of prach_top"
	$(KLAYOUT_PYTHON) scripts/draw_floorplan.py --level top --design $(FLOW)/top/final.def \
	  --regions $(FLOW)/top/1_floorplan.def --lef $(FLOW)/lane/prach_lane.lef --out $@

doc/images/prach_lane_floorplan.png: $(FLOW)/lane/final.def scripts/draw_floorplan.py
	@echo "flow: floorplan picture of prach_lane"
	$(KLAYOUT_PYTHON) scripts/draw_floorplan.py --level lane --design $(FLOW)/lane/final.def --width 900 --out $@

$(FLOW)/top/1_floorplan.def: $(FLOW)/top/1_floorplan.odb
	@test -f $@

doc/images/prach_top_dual_floorplan.png: $(FLOW)/top_dual/final.def $(FLOW)/top_dual/1_floorplan.def \
  $(FLOW)/lane_dual/prach_lane_dual.lef scripts/draw_floorplan.py
	@echo "flow: floorplan picture of prach_top_dual"
	$(KLAYOUT_PYTHON) scripts/draw_floorplan.py --level top_dual --design $(FLOW)/top_dual/final.def \
	  --regions $(FLOW)/top_dual/1_floorplan.def --lef $(FLOW)/lane_dual/prach_lane_dual.lef --out $@

doc/images/prach_lane_dual_floorplan.png: $(FLOW)/lane_dual/final.def scripts/draw_floorplan.py
	@echo "flow: floorplan picture of prach_lane_dual"
	$(KLAYOUT_PYTHON) scripts/draw_floorplan.py --level lane_dual --design $(FLOW)/lane_dual/final.def --width 900 \
	  --out $@

$(FLOW)/top_dual/1_floorplan.def: $(FLOW)/top_dual/1_floorplan.odb
	@test -f $@

images: $(foreach level,lane top,$(foreach picture,placed congestion final,$(FLOW)/$(level)/$(picture).png)) \
  doc/images/prach_top_floorplan.png doc/images/prach_lane_floorplan.png

images-dual: $(foreach level,lane_dual top_dual,$(foreach picture,placed congestion final,$(FLOW)/$(level)/$(picture).png)) \
  doc/images/prach_top_dual_floorplan.png doc/images/prach_lane_dual_floorplan.png

# Equivalence of the stitched lane netlist with the RTL
define equiv_rule
equiv-$(1): $(FLOW)/$(1)/6_scan_stitch.odb
	EQUIV_DEFINES="$(DEFINES_$(1))" $$(EQUIV_SCRIPT) prach_$(1) $(FLOW)/$(1)/6_scan_stitch.v $(FLOW)/$(1)/equiv \
	  $$(FLOW_THREADS) "$(RESETS_$(1))" $(RTL_$(1))
endef
$(foreach level,lane lane_dual,$(eval $(call equiv_rule,$(level))))

# Early sign-off: the lane on its placed layout, the top on its netlist
EARLY_LANE_DEF ?= $(FLOW)/lane/6_scan_stitch.def

early-lane: $(EARLY_LANE_DEF)
	$(SIGNOFF) run signoff/prach_lane.toml --early $(EARLY_LANE_DEF)

early-top: $(FLOW)/top/synth/synth.v $(FLOW)/lane/prach_lane.lef $(FLOW)/lane/prach_lane_ss.lib
	$(SIGNOFF) run signoff/prach_top.toml --early $(FLOW)/top/synth/synth.v

early: early-lane early-top

# Early sign-off of the derivative: its lane on the placed layout, its top on its netlist
EARLY_LANE_DUAL_DEF ?= $(FLOW)/lane_dual/6_scan_stitch.def

early-lane_dual: $(EARLY_LANE_DUAL_DEF)
	$(SIGNOFF) run signoff/prach_lane_dual.toml --early $(EARLY_LANE_DUAL_DEF) --out build/signoff/early_lane_dual

early-top_dual: $(FLOW)/top_dual/synth/synth.v
	$(SIGNOFF) run signoff/prach_top_dual.toml --early $(FLOW)/top_dual/synth/synth.v --out build/signoff/early_top_dual

early-dual: early-lane_dual early-top_dual

$(EARLY_LANE_DUAL_DEF): $(EARLY_LANE_DUAL_DEF:.def=.odb)

# Early sign-off of the top on its netlist alone, for CI, which builds no routed lane: the lane
# is then a black box with its RTL's ports, and paths into and out of it are not judged
early-top-netlist: $(FLOW)/top/synth/synth.v
	$(SIGNOFF) run signoff/prach_top.toml --early $(FLOW)/top/synth/synth.v

$(EARLY_LANE_DEF): $(EARLY_LANE_DEF:.def=.odb)

# Floorplan and scan targets
check-floorplan: $(FLOW)/lane/7_detail_place.odb
	python3 scripts/check_floorplan.py --level lane --build $(FLOW)/lane --settings flow/lane/settings.tcl

check-floorplan-dual: $(FLOW)/lane_dual/7_detail_place.odb $(FLOW)/top_dual/7_detail_place.odb
	python3 scripts/check_floorplan.py --level lane_dual --build $(FLOW)/lane_dual --settings flow/lane_dual/settings.tcl
	python3 scripts/check_floorplan.py --level top_dual --build $(FLOW)/top_dual --settings flow/top_dual/settings.tcl

# Sign-off of both levels, the lane first because the top takes its views and its run, then
# the project's own checks. Every part runs, and the target fails if any of them failed.
signoff: handoff-lane handoff-top
	status=0; \
	$(SIGNOFF) run signoff/prach_lane.toml || status=1; \
	$(SIGNOFF) run signoff/prach_top.toml || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# Sign-off of the derivative's two levels, its lane first
signoff-dual: handoff-lane_dual handoff-top_dual
	status=0; \
	$(SIGNOFF) run signoff/prach_lane_dual.toml || status=1; \
	$(SIGNOFF) run signoff/prach_top_dual.toml || status=1; \
	$(MAKE) checks-dual || status=1; \
	exit $$status

# Continuous integration: the lane through stitching after global placement, its
# equivalence, early sign-off of both levels, and the floorplan check on the legal placement
ci-flow:
	$(MAKE) scan-stitch-lane
	$(MAKE) equiv-lane
	$(MAKE) early-lane
	$(MAKE) early-top-netlist
	$(MAKE) check-floorplan

# Continuous integration of the derivative: its lane through stitching, its equivalence, early
# sign-off of both levels, and the floorplan check of the placed lane
ci-flow-dual:
	$(MAKE) scan-stitch-lane_dual
	$(MAKE) equiv-lane_dual
	$(MAKE) early-lane_dual
	$(MAKE) early-top_dual
	$(MAKE) check-floorplan-lane_dual

check-floorplan-lane_dual: $(FLOW)/lane_dual/7_detail_place.odb
	python3 scripts/check_floorplan.py --level lane_dual --build $(FLOW)/lane_dual --settings flow/lane_dual/settings.tcl

# Continuous integration targets
include ci.mk
