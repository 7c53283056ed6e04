# Frigate-LCS build

SHELL := /bin/bash
include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

PART_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))

PART = build/lcs_part
TOP = build/lcs_top
SYNTH_DIR = build/synth
STAGES = flow/stages/load.tcl flow/stages/report.tcl $(wildcard flow/scan/*.tcl)

.DELETE_ON_ERROR:
.PHONY: synth-part floorplan-part place-part views-part synth-top floorplan-top place-top place images FORCE

synth-part: $(PART)/synth.v
floorplan-part: $(PART)/floorplan.odb
place-part: $(PART)/place.odb
views-part: $(PART)/views/lcs_part_slow.lib
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb
place: place-part place-top
images: $(PART)/place.png $(TOP)/place.png

# Content stamps
# A stamp holds a sum of the names and contents of its inputs and is rewritten only when that sum changes, so a
# stage runs again when what it reads changes, whatever the dates.
define stamp
@mkdir -p $(@D)
@{ printf '%s\n' $(1); cat $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Synthesis
$(SYNTH_DIR)/%.stamp: FORCE
	$(call stamp,$(if $(filter lcs_part,$*),$(PART_RTL),$(TOP_RTL)) tools/synth.tcl tools/tools.mk constraints/$*.func.sdc)

$(PART)/synth.v: $(SYNTH_DIR)/lcs_part.stamp
	@mkdir -p $(SYNTH_DIR)/lcs_part $(@D)
	rm -f $(SYNTH_DIR)/lcs_part/synth.v
	printf '%s\n' $(PART_RTL) > $(SYNTH_DIR)/lcs_part/sources.f
	$(SYNTH) lcs_part $(SYNTH_DIR)/lcs_part $(SYNTH_DIR)/lcs_part/sources.f 2>&1 | tee $(SYNTH_DIR)/lcs_part/synth.log; test $${PIPESTATUS[0]} -eq 0
	cp $(SYNTH_DIR)/lcs_part/synth.v $@

$(TOP)/synth.v: $(SYNTH_DIR)/lcs_top.stamp
	@mkdir -p $(SYNTH_DIR)/lcs_top $(@D)
	rm -f $(SYNTH_DIR)/lcs_top/synth.v
	printf '%s\n' $(TOP_RTL) > $(SYNTH_DIR)/lcs_top/sources.f
	$(SYNTH) lcs_top $(SYNTH_DIR)/lcs_top $(SYNTH_DIR)/lcs_top/sources.f lcs_part 2>&1 | tee $(SYNTH_DIR)/lcs_top/synth.log; test $${PIPESTATUS[0]} -eq 0
	cp $(SYNTH_DIR)/lcs_top/synth.v $@

# Layout stages, the same scripts for both levels
$(PART)/floorplan.stamp: $(PART)/synth.v FORCE
	$(call stamp,$(PART)/synth.v flow/stages/floorplan.tcl $(STAGES) $(wildcard flow/lcs_part/*.tcl) constraints/lcs_part.func.sdc)

$(PART)/place.stamp: $(PART)/floorplan.odb FORCE
	$(call stamp,$(PART)/floorplan.odb flow/stages/place.tcl $(STAGES) $(wildcard flow/lcs_part/*.tcl) constraints/lcs_part.func.sdc)

$(PART)/views.stamp: $(PART)/place.odb FORCE
	$(call stamp,$(PART)/place.odb flow/stages/views.tcl $(STAGES) $(wildcard flow/lcs_part/*.tcl) constraints/lcs_part.func.sdc)

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(PART)/views/lcs_part_slow.lib FORCE
	$(call stamp,$(TOP)/synth.v $(PART)/views/lcs_part.lef $(PART)/views/lcs_part_slow.lib flow/stages/floorplan.tcl $(STAGES) $(wildcard flow/lcs_top/*.tcl) constraints/lcs_top.func.sdc)

$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	$(call stamp,$(TOP)/floorplan.odb flow/stages/place.tcl $(STAGES) $(wildcard flow/lcs_top/*.tcl) constraints/lcs_top.func.sdc)

$(PART)/floorplan.odb: $(PART)/floorplan.stamp
	BLOCK=lcs_part $(PNR) flow/stages/floorplan.tcl 2>&1 | tee $(PART)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(PART)/place.odb: $(PART)/place.stamp
	BLOCK=lcs_part $(PNR) flow/stages/place.tcl 2>&1 | tee $(PART)/place.log; test $${PIPESTATUS[0]} -eq 0

# Timing views at three corners, each in a session of its own, and the abstract with the slow one
$(PART)/views/lcs_part_slow.lib: $(PART)/views.stamp
	for corner in slow typical fast; do \
	  BLOCK=lcs_part CORNER=$$corner $(PNR) flow/stages/views.tcl > $(PART)/views_$$corner.log 2>&1 || exit 1; \
	  tail -n 2 $(PART)/views_$$corner.log; \
	done

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	BLOCK=lcs_top $(PNR) flow/stages/floorplan.tcl 2>&1 | tee $(TOP)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(TOP)/place.odb: $(TOP)/place.stamp
	BLOCK=lcs_top $(PNR) flow/stages/place.tcl 2>&1 | tee $(TOP)/place.log; test $${PIPESTATUS[0]} -eq 0

# Pictures, drawn by OpenROAD from the DEF
build/%/place.png: build/%/place.odb flow/stages/image.tcl
	BLOCK=$* STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/stages/image.tcl

FORCE:
