# nidd_topo: RTL to placement, equivalence and sign-off

include tools/tools.mk
include tests/netlist/netlist.mk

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
CTS_DEF := $(BUILD)/cts/$(TOP).def
GRT_DB := $(BUILD)/grt/$(TOP).odb
ROUTE_DEF := $(BUILD)/route/$(TOP).def
FINISH_DEF := $(BUILD)/finish/$(TOP).def
FINISH_NETLIST := $(BUILD)/finish/$(TOP).v
FILL_GDS := $(BUILD)/fill/$(TOP).gds
LAYOUT_ENV := NETLIST=$(SYNTH_NETLIST) SDC_FILE=constraints/func.sdc THREADS=$(THREADS) BUILD_DIR=$(abspath $(BUILD))

.PHONY: synth floorplan place cts grt route finish eco ir-maps ir-estimate grid-trial drc-extra clock-report clock-share clock-share-faults worst-paths worst-paths-faults congestion-map flow-checks flow-faults floorplan-check floorplan-faults notch-pins notch-pins-faults equiv equiv-rtl equiv-layout \
	equiv-faults equiv-rtl-job early bench model model-tests picture test signoff versions clean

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
$(PLACE_DEF): $(FLOORPLAN_DEF) $(addprefix flow/,setup.tcl place.tcl scan.tcl spares.tcl port_cells.tcl)
	mkdir -p $(BUILD)/place
	$(LAYOUT_ENV) $(route) flow/place.tcl > $(BUILD)/place/place.log 2>&1 \
		|| { tail -30 $(BUILD)/place/place.log; exit 1; }

# Clock trees, then routing in two steps: global routes with their repair and antenna diodes,
# which can be judged from the congestion map, then the detailed route. finish adds filler,
# writes the DEF, the netlist and the GDS, and extracts.
cts: $(CTS_DEF)
$(CTS_DEF): $(PLACE_DEF) $(addprefix flow/,setup.tcl clock.tcl port_cells.tcl) $(wildcard tools/hooks/clock_options.tcl tools/hooks/clock_tree.tcl tools/hooks/repair_options.tcl)
	mkdir -p $(BUILD)/cts
	$(LAYOUT_ENV) $(route) flow/clock.tcl > $(BUILD)/cts/cts.log 2>&1 \
		|| { tail -30 $(BUILD)/cts/cts.log; exit 1; }

grt: $(GRT_DB)
$(GRT_DB): $(CTS_DEF) $(addprefix flow/,setup.tcl route.tcl) $(wildcard tools/hooks/repair_options.tcl)
	mkdir -p $(BUILD)/grt
	$(LAYOUT_ENV) ROUTE_FROM=cts ROUTE_STOP=grt $(route) flow/route.tcl > $(BUILD)/grt/grt.log 2>&1 \
		|| { tail -30 $(BUILD)/grt/grt.log; exit 1; }

route: $(ROUTE_DEF)
$(ROUTE_DEF): $(GRT_DB) $(wildcard tools/hooks/route_options.tcl tools/hooks/route_detailed.tcl)
	mkdir -p $(BUILD)/route
	$(LAYOUT_ENV) ROUTE_FROM=grt ROUTE_STOP=route $(route) flow/route.tcl > $(BUILD)/route/route.log 2>&1 \
		|| { tail -30 $(BUILD)/route/route.log; exit 1; }

finish: $(FINISH_DEF)
$(FINISH_DEF): $(ROUTE_DEF) $(addprefix flow/,setup.tcl finish.tcl extract.tcl scripts/merge_gds.py scripts/scale_spef.py) $(wildcard tools/hooks/finish_checks.tcl)
	mkdir -p $(BUILD)/finish
	$(LAYOUT_ENV) $(route) flow/finish.tcl > $(BUILD)/finish/finish.log 2>&1 \
		|| { tail -30 $(BUILD)/finish/finish.log; exit 1; }

# Timing ECO on the finished layout: slews, setup and hold repaired on parasitics scaled as
# sign-off scales them, the changed nets routed, filler again. Sign-off reads this stage.
ECO_DEF := $(BUILD)/eco/$(TOP).def
ECO_NETLIST := $(BUILD)/eco/$(TOP).v
eco: $(ECO_DEF)
$(ECO_DEF): $(FINISH_DEF) $(addprefix flow/,setup.tcl eco_timing.tcl extract.tcl scripts/scale_spef.py scripts/merge_gds.py) \
		$(wildcard tools/hooks/repair_options.tcl tools/hooks/eco_options.tcl tools/hooks/route_options.tcl tools/hooks/finish_checks.tcl)
	rm -rf $(BUILD)/eco
	mkdir -p $(BUILD)/eco
	$(LAYOUT_ENV) $(route) flow/eco_timing.tcl > $(BUILD)/eco/eco.log 2>&1 \
		|| { tail -30 $(BUILD)/eco/eco.log; exit 1; }

