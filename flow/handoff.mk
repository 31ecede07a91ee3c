# hand-off views of both levels from the final databases, each read back once
# by the tool that takes it in
handoff_dir := $(BUILD)/handoff
# The top is handed off from its metal-only change. Release 1.1's top is
# handed off with handoff_top_dir=$(BUILD)/acu.
handoff_top_dir ?= $(if $(top_change_dir),$(top_change_dir),$(BUILD)/acu_change)
handoff_work := $(handoff_dir)/work
handoff_modes := func shift
acu_slice_handoff_corners := SS TT FF
acu_handoff_corners := SS FF
# largest difference in slack, in ps, between a read-back and the applied constraints
handoff_tolerance_ps := 2
STA := sta -no_splash -exit

define newline


endef

# handoff_run NAME, SETTINGS, TOOL AND SCRIPT
handoff_run = env $(2) THREADS=$(THREADS) /usr/bin/time -f '$(1) %e s %M KB' -a -o $(handoff_work)/times.txt $(3) \
  > $(handoff_work)/$(1).log 2>&1 || { grep -v 'ORD-2011\|STA-1212\|STA-1010' $(handoff_work)/$(1).log | tail -20; exit 1; }

# handoff_check NAME, SETTINGS, TOOL AND SCRIPT: the check's verdict joins the read-back record
handoff_check = $(call handoff_run,$(1),$(2),$(3)); grep '^handoff PASS' $(handoff_work)/$(1).log >> $@.partial

# the views of one level: GDS, SPEF, netlists and SDC by mode and corner
# handoff_level LEVEL, FINAL FOLDER
define handoff_level
$(1)_handoff := $(handoff_dir)/$(1)
$(1)_handoff_libs := $$(foreach corner,$$($(1)_handoff_corners),$$($(1)_handoff)/$(1)_$$(corner).lib)
$(1)_handoff_sdcs := $$(foreach mode,$(handoff_modes),$$(foreach corner,$$($(1)_handoff_corners),$$($(1)_handoff)/$(1)_$$(mode)_$$(corner).sdc))
$(1)_handoff_views := $$($(1)_handoff)/$(1).gds $$($(1)_handoff)/$(1).lef $$($(1)_handoff_libs) $$($(1)_handoff)/$(1).v \
  $$($(1)_handoff)/$(1)_physical.v $$($(1)_handoff)/$(1).spef $$($(1)_handoff_sdcs) $$($(1)_handoff)/$(1)_scan.txt

$(handoff_work)/$(1)_views.stamp: $(2)/6_final.odb $(2)/6_final.gds flow/extract.tcl flow/handoff_netlist.tcl flow/handoff_sdc.tcl \
    flow/handoff_slack.tcl flow/libraries.tcl flow/$(1)_settings.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc \
    constraints/$(1).sdc scripts/scan_shift scripts/spare_cells.py $$($(1)_handoff_inputs) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $$($(1)_handoff_corners)
$$($(1)_handoff_views) &: $(handoff_work)/$(1)_views.stamp
	rm -rf $$($(1)_handoff)
	mkdir -p $$($(1)_handoff) $(handoff_work)
	cp $(2)/6_final.gds $$($(1)_handoff)/$(1).gds
	$$(call handoff_run,$(1)_extract,ODB=$(2)/6_final.odb SPEF=$$($(1)_handoff)/$(1).spef,$(OPENROAD) flow/extract.tcl)
	$$(call handoff_run,$(1)_netlist,LEVEL=$(1) ODB=$(2)/6_final.odb VIEWS=$$($(1)_handoff) COUNTS=$(handoff_work)/$(1)_netlist.counts,$(OPENROAD) flow/handoff_netlist.tcl)
	$$(call handoff_run,$(1)_scan,,scripts/scan_shift $(1) $$($(1)_handoff)/$(1).v $$($(1)_handoff_scan_block) \
	  --describe $$($(1)_handoff)/$(1)_scan.txt --build $(handoff_work)/$(1)_scan)
	$$($(1)_handoff_abstract)
	$$(foreach mode,$(handoff_modes),$$(foreach corner,$$($(1)_handoff_corners),$$(call handoff_run,$(1)_sdc_$$(mode)_$$(corner),\
	  LEVEL=$(1) MODE=$$(mode) CORNER=$$(corner) ODB=$(2)/6_final.odb VIEWS=$$($(1)_handoff) WORK=$(handoff_work) SLICE_VIEWS=$(handoff_dir)/acu_slice \
	  REFERENCE=$(handoff_work)/$(1)_$$(mode)_$$(corner).reference SDC_FILES="constraints/$(1)_$$(mode).sdc constraints/$(1).sdc",\
	  $(OPENROAD) flow/handoff_sdc.tcl)$$(newline)))

