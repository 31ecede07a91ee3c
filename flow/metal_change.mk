# metal-only change of a level's final database from a change file in eco/
# (make slice-metal-change). The changed layout goes to its own folder, and
# the level's own results are only read.
acu_slice_change ?= eco/acu_slice_trial.change
acu_change ?=
metal_change_rounds := 6
# The top layer that a held neighbour's wiring may reach for the route step to
# free it when the check finds it against a rerouted net. Release 1.2's change
# touches M4 with its removed wiring and keeps V4 and above.
acu_free_top ?= M4
acu_slice_free_top ?=
# freed nets and obstructions that the route starts from (route --start)
acu_route_start ?= eco/acu_drain.route
acu_slice_route_start ?=
# the record of the base databases that a change starts from
metal_change_checksums ?= runs/run35.sha256
metal_change_lef := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# metal_change LEVEL, SHORT NAME
define metal_change
$(2)_change_dir ?= $(BUILD)/$(1)_change
$(2)_change_work = $$($(2)_change_dir)/work
$(2)_change_reports = $$($(2)_change_dir)/reports

ifeq ($$($(1)_change),)
.PHONY: $(2)-metal-change
$(2)-metal-change:
	@echo "metal_change: no change file for $(1) (make $(2)-metal-change $(1)_change=eco/NAME.change)"; exit 1
else
# The base must be the database that the record names, so its four final
# results are checked before every edit, whether or not the edit is redone.
# The finish stage writes the netlist and DEF with the database.
.PHONY: $(2)-metal-change-base
$(2)-metal-change-base: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.gds
	mkdir -p $$($(2)_change_reports)
	scripts/checksums check $(metal_change_checksums) --build $(BUILD) --level $(1) > $$($(2)_change_reports)/base_checksums.txt \
	  || { cat $$($(2)_change_reports)/base_checksums.txt; \
	       echo "metal_change: $(BUILD)/$(1) is not the base that $(metal_change_checksums) records, so no change is made"; exit 1; }
	tail -1 $$($(2)_change_reports)/base_checksums.txt

# connections made and broken in the final database
# The DEF is written beside the database by the finish stage, so the
# database stands for both.
$$($(2)_change_dir)/edit.stamp: $(BUILD)/$(1)/6_final.odb $$($(1)_change) flow/metal_change.py \
    flow/metal_change_edit.tcl flow/libraries.tcl flow/$(1)_settings.tcl FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)
$$($(2)_change_work)/patched.odb: $$($(2)_change_dir)/edit.stamp | $(2)-metal-change-base
	mkdir -p $$($(2)_change_work) $$($(2)_change_reports)
	python3 flow/metal_change.py check $$($(1)_change) $$($(2)_change_work)/edits.txt
	LEVEL=$(1) BASE_ODB=$(BUILD)/$(1)/6_final.odb WORK=$$($(2)_change_work) REPORTS=$$($(2)_change_reports) THREADS=$(THREADS) \
	/usr/bin/time -f 'edit %e s %M KB' -o $$($(2)_change_reports)/edit.time $(OPENROAD) flow/metal_change_edit.tcl \
	  > $$($(2)_change_dir)/edit.log 2>&1 || { tail -20 $$($(2)_change_dir)/edit.log; exit 1; }
	grep "^metal_change:" $$($(2)_change_dir)/edit.log

# the changed nets routed with every other net held as special wiring, and
# spliced into the patched DEF; nets that the router names are freed and the
# route repeated. Each splice is checked with the router's rules, every net
# regular, since the router does not judge corner spacing against the held
# shapes; a marker against a held net becomes an obstruction in the next round.
$$($(2)_change_dir)/route.stamp: $$($(2)_change_work)/patched.odb flow/metal_change.py flow/metal_change_route.tcl \
    flow/libraries.tcl flow/$(1)_settings.tcl $$($(1)_block_lefs) $$($(1)_route_start) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $(metal_change_rounds) $$($(1)_free_top)
$$($(2)_change_work)/wires.txt: $$($(2)_change_dir)/route.stamp
	rm -f $$($(2)_change_reports)/route.time
	LEVEL=$(1) WORK=$$($(2)_change_work) REPORTS=$$($(2)_change_reports) THREADS=$(THREADS) SLICE_VIEWS=$(BUILD)/acu_slice \
	/usr/bin/time -f 'route with held copy and splice %e s %M KB' -o $$($(2)_change_reports)/route_steps.time \
	python3 flow/metal_change.py route --patched $$($(2)_change_work)/patched.def --changed $$($(2)_change_work)/changed.txt \
	  --lef $(metal_change_lef) --work $$($(2)_change_work) \
	  --routed $$($(2)_change_work)/routed.def --drc $$($(2)_change_reports)/route_drc.rpt --rounds $(metal_change_rounds) \
	  $$(if $$($(1)_free_top),--free-top $$($(1)_free_top)) $$(if $$($(1)_route_start),--start $$($(1)_route_start)) \
	  -- /usr/bin/time -f 'router or check session %e s %M KB' -a -o $$($(2)_change_reports)/route.time $(OPENROAD) flow/metal_change_route.tcl

