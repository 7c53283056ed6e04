# Release 1.2's make targets for the group-exponent ECO, as they stand in the Makefile of commit a8817fc.
# They run only there: this tree's Makefile does not include this file, and its build and CI read nothing in eco/.

# Release 1.2: the group-exponent ECO on release 1.1's routed top
# The patched copy under build/eco holds the sources with the ECO's patches applied, and sees the ECO'd top as its
# build/lcs_top and its sign-off run as build/signoff/lcs_top. Only targets without layout prerequisites run there, so
# that it never builds a top of its own.
ECO = group_exponents
ECO_SRC = build/eco/$(ECO)
ECO_DESIGN = build/eco/$(ECO).json
ECO_TOP = build/lcs_top_eco
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC)
ECO_SOURCES = $(sort $(shell find rtl tb model tests tools scripts flow constraints designs -type f)) design.json Makefile
.PHONY: eco-source synth-top-eco finish-top-eco signoff-top-eco check-final-eco equiv-final-eco scan-sim-eco \
  xcheck-eco flat-timing-eco power-eco mbist-final-eco views-eco power-figures-eco signoff-eco picture-eco header-netlist-eco

eco-source: $(ECO_DESIGN)
synth-top-eco: $(ECO_TOP)/synth.v
finish-top-eco: $(ECO_TOP)/final.gds

build/eco/$(ECO).stamp: FORCE
	$(call stamp,$(sort $(wildcard eco/$(ECO)/*.patch)) scripts/eco_source.py $(ECO_SOURCES))

$(ECO_DESIGN): build/eco/$(ECO).stamp
	python3 scripts/eco_source.py --eco eco/$(ECO) --out $(ECO_SRC) --design $@

# The patched RTL, synthesized as the top always is
$(ECO_TOP)/synth.v: $(ECO_DESIGN)
	@mkdir -p $(ECO_TOP)
	rm -f $@
	$(ECO_MAKE) synth-top

# The ECO stage on release 1.1's routed top, which writes the ECO'd top's database, DEF, netlist and parasitics
$(ECO_TOP)/eco.stamp: $(TOP)/final.odb FORCE
	$(call stamp,$(TOP)/final.odb $(TOP)/scan_chains.txt flow/eco/$(ECO).tcl $(STAGES) $(wildcard flow/lcs_top/*.tcl) constraints/lcs_top.func.sdc)

$(ECO_TOP)/final.odb: $(ECO_TOP)/eco.stamp
	BLOCK=lcs_top $(PNR) flow/eco/$(ECO).tcl 2>&1 | tee $(ECO_TOP)/eco.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_TOP)/final.gds: $(PART)/final.gds

signoff-top-eco: finish-top-eco synth-top-eco
	signoff run signoff/lcs_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Project checks of the ECO'd top, run in the patched copy on its layouts and sign-off runs
check-final-eco: finish-top-eco eco-source
	cd $(ECO_SRC) && python3 scripts/check_floorplan.py --level lcs_top --def build/lcs_top/final.def --routed && \
	  python3 scripts/check_netlist.py build/lcs_top/final.v

equiv-final-eco: finish-top-eco synth-top-eco
	$(ECO_MAKE) EQUIV_STAGE=final equiv-top

scan-sim-eco xcheck-eco flat-timing-eco mbist-final-eco: finish-top-eco eco-source
	$(ECO_MAKE) $(patsubst %-eco,%,$@)

power-eco: finish-top-eco eco-source
	$(ECO_MAKE) power

# The patched bench on release 1.1's routed netlists, which must fail on the group exponents alone
header-netlist-eco: finish-top eco-source
	SIM='$(SIM)' THREADS=$(POWER_THREADS) bash $(ECO_SRC)/tests/header_netlist/run.sh $(CURDIR)/$(PART)/final.v $(CURDIR)/$(TOP)/final.v

views-eco: finish-top-eco eco-source views-part
	$(ECO_MAKE) HANDOFF=../../handoff_eco handoff

# Power tables of release 1.2 beside release 1.1's
power-figures-eco:
	python3 scripts/power_figures.py --part $(POWER_SIGNOFF)/lcs_part --top $(POWER_SIGNOFF)/lcs_top_eco --top-name lcs_top_eco \
	  --sram $(ECO_SRC)/$(POWER_DIR)/sram --cells $(ECO_SRC)/$(POWER_DIR)/cells/power.json --out doc/power_figures_eco.rst

signoff-eco:
	@status=0; \
	$(MAKE) signoff-top-eco || status=1; \
	$(MAKE) -k check-final-eco equiv-final-eco scan-sim-eco xcheck-eco flat-timing-eco power-eco mbist-final-eco views-eco \
	  header-netlist-eco || status=1; \
	$(MAKE) power-figures-eco || status=1; \
	exit $$status

# Picture of the ECO's cells on the ECO'd top, drawn by OpenROAD from the DEF
picture-eco: doc/images/lcs_top_eco.png

doc/images/lcs_top_eco.png: $(ECO_TOP)/final.odb flow/eco/image.tcl
	OUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit flow/eco/image.tcl
