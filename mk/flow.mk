PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STACK_DIR ?= build/stack
NQE_BUILD ?= build/nqe
NQE_NETLIST ?= $(NQE_BUILD)/synth.v
NQE_SETUP ?= flow/setup.tcl

export PLATFORM_DIR STACK_DIR NQE_BUILD NQE_NETLIST NQE_SETUP

.PHONY: stack synth FORCE
FORCE:

# A stage reruns when the content of its inputs changes, not their dates: its
# stamp holds their hashes (and any settings) and is rewritten only when these differ.
content_stamp = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } > $@.$$$$ && \
	{ cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv $@.$$$$ $@; }

# derived stack
stack_inputs = scripts/derive_stack.tcl \
	$(addprefix $(PLATFORM_DIR)/,config.mk fastroute.tcl setRC.tcl rcx_patterns.rules openRoad/make_tracks.tcl \
	KLayout/asap7.lyt KLayout/asap7.lyp lef/asap7_tech_1x_201209.lef lef/fakeram7_256x256.lef lef/fakeram_256x128.lef) \
	$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	$(foreach flavour,LVT SLVT RVT,$(foreach corner,SS TT FF,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

stack: $(STACK_DIR)/stack.done

$(STACK_DIR)/inputs.sha256: FORCE
	@$(call content_stamp,$(stack_inputs),$(abspath $(STACK_DIR)))

$(STACK_DIR)/stack.done: $(STACK_DIR)/inputs.sha256
	tclsh scripts/derive_stack.tcl $(PLATFORM_DIR) $(STACK_DIR)
	@cp $< $@

# synthesis
design_sources = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))' 2>/dev/null)
rtl_sources = $(if $(wildcard design.json),$(design_sources) design.json,$(sort $(wildcard rtl/*.sv)))
synth_libs = $(foreach flavour,LVT SLVT,$(foreach group,AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	OA_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib SIMPLE_$(flavour)_SS_nldm_211120.lib.gz, \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

synth: $(NQE_NETLIST)

$(NQE_BUILD)/synth.stamp: $(STACK_DIR)/stack.done FORCE
	@$(call content_stamp,$(rtl_sources) flow/synth.tcl $(NQE_SETUP) $(synth_libs) $(STACK_DIR)/stack.done,\
	TRACKER_DEPTH=$(TRACKER_DEPTH) $(shell yosys -V))

$(NQE_NETLIST): $(NQE_BUILD)/synth.stamp
	@mkdir -p $(NQE_BUILD)/logs
	yosys -q -c flow/synth.tcl -l $(NQE_BUILD)/logs/synth.log > /dev/null || { tail -20 $(NQE_BUILD)/logs/synth.log; exit 1; }
	@cat $(NQE_BUILD)/synth_summary.txt
