SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

THREADS ?= 4
REPAIR_PASSES ?= 10
# ECO rounds on the routed database, by level. A split buffer of the top's
# first round can land in a channel far from its loads and then sees the
# slew limit broken on its own input wire (run 30), so the top takes a second
# round, as the slice does.
acu_slice_eco_rounds ?= 1 2
acu_eco_rounds ?= 1 2
BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

YOSYS := yosys
OPENROAD := openroad -exit -no_splash
SIGNOFF := signoff
STAMP := flow/stamp.sh

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/$(1).json)
acu_slice_rtl := $(call design_files,acu_slice)
acu_rtl := $(call design_files,acu)
acu_slice_blocks :=
acu_blocks := acu_slice
corners := SS TT FF
acu_slice_views := $(BUILD)/acu_slice/acu_slice.lef $(foreach corner,$(corners),$(BUILD)/acu_slice/acu_slice_$(corner).lib)
acu_block_views := $(acu_slice_views)
acu_slice_block_lefs :=
acu_block_lefs := $(BUILD)/acu_slice/acu_slice.lef
acu_slice_block_layouts :=
acu_block_layouts := $(BUILD)/acu_slice/acu_slice.lef $(BUILD)/acu_slice/6_final.gds
# scripts that only one level's clock tree and ECO stages read
acu_slice_cts_scripts := flow/slice_clock_tree.tcl flow/slice_clock_balance.tcl flow/clock_balance.tcl
acu_cts_scripts := flow/clock_spine.tcl flow/clock_balance.tcl
period_ps := 1176
# pictures as NAME:ARGUMENTS of flow/picture.py, @ for a space
acu_slice_pictures := acu_slice:--height@1000
acu_pictures := acu:2000 acu_west:--height@1000@--window@0@0@160@336.42

.PHONY: all test signoff model clean FORCE
all: slice-place top-synth

# one set of stages for each level
# every stage keeps a stamp with the hash of its inputs. A stamp is rewritten
# only when that hash changes, so a stage is redone when the content of its
# scripts, constraints or upstream results changes, and not for a newer date.
define level_stages
$(2)_dir := $(BUILD)/$(1)

# The design's description lists the RTL that synthesis reads, and its bench
# too: the stamp takes the RTL files (their names and order included), so
# that a change to the bench alone redoes no stage.
$$($(2)_dir)/synth.stamp: $$($(1)_rtl) flow/synth.tcl flow/libraries.tcl flow/abc_delay.script FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $$($(1)_blocks) $(period_ps)
$$($(2)_dir)/1_synth.v: $$($(2)_dir)/synth.stamp
	$$(call synthesis,$(1),$$($(1)_rtl),$$($(1)_blocks))

$$($(2)_dir)/floorplan.stamp: $$($(2)_dir)/1_synth.v flow/floorplan_$(1).tcl flow/scan.tcl flow/tracks.tcl flow/libraries.tcl flow/$(1)_settings.tcl \
    $$($(1)_block_lefs) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)
$$($(2)_dir)/2_floorplan.odb: $$($(2)_dir)/floorplan.stamp
	$$(call openroad_stage,floorplan,flow/floorplan_$(1).tcl,$(1))

$$($(2)_dir)/pdn.stamp: $$($(2)_dir)/2_floorplan.odb flow/pdn_$(1).tcl flow/$(1)_settings.tcl FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)
$$($(2)_dir)/3_pdn.odb: $$($(2)_dir)/pdn.stamp
	$$(call openroad_stage,pdn,flow/pdn_$(1).tcl,$(1))

$$($(2)_dir)/place.stamp: $$($(2)_dir)/3_pdn.odb flow/place.tcl flow/groups.tcl flow/scan.tcl flow/spares.tcl flow/$(1)_settings.tcl \
    constraints/$(1)_func.sdc constraints/$(1).sdc $$($(1)_block_views) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $(REPAIR_PASSES)
$$($(2)_dir)/4_place.odb: $$($(2)_dir)/place.stamp
	$$(call openroad_stage,place,flow/place.tcl,$(1),constraints/$(1)_func.sdc constraints/$(1).sdc)

$$($(2)_dir)/cts.stamp: $$($(2)_dir)/4_place.odb flow/cts.tcl flow/groups.tcl flow/spares.tcl flow/clock_report.tcl flow/$(1)_settings.tcl constraints/$(1)_func.sdc constraints/$(1).sdc \
    $$($(1)_cts_scripts) $$($(1)_block_views) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)
