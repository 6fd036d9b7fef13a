# Tool commands for synthesis and equivalence

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

BUILD ?= build
THREADS ?= 8
SYNTH_DIR ?= $(BUILD)/tcon/synth
SYNTH_NETLIST = $(SYNTH_DIR)/tcon_chip.v
SYNTH_SDC ?= constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth eqcheck eqcheck-placed

# Synthesize at the slow corner against the functional constraints
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(THREADS) $(RTL_FILES) 2> $(SYNTH_DIR)/synth.log
	@grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log

# Prove the netlist against the RTL with test_mode held low
# The checker refuses paths through links and inputs in its own folder, so the
# job runs in the real folder with its inputs one level down.
EQ_DIR = $(realpath $(SYNTH_DIR))/eqcheck

eqcheck: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp -r $(SYNTH_DIR)/tcon_chip.v $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/stages $(EQ_DIR)/in/
	sed 's|\$$PDK_ROOT|$(PDK_ROOT)|g' tools/eqcheck.yml > $(EQ_DIR)/job.yml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yml

# Prove the placed netlist, with its scan chains, against the RTL
# test_mode held low keeps every scan multiplexer on its functional input.
PLACED_NETLIST ?= $(BUILD)/tcon/placed.v
EQ_PLACED_DIR = $(realpath $(SYNTH_DIR))/eqcheck_placed

eqcheck-placed: $(SYNTH_NETLIST)
	rm -rf $(EQ_PLACED_DIR)
	mkdir -p $(EQ_PLACED_DIR)/in
	cp -r $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/stages $(EQ_PLACED_DIR)/in/
	cp $(PLACED_NETLIST) $(EQ_PLACED_DIR)/in/tcon_chip.v
	sed 's|\$$PDK_ROOT|$(PDK_ROOT)|g' tools/eqcheck.yml > $(EQ_PLACED_DIR)/job.yml
	cd $(EQ_PLACED_DIR) && $(EQCHECK) --config job.yml