# the spliced wiring written into the patched database, then compared net by
# net with the level's DEF
$$($(2)_change_dir)/final.stamp: $$($(2)_change_work)/wires.txt $$($(2)_change_work)/patched.odb flow/metal_change.py \
    flow/metal_change_final.tcl flow/libraries.tcl flow/$(1)_settings.tcl FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)
$$($(2)_change_dir)/6_final.odb: $$($(2)_change_dir)/final.stamp
	LEVEL=$(1) WORK=$$($(2)_change_work) RESULTS=$$($(2)_change_dir) THREADS=$(THREADS) \
	/usr/bin/time -f 'final %e s %M KB' -o $$($(2)_change_reports)/final.time $(OPENROAD) flow/metal_change_final.tcl \
	  > $$($(2)_change_dir)/final.log 2>&1 || { tail -20 $$($(2)_change_dir)/final.log; exit 1; }
	/usr/bin/time -f 'compare and layers %e s %M KB' -o $$($(2)_change_reports)/compare.time \
	python3 flow/metal_change.py compare $(BUILD)/$(1)/6_final.def $$($(2)_change_dir)/6_final.def \
	  --spliced $$($(2)_change_work)/spliced.def --reroute $$($(2)_change_work)/changed.txt $$($(2)_change_work)/released.txt \
	  --out $$($(2)_change_reports)/compare.txt --lef $(metal_change_lef) \
	  --layers $$($(2)_change_reports)/layers.txt --kept $$($(2)_change_reports)/kept_layers.txt

# slack before and after, each mode in a session of its own
$$($(2)_change_dir)/timing.stamp: $$($(2)_change_dir)/6_final.odb $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef \
    flow/metal_change_timing.tcl flow/libraries.tcl flow/$(1)_settings.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc \
    constraints/$(1).sdc $$($(1)_block_views) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)
$$($(2)_change_reports)/timing.txt: $$($(2)_change_dir)/timing.stamp
	rm -f $$($(2)_change_reports)/timing_*
	for mode in func shift; do for corner in SS FF; do \
	  for name in base change; do \
	    folder=$$$$([ $$$$name = base ] && echo $(BUILD)/$(1) || echo $$($(2)_change_dir)); \
	    run=$$$${mode}_$$$${corner}_$$$$name; \
	    LEVEL=$(1) MODE=$$$$mode CORNER=$$$$corner NAME=$$$$name ODB=$$$$folder/6_final.odb SPEF=$$$$folder/6_final.spef THREADS=$(THREADS) \
	    SDC_FILES="constraints/$(1)_$$$$mode.sdc constraints/$(1).sdc" SLICE_VIEWS=$(BUILD)/acu_slice \
	    NETS=$$($(2)_change_work)/changed.txt OUT=$$($(2)_change_reports)/timing_$$$$run.txt \
	    /usr/bin/time -f "timing $$$$mode $$$$corner $$$$name %e s %M KB" -o $$($(2)_change_reports)/timing_$$$$run.time \
	    $(OPENROAD) flow/metal_change_timing.tcl > $$($(2)_change_dir)/timing_$$$$run.log 2>&1 \
	      || { tail -20 $$($(2)_change_dir)/timing_$$$$run.log; exit 1; }; \
	  done; \
	done; done
	cat $$($(2)_change_reports)/timing_*_*.txt > $$@

$$($(2)_change_dir)/gds.stamp: $$($(2)_change_dir)/6_final.odb flow/gds.sh $$($(1)_block_layouts) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)
$$($(2)_change_dir)/6_final.gds: $$($(2)_change_dir)/gds.stamp
	/usr/bin/time -f 'gds %e s %M KB' -o $$($(2)_change_reports)/gds.time \
	flow/gds.sh $(1) $$(@D) $$($(1)_block_layouts) > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }
	! grep ERROR $$(@D)/gds.log

$$($(2)_change_reports)/eco_report.txt: $$($(2)_change_reports)/timing.txt $$($(2)_change_dir)/6_final.gds
	python3 flow/metal_change.py report --level $(1) --change $$($(1)_change) --work $$($(2)_change_work) \
	  --reports $$($(2)_change_reports) --out $$@

.PHONY: $(2)-metal-change
$(2)-metal-change: $$($(2)_change_reports)/eco_report.txt
endif
endef

$(eval $(call metal_change,acu_slice,slice))
$(eval $(call metal_change,acu,top))