$$($(2)_dir)/5_cts.odb: $$($(2)_dir)/cts.stamp
	$$(call openroad_stage,cts,flow/cts.tcl,$(1),constraints/$(1)_func.sdc constraints/$(1).sdc)
	cat $$($(2)_dir)/reports/clock_latency.txt

$$($(2)_dir)/timing.stamp: $$($(2)_dir)/4_place.odb flow/report_timing.tcl flow/$(1)_settings.tcl constraints/$(1)_func.sdc \
    constraints/$(1)_shift.sdc constraints/$(1).sdc $$($(1)_block_views) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)
$$($(2)_dir)/reports/timing.txt: $$($(2)_dir)/timing.stamp
	for mode in func shift; do \
	  LEVEL=$(1) MODE=$$$$mode ODB=$$($(2)_dir)/4_place.odb REPORTS=$$($(2)_dir)/reports THREADS=$(THREADS) SLICE_VIEWS=$(BUILD)/acu_slice \
	  SDC_FILES="constraints/$(1)_$$$$mode.sdc constraints/$(1).sdc" \
	  $(OPENROAD) flow/report_timing.tcl > $$($(2)_dir)/timing_$$$$mode.log 2>&1 \
	    || { tail -20 $$($(2)_dir)/timing_$$$$mode.log; exit 1; }; \
	done
	cat $$($(2)_dir)/reports/timing_func.summary $$($(2)_dir)/reports/timing_shift.summary > $$@
	cat $$@

$$($(2)_dir)/grt.stamp: $$($(2)_dir)/5_cts.odb flow/global_route.tcl flow/groups.tcl flow/routing.tcl flow/$(1)_settings.tcl constraints/$(1)_func.sdc constraints/$(1).sdc $$($(1)_cts_scripts) \
    $$($(1)_block_views) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $(REPAIR_PASSES)
$$($(2)_dir)/5_global_route.odb: $$($(2)_dir)/grt.stamp
	$$(call openroad_stage,global_route,flow/global_route.tcl,$(1),constraints/$(1)_func.sdc constraints/$(1).sdc)
	cat $$($(2)_dir)/reports/global_route_slack.txt

$$($(2)_dir)/route.stamp: $$($(2)_dir)/5_global_route.odb flow/detail_route.tcl flow/$(1)_settings.tcl FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)
$$($(2)_dir)/6_route.odb: $$($(2)_dir)/route.stamp
	$$(call openroad_stage,detail_route,flow/detail_route.tcl,$(1))

# repairs on the routed database, from its extracted parasitics
# Each round repairs from the extraction of the last one, because the rerouted
# nets of the first round were repaired on estimated wires.
$$($(2)_dir)/eco.stamp: $$($(2)_dir)/6_route.odb flow/extract.tcl flow/eco.tcl flow/groups.tcl flow/routing.tcl flow/split_loads.tcl \
    flow/$(1)_settings.tcl constraints/$(1)_func.sdc constraints/$(1).sdc $$($(1)_cts_scripts) $$($(1)_block_views) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $(REPAIR_PASSES) $$($(1)_eco_rounds)
$$($(2)_dir)/6_eco.odb: $$($(2)_dir)/eco.stamp
	rm -f $$($(2)_dir)/reports/eco_slack.txt
	input=$$($(2)_dir)/6_route.odb; \
	for round in $$($(1)_eco_rounds); do \
	  ODB=$$$$input SPEF=$$($(2)_dir)/eco_$$$$round.spef THREADS=$(THREADS) \
	    $(OPENROAD) flow/extract.tcl > $$($(2)_dir)/extract_$$$$round.log 2>&1 || { tail -20 $$($(2)_dir)/extract_$$$$round.log; exit 1; }; \
	  ECO_ROUND=$$$$round ECO_INPUT=$$$$input ECO_SPEF=$$($(2)_dir)/eco_$$$$round.spef ECO_OUTPUT=$$($(2)_dir)/6_eco_$$$$round.odb \
	  LEVEL=$(1) RESULTS=$$(@D) REPORTS=$$(@D)/reports THREADS=$(THREADS) REPAIR_PASSES=$(REPAIR_PASSES) \
	  SDC_FILES="constraints/$(1)_func.sdc constraints/$(1).sdc" SLICE_VIEWS=$(BUILD)/acu_slice \
	    $(OPENROAD) flow/eco.tcl > $$($(2)_dir)/eco_$$$$round.log 2>&1 || { tail -20 $$($(2)_dir)/eco_$$$$round.log; exit 1; }; \
	  input=$$($(2)_dir)/6_eco_$$$$round.odb; \
	done; \
	cp $$$$input $$@
	cat $$($(2)_dir)/reports/eco_slack.txt

