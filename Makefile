# Frigate-LCS build

SHELL := /bin/bash
include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3

PART_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))

PART = build/lcs_part
TOP = build/lcs_top
SYNTH_DIR = build/synth
STAGES = flow/stages/load.tcl flow/stages/report.tcl flow/stages/shift.tcl $(wildcard flow/scan/*.tcl) $(LAYOUT_HOOKS)

.DELETE_ON_ERROR:
.PHONY: synth-part floorplan-part place-part cts-part route-part finish-part views-part synth-top floorplan-top place-top \
  cts-top route-top finish-top place finish feeds images FORCE

synth-part: $(PART)/synth.v
floorplan-part: $(PART)/floorplan.odb
place-part: $(PART)/place.odb
cts-part: $(PART)/cts.odb
route-part: $(PART)/route.odb
finish-part: $(PART)/final.gds
views-part: $(PART)/views/lcs_part_slow.lib
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
finish-top: $(TOP)/final.gds
place: place-part place-top
finish: finish-part finish-top
feeds: $(PART)/feeds.toml $(TOP)/feeds.toml
images: $(PART)/place.png $(TOP)/place.png $(PART)/final.png $(TOP)/final.png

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
	$(call stamp,$(PART)/floorplan.odb flow/stages/place.tcl flow/stages/spares.tcl $(STAGES) $(wildcard flow/lcs_part/*.tcl) constraints/lcs_part.func.sdc)

$(PART)/views.stamp: $(PART)/final.odb FORCE
	$(call stamp,$(PART)/final.odb $(PART)/final.spef flow/stages/views.tcl $(STAGES) $(wildcard flow/lcs_part/*.tcl) constraints/lcs_part.func.sdc)

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(PART)/views/lcs_part_slow.lib FORCE
	$(call stamp,$(TOP)/synth.v $(PART)/views/lcs_part.lef $(PART)/views/lcs_part_slow.lib flow/stages/floorplan.tcl $(STAGES) $(wildcard flow/lcs_top/*.tcl) constraints/lcs_top.func.sdc)

$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	$(call stamp,$(TOP)/floorplan.odb flow/stages/place.tcl flow/stages/spares.tcl $(STAGES) $(wildcard flow/lcs_top/*.tcl) constraints/lcs_top.func.sdc)

$(PART)/floorplan.odb: $(PART)/floorplan.stamp
	BLOCK=lcs_part $(PNR) flow/stages/floorplan.tcl 2>&1 | tee $(PART)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(PART)/place.odb: $(PART)/place.stamp
	BLOCK=lcs_part $(PNR) flow/stages/place.tcl 2>&1 | tee $(PART)/place.log; test $${PIPESTATUS[0]} -eq 0

# Tree, routing and finishing, the same scripts and rules for both levels
# Stamps and databases made by these pattern rules are kept, or make would delete them as intermediate files.
.PRECIOUS: build/%/cts.stamp build/%/route.stamp build/%/finish.stamp build/%/cts.odb build/%/route.odb build/%/final.odb
build/%/cts.stamp: build/%/place.odb FORCE
	$(call stamp,build/$*/place.odb flow/stages/cts.tcl $(STAGES) $(wildcard flow/$*/*.tcl) constraints/$*.func.sdc)

build/%/route.stamp: build/%/cts.odb FORCE
	$(call stamp,build/$*/cts.odb flow/stages/route.tcl $(STAGES) $(wildcard flow/$*/*.tcl) constraints/$*.func.sdc)

build/%/finish.stamp: build/%/route.odb FORCE
	$(call stamp,build/$*/route.odb flow/stages/finish.tcl flow/stages/extract.tcl $(STAGES) $(wildcard flow/$*/*.tcl) constraints/$*.func.sdc)

# The top's last repair reads its routed layout as sign-off extracts it, with OpenROAD and the kit's rules
$(TOP)/route_signoff.spef: $(TOP)/route.odb flow/stages/extract.tcl
	BLOCK=lcs_top DEF=$(TOP)/route.def SPEF=$@ VIEWS=$(PART)/views $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  flow/stages/extract.tcl > $(TOP)/route_signoff.log 2>&1 || { tail -n 5 $(TOP)/route_signoff.log; exit 1; }
	tail -n 1 $(TOP)/route_signoff.log

$(TOP)/final.odb: $(TOP)/route_signoff.spef

build/%/cts.odb: build/%/cts.stamp
	BLOCK=$* $(PNR) flow/stages/cts.tcl 2>&1 | tee build/$*/cts.log; test $${PIPESTATUS[0]} -eq 0

build/%/route.odb: build/%/route.stamp
	BLOCK=$* $(PNR) flow/stages/route.tcl 2>&1 | tee build/$*/route.log; test $${PIPESTATUS[0]} -eq 0

# The finishing stage also writes final.def, final.v and final.spef
build/%/final.odb: build/%/finish.stamp
	BLOCK=$* $(PNR) flow/stages/finish.tcl 2>&1 | tee build/$*/finish.log; test $${PIPESTATUS[0]} -eq 0

# GDS, merged by KLayout from the DEF, the cells' layouts and those of hardened blocks
build/%/final.gds: build/%/final.odb flow/stages/gds.py
	BLOCK=$* $(PYTHON_EXE) flow/stages/gds.py 2>&1 | tee build/$*/gds.log; test $${PIPESTATUS[0]} -eq 0

$(TOP)/final.gds: $(PART)/final.gds

# Supply feed points for sign-off's drop analysis, copied by hand into the [power] table of the level's configuration
build/%/feeds.toml: build/%/final.odb flow/stages/feeds.tcl
	BLOCK=$* $(PNR) flow/stages/feeds.tcl 2>&1 | tee build/$*/feeds.log; test $${PIPESTATUS[0]} -eq 0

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

build/%/final.png: build/%/final.odb flow/stages/image.tcl
	BLOCK=$* STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/stages/image.tcl

FORCE:

# Project checks of the placed levels
# Every check of both levels runs and prints its figure before the target fails.
.PHONY: check-place
check-place:
	@mkdir -p build/checks
	@status=0; \
	for level in lcs_part lcs_top; do \
	  python3 scripts/check_floorplan.py --level $$level > build/checks/$$level.floorplan.txt 2>&1 || status=1; \
	  cat build/checks/$$level.floorplan.txt; \
	  python3 scripts/check_netlist.py build/$$level/place.v > build/checks/$$level.netlist.txt 2>&1 || status=1; \
	  cat build/checks/$$level.netlist.txt; \
	done; \
	exit $$status

# Netlist checks: equivalence, scan shift and four-state reset
# These read the netlists that the flow left in build/ and never start the flow themselves.
EQUIV_STAGE ?= place
.PHONY: equiv-part equiv-top equiv-final scan-sim xcheck

equiv-part:
	$(EQUIV_CHECK) designs/lcs_part.json $(PART)/$(EQUIV_STAGE).v build/equiv/lcs_part_$(EQUIV_STAGE)

equiv-top:
	$(EQUIV_CHECK) design.json $(TOP)/$(EQUIV_STAGE).v build/equiv/lcs_top_$(EQUIV_STAGE) lcs_part

# Both routed netlists; the top's check runs even when the partition's fails
equiv-final:
	@status=0; \
	$(EQUIV_CHECK) designs/lcs_part.json $(PART)/final.v build/equiv/lcs_part_final || status=1; \
	$(EQUIV_CHECK) design.json $(TOP)/final.v build/equiv/lcs_top_final lcs_part || status=1; \
	exit $$status

scan-sim:
	GATE_SIM='$(GATE_SIM)' tests/scan/run.sh

xcheck:
	GATE_SIM='$(GATE_SIM)' tests/xcheck/run.sh

# The top-level bench's group exponents on the routed netlists of both levels, and once on a netlist that drops one
.PHONY: header-netlist header-netlist-bad
header-netlist:
	SIM='$(SIM)' THREADS=$(POWER_THREADS) bash tests/header_netlist/run.sh

header-netlist-bad:
	SIM='$(SIM)' THREADS=$(POWER_THREADS) bash tests/header_netlist/bad.sh

# Flat timing across the hierarchy
# Each mode and corner is timed in a session of its own, on the routed netlists and parasitics that the flow left in
# build/. Every session runs and prints its figures before the target fails.
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow typical fast
.PHONY: flat-timing flat-timing-test
flat-timing flat-timing-test: THREADS = $(CHECK_THREADS)

flat-timing:
	@mkdir -p build/flat_timing
	@status=0; start=$$SECONDS; : > build/flat_timing/summary.txt; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    session=build/flat_timing/$${mode}_$$corner; \
	    rm -rf $$session; \
	    mkdir -p $$session; \
	    MODE=$$mode CORNER=$$corner $(PNR) scripts/flat_timing.tcl 2>&1 | tee $$session/session.log \
	      | grep --line-buffered -E '^(flat:|Error|\[ERROR)'; \
	    test $${PIPESTATUS[0]} -eq 0 || status=1; \
	    if [ -s $$session/summary.txt ]; then \
	      tee -a build/flat_timing/summary.txt < $$session/summary.txt; \
	    else \
	      echo "flat timing $$mode $$corner: FAIL, no summary, see $$session/session.log" | tee -a build/flat_timing/summary.txt; \
	      status=1; \
	    fi; \
	    echo | tee -a build/flat_timing/summary.txt; \
	  done; \
	done; \
	echo "flat timing: $$([ $$status -eq 0 ] && echo PASS || echo FAIL), $$((SECONDS - start)) s" \
	  | tee -a build/flat_timing/summary.txt; \
	exit $$status

flat-timing-test:
	PNR='$(PNR)' tests/flat_timing/run.sh

# Power, memory enables, IR at 1.25 times and the memory test on the netlists
# These read the RTL, the routed levels and the sign-off reports in build/, and never start the flow themselves.
# power-cells takes its windows from power-sram, and power-ir the reports of a full sign-off run of both levels.
POWER_DIR = build/power
POWER_THREADS ?= 4
POWER_RTL_SIM = $(SIM) --threads $(POWER_THREADS)
POWER_NETLIST_SIM = env SIM="$(SIM)" THREADS=$(POWER_THREADS) tools/netlist_sim.sh
POWER_OPENROAD = $(OPENROAD) -threads $(POWER_THREADS) -no_splash -exit
POWER_SIGNOFF ?= build/signoff
MBIST_STAGE ?= final
.PHONY: power power-sram power-cells power-ir power-mbist power-bad power-figures

power-sram:
	python3 scripts/power_sram.py --run --sim '$(POWER_RTL_SIM)' --out $(POWER_DIR)/sram

power-cells:
	python3 scripts/power_cells.py --windows $(POWER_DIR)/sram/duties.json --out $(POWER_DIR)/cells \
	  --netlist-sim '$(POWER_NETLIST_SIM)' --openroad '$(POWER_OPENROAD)'

power-ir:
	python3 scripts/power_ir.py --part $(POWER_SIGNOFF)/lcs_part --top $(POWER_SIGNOFF)/lcs_top

power-mbist:
	python3 scripts/power_mbist.py --stage $(MBIST_STAGE) --out $(POWER_DIR)/mbist --netlist-sim '$(POWER_NETLIST_SIM)'

# Memory test on the routed netlists, good and with one faulty macro of each type
MBIST_DIR ?= build/mbist_final
MBIST_CASES ?= tests/bist_fault/netlist/cases.txt
.PHONY: mbist-final
mbist-final:
	python3 scripts/power_mbist.py --stage final --out $(MBIST_DIR) --netlist-sim '$(POWER_NETLIST_SIM)' \
	  --faults $(MBIST_CASES)

# Every check runs and prints its figures before the target fails
power:
	@status=0; \
	$(MAKE) --no-print-directory power-sram || status=1; \
	$(MAKE) --no-print-directory power-cells || status=1; \
	$(MAKE) --no-print-directory power-ir || status=1; \
	$(MAKE) --no-print-directory power-mbist || status=1; \
	exit $$status

# Power and drop tables of the integration notes, from the last power and sign-off runs
power-figures:
	python3 scripts/power_figures.py --part $(POWER_SIGNOFF)/lcs_part --top $(POWER_SIGNOFF)/lcs_top \
	  --sram $(POWER_DIR)/sram --cells $(POWER_DIR)/cells/power.json --out doc/power_figures.rst

# The scripts on good and bad inputs
power-bad:
	SIM='$(POWER_RTL_SIM)' NETLIST_SIM='$(POWER_NETLIST_SIM)' tests/power/run_bad.sh

# Worst setup and hold paths of both levels, from the last whole sign-off runs
.PHONY: worst-paths records-test
worst-paths:
	python3 scripts/worst_paths.py --signoff $(POWER_SIGNOFF) --levels lcs_part,lcs_top --output runs/worst-paths.rst

# The record scripts on good and bad inputs, which need a whole build
records-test:
	OUT=build/records BUILD=build tests/cases/records/run.sh

# Drop maps of both levels, from the pin voltages of the last whole sign-off runs
.PHONY: drop-maps
drop-maps:
	python3 scripts/ir_map.py build/signoff/lcs_part/ir/VDD.voltage.csv doc/images/lcs_part_ir_vdd.png --scale 0.9
	python3 scripts/ir_map.py build/signoff/lcs_part/ir/VSS.voltage.csv doc/images/lcs_part_ir_vss.png --scale 0.9 --ground
	python3 scripts/ir_map.py build/signoff/lcs_top/ir/VDD.voltage.csv doc/images/lcs_top_ir_vdd.png --scale 0.9 --zoom 1
	python3 scripts/ir_map.py build/signoff/lcs_top/ir/VSS.voltage.csv doc/images/lcs_top_ir_vss.png --scale 0.9 --zoom 1 --ground

# Drop sensitivity of the partition grid, from the powers of the last whole sign-off run
IR_CASES = base: lower_ideal:M1,0.01,V1,0.01,M2,0.01,V2,0.01,M3,0.01,V3,0.01,M4,0.01,V4,0.01 \
  upper_ideal:M5,0.01,M6,0.01 m6_double:M6,0.5 upper_double:M5,0.5,M6,0.5 \
  upper_vias_double:M5,0.5,M6,0.5,V2,0.5,V3,0.5,V4,0.5
.PHONY: ir-sensitivity
ir-sensitivity:
	@test -f build/signoff/lcs_part/power/instances.tsv || { echo "ir-sensitivity: no sign-off power report"; exit 1; }
	@for entry in $(IR_CASES); do \
	  BLOCK=lcs_part CASE=$${entry%%:*} SCALES="$$(echo $${entry#*:} | tr , ' ')" \
	    POWER_TSV=build/signoff/lcs_part/power/instances.tsv $(PNR) scripts/ir_sensitivity.tcl \
	    > build/lcs_part/ir_sensitivity_$${entry%%:*}.log 2>&1 || { tail -n 3 build/lcs_part/ir_sensitivity_$${entry%%:*}.log; exit 1; }; \
	  grep '^ir_sensitivity:' build/lcs_part/ir_sensitivity_$${entry%%:*}.log; \
	done

# Sign-off and hand-off
# make signoff rebuilds both levels to GDS, runs the sign-off command on each and then the project's own checks,
# and fails if any of them fails, after all have run.
.PHONY: signoff signoff-part signoff-top check-final views handoff picture ci

# SIGNOFF_FLAGS takes --record for the runs whose figures go into runs/signoff.csv, or --release.
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=

signoff-part: finish-part views-part
	signoff run signoff/lcs_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: finish-top
	signoff run signoff/lcs_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

check-final:
	@mkdir -p build/checks
	@status=0; \
	for level in lcs_part lcs_top; do \
	  python3 scripts/check_floorplan.py --level $$level --def build/$$level/final.def --routed || status=1; \
	  python3 scripts/check_netlist.py build/$$level/final.v || status=1; \
	done; \
	exit $$status

signoff:
	@status=0; \
	$(MAKE) signoff-part || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k check-final equiv-final scan-sim xcheck flat-timing power mbist-final header-netlist views hold-gap || status=1; \
	$(MAKE) power-figures || status=1; \
	$(MAKE) worst-paths || status=1; \
	exit $$status

# Hand-off views of both levels, collected from the routed builds
# Each level gets its GDS, netlist, abstract, and Liberty, SPEF and SDC for each mode at three corners. The SDC is
# written back by the timer from the project's constraints on the routed netlist, so it sources nothing.
HANDOFF ?= build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_OPENROAD = $(OPENROAD) -threads 2 -no_splash -exit
SDC_COMMANDS = current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency \
  set_clock_transition set_propagated_clock set_clock_groups set_clock_gating_check set_input_delay set_output_delay \
  set_input_transition set_driving_cell set_load set_case_analysis set_timing_derate set_false_path \
  set_multicycle_path set_max_delay set_min_delay set_disable_timing set_max_transition set_max_capacitance \
  set_max_fanout set_operating_conditions
SDC_OBJECTS = list get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins all_inputs all_outputs \
  all_clocks all_registers
empty :=
space := $(empty) $(empty)
either = $(subst $(space),|,$(strip $(1)))
.PHONY: views-check

views: finish views-part $(PART)/spares.csv $(TOP)/spares.csv
	$(MAKE) --no-print-directory handoff

# The hand-off itself, from the routed builds as they stand
handoff:
	for corner in slow typical fast; do \
	  BLOCK=lcs_top CORNER=$$corner $(PNR) flow/stages/views.tcl > $(TOP)/views_$$corner.log 2>&1 || exit 1; \
	done
	@mkdir -p $(HANDOFF)/logs
	python3 scripts/kit_liberty.py --out $(HANDOFF)/liberty
	@for level in lcs_part lcs_top; do \
	  out=$(HANDOFF)/$$level; \
	  mkdir -p $$out; \
	  rm -f $$out/*.gds $$out/*.v $$out/*.lef $$out/*.lib $$out/*.spef $$out/*.sdc $$out/*.csv; \
	  cp build/$$level/final.gds $$out/$$level.gds; \
	  cp build/$$level/final.v $$out/$$level.v; \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib $$out/; \
	  cp build/$$level/spares.csv $$out/$$level.spares.csv; \
	  log=$(HANDOFF)/logs/$$level.spef.log; \
	  BLOCK=$$level HANDOFF=$(HANDOFF) $(HANDOFF_OPENROAD) flow/stages/handoff_spef.tcl > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	  tail -n 1 $$log; \
	  for corner in $(HANDOFF_CORNERS); do \
	    { echo "// $$level at the $$corner corner. The kit has one extraction rule set, so every corner's file holds the same parasitics."; \
	      cat $$out/$$level.spef; } > $$out/$${level}_$$corner.spef; \
	  done; \
	  rm $$out/$$level.spef; \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      log=$(HANDOFF)/logs/$$level.$$mode.$$corner.sdc.log; \
	      BLOCK=$$level MODE=$$mode CORNER=$$corner HANDOFF=$(HANDOFF) LIBERTY=$(HANDOFF)/liberty $(HANDOFF_OPENROAD) flow/stages/handoff.tcl > $$log 2>&1 \
	        || { tail -n 5 $$log; exit 1; }; \
	      tail -n 1 $$log; \
	    done; \
	  done; \
	done
	@# Hold every hand-off SDC to plain commands on design objects, with nothing sourced
	@status=0; \
	for file in $(HANDOFF)/lcs_*/*.sdc; do \
	  sed -e :a -e '/\\$$/N; s/\\\n//; ta' $$file | grep -v -E '^[[:space:]]*(#|$$)' > $(HANDOFF)/logs/sdc_commands.txt; \
	  if grep -E '^[[:space:]]*(source|read_sdc|include)([[:space:]]|$$)' $(HANDOFF)/logs/sdc_commands.txt; then \
	    echo "views: $$file sources another file"; status=1; \
	  fi; \
	  if grep -v -E '^($(call either,$(SDC_COMMANDS))) ' $(HANDOFF)/logs/sdc_commands.txt | head -n 3 | grep .; then \
	    echo "views: $$file holds commands that are not plain SDC"; status=1; \
	  fi; \
	  if sed -e 's/{[^}]*}//g' $(HANDOFF)/logs/sdc_commands.txt | grep -o -E '\[[^] ]*|\$$' \
	    | grep -v -x -E '\[($(call either,$(SDC_OBJECTS)))' | sort -u | grep .; then \
	    echo "views: $$file holds expressions other than object queries"; status=1; \
	  fi; \
	done; \
	echo "views: $$(ls $(HANDOFF)/lcs_*/*.sdc | wc -l) SDC files, $$([ $$status -eq 0 ] && echo plain || echo FAIL)"; \
	exit $$status
	@ls -l $(HANDOFF)/lcs_part $(HANDOFF)/lcs_top
	$(MAKE) --no-print-directory views-check

# Read-back check of the hand-off views
# Each level, mode and corner is timed in a fresh session from the hand-off folder alone, and its worst setup and
# hold slack are held to the sign-off run's within 1 ps. Every session runs and prints its figures before the target
# fails.
VIEWS_LEVELS ?= lcs_part lcs_top
VIEWS_MODES ?= $(HANDOFF_MODES)
VIEWS_CORNERS ?= $(HANDOFF_CORNERS)
VIEWS_SIGNOFF ?= build/signoff

views-check:
	@mkdir -p $(HANDOFF)/check $(HANDOFF)/logs
	@status=0; start=$$SECONDS; summary=$(HANDOFF)/check/summary.txt; : > $$summary; \
	for level in $(VIEWS_LEVELS); do \
	  for mode in $(VIEWS_MODES); do \
	    for corner in $(VIEWS_CORNERS); do \
	      log=$(HANDOFF)/logs/$$level.$$mode.$$corner.check.log; \
	      LEVEL=$$level MODE=$$mode CORNER=$$corner HANDOFF=$(HANDOFF) LIBERTY=$(HANDOFF)/liberty SIGNOFF=$(VIEWS_SIGNOFF) CHECK_OUT=$(HANDOFF)/check \
	        $(HANDOFF_OPENROAD) scripts/check_views.tcl > $$log 2>&1 || status=1; \
	      if grep -q '^check_views: .*: \(PASS\|FAIL\)$$' $$log; then \
	        grep '^check_views: ' $$log | tee -a $$summary; \
	      else \
	        echo "check_views: $$level $$mode $$corner: FAIL, the session ended early, see $$log" | tee -a $$summary; \
	        status=1; \
	      fi; \
	    done; \
	  done; \
	done; \
	echo "views-check: $$([ $$status -eq 0 ] && echo PASS || echo FAIL), $$((SECONDS - start)) s" | tee -a $$summary; \
	exit $$status

# Gap between the top's last hold repair and sign-off, endpoint by endpoint, from the last whole sign-off run
.PHONY: hold-gap
HOLD_GAP = build/hold_gap
$(TOP)/final_signoff.spef: $(TOP)/final.odb flow/stages/extract.tcl
	BLOCK=lcs_top DEF=$(TOP)/final.def SPEF=$@ VIEWS=$(PART)/views $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  flow/stages/extract.tcl > $(TOP)/final_signoff.log 2>&1 || { tail -n 5 $(TOP)/final_signoff.log; exit 1; }

hold-gap: $(TOP)/final_signoff.spef
	@mkdir -p $(HOLD_GAP)
	BLOCK=lcs_top SPEF=$(TOP)/final_signoff.spef LIMIT=40 OUT=$(HOLD_GAP)/flow.tsv $(PNR) scripts/hold_gap.tcl \
	  > $(HOLD_GAP)/flow.log 2>&1 || { tail -n 5 $(HOLD_GAP)/flow.log; exit 1; }
	tail -n 1 $(HOLD_GAP)/flow.log
	python3 scripts/hold_gap.py --flow $(HOLD_GAP)/flow.tsv --window 20 \
	  --signoff $(POWER_SIGNOFF)/lcs_top/timing/func/FF/sta.tsv $(POWER_SIGNOFF)/lcs_top/timing/shift/FF/sta.tsv \
	  | tee $(HOLD_GAP)/summary.txt; test $${PIPESTATUS[0]} -eq 0

# Spare map of a routed level, for the hand-off views
build/%/spares.csv: build/%/final.odb flow/stages/spare_map.tcl
	BLOCK=$* $(PNR) flow/stages/spare_map.tcl > build/$*/spare_map.log 2>&1 || { tail -n 5 build/$*/spare_map.log; exit 1; }
	tail -n 1 build/$*/spare_map.log

# Picture of the partition's spare cells, drawn by OpenROAD from the DEF
.PHONY: picture-spares
picture-spares: doc/images/lcs_part_spares.png

doc/images/lcs_part_spares.png: $(PART)/final.odb flow/stages/spares_image.tcl
	BLOCK=lcs_part OUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit flow/stages/spares_image.tcl

# README picture, drawn from the routed GDS
picture: doc/images/lcs_top.png

doc/images/lcs_top.png: $(TOP)/final.gds flow/stages/picture.py
	BLOCK=lcs_top WIDTH=900 $(PYTHON_EXE) flow/stages/picture.py $@

ci:
	bash tests/ci.sh