# insertion delay and skew of every clock at both corners, from the extracted parasitics, and the
# transition at every clock net pin against the constraints' clock path limit, which fails the target
clock-report: $(ECO_DEF)
	python3 flow/scripts/clock_report.py $(ECO_DEF) --sdc constraints/func.sdc \
		--spef '$(BUILD)/eco/$(TOP).{corner}.spef' --out $(BUILD)/clock_report --threads $(THREADS)

# core_clk's sinks by the branch of the tree that they hang on, from the last whole sign-off
# run's extraction, with the clock pin slews at the typical corner
.PHONY: clock-branches
clock-branches: $(ECO_DEF)
	python3 flow/scripts/clock_branches.py --build $(BUILD) --corner slow --sdc constraints/func.sdc \
		--spef $(BUILD)/signoff/parasitics/slow_1p08V_125C.spef \
		--slew-spef $(BUILD)/signoff/parasitics/typ_1p20V_25C.spef --out $(BUILD)/clock_branches

# Port budgets as the flow times them after the timing ECO, against sign-off's parasitics on the
# same netlist, for each port group, check and corner
PORT_CHECK_DIR ?= $(BUILD)/port_check
PORT_TOLERANCE_PS := 5
.PHONY: port-check port-check-faults
port-check:
	mkdir -p $(PORT_CHECK_DIR)
	BUILD=$(abspath $(BUILD)) OUT=$(abspath $(PORT_CHECK_DIR)) TOLERANCE_PS=$(PORT_TOLERANCE_PS) JOBS=2 \
		sta -no_init -exit scripts/port_check.tcl | tee $(PORT_CHECK_DIR)/summary.txt

# The flow's old order, constraints before parasitics, must fail on its port budgets rather than on a
# missing input or a crash.
port-check-faults:
	mkdir -p $(PORT_CHECK_DIR)/old_order
	if BUILD=$(abspath $(BUILD)) OUT=$(abspath $(PORT_CHECK_DIR))/old_order ORDER=old MODES=func \
		TOLERANCE_PS=$(PORT_TOLERANCE_PS) JOBS=2 sta -no_init -exit scripts/port_check.tcl \
		> $(PORT_CHECK_DIR)/old_order/summary.txt; then \
		echo "WRONG old order: pass"; exit 1; fi
	grep "^FAIL port_check: func [a-z]* [a-z]* [a-z]*: .*kinder than sign-off" $(PORT_CHECK_DIR)/old_order/summary.txt
	! grep -v "kinder than sign-off" $(PORT_CHECK_DIR)/old_order/summary.txt | grep -q "^FAIL"
	echo "ok old order: fail"

# The cell at every signal pin of the ECO stage, with its place, wire, loads and transitions, and the
# check that it is the port net's only cell, fixed and dont_touch, beside its pin on a short wire.
# 35 um covers the corner of the notch, where the 66 buffers of the tower bus share the rows of
# both edges. ahb_htrans[0] is not read by the logic, so it has no cell.
PORT_TABLE_DIR ?= $(BUILD)/port_table
PORT_TABLE := $(PORT_TABLE_DIR)/port_table.tsv
PORT_MAX_DISTANCE_UM := 35
PORT_MAX_WIRE_UM := 40
PORT_UNREAD := ahb_htrans[0]
PORT_TABLE_CHECK = python3 scripts/check_port_table.py --netlist $(BUILD)/eco/$(TOP).v \
	--max-distance $(PORT_MAX_DISTANCE_UM) --max-wire $(PORT_MAX_WIRE_UM) $(addprefix --unread ,$(PORT_UNREAD))
# The floorplan check holds the port buffers of the placed layout to the same limit.
FLOORPLAN_PORTS = --port-reach $(PORT_MAX_DISTANCE_UM) $(addprefix --clock-port ,$(CLOCKS)) $(addprefix --unread ,$(PORT_UNREAD))
# router session on $(2) writing its table into folder $(1)
port_table_run = BUILD=$(abspath $(BUILD)) PORT_TABLE_OUT=$(abspath $(1)) THREADS=$(THREADS) $(route) $(2) \
	> $(1)/port_table.log 2>&1 || { tail -30 $(1)/port_table.log; exit 1; }
.PHONY: port-table port-table-faults

$(PORT_TABLE): $(ECO_DEF) scripts/port_table.tcl
	mkdir -p $(PORT_TABLE_DIR)
	$(call port_table_run,$(PORT_TABLE_DIR),scripts/port_table.tcl)

port-table: $(PORT_TABLE)
	$(PORT_TABLE_CHECK) $(PORT_TABLE) | tee $(PORT_TABLE_DIR)/check.txt