$$($(2)_dir)/finish.stamp: $$($(2)_dir)/6_eco.odb flow/finish.tcl flow/$(1)_settings.tcl \
    constraints/$(1)_func.sdc constraints/$(1).sdc $$($(1)_block_views) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)
$$($(2)_dir)/6_final.odb: $$($(2)_dir)/finish.stamp
	$$(call openroad_stage,finish,flow/finish.tcl,$(1),constraints/$(1)_func.sdc constraints/$(1).sdc)
	cat $$($(2)_dir)/reports/route_summary.txt $$($(2)_dir)/reports/final_slack.txt
# the finish stage writes the DEF, netlist and SPEF beside the database
$$($(2)_dir)/6_final.def $$($(2)_dir)/6_final.v $$($(2)_dir)/6_final.spef: $$($(2)_dir)/6_final.odb ;

$$($(2)_dir)/gds.stamp: $$($(2)_dir)/6_final.odb flow/gds.sh flow/gds_untimed.py $$($(1)_block_layouts) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)
$$($(2)_dir)/6_final.gds: $$($(2)_dir)/gds.stamp
	flow/gds.sh $(1) $$(@D) $$($(1)_block_layouts) > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }
	! grep ERROR $$(@D)/gds.log

# layout picture of the latest database of the level, spares in black
$(2)-picture: $$($(2)_dir)/4_place.odb flow/picture.tcl flow/picture.py
	for stage in 6_final 5_cts 4_place; do ODB=$$($(2)_dir)/$$$$stage.odb; [ -f $$$$ODB ] && break; done; \
	ODB=$$$$ODB BOXES=$$($(2)_dir)/picture.boxes $(OPENROAD) flow/picture.tcl > $$($(2)_dir)/picture.log 2>&1
	$$(foreach view,$$($(1)_pictures),$$$${PYTHON_EXE:-python3} flow/picture.py $$($(2)_dir)/picture.boxes $$($(2)_dir)/$$(firstword $$(subst :, ,$$(view))).png $$(subst @, ,$$(lastword $$(subst :, ,$$(view))));)

.PHONY: $(2)-synth $(2)-floorplan $(2)-pdn $(2)-place $(2)-timing $(2)-cts $(2)-grt $(2)-route $(2)-eco $(2)-finish $(2)-gds $(2)-picture
$(2)-cts: $$($(2)_dir)/5_cts.odb
$(2)-grt: $$($(2)_dir)/5_global_route.odb
$(2)-route: $$($(2)_dir)/6_route.odb
$(2)-eco: $$($(2)_dir)/6_eco.odb
$(2)-finish: $$($(2)_dir)/6_final.odb
$(2)-gds: $$($(2)_dir)/6_final.gds
$(2)-synth: $$($(2)_dir)/1_synth.v
$(2)-floorplan: $$($(2)_dir)/2_floorplan.odb
$(2)-pdn: $$($(2)_dir)/3_pdn.odb
$(2)-place: $$($(2)_dir)/4_place.odb $$($(2)_dir)/reports/timing.txt
$(2)-timing: $$($(2)_dir)/reports/timing.txt
endef

# synthesis LEVEL, RTL FILES, HARD BLOCKS
define synthesis
mkdir -p $(@D)/reports
LEVEL=$(1) RESULTS=$(@D) REPORTS=$(@D)/reports PERIOD_PS=$(period_ps) RTL_FILES="$(2)" HARD_BLOCKS="$(3)" \
/usr/bin/time -f 'synth %e s' -o $(@D)/reports/synth.time $(YOSYS) -c flow/synth.tcl > $(@D)/synth.log 2>&1 \
  || { tail -20 $(@D)/synth.log; exit 1; }
cat $(@D)/reports/synth_summary.txt
endef

