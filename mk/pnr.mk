PYTHON_EXE ?= python3
NQE_BUILD ?= build/nqe
NQE_NETLIST ?= $(NQE_BUILD)/synth.v
NQE_SETUP ?= flow/setup.tcl
NQE_SDC ?= constraints/func.sdc
PNR_CPUS ?= 0-$(shell expr $(THREADS) - 1)

export NQE_BUILD NQE_NETLIST NQE_SETUP

# a constraint that matches nothing fails the stage like an error does
pnr_run = mkdir -p $(NQE_BUILD)/logs && \
	taskset -c $(PNR_CPUS) openroad -no_init -exit $(1) > $(NQE_BUILD)/logs/$(2).log 2>&1 || \
	{ tail -20 $(NQE_BUILD)/logs/$(2).log; exit 1; } ; \
	! grep -E "STA-[0-9]+\] [a-z_ ]+ '[^']*' not found" $(NQE_BUILD)/logs/$(2).log || \
	{ rm -f $(NQE_BUILD)/$(2).odb; exit 1; }

# A stage reruns when the content of its inputs changes. Each stamp lists the
# hashes of a stage's inputs and of the stamp before it, and is rewritten only
# when that list differs, so touching a file without changing it reruns nothing.
stamp = sha256sum $(2) > $(1).new && \
	{ cmp -s $(1).new $(1) && rm -f $(1).new || mv $(1).new $(1); }

stack_files = $(shell find build/stack -type f 2>/dev/null | sort)
common_inputs = $(NQE_SETUP) flow/views.tcl flow/wire_rc.tcl $(NQE_SDC) $(stack_files)

.PHONY: floorplan gpl place cts route eco final gds check-floorplan check-floorplan-case place-picture FORCE
FORCE:

floorplan: $(NQE_BUILD)/2_floorplan.odb
gpl: $(NQE_BUILD)/3_gpl.odb
place: $(NQE_BUILD)/3_place.odb
cts: $(NQE_BUILD)/4_cts.odb
route: $(NQE_BUILD)/5_route.odb
eco: $(NQE_BUILD)/5_eco.odb
final: $(NQE_BUILD)/final.odb
gds: $(NQE_BUILD)/final.gds

$(NQE_BUILD)/2_floorplan.stamp: $(NQE_NETLIST) FORCE
	@mkdir -p $(@D)
	@$(call stamp,$@,$(NQE_NETLIST) $(common_inputs) flow/floorplan.tcl flow/power.tcl flow/scan.tcl)

$(NQE_BUILD)/3_gpl.stamp: $(NQE_BUILD)/2_floorplan.stamp FORCE
	@$(call stamp,$@,$< $(common_inputs) flow/global_place.tcl flow/scan.tcl)

$(NQE_BUILD)/3_place.stamp: $(NQE_BUILD)/3_gpl.stamp FORCE
	@$(call stamp,$@,$< $(common_inputs) flow/place.tcl)

$(NQE_BUILD)/4_cts.stamp: $(NQE_BUILD)/3_place.stamp FORCE
	@$(call stamp,$@,$< $(common_inputs) flow/clock.tcl flow/scan.tcl)

$(NQE_BUILD)/5_route.stamp: $(NQE_BUILD)/4_cts.stamp FORCE
	@$(call stamp,$@,$< $(common_inputs) flow/route.tcl)

$(NQE_BUILD)/5_eco.stamp: $(NQE_BUILD)/5_route.stamp FORCE
	@$(call stamp,$@,$< $(common_inputs) flow/eco.tcl flow/eco_reroute.tcl)

$(NQE_BUILD)/final.stamp: $(NQE_BUILD)/5_eco.stamp FORCE
	@$(call stamp,$@,$< $(common_inputs) flow/final.tcl)

$(NQE_BUILD)/gds.stamp: $(NQE_BUILD)/final.stamp FORCE
	@$(call stamp,$@,$< scripts/stream_gds.py)

$(NQE_BUILD)/2_floorplan.odb: $(NQE_BUILD)/2_floorplan.stamp
	$(call pnr_run,flow/floorplan.tcl,2_floorplan)