# The cell behind twr_valid moved 300 um must fail the check, on twr_valid alone where the layout
# itself passes, and a table cut short must fail it too.
port-table-faults: $(PORT_TABLE)
	mkdir -p $(PORT_TABLE_DIR)/moved $(PORT_TABLE_DIR)/truncated
	$(call port_table_run,$(PORT_TABLE_DIR)/moved,scripts/port_table_fault.tcl)
	if $(PORT_TABLE_CHECK) $(PORT_TABLE_DIR)/moved/port_table.tsv > $(PORT_TABLE_DIR)/moved/check.txt; then \
		echo "WRONG moved twr_valid: pass"; exit 1; fi
	grep "^FAIL port_table: twr_valid: .* um from the pin, over" $(PORT_TABLE_DIR)/moved/check.txt
	if $(PORT_TABLE_CHECK) $(PORT_TABLE) > /dev/null; then \
		! grep "^FAIL port_table: " $(PORT_TABLE_DIR)/moved/check.txt | grep -v "^FAIL port_table: twr_valid: .* um from the pin, over"; fi
	echo "ok moved twr_valid: fail"
	head -c -100 $(PORT_TABLE) > $(PORT_TABLE_DIR)/truncated/port_table.tsv
	if $(PORT_TABLE_CHECK) $(PORT_TABLE_DIR)/truncated/port_table.tsv > $(PORT_TABLE_DIR)/truncated/check.txt; then \
		echo "WRONG truncated table: pass"; exit 1; fi
	grep "^FAIL port_table: table: " $(PORT_TABLE_DIR)/truncated/check.txt
	echo "ok truncated table: fail"

# Hold repair's cells, area and power by stage, and the endpoints that needed them
.PHONY: hold-cost hold-cost-faults
hold-cost:
	test -n "$(HOLD_RUN)" || { echo "hold-cost: name the run, as in HOLD_RUN=r13"; exit 1; }
	rm -rf $(BUILD)/hold_cost
	python3 scripts/hold_cost.py $(BUILD) --run $(HOLD_RUN) --out $(BUILD)/hold_cost \
		$(if $(wildcard $(POWER_TABLE)),--power $(POWER_TABLE))

hold-cost-faults:
	rm -rf $(BUILD)/hold_cost/faults
	python3 scripts/hold_cost.py $(BUILD) --out $(BUILD)/hold_cost/faults --faults tests/cases/hold_cost_faults \
		$(if $(wildcard $(POWER_TABLE)),--power $(POWER_TABLE))

# Unit map of a stage's DEF (the ECO stage unless UNIT_STAGE names another): the unit of every
# standard cell, each unit's place against its planned region, a picture, and where the nets of
# UNIT_LINKS lead. UNIT_RUN names the run in the table and the picture. The faults target holds
# the adjacency service to its planned region, which must pass, and to the short leg, which must fail.
UNIT_STAGE ?= eco
UNIT_DEF = $(BUILD)/$(UNIT_STAGE)/$(TOP).def
UNIT_LINKS ?= engine 3@left column upper channel
UNIT_MAP = python3 scripts/unit_map.py $(UNIT_DEF) --stage $(UNIT_STAGE)
.PHONY: unit-map unit-map-faults
unit-map: $(UNIT_DEF)
	test -n "$(UNIT_RUN)" || { echo "unit-map: name the run, as in UNIT_RUN=r13"; exit 1; }
	$(UNIT_MAP) --out $(BUILD)/unit_map --run $(UNIT_RUN) --rst $(BUILD)/unit_map/units.rst \
		--png $(BUILD)/unit_map/units.png --cells $(if $(UNIT_LINKS),--links "$(UNIT_LINKS)")

unit-map-faults: $(UNIT_DEF)
	$(UNIT_MAP) --out $(BUILD)/unit_map/faults --check --guided adjacency
	status=0; $(UNIT_MAP) --out $(BUILD)/unit_map/faults --check --guided "adjacency=short leg left" || status=$$?; \
		test $$status -eq 1 || { echo "FAIL unit-map-faults: the planted case ended with $$status, not 1"; exit 1; }
	echo "PASS unit-map-faults: adjacency passes in its planned region and fails in the short leg"

# Clock cells' share of the workload power within 200 um of each rail's worst pin, from the last
# whole sign-off run, and the drop estimated again with those cells at no power: the most that
# spreading them could gain.
clock-share:
	test -f $(POWER_TABLE) || { echo "clock-share: no power table at $(POWER_TABLE)"; exit 1; }
	rm -rf $(BUILD)/clock_share
	mkdir -p $(BUILD)/clock_share
	python3 flow/scripts/clock_power_share.py --def $(ECO_DEF) --power $(POWER_TABLE) \
		--voltage VDD $(BUILD)/signoff/ir/VDD.voltage.csv --voltage VSS $(BUILD)/signoff/ir/VSS.voltage.csv --ground VSS \
		--without $(BUILD)/clock_share/without_clock.tsv | tee $(BUILD)/clock_share/share.md
	for table in with:$(POWER_TABLE) without:$(BUILD)/clock_share/without_clock.tsv; do \
		BUILD_DIR=$(abspath $(BUILD)) IR_STAGE=eco IR_POWER=$${table#*:} IR_OUT=$(abspath $(BUILD))/clock_share/$${table%%:*} \
			openroad -exit -no_init -threads $(THREADS) flow/ir_estimate.tcl > $(BUILD)/clock_share/$${table%%:*}.log 2>&1 \
			|| { tail -20 $(BUILD)/clock_share/$${table%%:*}.log; exit 1; }; \
		echo "estimate $${table%%:*} the clock cells near the worst pins:"; cat $(BUILD)/clock_share/$${table%%:*}/summary.tsv; \
	done | tee -a $(BUILD)/clock_share/share.md

clock-share-faults:
	cases=tests/cases/clock_share_faults; status=0; \
	while read -r name def_file power_file voltage_file; do \
		case $$name in ''|\#*) continue ;; esac; \
		if python3 flow/scripts/clock_power_share.py --def $$cases/$$def_file --power $$cases/$$power_file \
			--voltage VDD $$cases/$$voltage_file > /dev/null 2>&1; then result=pass; else result=fail; fi; \
		expected=fail; case $$name in good*) expected=pass ;; esac; \
		if [ $$result = $$expected ]; then echo "ok $$name: $$result"; else echo "WRONG $$name: $$result"; status=1; fi; \
	done < $$cases/cases.txt; exit $$status