# openroad_stage NAME, SCRIPT, LEVEL, SDC FILES
define openroad_stage
mkdir -p $(@D)/reports
LEVEL=$(3) RESULTS=$(@D) REPORTS=$(@D)/reports THREADS=$(THREADS) REPAIR_PASSES=$(REPAIR_PASSES) SDC_FILES="$(4)" \
SLICE_VIEWS=$(BUILD)/acu_slice \
/usr/bin/time -f '$(1) %e s' -o $(@D)/reports/$(1).time $(OPENROAD) $(2) > $(@D)/$(1).log 2>&1 \
  || { grep -v 'ORD-2011\|STA-1212\|PSM-0039' $(@D)/$(1).log | tail -20; exit 1; }
endef

$(eval $(call level_stages,acu_slice,slice))
$(eval $(call level_stages,acu,top))

# slice views for the top, one session for each corner, from the routed and extracted slice
.PHONY: slice-views
slice-views: $(acu_slice_views)
$(slice_dir)/views.stamp: $(slice_dir)/6_final.odb flow/abstract.tcl constraints/acu_slice_func.sdc constraints/acu_slice.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(acu_slice_views) &: $(slice_dir)/views.stamp
	for corner in $(corners); do \
	  LEVEL=acu_slice CORNER=$$corner ODB=$(slice_dir)/6_final.odb SPEF=$(slice_dir)/6_final.spef RESULTS=$(slice_dir) THREADS=$(THREADS) \
	  SDC_FILES="constraints/acu_slice_func.sdc constraints/acu_slice.sdc" \
	  $(OPENROAD) flow/abstract.tcl > $(slice_dir)/views_$$corner.log 2>&1 || { tail -20 $(slice_dir)/views_$$corner.log; exit 1; }; \
	done

# release 1.2: the RTL and bench changes are patches on a copy of the frozen
# sources, which stay as they are so that release 1.1 still rebuilds. They are
# applied in this order.
drain_dir := $(BUILD)/acu_drain
drain_source := $(drain_dir)/src
drain_patches ?= eco/acu_drain.patch eco/acu_response_credit.patch
frozen_sources := $(sort $(shell find rtl tb -type f))
acu_drain_rtl := $(patsubst build/%,$(BUILD)/%,$(call design_files,acu_drain))
acu_drain_bench := $(patsubst build/%,$(BUILD)/%,$(call bench_files,acu_drain))

$(drain_dir)/patch.stamp: $(frozen_sources) $(drain_patches) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# The patch must fit the frozen sources exactly. patch names a hunk only when
# it needed fuzz or an offset, or failed, so any such line stops the step.
$(drain_dir)/patch.log: $(drain_dir)/patch.stamp
	rm -rf $(drain_source) $(drain_dir)/patch.log
	mkdir -p $(drain_source)
	cp -r rtl tb $(drain_source)/
	for file in $(drain_patches); do \
	  echo "applying $$file"; \
	  patch -d $(drain_source) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -i $(abspath .)/$$file \
	    || exit 1; \
	done > $(drain_dir)/patch.out 2>&1 || { cat $(drain_dir)/patch.out; exit 1; }
	! grep '^Hunk ' $(drain_dir)/patch.out
	mv $(drain_dir)/patch.out $(drain_dir)/patch.log
	cat $(drain_dir)/patch.log
$(acu_drain_rtl) $(acu_drain_bench): $(drain_dir)/patch.log ;

$(drain_dir)/synth.stamp: $(acu_drain_rtl) flow/synth.tcl flow/libraries.tcl flow/abc_delay.script FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(acu_blocks) $(period_ps)
$(drain_dir)/1_synth.v: $(drain_dir)/synth.stamp
	$(call synthesis,acu,$(acu_drain_rtl),$(acu_blocks))

.PHONY: drain-source drain-synth
drain-source: $(drain_dir)/patch.log
drain-synth: $(drain_dir)/1_synth.v

acu_change ?= eco/acu_drain.change

include flow/handoff.mk
include flow/metal_change.mk

# the changed top's west region, the spares that the change uses apart from the others
.PHONY: top-change-picture
top-change-picture: $(top_change_dir)/6_final.odb flow/picture.tcl flow/picture.py
	ODB=$< BOXES=$(top_change_dir)/picture.boxes $(OPENROAD) flow/picture.tcl > $(top_change_dir)/picture.log 2>&1
	$${PYTHON_EXE:-python3} flow/picture.py $(top_change_dir)/picture.boxes $(top_change_dir)/acu_drain_west.png 1400 \
	  --window 0 115 160 205

