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
# $(call equivalence_gates_job,FOLDER,NETLIST_WITH_ENABLES,NETLIST,WALL_S), written to gates.yaml
equivalence_common = python3 tools/eqcheck_job.py --folder $(1) --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
	$(addprefix --clock ,$(CLOCKS)) $(addprefix --constant ,$(EQUIVALENCE_HOLD)) --threads $(THREADS)
equivalence_rtl_job = $(call equivalence_common,$(1)) -o $(1)/job.yaml --golden $(1)/$(2) --candidate $(1)/$(3) \
	--findings $(1)/$(2).findings $(addprefix --reset ,$(RESETS)) --hints $(1)/$(4) --wall $(5)
equivalence_netlist_job = $(call equivalence_common,$(1)) -o $(1)/job.yaml --golden $(1)/$(2) --candidate $(1)/$(3) --wall $(4)
equivalence_gates_job = $(call equivalence_common,$(1)) -o $(1)/gates.yaml --golden $(1)/$(2) --candidate $(1)/$(3) \
	--gates-as-enables --report gates.json --log gates_eqcheck.log --wall $(4)

# clock gates that synthesis inferred, by the start of their instance names
INFERRED_GATES = clockgate$$

# Runs a job of a folder in its real path, since eqcheck refuses a path through a symbolic
# link: job.yaml into run.log, or NAME.yaml into NAME.log. It prints the verdict and keeps
# eqcheck's exit code, so that only 0 passes.
equivalence_run = cd "$$(realpath $(1))" && { status=0; $(EQUIVALENCE) --config $(or $(2),job).yaml > $(or $(2),run).log 2>&1 \
	|| status=$$?; { grep -h "Verdict:" $(or $(2),run).log || tail -5 $(or $(2),run).log; } | tail -1; exit $$status; }

# The gate job of a folder first, where there is one, then its main job; the first exit code
# that is not 0 stands.
equivalence_proof = { if [ -f "$(1)/gates.yaml" ]; then ( $(call equivalence_run,$(1),gates) ); fi; } \
	&& ( $(call equivalence_run,$(1)) )

# versions, for the README of this folder
tool_versions = $(SYNTHESIS) --version; $(ROUTER) --version; $(SIMULATOR) --version; $(EQUIVALENCE) --version