# the worst setup and hold paths of the last whole sign-off run, over every mode and corner
worst-paths:
	python3 flow/scripts/worst_paths.py $(BUILD)/signoff/timing | tee $(BUILD)/signoff_worst_paths.md

worst-paths-faults:
	status=0; for case in good no_slack no_hold no_paths missing_slack_middle; do \
		if python3 flow/scripts/worst_paths.py tests/cases/worst_paths_faults/$$case > /dev/null 2>&1; then result=pass; else result=fail; fi; \
		expected=fail; [ $$case = good ] && expected=pass; \
		if [ $$result = $$expected ]; then echo "ok $$case: $$result"; else echo "WRONG $$case: $$result"; status=1; fi; \
	done; exit $$status

# drop maps of both rails for the README, from the last whole sign-off run's tables
DIE_SIZE = $$(awk '$$1 == "die_width" { width = $$2 } $$1 == "die_height" { height = $$2 } END { print width, height }' \
	$(BUILD)/floorplan/outline.tsv)
ir-maps:
	python3 flow/scripts/ir_map.py $(BUILD)/signoff/ir/VDD.voltage.csv doc/ir_vdd.png --supply 1.2 --die $(DIE_SIZE) \
		--sources $(BUILD)/floorplan/power_sources.tsv --net VDD --data doc/ir_vdd.csv
	python3 flow/scripts/ir_map.py $(BUILD)/signoff/ir/VSS.voltage.csv doc/ir_vss.png --supply 0 --die $(DIE_SIZE) \
		--sources $(BUILD)/floorplan/power_sources.tsv --net VSS --data doc/ir_vss.csv

# pin and tap tables of the integration notes from the last whole sign-off run, named by SIGNOFF_RUN
.PHONY: integration-tables
integration-tables:
	test -n "$(SIGNOFF_RUN)" || { echo "integration-tables: name the sign-off run, as in SIGNOFF_RUN=r08"; exit 1; }
	mkdir -p doc/generated
	python3 flow/scripts/pin_table.py $(BUILD)/signoff/layout/final.def doc/generated/pins.rst --run $(SIGNOFF_RUN)
	python3 flow/scripts/tap_currents.py $(BUILD)/signoff/ir/VDD.current.csv $(BUILD)/signoff/ir/VSS.current.csv \
		--sources $(BUILD)/floorplan/power_sources.tsv --def $(BUILD)/signoff/layout/final.def \
		--run $(SIGNOFF_RUN) --rst doc/generated/taps.rst
	$(MAKE) --no-print-directory $(PORT_TABLE) && python3 scripts/port_table_rst.py $(PORT_TABLE) doc/generated/port_loads.rst --run $(SIGNOFF_RUN)

# Drop estimate of both rails on a saved stage, at the instance powers of the last whole sign-off
# run's workload. The router's own drop analysis read five times sign-off's drop on the same
# layout, so OpenROAD itself runs it (tools/README.rst). grid-trial first builds the grid of
# GRID_SCRIPT on that stage's cells, and with GRID_ROUTE=1 routes it globally too.
IR_STAGE ?= eco
GRID_SCRIPT ?= flow/pdn.tcl
GRID_ROUTE ?= 0
POWER_TABLE := $(BUILD)/signoff/power/instances.tsv
ir-estimate:
	test -f $(POWER_TABLE) || { echo "ir-estimate: no power table at $(POWER_TABLE)"; exit 1; }
	BUILD_DIR=$(abspath $(BUILD)) IR_STAGE=$(IR_STAGE) openroad -exit -no_init -threads $(THREADS) \
		flow/ir_estimate.tcl > $(BUILD)/ir_estimate.log 2>&1 || { tail -20 $(BUILD)/ir_estimate.log; exit 1; }
	cat $(BUILD)/ir_estimate/$(IR_STAGE)/summary.tsv