# checks
.PHONY: design-bench slice-bench top-bench drain-bench slice-check slice-early top-early pytest
design-bench: slice-bench top-bench drain-bench
slice-bench:
	$(SIGNOFF) run signoff/acu_slice.toml --only lock,design,bench,mutants,coverage
top-bench:
	$(SIGNOFF) run signoff/acu.toml --only lock,design,bench,mutants,coverage
# after the top's own checks, so that a parallel make builds two benches' mutants at a time, not three
drain-bench: $(drain_dir)/patch.log | top-bench
	$(SIGNOFF) run signoff/acu_drain.toml --only lock,design,bench,mutants,coverage

slice-check: $(slice_dir)/4_place.odb
	ODB=$(slice_dir)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

slice-early: $(slice_dir)/4_place.odb
	$(SIGNOFF) run signoff/acu_slice.toml --early $(slice_dir)/4_place.odb

top-early: $(top_dir)/1_synth.v
	$(SIGNOFF) run signoff/acu.toml --early $(top_dir)/1_synth.v

pytest:
	python3 -m pytest -q tests

test: design-bench slice-place slice-check slice-early top-synth top-early pytest

model:
	$(MAKE) -C model

# sign-off of the slice, the base top and release 1.2's change, and the
# project's own scripts on release 1.2, which is the changed top on the slice.
# Each writes its verdict under build/own; make -k runs them all.
own := $(BUILD)/own
final_acu_slice := $(slice_dir)
final_acu := $(top_change_dir)
final_netlists := $(final_acu)/6_final.v $(slice_dir)/6_final.v
flat_inputs := $(final_acu)/6_final.odb $(slice_dir)/6_final.odb scripts/flat_timing.tcl scripts/clock_tree.tcl \
  constraints/clock_schedule.tcl constraints/acu_func.sdc constraints/acu_shift.sdc constraints/acu.sdc constraints/acu_slice.sdc
flat_checks := $(foreach mode,func shift,$(foreach corner,SS FF,$(own)/flat_timing_$(mode)_$(corner).txt))
own_checks := $(flat_checks) $(own)/clock_tree_SS.txt $(own)/clock_tree_FF.txt \
  $(own)/scan_shift_acu_slice.txt $(own)/scan_shift_acu.txt $(own)/xcheck.txt $(own)/latency.txt \
  $(own)/hold_buffers_acu_slice.txt $(own)/hold_buffers_acu.txt $(own)/vt_share_acu_slice.txt $(own)/vt_share_acu.txt \
  $(foreach corner,SS FF,$(own)/schedule_paths_acu_slice_$(corner).txt $(own)/schedule_paths_acu_$(corner).txt)

.PHONY: layouts slice-signoff top-signoff drain-signoff own-scripts
# every layout first, then the sign-offs
signoff: layouts slice-signoff top-signoff drain-signoff own-scripts handoff
layouts: $(slice_dir)/6_final.gds $(top_dir)/6_final.gds $(drain_dir)/1_synth.v top-metal-change
# Under make signoff, the slice's sign-off waits for the last layout: the top's
# route and ECO stages reach 24 GB and a sign-off 13 GB and more, and run 35,
# which ran the slice's sign-off beside the top's layout, came within 2 GB of
# the machine's 47 GB.
signoff_after_layouts := $(if $(filter signoff,$(MAKECMDGOALS)),top-metal-change)
slice-signoff: $(slice_dir)/6_final.gds | $(signoff_after_layouts)
	$(SIGNOFF) run signoff/acu_slice.toml --record
top-signoff: $(top_dir)/6_final.gds slice-signoff
	$(SIGNOFF) run signoff/acu.toml --record

# The change is signed off after its base, which also keeps the two --record
# runs from writing runs/signoff.csv at the same time.
drain-signoff: top-metal-change $(drain_dir)/1_synth.v top-signoff
	$(SIGNOFF) run signoff/acu_drain.toml --record

own-scripts: $(own_checks)
	tail -qn1 $^

