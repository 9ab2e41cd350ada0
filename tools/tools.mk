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

# equivalence job, run in its own real folder: $(call equivalence_job,FOLDER,REFERENCE,NETLIST,LIBS,HINTS)
equivalence_job = python3 tools/eqcheck_job.py --folder $(1) --top $(TOP) --reference $(2) --netlist $(3) \
	--findings $(2).findings $(addprefix --lib ,$(4)) $(addprefix --clock ,$(CLOCKS)) \
	--constant scan_en=0 --constant test_mode=0 $(addprefix --reset ,$(RESETS)) \
	--hints $(5) --wall $(EQUIVALENCE_WALL) --threads $(THREADS) -o $(1)/job.yaml
equivalence_run = cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml

# versions, for the README of this folder
tool_versions = $(SYNTHESIS) --version; $(ROUTER) --version; $(SIMULATOR) --version; $(EQUIVALENCE) --version
