# synthesis
SYNTH := gatesyn
SYNTH_THREADS ?= 2
# $(call synthesize,TOP,OUT_DIR,SDC,FILE_LIST)
synthesize = $(SYNTH) tools/synth.tcl top $(1) out $(2) sdc $(3) files $(4) threads $(SYNTH_THREADS) \
	macros "$($(1)_MACROS)" resets "$($(1)_RESETS)" $(if $($(1)_BLACKBOX),blackbox $($(1)_BLACKBOX))

# place and route
PNR := laypnr -exit -no_splash
# flat timing of the top with its banks: laypnr's timer joins the two parts of a net that
# crosses a bank's edge (the top's parasitics and the bank's); sta kept one part
STA := laypnr
STA_THREADS ?= 4
PNR_HOOKS ?= tools/pnr_hooks.tcl

# simulation
SIM := poppy
SIM_THREADS ?= 2
# $(call simulate,FILE_LIST,TOP,PARAMETERS), four-state
simulate = $(SIM) sim -f $(1) --top $(2) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	$(foreach parameter,$(3),-G $(parameter))
# $(call simulate_bench,FILE_LIST,TOP,PLUSARGS), a testbench whose delays are written in ns and ps
simulate_bench = $(call simulate,$(1),$(2)) --timescale 1ns/1ps --seed 1 $(3)
# gate netlists run without the cells' timing paths and checks
simulate_gates = $(call simulate,$(1),$(2),$(3)) -nospecify

# equivalence
EQUIV_THREADS ?= 2
# $(call prove_equal,TOP,NETLIST,STAGES_DIR,WORK_DIR,FILE_LIST)
prove_equal = EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv.sh $(1) $(2) $(3) $(4) $(5) "$($(1)_MACROS) $($(1)_INNER_MACROS)" $($(1)_BLACKBOX)