grid-trial:
	test -f $(POWER_TABLE) || { echo "grid-trial: no power table at $(POWER_TABLE)"; exit 1; }
	rm -rf $(BUILD)/grid_trial
	mkdir -p $(BUILD)/grid_trial
	$(LAYOUT_ENV) GRID_STAGE=$(IR_STAGE) GRID_SCRIPT=$(GRID_SCRIPT) GRID_ROUTE=$(GRID_ROUTE) GRID_OUT=$(abspath $(BUILD))/grid_trial \
		$(route) flow/grid_trial.tcl > $(BUILD)/grid_trial/trial.log 2>&1 || { tail -20 $(BUILD)/grid_trial/trial.log; exit 1; }
	BUILD_DIR=$(abspath $(BUILD)) IR_DEF=$(BUILD)/grid_trial/layout/$(TOP).def \
		IR_SOURCES=$(BUILD)/grid_trial/floorplan/power_sources.tsv IR_OUT=$(BUILD)/grid_trial/ir \
		openroad -exit -no_init -threads $(THREADS) flow/ir_estimate.tcl > $(BUILD)/grid_trial/ir.log 2>&1 \
		|| { tail -20 $(BUILD)/grid_trial/ir.log; exit 1; }
	cat $(BUILD)/grid_trial/ir/summary.tsv
	if [ -f $(BUILD)/grid_trial/congestion.rpt ]; then grep -E "GRT-9010|GRT-9011" $(BUILD)/grid_trial/trial.log; fi

# The kit's DRC deck with its extra rules, on the layout sign-off reads. The configuration leaves
# them out because they take over an hour on one core at this size, so a copy with them turned on
# is written into the build folder, and the run gets a folder of its own.
# The extra deck ran 2.5 hours on one core on release 1.0's GDS. Fill adds to its work, so its
# own run gets four times the patience of the whole sign-off, and no time-out stops it first.
# Given more than two cores, sign-off cuts the extra deck into parts by rule (the latch-up rules
# apart) and runs up to four of them at once on a die this size; on two it runs the deck whole,
# which on release 1.2's filled GDS had not ended after 5 hours.
DRC_EXTRA_PATIENCE ?= 12
DRC_EXTRA_JOBS ?= 4
drc-extra: $(ECO_DEF) $(FILL_GDS)
	mkdir -p $(BUILD)/drc_extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = .*/patience = $(DRC_EXTRA_PATIENCE)/' \
		-e 's|"build/|"$(BUILD)/|' signoff/$(TOP).toml > $(BUILD)/drc_extra/$(TOP).toml
	grep -q '^extra_rules = true$$' $(BUILD)/drc_extra/$(TOP).toml
	grep -q '^patience = $(DRC_EXTRA_PATIENCE)$$' $(BUILD)/drc_extra/$(TOP).toml
	signoff run $(BUILD)/drc_extra/$(TOP).toml --only drc -j $(DRC_EXTRA_JOBS) --out $(BUILD)/signoff_drc_extra

# Fill of the block's own layers: metal by the router's density fill, Activ and GatPoly by our own
# KLayout step, merged into the ECO stage's GDS with the L as its boundary. fill prints the density
# table whatever it finds; density-check fails on any fault.
FILL_JOBS ?= 3
.PHONY: fill fill-coupling density-check density-faults
fill: $(FILL_GDS)
$(FILL_GDS): $(ECO_DEF) flow/density_fill.tcl flow/fill_rules.json flow/fill.py flow/scripts/check_density.py
	rm -rf $(BUILD)/fill
	mkdir -p $(BUILD)/fill
	$(LAYOUT_ENV) $(route) flow/density_fill.tcl > $(BUILD)/fill/density_fill.log 2>&1 \
		|| { tail -20 $(BUILD)/fill/density_fill.log; exit 1; }
	grep "^density_fill:" $(BUILD)/fill/density_fill.log | tee $(BUILD)/fill/fill.log
	python3 flow/fill.py $(BUILD)/eco/$(TOP).gds $(BUILD)/fill/partial.gds --metal-def $(BUILD)/fill/metal_fill.def \
		--metal-counts $(BUILD)/fill/metal_fill.tsv 2>&1 | grep -v "^Warning: No mapping" | tee -a $(BUILD)/fill/fill.log
	python3 flow/scripts/check_density.py $(BUILD)/fill/partial.gds --threads $(FILL_JOBS) --report \
		--json $(BUILD)/fill/density.json 2>&1 | tee -a $(BUILD)/fill/fill.log
	mv $(BUILD)/fill/partial.gds $@

# Setup and hold of the ECO layout with every metal filler tied to VSS, against none, since the
# extraction that sign-off reads does not see fill
fill-coupling: $(FILL_GDS)
	rm -rf $(BUILD)/fill_coupling
	mkdir -p $(BUILD)/fill_coupling
	python3 flow/scripts/fill_boxes.py $(FILL_GDS) $(BUILD)/fill_coupling/boxes.txt
	for mode in none vss; do \
		$(LAYOUT_ENV) FILL_MODE=$$mode $(route) flow/fill_coupling.tcl > $(BUILD)/fill_coupling/$$mode.log 2>&1 \
			|| { tail -20 $(BUILD)/fill_coupling/$$mode.log; exit 1; }; \
		echo "fill $$mode:"; cat $(BUILD)/fill_coupling/$$mode/summary.tsv; \
	done | tee $(BUILD)/fill_coupling/summary.txt

density-check: $(FILL_GDS)
	python3 flow/scripts/check_density.py $< --threads $(FILL_JOBS)

