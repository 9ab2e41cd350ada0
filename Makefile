# nidd_topo: RTL to placement, equivalence and sign-off

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := nidd_topo
THREADS := 8
BUILD := build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CLOCKS := core_clk hclk tck
RESETS := core_rst_n=0 hresetn=0 trst_n=0
MODES := func shift capture mbist
EQUIVALENCE_WALL := 480

# RTL in reading order until design.json lists it: the package, the units, then the top
RTL_LIST := rtl/nidd_pkg.sv $(filter-out rtl/nidd_pkg.sv rtl/$(TOP).sv,$(sort $(wildcard rtl/*.sv))) rtl/$(TOP).sv
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(RTL_LIST)
endif

# slow-corner views, macros last
MACROS := \
	RM_IHPSG13_2P_256x32_c2_bm_bist \
	RM_IHPSG13_2P_256x16_c2_bm_bist \
	RM_IHPSG13_1P_512x64_c2_bm_bist \
	RM_IHPSG13_1P_256x64_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# synthesis reads design.json itself, unless the files are given on the command line
SYNTH_SOURCES := $(if $(and $(wildcard design.json),$(filter-out command line,$(origin RTL_FILES))),,$(RTL_FILES))

SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DEF := $(BUILD)/floorplan/$(TOP).def
PLACE_DEF := $(BUILD)/place/$(TOP).def
PLACE_NETLIST := $(BUILD)/place/$(TOP).v
LAYOUT_ENV := NETLIST=$(SYNTH_NETLIST) SDC_FILE=constraints/func.sdc THREADS=$(THREADS) BUILD_DIR=$(CURDIR)/$(BUILD)

.PHONY: synth floorplan place flow-checks flow-faults equiv equiv-faults early bench model test signoff versions clean

# synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard design.json) $(SDC_FILES) tools/synth.tcl
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth,constraints/func.sdc,$(SYNTH_SOURCES)) > $(BUILD)/synth/synth.log 2>&1 \
		|| { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	python3 scripts/netlist_counts.py $@ --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --out $(BUILD)/synth/counts.txt

# layout stages
floorplan: $(FLOORPLAN_DEF)
$(FLOORPLAN_DEF): $(SYNTH_NETLIST) $(SDC_FILES) $(addprefix flow/,setup.tcl floorplan.tcl macros.tcl pins.tcl scan.tcl pdn.tcl)
	mkdir -p $(BUILD)/floorplan
	$(LAYOUT_ENV) $(route) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 \
		|| { tail -30 $(BUILD)/floorplan/floorplan.log; exit 1; }

place: $(PLACE_DEF)
$(PLACE_DEF): $(FLOORPLAN_DEF) $(addprefix flow/,setup.tcl place.tcl scan.tcl)
	mkdir -p $(BUILD)/place
	$(LAYOUT_ENV) $(route) flow/place.tcl > $(BUILD)/place/place.log 2>&1 \
		|| { tail -30 $(BUILD)/place/place.log; exit 1; }

# checks that stop the flow after placement, in every mode, and each shown failing on a bad input
flow-checks: $(BUILD)/flow_checks/summary.txt
$(BUILD)/flow_checks/summary.txt: $(PLACE_DEF) $(SDC_FILES) scripts/flow_checks.tcl scripts/ci_flow_checks.py
	mkdir -p $(BUILD)/flow_checks
	python3 scripts/ci_flow_checks.py --def $(PLACE_DEF) --router "$(route)" --out $(BUILD)/flow_checks \
		$(foreach mode,$(MODES),$(mode)=constraints/$(mode).sdc) | tee $@.partial
	mv $@.partial $@

flow-faults: $(BUILD)/flow_checks/summary.txt
	rm -rf $(BUILD)/flow_faults
	mkdir -p $(BUILD)/flow_faults
	python3 scripts/flow_faults.py --cases tests/cases/flow_faults --baseline $< --def $(PLACE_DEF) \
		--router "$(route)" --sdc constraints/func.sdc --out $(BUILD)/flow_faults

# equivalence of the placed netlist, scan outputs aside, with the RTL
equiv: $(PLACE_DEF)
	rm -rf $(BUILD)/equiv
	mkdir -p $(BUILD)/equiv/in
	$(call equivalence_reference,$(BUILD)/equiv/in/reference.v,$(SLOW_LIBS),$(RTL_FILES))
	python3 scripts/remove_ports.py $(PLACE_NETLIST) --top $(TOP) --port scan_out -o $(BUILD)/equiv/in/placed.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv/in/stages
	$(call equivalence_job,$(BUILD)/equiv,$(BUILD)/equiv/in/reference.v,$(BUILD)/equiv/in/placed.v,$(SLOW_LIBS),$(BUILD)/equiv/in/stages)
	$(call equivalence_run,$(BUILD)/equiv)

# each bad netlist must be found not equivalent (exit 1); needs a finished equiv run
equiv-faults:
	test -f $(BUILD)/equiv/job.yaml
	rm -rf $(BUILD)/equiv_faults
	mkdir -p $(BUILD)/equiv_faults
	for case in tests/cases/equiv_faults/*.sed; do \
		name=$$(basename $$case .sed); \
		folder=$(BUILD)/equiv_faults/$$name; \
		mkdir -p $$folder; \
		cp -r $(BUILD)/equiv/in $(BUILD)/equiv/job.yaml $$folder/; \
		sed -i -f $$case $$folder/in/placed.v; \
		if cmp -s $$folder/in/placed.v $(BUILD)/equiv/in/placed.v; then echo "FAIL $$name: the netlist is unchanged"; exit 1; fi; \
		status=0; ( $(call equivalence_run,$$folder) ) > $$folder/run.log 2>&1 || status=$$?; \
		if [ $$status -ne 1 ]; then echo "FAIL $$name: exit $$status, not 1"; exit 1; fi; \
		echo "PASS $$name: not equivalent"; \
	done

# sign-off
early: $(PLACE_DEF)
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(PLACE_DEF) --out $(BUILD)/signoff_early

bench:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_bench

signoff: $(PLACE_DEF)
	signoff run signoff/$(TOP).toml -j $(THREADS) --out $(BUILD)/signoff

# protocol models, outside CI
model:
	mkdir -p $(BUILD)/model
	for model in model/murphi/*.m; do \
		name=$$(basename $$model .m); \
		rumur --threads $(THREADS) --output $(BUILD)/model/$$name.c $$model; \
		cc -std=c11 -O2 -mcx16 -o $(BUILD)/model/$$name $(BUILD)/model/$$name.c -lpthread; \
		timeout 300 $(BUILD)/model/$$name; \
	done

# what CI runs: each part in order, timed, then a count
TEST_PARTS := bench synth floorplan place flow-checks flow-faults early equiv equiv-faults
test:
	@passed=0; failed=0; \
	for part in $(TEST_PARTS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$part; then \
			passed=$$((passed + 1)); echo "PASS $$part in $$(($$(date +%s) - start)) s"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$part in $$(($$(date +%s) - start)) s"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

versions:
	$(tool_versions)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/flow_checks $(BUILD)/flow_faults \
		$(BUILD)/equiv $(BUILD)/equiv_faults
