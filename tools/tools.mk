# Tool commands for synthesis and equivalence

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

BUILD ?= build
THREADS ?= 8
SYNTH_DIR ?= $(BUILD)/tcon/synth
SYNTH_NETLIST = $(SYNTH_DIR)/tcon_chip.v
SYNTH_SDC ?= constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth equivalence equivalence-placed

# Synthesize at the slow corner against the functional constraints
synth: $(SYNTH_NETLIST)

# Redo synthesis when the content of its inputs changes, not their dates
SYNTH_STAMP = $(SYNTH_DIR)/inputs.sha256

.PHONY: synth-inputs
synth-inputs:
	@mkdir -p $(SYNTH_DIR)
	@sha256sum tools/synth.tcl design.json $(RTL_FILES) $(wildcard constraints/*.sdc) > $(SYNTH_STAMP).new
	@cmp -s $(SYNTH_STAMP).new $(SYNTH_STAMP) && rm $(SYNTH_STAMP).new || mv $(SYNTH_STAMP).new $(SYNTH_STAMP)

$(SYNTH_STAMP): synth-inputs ;

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(THREADS) $(RTL_FILES) 2> $(SYNTH_DIR)/synth.log
	@grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log

# Prove a netlist against the RTL in function mode: $(1) is the netlist, $(2) the run folder
# The checker refuses paths through links and inputs in its own folder, so the job runs in the
# real folder with its inputs one level down. The I/O library is copied without its pad_cell
# flags, because eqcheck reads a flagged pad as a box and a constant on test_mode would then
# stop at its pad.
IO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

define prove_netlist
	rm -rf $(2)
	mkdir -p $(2)/in
	cp -r $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/stages $(2)/in/
	cp $(1) $(2)/in/tcon_chip.v
	sed '/^[[:space:]]*pad_cell[[:space:]]*:/d' $(IO_LIBERTY) > $(2)/in/sg13g2_io_logic.lib
	! grep -n pad_cell $(2)/in/sg13g2_io_logic.lib
	grep -q 'cell *( *"*sg13g2_IOPadIn"* *)' $(2)/in/sg13g2_io_logic.lib
	sed -e 's|\$$PDK_ROOT|$(PDK_ROOT)|g' -e 's|\$$THREADS|$(THREADS)|g' tools/eqcheck.yml > $(2)/job.yml
	cd $(2) && $(EQCHECK) --config job.yml
endef

# Prove the synthesized netlist
equivalence: $(SYNTH_NETLIST)
	$(call prove_netlist,$(SYNTH_NETLIST),$(realpath $(SYNTH_DIR))/eqcheck)

# Prove the placed netlist, with its scan chains, in two steps: the synthesized netlist against
# the RTL, then the placed netlist against the synthesized one. Both claims are one way with test
# mode low, so together they prove the placed netlist against the RTL. The direct proof of the
# two-lane placed netlist against the RTL left 13 bits of the solver's target multiplier
# undecided after an hour, while the two steps take under a minute.
PLACED_NETLIST ?= $(BUILD)/tcon/placed.v

equivalence-placed: $(SYNTH_NETLIST)
	$(call prove_netlist,$(SYNTH_NETLIST),$(realpath $(SYNTH_DIR))/eqcheck)
	rm -rf $(SYNTH_DIR)/eqcheck_placed
	mkdir -p $(SYNTH_DIR)/eqcheck_placed/in
	cp $(SYNTH_NETLIST) $(SYNTH_DIR)/eqcheck_placed/in/synth.v
	cp $(PLACED_NETLIST) $(SYNTH_DIR)/eqcheck_placed/in/tcon_chip.v
	cp $(realpath $(SYNTH_DIR))/eqcheck/in/sg13g2_io_logic.lib $(SYNTH_DIR)/eqcheck_placed/in/
	sed -e 's|\$$PDK_ROOT|$(PDK_ROOT)|g' -e 's|\$$THREADS|$(THREADS)|g' tools/eqcheck_gates.yml \
	  > $(SYNTH_DIR)/eqcheck_placed/job.yml
	cd $(realpath $(SYNTH_DIR))/eqcheck_placed && $(EQCHECK) --config job.yml

# Fail early when one of the tools is missing
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(EQCHECK) laypnr poppy; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