density-faults: $(FILL_GDS)
	python3 flow/scripts/check_density.py $< --threads $(FILL_JOBS) --faults tests/cases/density_faults

congestion-map: $(GRT_DB)
	python3 flow/scripts/congestion_map.py $(BUILD)/grt/congestion.rpt $(BUILD)/cts/$(TOP).def \
		$(BUILD)/grt/congestion.png

# every overflowed edge of the global route with its layer, the nets across it by kind and the
# cells beside it, in tables and pictures
.PHONY: overflow-map
overflow-map: $(GRT_DB)
	python3 flow/scripts/overflow_map.py $(BUILD)/grt/congestion.rpt $(BUILD)/grt/$(TOP).def \
		--guide $(BUILD)/grt/route.guide --log $(BUILD)/grt/grt.log --clock-log $(BUILD)/cts/cts.log \
		--label $(BUILD) --out $(BUILD)/grt/overflow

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

# equivalence in two proofs: the RTL against the synthesized netlist, guided by the synthesis
# stages, then that netlist against the placed one, register by register. Each decides in a few
# minutes at most, where one flat proof of the RTL against the placed netlist was seen to run
# out of time. Scan outputs are left out of both, because layout rewires them to the chain ends.
EQUIVALENCE_RTL := $(BUILD)/equiv/rtl
EQUIVALENCE_LAYOUT := $(BUILD)/equiv/layout
EQUIVALENCE_HOLD := scan_en=0 test_mode=0
# Both RTL jobs decide in under a minute on 6 threads, and the inverted-output fault in three.
EQUIVALENCE_RTL_WALL := 900

equiv: equiv-rtl equiv-layout

# The RTL proof is two jobs in one folder. A copy of the netlist has the clock gates that
# synthesis inferred turned back into hold multiplexers (enables.v): a paired job proves the
# netlist against it (gates.yaml), and the RTL job proves it against the reference (job.yaml),
# guided by the stages, which end before the gates are inferred. One RTL job over the gates
# found no relation between the registers in 18 minutes.
equivalence_enables = python3 scripts/remove_ports.py $(1) --top $(TOP) --gates '$(INFERRED_GATES)' -o $(2)

# equiv-rtl-job writes the RTL proof's inputs and jobs, which the fault runs also read; equiv-rtl
# runs them.
equiv-rtl-job: $(SYNTH_NETLIST)
	rm -rf $(EQUIVALENCE_RTL)
	mkdir -p $(EQUIVALENCE_RTL)/in
	$(call equivalence_reference,$(EQUIVALENCE_RTL)/in/reference.v,$(SLOW_LIBS),$(RTL_FILES))
	python3 scripts/remove_ports.py $(SYNTH_NETLIST) --top $(TOP) --port scan_out -o $(EQUIVALENCE_RTL)/in/synth.v
	$(call equivalence_enables,$(EQUIVALENCE_RTL)/in/synth.v,$(EQUIVALENCE_RTL)/in/enables.v)
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE_RTL)/in/stages
	$(call equivalence_gates_job,$(EQUIVALENCE_RTL),in/enables.v,in/synth.v,300)
	$(call equivalence_rtl_job,$(EQUIVALENCE_RTL),in/reference.v,in/enables.v,in/stages,$(EQUIVALENCE_RTL_WALL))

equiv-rtl: equiv-rtl-job
	$(call equivalence_proof,$(EQUIVALENCE_RTL))

equiv-layout: $(PLACE_DEF)
	rm -rf $(EQUIVALENCE_LAYOUT)
	mkdir -p $(EQUIVALENCE_LAYOUT)/in
	python3 scripts/remove_ports.py $(SYNTH_NETLIST) --top $(TOP) --port scan_out -o $(EQUIVALENCE_LAYOUT)/in/synth.v
	python3 scripts/remove_ports.py $(PLACE_NETLIST) --top $(TOP) --port scan_out -o $(EQUIVALENCE_LAYOUT)/in/placed.v
	$(call equivalence_netlist_job,$(EQUIVALENCE_LAYOUT),in/synth.v,in/placed.v,300)
	$(call equivalence_run,$(EQUIVALENCE_LAYOUT))

# Each bad netlist must be found not equivalent (exit 1) by the proof that reads it: CASE:PROOF,
# with the netlist of synthesis for rtl and of placement for layout. Every case goes through
# the layout proof. The random NAND fault had no answer from the RTL proof after 11 minutes, and
# after 12 from the split one, so that proof takes only the inverted output. The inputs are hard
# links, and sed writes a new file, so the finished proofs stay as they were. The copy with
# enables is made anew from the bad netlist, as equiv-rtl-job makes it, after its link is removed.
EQUIVALENCE_FAULT_RUNS := inverted_valid:rtl inverted_valid:layout nand_as_nor:layout