$(NQE_BUILD)/3_gpl.odb: $(NQE_BUILD)/3_gpl.stamp $(NQE_BUILD)/2_floorplan.odb
	$(call pnr_run,flow/global_place.tcl,3_gpl)

$(NQE_BUILD)/3_place.odb: $(NQE_BUILD)/3_place.stamp $(NQE_BUILD)/3_gpl.odb
	$(call pnr_run,flow/place.tcl,3_place)

$(NQE_BUILD)/4_cts.odb: $(NQE_BUILD)/4_cts.stamp $(NQE_BUILD)/3_place.odb
	$(call pnr_run,flow/clock.tcl,4_cts)

$(NQE_BUILD)/5_route.odb: $(NQE_BUILD)/5_route.stamp $(NQE_BUILD)/4_cts.odb
	$(call pnr_run,flow/route.tcl,5_route)

# Each round repairs on the extraction of the wires that the round before it
# routed. A repair too large for an incremental route leaves 5_eco_placed.odb,
# which is then routed again in full.
eco_rounds := 2

$(NQE_BUILD)/5_eco.odb: $(NQE_BUILD)/5_eco.stamp $(NQE_BUILD)/5_route.odb
	rm -f $(NQE_BUILD)/5_eco_placed.odb $(NQE_BUILD)/5_eco_[0-9].odb $@
	from=5_route; \
	for round in $$(seq $(eco_rounds)); do \
	  to=5_eco_$$round; [ $$round -lt $(eco_rounds) ] || to=5_eco; \
	  export ECO_FROM=$$from ECO_TO=$$to; \
	  $(call pnr_run,flow/eco.tcl,$$to) || exit 1; \
	  if [ -f $(NQE_BUILD)/5_eco_placed.odb ]; then \
	    $(call pnr_run,flow/eco_reroute.tcl,$${to}_reroute) || exit 1; \
	    rm -f $(NQE_BUILD)/5_eco_placed.odb; \
	  fi; \
	  from=$$to; \
	done
	test -f $@

$(NQE_BUILD)/final.odb: $(NQE_BUILD)/final.stamp $(NQE_BUILD)/5_eco.odb
	$(call pnr_run,flow/final.tcl,final)

# the SRAM macros have no GDS, so their cells stay empty in the stream
$(NQE_BUILD)/final.gds: $(NQE_BUILD)/gds.stamp $(NQE_BUILD)/final.odb
	$(PYTHON_EXE) scripts/stream_gds.py build/stack/klayout/asap7.lyt $(NQE_BUILD)/final.def nqe $@ \
	  $(sort $(wildcard build/stack/gds/*.gds)) > $(NQE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(NQE_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(NQE_BUILD)/logs/gds.log

check-floorplan: $(NQE_BUILD)/3_gpl.odb
	CHECK_DB=$< openroad -no_init -exit scripts/check_floorplan.tcl

# the check must reject a pin on the wrong edge
check-floorplan-case:
	! CHECKS=pins CHECK_DEF=tests/cases/pin_wrong_edge.def openroad -no_init -exit scripts/check_floorplan.tcl

place-picture: $(NQE_BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/place_picture.tcl

# hand-off views: abstract, a timing model for each corner, netlist, parasitics and constraints
.PHONY: views
views: $(NQE_BUILD)/nqe.lef $(NQE_BUILD)/nqe_TT.lib $(NQE_BUILD)/nqe_FF.lib

$(NQE_BUILD)/nqe.lef $(NQE_BUILD)/nqe_SS.lib: $(NQE_BUILD)/final.odb flow/abstract.tcl
	export VIEW_CORNER=slow; $(call pnr_run,flow/abstract.tcl,views_slow)

$(NQE_BUILD)/nqe_TT.lib: $(NQE_BUILD)/final.odb flow/abstract.tcl
	export VIEW_CORNER=typical; $(call pnr_run,flow/abstract.tcl,views_typical)

$(NQE_BUILD)/nqe_FF.lib: $(NQE_BUILD)/final.odb flow/abstract.tcl
	export VIEW_CORNER=fast; $(call pnr_run,flow/abstract.tcl,views_fast)
