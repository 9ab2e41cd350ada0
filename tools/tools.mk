# Tools of the flow, included by the Makefile

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# synthesis of the RTL: $(call synthesize,OUT_DIR,SDC,RTL_FILES); no files means design.json's
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3)

# reference of the RTL for equivalence, without the scan outputs that the layout rewires:
# $(call equivalence_reference,OUT_FILE,LIBS,RTL_FILES)
equivalence_reference = $(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(2)) -o $(1) --findings $(1).findings \
	--remove-port scan_out $(3)

# router session running one Tcl script
route = $(ROUTER) -exit -no_init -threads $(THREADS)

# equivalence jobs, paths inside FOLDER:
# $(call equivalence_rtl_job,FOLDER,REFERENCE,NETLIST,HINTS,WALL_S)
# $(call equivalence_netlist_job,FOLDER,EARLIER_NETLIST,LATER_NETLIST,WALL_S)
equivalence_common = python3 tools/eqcheck_job.py --folder $(1) --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
	$(addprefix --clock ,$(CLOCKS)) $(addprefix --constant ,$(EQUIVALENCE_HOLD)) --threads $(THREADS) -o $(1)/job.yaml
equivalence_rtl_job = $(call equivalence_common,$(1)) --golden $(1)/$(2) --candidate $(1)/$(3) \
	--findings $(1)/$(2).findings $(addprefix --reset ,$(RESETS)) --hints $(1)/$(4) --wall $(5)
equivalence_netlist_job = $(call equivalence_common,$(1)) --golden $(1)/$(2) --candidate $(1)/$(3) --wall $(4)

# Runs a job in the real path of its folder, since eqcheck refuses a path through a symbolic
# link. It prints the verdict and keeps eqcheck's exit code, so that only 0 passes.
equivalence_run = cd "$$(realpath $(1))" && { status=0; $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; \
	{ grep -h "Verdict:" run.log || tail -5 run.log; } | tail -1; exit $$status; }

# versions, for the README of this folder
tool_versions = $(SYNTHESIS) --version; $(ROUTER) --version; $(SIMULATOR) --version; $(EQUIVALENCE) --version