equiv-faults:
	test -f $(EQUIVALENCE_RTL)/job.yaml
	test -f $(EQUIVALENCE_RTL)/gates.yaml
	test -f $(EQUIVALENCE_LAYOUT)/job.yaml
	for case in tests/cases/equiv_faults/*.sed; do \
		name=$$(basename $$case .sed); \
		if ! echo " $(EQUIVALENCE_FAULT_RUNS) " | grep -q " $$name:layout "; then \
			echo "FAIL $$name: not run against the layout proof"; exit 1; \
		fi; \
	done
	rm -rf $(BUILD)/equiv_faults
	for run in $(EQUIVALENCE_FAULT_RUNS); do \
		name=$${run%%:*}; \
		proof=$${run#*:}; \
		case $$proof in rtl) netlist=synth.v;; layout) netlist=placed.v;; *) echo "FAIL $$run: no proof $$proof"; exit 1;; esac; \
		folder=$(BUILD)/equiv_faults/$$name.$$proof; \
		mkdir -p $$folder; \
		cp -rl $(BUILD)/equiv/$$proof/in $$folder/in; \
		cp $(BUILD)/equiv/$$proof/*.yaml $$folder/; \
		sed -i -f tests/cases/equiv_faults/$$name.sed $$folder/in/$$netlist; \
		if cmp -s $$folder/in/$$netlist $(BUILD)/equiv/$$proof/in/$$netlist; then \
			echo "FAIL $$name against $$proof: the netlist is unchanged"; exit 1; \
		fi; \
		if [ -f $$folder/in/enables.v ]; then \
			rm $$folder/in/enables.v; \
			$(call equivalence_enables,$$folder/in/$$netlist,$$folder/in/enables.v) || exit 1; \
		fi; \
		status=0; \
		( $(call equivalence_proof,$$folder) ) || status=$$?; \
		if [ $$status -ne 1 ]; then echo "FAIL $$name against $$proof: exit $$status, not 1"; exit 1; fi; \
		echo "PASS $$name against $$proof: not equivalent"; \
	done

# sign-off
early: $(PLACE_DEF)
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(PLACE_DEF) --out $(BUILD)/signoff_early

bench:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_bench

# The whole level: layout to GDS, the sign-off command, then the project's own scripts on the
# final netlist. Each part runs even where an earlier one failed, and the target fails if any did.
signoff: $(ECO_DEF) $(FILL_GDS)
	status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory port-check port-check-faults || status=1; \
	$(MAKE) --no-print-directory port-table port-table-faults || status=1; \
	$(MAKE) -k --no-print-directory scan-sim reset-sim bist-sim bist-fault-sim capture-sim capture-faults NETLIST=$(ECO_NETLIST) \
		CHAIN_ORDER=$(BUILD)/place/scan_chains.tsv || status=1; \
	$(MAKE) --no-print-directory notch-pins || status=1; \
	$(MAKE) --no-print-directory density-check || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# protocol models, outside CI
model:
	mkdir -p $(BUILD)/model
	for model in model/murphi/*.m; do \
		name=$$(basename $$model .m); \
		rumur --threads $(THREADS) --output $(BUILD)/model/$$name.c $$model; \
		cc -std=c11 -O2 -mcx16 -o $(BUILD)/model/$$name $(BUILD)/model/$$name.c -lpthread; \
		timeout 300 $(BUILD)/model/$$name; \
	done

# floorplan and scan targets on the placed design, and each target's fault case; a target that
# misses stands as a listed miss only under its floorplan_ key in the pending file
floorplan-check: $(PLACE_DEF)
	python3 flow/scripts/check_floorplan.py --def $(PLACE_DEF) --floorplan $(FLOORPLAN_DEF) \
		--chains $(BUILD)/place/scan_chains.tsv --listed signoff/pending $(FLOORPLAN_PORTS)

floorplan-faults: $(PLACE_DEF)
	python3 flow/scripts/check_floorplan.py --def $(PLACE_DEF) --floorplan $(FLOORPLAN_DEF) \
		--chains $(BUILD)/place/scan_chains.tsv --listed signoff/pending $(FLOORPLAN_PORTS) --faults tests/cases/floorplan_faults

# Spare cells of a stage (placement unless SPARE_STAGE names another): their checks and table
# for the floorplan chapter, each planted fault, and their picture. SPARE_RUN names the run in
# the table's header and the picture's caption.
SPARE_STAGE ?= place
SPARE_DEF = $(BUILD)/$(SPARE_STAGE)/$(TOP).def
SPARE_CHECK = python3 flow/scripts/spare_table.py $(SPARE_DEF) --chains $(BUILD)/place/scan_chains.tsv
.PHONY: spare-table spare-table-faults spare-picture
spare-table: $(SPARE_DEF)
	test -n "$(SPARE_RUN)" || { echo "spare-table: name the run, as in SPARE_RUN=r10"; exit 1; }
	$(SPARE_CHECK) --rst doc/generated/spares.rst --run $(SPARE_RUN) --stage $(SPARE_STAGE)

spare-table-faults: $(SPARE_DEF)
	$(SPARE_CHECK) --faults tests/cases/spare_faults

spare-picture: $(SPARE_DEF)
	test -n "$(SPARE_RUN)" || { echo "spare-picture: name the run, as in SPARE_RUN=r10"; exit 1; }
	python3 flow/scripts/spare_picture.py $(SPARE_DEF) doc/spares.png \
		--comment "Generated by make spare-picture from the $(SPARE_STAGE) DEF of run $(SPARE_RUN)"

# A 40 by 25 um window of the filled GDS in the short leg, Metal2 and Metal3 wires with their fill
FILL_WINDOW ?= 400 1800 440 1825
.PHONY: fill-window
fill-window: $(FILL_GDS)
	python3 flow/scripts/fill_window.py $(FILL_GDS) doc/fill_window.png --window $(FILL_WINDOW)

# Tower pins against the notch on a routed stage, and every marker of the router's check there.
# It reads what that stage left and builds nothing, so a missing stage fails it.
ROUTED_STAGE ?= eco
notch-pins:
	python3 flow/scripts/check_notch_pins.py --def $(BUILD)/$(ROUTED_STAGE)/$(TOP).def \
		--report $(BUILD)/$(ROUTED_STAGE)/drc.rpt

notch-pins-faults:
	python3 flow/scripts/check_notch_pins.py --def $(BUILD)/$(ROUTED_STAGE)/$(TOP).def \
		--report $(BUILD)/$(ROUTED_STAGE)/drc.rpt --faults tests/cases/notch_pin_faults

# reference model
model-tests:
	python3 -m pytest -q -p no:cacheprovider model

# Layout pictures for the README and the floorplan chapter: the whole layout, the notch corner
# and the crossbar strip, each drawn at twice the kept width. The whole layout is shrunk with a
# square-root lift, because its standard cells are far below a pixel. It reads the stage's DEF
# and builds nothing, so a missing stage fails it. PICTURE_RUN names the run in each PNG.
PICTURE_STAGE ?= eco
PICTURE_DEF ?= $(BUILD)/$(PICTURE_STAGE)/$(TOP).def
PICTURE_COMMENT = Generated by make picture from the $(PICTURE_STAGE) DEF of run $(PICTURE_RUN)
picture:
	test -n "$(PICTURE_RUN)" || { echo "picture: name the run, as in PICTURE_RUN=r10"; exit 1; }
	test -f $(PICTURE_DEF) || { echo "picture: no $(PICTURE_DEF)"; exit 1; }
	mkdir -p $(BUILD)/picture
	python3 flow/scripts/picture.py $(PICTURE_DEF) $(BUILD)/picture --threads $(THREADS)
	python3 scripts/shrink_picture.py $(BUILD)/picture/layout.png doc/layout.png --levels 32 \
		--comment "$(PICTURE_COMMENT), whole layout"
	python3 scripts/shrink_picture.py $(BUILD)/picture/layout_notch.png doc/layout_notch.png --linear --levels 32 \
		--comment "$(PICTURE_COMMENT), notch corner"
	python3 scripts/shrink_picture.py $(BUILD)/picture/layout_crossbar.png doc/layout_crossbar.png --linear --levels 32 \
		--comment "$(PICTURE_COMMENT), crossbar strip"

# What CI runs: each part in order, timed, then a count. Parts joined by + run side by side with
# their output kept until both end, which hides the fault proofs behind the early sign-off.
TEST_PARTS := model-tests bench synth floorplan place flow-checks flow-faults floorplan-check floorplan-faults \
	spare-table-faults clock-share-faults worst-paths-faults \
	scan-sim reset-sim bist-sim netlist-faults equiv-rtl equiv-layout early+equiv-faults

test:
	@rm -rf $(BUILD)/test
	@mkdir -p $(BUILD)/test
	@passed=0; failed=0; times=""; \
	for group in $(TEST_PARTS); do \
		parts=$${group//+/ }; \
		for part in $$parts; do \
			start=$$(date +%s); \
			if [ "$$part" = "$$group" ]; then \
				status=0; $(MAKE) --no-print-directory $$part || status=$$?; \
				echo "$$status $$(($$(date +%s) - start))" > $(BUILD)/test/$$part.result; \
			else \
				( status=0; $(MAKE) --no-print-directory $$part > $(BUILD)/test/$$part.log 2>&1 || status=$$?; \
				  echo "$$status $$(($$(date +%s) - start))" > $(BUILD)/test/$$part.result ) & \
			fi; \
		done; \
		wait; \
		for part in $$parts; do \
			if [ "$$part" != "$$group" ]; then cat $(BUILD)/test/$$part.log; fi; \
			read status seconds < $(BUILD)/test/$$part.result; \
			if [ "$$status" -eq 0 ]; then verdict=PASS; passed=$$((passed + 1)); else verdict=FAIL; failed=$$((failed + 1)); fi; \
			line=$$(printf "%-4s %-17s %5d s" $$verdict $$part $$seconds); \
			echo "$$line"; \
			times="$$times$$line\n"; \
		done; \
	done; \
	echo; \
	printf "$$times"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

versions:
	$(tool_versions)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/flow_checks $(BUILD)/flow_faults \
		$(BUILD)/equiv $(BUILD)/equiv_faults $(BUILD)/picture $(BUILD)/test

include flow/views.mk