$(own)/flat_timing_%.txt: $(flat_inputs)
	mkdir -p $(@D)
	mode_corner=$*; MODE=$${mode_corner%_*} CORNER=$${mode_corner#*_} NETLISTS="$(final_netlists)" \
	  SPEF=$(final_acu)/6_final.spef BLOCK_SPEF=$(slice_dir)/6_final.spef sta -no_splash -exit scripts/flat_timing.tcl > $@.log 2>&1; \
	  status=$$?; cp $@.log $@; tail -1 $@; exit $$status
$(own)/clock_tree_%.txt: $(flat_inputs)
	mkdir -p $(@D)
	CORNER=$* NETLISTS="$(final_netlists)" SPEF=$(final_acu)/6_final.spef BLOCK_SPEF=$(slice_dir)/6_final.spef \
	  sta -no_splash -exit scripts/clock_tree.tcl > $@.log 2>&1; status=$$?; cp $@.log $@; tail -1 $@; exit $$status
$(own)/scan_shift_acu_slice.txt: $(slice_dir)/6_final.odb scripts/scan_shift scripts/spare_cells.py
	mkdir -p $(@D)
	scripts/scan_shift acu_slice $(slice_dir)/6_final.v --build $(own)/scan_shift_slice > $@.log 2>&1; \
	  status=$$?; cp $@.log $@; tail -1 $@; exit $$status
$(own)/scan_shift_acu.txt: $(final_acu)/6_final.odb $(slice_dir)/6_final.odb scripts/scan_shift scripts/spare_cells.py
	mkdir -p $(@D)
	scripts/scan_shift acu $(final_acu)/6_final.v --slice $(slice_dir)/6_final.v --build $(own)/scan_shift_top > $@.log 2>&1; \
	  status=$$?; cp $@.log $@; tail -1 $@; exit $$status

# both read rtl/, and every file of the patched copy stands in for its own
$(own)/xcheck.txt: $(acu_drain_rtl) scripts/xcheck
	mkdir -p $(@D)
	scripts/xcheck $(addprefix --replace ,$(acu_drain_rtl)) --id 41435502 --build $(own)/xcheck > $@.log 2>&1; status=$$?; cp $@.log $@; tail -1 $@; exit $$status
$(own)/latency.txt: $(acu_drain_rtl) scripts/latency
	mkdir -p $(@D)
	scripts/latency $(addprefix --replace ,$(acu_drain_rtl)) --build $(own)/latency > $@.log 2>&1; status=$$?; cp $@.log $@; tail -1 $@; exit $$status
$(own)/schedule_paths_acu_slice_%.txt: $(slice_dir)/6_final.odb scripts/schedule_paths.tcl constraints/acu_slice_func.sdc constraints/acu_slice.sdc
	mkdir -p $(@D)
	CORNER=$* NETLIST=$(slice_dir)/6_final.v SPEF=$(slice_dir)/6_final.spef sta -no_splash -exit scripts/schedule_paths.tcl > $@.log 2>&1; \
	  status=$$?; cp $@.log $@; tail -1 $@; exit $$status
$(own)/schedule_paths_acu_%.txt: $(final_acu)/6_final.odb $(acu_slice_views) scripts/schedule_paths.tcl constraints/acu_func.sdc constraints/acu.sdc
	mkdir -p $(@D)
	CORNER=$* TOP=acu NETLIST=$(final_acu)/6_final.v SPEF=$(final_acu)/6_final.spef BLOCK_LIBERTY=$(slice_dir)/acu_slice_$*.lib \
	  sta -no_splash -exit scripts/schedule_paths.tcl > $@.log 2>&1; status=$$?; cp $@.log $@; tail -1 $@; exit $$status

.SECONDEXPANSION:
$(own)/hold_buffers_%.txt: $$(final_$$*)/6_final.odb scripts/hold_buffers.tcl scripts/spare_cells.tcl
	mkdir -p $(@D)
	ODB=$< $(OPENROAD) scripts/hold_buffers.tcl > $@.log 2>&1; status=$$?; cp $@.log $@; tail -1 $@; exit $$status
$(own)/vt_share_%.txt: $$(final_$$*)/6_final.odb scripts/vt_share.py scripts/spare_cells.py
	mkdir -p $(@D)
	python3 scripts/vt_share.py $< > $@.log 2>&1; status=$$?; cp $@.log $@; tail -1 $@; exit $$status

clean:
	rm -rf $(slice_dir) $(top_dir) $(drain_dir)

FORCE:
