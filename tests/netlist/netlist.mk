# Netlist simulations, included by the Makefile

NETLIST ?= $(BUILD)/place/$(TOP).v
CHAIN_ORDER ?= $(BUILD)/place/scan_chains.tsv
NETSIM_THREADS := 4
NETSIM_ENV = NETSIM_THREADS=$(NETSIM_THREADS) CHAIN_ORDER=$(CHAIN_ORDER)

.PHONY: scan-sim reset-sim bist-sim bist-fault-sim netlist-faults

scan-sim:
	$(NETSIM_ENV) tests/netlist/run.sh scan $(NETLIST)

reset-sim:
	$(NETSIM_ENV) tests/netlist/run.sh reset $(NETLIST)

bist-sim:
	$(NETSIM_ENV) tests/netlist/run.sh bist $(NETLIST)

# BIST with stuck cells in a claim bank, a FIFO and the noise table must report exactly those
bist-fault-sim:
	$(NETSIM_ENV) tests/netlist/run.sh bist-fault $(NETLIST)

# each bad input in tests/cases/netlist_faults must make its own check fail
netlist-faults:
	$(NETSIM_ENV) tests/netlist/faults.sh $(NETLIST)