# read-back: GDS in KLayout, LEF and Liberty in OpenROAD, the physical
# netlist on the cells' LEF, and each SDC in OpenSTA on the netlist and SPEF
$(handoff_work)/$(1)_readback.stamp: $$($(1)_handoff_views) flow/handoff_gds.py flow/handoff_check_abstract.tcl \
    flow/handoff_check_netlist.tcl flow/handoff_readback.tcl flow/handoff_slack.tcl FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $(handoff_tolerance_ps)
$(handoff_work)/$(1)_readback.txt: $(handoff_work)/$(1)_readback.stamp
	rm -f $$@ $$@.partial
	$$(call handoff_check,$(1)_read_gds,,$$$${PYTHON_EXE:-python3} flow/handoff_gds.py $(1) $$($(1)_handoff)/$(1).gds \
	  $$($(1)_handoff)/$(1).lef $(handoff_work)/$(1)_netlist.counts)
	$$(call handoff_check,$(1)_read_abstract,LEVEL=$(1) VIEWS=$$($(1)_handoff),$(OPENROAD) flow/handoff_check_abstract.tcl)
	$$(call handoff_check,$(1)_read_netlist,LEVEL=$(1) VIEWS=$$($(1)_handoff) BLOCK_LEFS="$$($(1)_handoff_block_lefs)" \
	  COUNTS=$(handoff_work)/$(1)_netlist.counts,$(OPENROAD) flow/handoff_check_netlist.tcl)
	$$(foreach mode,$(handoff_modes),$$(foreach corner,$$($(1)_handoff_corners),$$(call handoff_check,$(1)_read_$$(mode)_$$(corner),\
	  LEVEL=$(1) MODE=$$(mode) CORNER=$$(corner) VIEWS=$$($(1)_handoff) SLICE_VIEWS=$(handoff_dir)/acu_slice TOLERANCE_PS=$(handoff_tolerance_ps) \
	  REFERENCE=$(handoff_work)/$(1)_$$(mode)_$$(corner).reference,$(STA) flow/handoff_readback.tcl)$$(newline)))
	mv $$@.partial $$@
endef

# The slice's LEF and Liberty are those the top was built on.
acu_slice_handoff_inputs := $(acu_slice_views)
acu_slice_handoff_block_lefs :=
acu_slice_handoff_scan_block :=
define acu_slice_handoff_abstract
cp $(acu_slice_views) $(acu_slice_handoff)/
endef

# the top's, one session a corner, as the slice's
acu_handoff_inputs := flow/handoff_abstract.tcl $(handoff_dir)/acu_slice/acu_slice.lef $(handoff_dir)/acu_slice/acu_slice.v \
  $(foreach corner,$(acu_handoff_corners),$(handoff_dir)/acu_slice/acu_slice_$(corner).lib)
acu_handoff_block_lefs := $(handoff_dir)/acu_slice/acu_slice.lef
acu_handoff_scan_block := --slice $(handoff_dir)/acu_slice/acu_slice.v
define acu_handoff_abstract
$(foreach corner,$(acu_handoff_corners),$(call handoff_run,acu_abstract_$(corner),\
  LEVEL=acu CORNER=$(corner) ODB=$(handoff_top_dir)/6_final.odb VIEWS=$(acu_handoff) WORK=$(handoff_work) SLICE_VIEWS=$(handoff_dir)/acu_slice \
  SDC_FILES="constraints/acu_func.sdc constraints/acu.sdc",$(OPENROAD) flow/handoff_abstract.tcl)$(newline))
endef

$(eval $(call handoff_level,acu_slice,$(slice_dir)))
$(eval $(call handoff_level,acu,$(handoff_top_dir)))

# without a change the changed top has no rule, so say what to give
ifneq ($(handoff_top_dir),$(top_dir))
ifeq ($(acu_change),)
$(handoff_top_dir)/6_final.odb $(handoff_top_dir)/6_final.gds:
	@echo "handoff: the top is handed off from $(handoff_top_dir), so give its change (acu_change=eco/NAME.change), or handoff_top_dir=$(top_dir) for the unchanged top"; exit 1
endif
endif

.PHONY: handoff
handoff: $(handoff_work)/acu_slice_readback.txt $(handoff_work)/acu_readback.txt
	cat $^
