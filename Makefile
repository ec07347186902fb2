SHELL := /bin/bash
BUILD_DIR := build
PYTHON := python3
# a Python with the klayout module, for the layout pictures
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SHA256 := sha256sum

include tools/tools.mk
include flow/common/flow.mk
include flow/eco/eco.mk
-include model/model.mk

LEVELS := l2p_bank l2p

# levels
l2p_bank_MACROS := fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_256x32
l2p_bank_RESETS := rst_core_n
l2p_bank_BLACKBOX :=

l2p_MACROS := fakeram7_128x64 fakeram_256x64 fakeregfile_64x64
l2p_RESETS := rst_core_n rst_mem_n
l2p_BLACKBOX := l2p_bank

design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# synthesis, redone when the content of a source, the constraints or the script changes
define synth_level
$(1)_RTL := $$(call design_files,$(1))
$(1)_SYNTH_DIR := $$(BUILD_DIR)/$(1)/synth

$$(BUILD_DIR)/$(1)/.inputs/synth.sha256: flow-force
	@mkdir -p $$(@D) $$($(1)_SYNTH_DIR)
	@printf '%s\n' $$($(1)_RTL) > $$($(1)_SYNTH_DIR)/files.f
	@{ $$(SHA256) $$($(1)_RTL) constraints/$(1)_func.sdc tools/synth.tcl designs/$(1).json; \
		echo '$$(call synthesize,$(1),$$($(1)_SYNTH_DIR),constraints/$(1)_func.sdc,$$($(1)_SYNTH_DIR)/files.f)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_SYNTH_DIR)/$(1).v: $$(BUILD_DIR)/$(1)/.inputs/synth.sha256
	$$(call synthesize,$(1),$$($(1)_SYNTH_DIR),constraints/$(1)_func.sdc,$$($(1)_SYNTH_DIR)/files.f) \
		> $$($(1)_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $$($(1)_SYNTH_DIR)/synth.log; exit 1; }
	$$(PYTHON) scripts/cell_counts.py $$@ > $$($(1)_SYNTH_DIR)/cell_counts.txt || { cat $$($(1)_SYNTH_DIR)/cell_counts.txt; exit 1; }

$(1)-synth: $$($(1)_SYNTH_DIR)/$(1).v
.PHONY: $(1)-synth

# netlist of the furthest stage reached, for the equivalence proof
$$(BUILD_DIR)/$(1)/last.v: $$(BUILD_DIR)/$(1)/synth/$(1).v scripts/write_netlist.tcl
	@mkdir -p $$(BUILD_DIR)/$(1)/logs
	$$(if $$(LAST_DB_$(1)),$$($(1)_ENV) INPUT_DB=$$(LAST_DB_$(1)) OUTPUT_NETLIST=$$@ \
		$$(PNR) scripts/write_netlist.tcl > $$(BUILD_DIR)/$(1)/logs/last_netlist.log 2>&1,cp $$< $$@)

# the flow's bars on the furthest stage reached
$(1)-flow-checks:
	$$(if $$(LAST_DB_$(1)),,$$(error $(1) has no checkpoint yet))
	$$($(1)_ENV) INPUT_DB=$$(LAST_DB_$(1)) STAGE=$$(basename $$(notdir $$(LAST_DB_$(1)))) \
		$$(PNR) scripts/flow_checks.tcl 2>&1 | tee $$(BUILD_DIR)/$(1)/logs/flow_checks.log | grep -E '^(pass|open|FAIL|$(1) )'; \
		exit $$$${PIPESTATUS[0]}

# early sign-off on the placed layout, or on the netlist before placement
$(1)-early: $$(BUILD_DIR)/$(1)/synth/$(1).v
	$$(if $$(wildcard $$(BUILD_DIR)/$(1)/place.odb),$$($(1)_ENV) INPUT_DB=$$(BUILD_DIR)/$(1)/place.odb \
		OUTPUT_DEF=$$(BUILD_DIR)/$(1)/place.def $$(PNR) scripts/write_def.tcl > $$(BUILD_DIR)/$(1)/logs/place_def.log 2>&1)
	if [ -f $$(BUILD_DIR)/$(1)/place.def ]; then signoff run signoff/$(1).toml --early $$(BUILD_DIR)/$(1)/place.def; \
		else signoff run signoff/$(1).toml --early $$<; fi

# floorplan and scan targets of the placed design and the flow's settings
$(1)-targets:
	$$($(1)_ENV) INPUT_DB=$$(BUILD_DIR)/$(1)/place.odb $$(PNR) scripts/floorplan_targets.tcl

.PHONY: $(1)-flow-checks $(1)-early $(1)-targets

$(1)-equiv: $$(BUILD_DIR)/$(1)/last.v
	$$(call prove_equal,$(1),$$<,$$($(1)_SYNTH_DIR)/stages,$$(BUILD_DIR)/$(1)/equiv,$$($(1)_SYNTH_DIR)/files.f) \
		> $$(BUILD_DIR)/$(1)/equiv.log 2>&1 || { tail -5 $$(BUILD_DIR)/$(1)/equiv.log; exit 1; }
.PHONY: $(1)-equiv

# views are written from constraints without the ports' driving cells
$$(BUILD_DIR)/$(1)/views.sdc: constraints/$(1)_func.sdc
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@
endef

LAST_DB = $(lastword $(wildcard $(foreach stage,floorplan pdn scan place cts grt route finish,$(BUILD_DIR)/$(1)/$(stage).odb)))
$(foreach level,$(LEVELS),$(eval LAST_DB_$(level) = $$(call LAST_DB,$(level))))
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))
$(eval $(call flow_level,l2p_bank,flow/bank))
$(eval $(call flow_level,l2p,flow/top))

# The top is laid out around the banks' abstracts, so their content is an input of every
# stage of the top.
l2p_BANK_VIEWS := $(BUILD_DIR)/l2p_bank/l2p_bank.lef $(BUILD_DIR)/l2p_bank/l2p_bank_ss.lib \
	$(BUILD_DIR)/l2p_bank/l2p_bank_tt.lib $(BUILD_DIR)/l2p_bank/l2p_bank_ff.lib
l2p_COMMON_INPUTS += $(l2p_BANK_VIEWS)
$(foreach stage,$(FLOW_STAGES),$(BUILD_DIR)/l2p/.inputs/$(stage).sha256): $(l2p_BANK_VIEWS)
l2p_EXTRA_LEFS := $(BUILD_DIR)/l2p_bank/l2p_bank.lef
l2p_place_EXTRA := flow/top/anchors.tcl
l2p_COMMON_INPUTS += flow/top/wire_rc.tcl
l2p_finish_EXTRA := flow/top/extract.tcl
l2p_EXTRA_GDS := $(BUILD_DIR)/l2p_bank/l2p_bank.gds

# stages of both levels
STAGE_TARGETS := synth floorplan place cts route finish views gds equiv
$(foreach target,$(STAGE_TARGETS),$(eval $(target): $(foreach level,$(LEVELS),$(level)-$(target))))
.PHONY: $(STAGE_TARGETS) signoff ci

# kit update: the installed platform with the late release's ban and wire capacitance,
# redone when the content of the script or of the installed platform changes
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
KIT_DIR := $(BUILD_DIR)/kit

$(KIT_DIR)/.inputs/kit.sha256: flow-force
	@mkdir -p $(@D)
	@{ $(SHA256) scripts/kit_update.py scripts/cell_counts.py; \
		cd $(KIT_SOURCE) && find -L . -type f | LC_ALL=C sort | xargs $(SHA256); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KIT_DIR)/changes.txt: $(KIT_DIR)/.inputs/kit.sha256
	$(PYTHON) scripts/kit_update.py --kit $(KIT_SOURCE) --out $(KIT_DIR)/asap7 --changes $@

kit: $(KIT_DIR)/changes.txt

kit-test:
	$(PYTHON) tests/kit_update/test_kit_update.py --kit $(KIT_SOURCE) --work $(BUILD_DIR)/kit-test --openroad $(OPENROAD)
.PHONY: kit kit-test

# kit update ECO of each level, the top around the bank's ECO views and GDS
$(eval $(call eco_level,l2p_bank,flow/bank))
l2p_ECO_EXTRA_LEFS := $(BUILD_DIR)/eco/l2p_bank/l2p_bank.lef
l2p_ECO_EXTRA_GDS := $(BUILD_DIR)/eco/l2p_bank/l2p_bank.gds
l2p_ECO_EXTRA_INPUTS := $(l2p_ECO_EXTRA_LEFS) $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/eco/l2p_bank/l2p_bank_$(corner).lib)
$(eval $(call eco_level,l2p,flow/top))

$(LEVELS:%=%-eco-equiv): %-eco-equiv: $(BUILD_DIR)/eco/%/final.odb
	$(call prove_equal,$*,$(BUILD_DIR)/eco/$*/$*.v,$($*_SYNTH_DIR)/stages,$(BUILD_DIR)/eco/$*/equiv,$($*_SYNTH_DIR)/files.f) \
		> $(BUILD_DIR)/eco/$*/equiv.log 2>&1 || { tail -5 $(BUILD_DIR)/eco/$*/equiv.log; exit 1; }

# outline, rows, pins and macros of each ECO against its signed-off start, which the frozen
# check of sign-off cannot read with the updated kit
$(LEVELS:%=%-eco-frozen): %-eco-frozen: $(BUILD_DIR)/eco/%/final.odb
	$(PYTHON) scripts/frozen_outline.py $(BUILD_DIR)/$*/$*.def $(BUILD_DIR)/eco/$*/$*.def

eco-changes-test:
	bash tests/eco_changes/run.sh

eco: l2p_bank-eco l2p-eco
.PHONY: eco eco-changes-test $(LEVELS:%=%-eco-equiv) $(LEVELS:%=%-eco-frozen)

# sign-off from a clean checkout: every level to GDS, then the command and the project's checks.
# Four cores a run: the bank's run at eight ran out of the machine's 47 GB (run 034).
SIGNOFF_JOBS ?= 4

signoff:
	$(MAKE) l2p_bank-gds l2p_bank-views
	$(MAKE) l2p-gds
	$(MAKE) kit
	$(MAKE) eco
	rm -f $(BUILD_DIR)/signoff_failed
	signoff run signoff/l2p_bank.toml -j $(SIGNOFF_JOBS) || echo l2p_bank >> $(BUILD_DIR)/signoff_failed
	signoff run signoff/l2p.toml -j $(SIGNOFF_JOBS) || echo l2p >> $(BUILD_DIR)/signoff_failed
	signoff run signoff/l2p_bank.toml -j $(SIGNOFF_JOBS) -D variant=eco || echo l2p_bank-eco >> $(BUILD_DIR)/signoff_failed
	signoff run signoff/l2p.toml -j $(SIGNOFF_JOBS) -D variant=eco || echo l2p-eco >> $(BUILD_DIR)/signoff_failed
	$(MAKE) -k checks || echo checks >> $(BUILD_DIR)/signoff_failed
	@if [ -s $(BUILD_DIR)/signoff_failed ]; then echo "failed: $$(cat $(BUILD_DIR)/signoff_failed)"; exit 1; fi

# The project's own checks read the finished layout of a level, else its routed one.
routed_netlist = $(if $(wildcard $(BUILD_DIR)/$(1)/finish.odb),$(BUILD_DIR)/$(1)/$(1).v,$(BUILD_DIR)/$(1)/last.v)
routed_spef = $(if $(wildcard $(BUILD_DIR)/$(1)/finish.odb),$(BUILD_DIR)/$(1)/$(1).spef,$(BUILD_DIR)/$(1)/route.spef)
macro_models = $(sort $(foreach macro,$(1),models/$(macro).v))

# scan shift through every chain of a level's netlist, the top's with the banks' inside
l2p_bank_SCAN_NETLISTS = $(call routed_netlist,l2p_bank)
l2p_bank_SCAN_MODELS = $(call macro_models,$(l2p_bank_MACROS))
l2p_bank_SCAN_PARAMETERS := CHAINS=20
l2p_SCAN_NETLISTS = $(call routed_netlist,l2p) $(call routed_netlist,l2p_bank)
l2p_SCAN_MODELS = $(call macro_models,$(l2p_MACROS) $(l2p_bank_MACROS))
l2p_SCAN_PARAMETERS := TOP_LEVEL=1 CHAINS=96

$(LEVELS:%=%-scan-shift): %-scan-shift:
	$(PYTHON) scripts/gate_models.py --platform $(PLATFORM_DIR) --out $(BUILD_DIR)/$*/scan \
		--models $($*_SCAN_MODELS) --sources $($*_SCAN_NETLISTS) scripts/scan_shift_tb.sv
	$(call simulate_gates,$(BUILD_DIR)/$*/scan/files.f,scan_shift_tb,$($*_SCAN_PARAMETERS)) \
		> $(BUILD_DIR)/$*/scan/shift.log 2>&1; status=$$?; cd $(BUILD_DIR)/$*/scan; \
		grep -E 'missed: |^scan shift' shift.log || tail -n 3 shift.log; \
		[ $$status -eq 0 ] && grep -q ', 0 misses$$' shift.log

# four-state simulation of the top's RTL through both resets, from unknown state
l2p-reset-x:
	@mkdir -p $(BUILD_DIR)/l2p/reset_x
	printf '%s\n' $(l2p_RTL) $(call macro_models,$(l2p_MACROS) $(l2p_bank_MACROS)) \
		models/ICGx1_ASAP7_75t_R.v scripts/reset_x_tb.sv > $(BUILD_DIR)/l2p/reset_x/files.f
	$(call simulate,$(BUILD_DIR)/l2p/reset_x/files.f,reset_x_tb) > $(BUILD_DIR)/l2p/reset_x/sim.log 2>&1; \
		status=$$?; cd $(BUILD_DIR)/l2p/reset_x; \
		grep -E ' after the reset$$|^reset X check' sim.log || tail -n 3 sim.log; \
		[ $$status -eq 0 ] && grep -q ', 0 unknown$$' sim.log

# the bank's own testbench in the four-state simulator, one run a test
BANK_BENCH_TESTS := locks retries served waiters ones owners

l2p_bank-bench:
	@mkdir -p $(BUILD_DIR)/l2p_bank/bench
	printf '%s\n' $(l2p_bank_RTL) models/ICGx1_ASAP7_75t_R.v $(call macro_models,$(l2p_bank_MACROS)) \
		tb/l2p_bank_checks.sv tb/l2p_bank_tb.sv > $(BUILD_DIR)/l2p_bank/bench/files.f
	for test in $(BANK_BENCH_TESTS); do \
		$(call simulate_bench,$(BUILD_DIR)/l2p_bank/bench/files.f,l2p_bank_tb,+test=$$test +period_ns=0.869) \
			> $(BUILD_DIR)/l2p_bank/bench/$$test.log 2>&1; \
		grep -E "^(BENCH|bank checks|$$test:)" $(BUILD_DIR)/l2p_bank/bench/$$test.log || tail -n 3 $(BUILD_DIR)/l2p_bank/bench/$$test.log; \
		grep -q '^BENCH PASS' $(BUILD_DIR)/l2p_bank/bench/$$test.log || exit 1; \
	done
.PHONY: l2p_bank-bench

# flat timing of the top with the four banks, one mode and one corner a session
# $(STA) is the timer named in the tools' make include
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_TARGETS := $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS:%=l2p-flat-$(mode)-%))
FLAT_TOP_NETLIST = $(call routed_netlist,l2p)
FLAT_TOP_SPEF = $(call routed_spef,l2p)
FLAT_BANK_NETLIST = $(call routed_netlist,l2p_bank)
FLAT_BANK_SPEF = $(call routed_spef,l2p_bank)
FLAT_DIR = $(BUILD_DIR)/l2p/flat
flat_mode = $(word 1,$(subst -, ,$*))
flat_corner = $(word 2,$(subst -, ,$*))

$(FLAT_TARGETS): l2p-flat-%:
	@mkdir -p $(FLAT_DIR)
	MODE=$(flat_mode) CORNER=$(flat_corner) SDC_FILE=$(or $(FLAT_SDC),constraints/l2p_$(flat_mode).sdc) \
		PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DIR=$(FLAT_DIR) \
		TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
		BANK_NETLIST=$(FLAT_BANK_NETLIST) BANK_SPEF=$(FLAT_BANK_SPEF) \
		MACROS="$(sort $(l2p_MACROS) $(l2p_bank_MACROS))" \
		$(STA) -threads $(STA_THREADS) -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
		status=$$?; cd $(FLAT_DIR); \
		grep -E '^(FAIL|pass|setup worst|hold worst|port reference|[0-9]+ drivers)' $*.log || tail -n 2 $*.log; \
		[ $$status -eq 0 ] && [ $$(grep -cE '^(setup|hold) worst' $*.log) -eq 2 ] && grep -q '^pass flat timing' $*.log

# wire model fitted to each level's extraction, and the estimates of its longest nets
l2p_bank_WIRE_LAYERS := --fit-layers M2-M6 --write-layers M1-M6 --signal-layers M2-M6 --clock-layers M4-M6
l2p_WIRE_LAYERS := --fit-layers M2-M7 --write-layers M1-M7 --signal-layers M2-M7 --clock-layers M4-M7
WIRE_RC_NETS ?= 1000

$(LEVELS:%=%-wire-rc): %-wire-rc:
	@mkdir -p $(BUILD_DIR)/$*/wire_rc
	set -o pipefail; $(PYTHON) scripts/fit_wire_rc.py --def $(BUILD_DIR)/$*/$*.def --spef $(BUILD_DIR)/$*/$*.spef \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --platform-rc $(PLATFORM_DIR)/setRC.tcl $($*_WIRE_LAYERS) \
		--commit $$(git rev-parse --short HEAD) --output $(BUILD_DIR)/$*/wire_rc/wire_rc.tcl \
		--longest $(WIRE_RC_NETS) --longest-file $(BUILD_DIR)/$*/wire_rc/longest.txt | tee $(BUILD_DIR)/$*/wire_rc/fit.log
	$($*_ENV) COMPARE_DEF=$(BUILD_DIR)/$*/$*.def COMPARE_SPEF=$(BUILD_DIR)/$*/$*.spef \
		COMPARE_NETS=$(BUILD_DIR)/$*/wire_rc/longest.txt COMPARE_RC=$(BUILD_DIR)/$*/wire_rc/wire_rc.tcl \
		COMPARE_REPORT=$(BUILD_DIR)/$*/wire_rc/compare.tsv \
		$(PNR) scripts/compare_wire_rc.tcl > $(BUILD_DIR)/$*/wire_rc/compare.log 2>&1; \
		status=$$?; tail -n 13 $(BUILD_DIR)/$*/wire_rc/compare.log; exit $$status
.PHONY: $(LEVELS:%=%-wire-rc)

# floorplan, scan and threshold targets of each level's last layout
$(LEVELS:%=%-final-targets): %-final-targets:
	$($*_ENV) INPUT_DB=$(LAST_DB_$*) $(PNR) scripts/floorplan_targets.tcl > $(BUILD_DIR)/$*/logs/final_targets.log 2>&1; \
		status=$$?; cd $(BUILD_DIR)/$*/logs; \
		grep -E '^(pass|FAIL|note|$* )' final_targets.log || tail -n 2 final_targets.log; \
		exit $$status

# static drop of both levels on each rail, from their sign-off reports
ir-split:
	tclsh scripts/ir_split.tcl $(BUILD_DIR)/signoff

CHECKS := $(LEVELS:%=%-scan-shift) l2p-reset-x $(FLAT_TARGETS) $(LEVELS:%=%-final-targets) ir-split
checks: $(CHECKS)
.PHONY: checks $(CHECKS)

ci:
	.ci/run

# hand-off views
# Every view of a variant's routed levels is copied to build/handoff/VARIANT/LEVEL beside
# the committed constraints of both modes, with parasitics extracted from the routed DEF
# as sign-off extracts it and the scan chains read from the database. The kit has one RC
# set, so the SS, TT and FF parasitics are the same extraction.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_VARIANTS := baseline eco
HANDOFF_THREADS ?= 2
baseline_ROOT := $(BUILD_DIR)
baseline_PLATFORM = $(PLATFORM_DIR)
baseline_DB := finish.odb
eco_ROOT := $(BUILD_DIR)/eco
eco_PLATFORM = $(ECO_PLATFORM_DIR)
eco_DB := final.odb

# $(call kit_lefs,LEVEL,PLATFORM)
kit_lefs = $(2)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(2)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$($(1)_MACROS),$(2)/lef/$(macro).lef)

# $(call handoff_level,VARIANT,LEVEL)
define handoff_level
$(1)_$(2)_RESULTS := $$($(1)_ROOT)/$(2)
$(1)_$(2)_OUT := $$(HANDOFF_DIR)/$(1)/$(2)
$(1)_$(2)_BLOCKS := $$(foreach block,$$($(2)_BLACKBOX),$$($(1)_ROOT)/$$(block)/$$(block))
$(1)_$(2)_FILES := $$(addprefix $$($(1)_$(2)_OUT)/,$(2).gds $(2).lef $$(VIEW_CORNERS:%=$(2)_%.lib) $(2).v \
	$(2)_power.v $$(VIEW_CORNERS:%=$(2)_%.spef) $(2)_func.sdc $(2)_shift.sdc $(2)_scan_chains.txt $(2).def)
$(1)_HANDOFF_FILES += $$($(1)_$(2)_FILES)
$(1)_$(2)_ENV = DESIGN_NAME=$(2) FLOW_DIR=$$($(2)_FLOW_DIR) FLOW_COMMON=$$(FLOW_COMMON) PLATFORM_DIR=$$($(1)_PLATFORM) \
	RESULTS_DIR=$$($(1)_$(2)_RESULTS) INPUT_DB=$$($(1)_$(2)_RESULTS)/$$($(1)_DB) SDC_FILE=constraints/$(2)_func.sdc

# written by the last stage
$$(addprefix $$($(1)_$(2)_RESULTS)/,$(2).v $(2)_power.v $(2).def): $$($(1)_$(2)_RESULTS)/$$($(1)_DB) ;

$$($(1)_$(2)_RESULTS)/$(2)_rcx.spef: $$($(1)_$(2)_RESULTS)/$(2).def $$(addsuffix .lef,$$($(1)_$(2)_BLOCKS)) flow/top/extract.tcl
	@mkdir -p $$(@D)/logs
	EXTRACT_LEFS="$$(call kit_lefs,$(2),$$($(1)_PLATFORM)) $$(addsuffix .lef,$$($(1)_$(2)_BLOCKS))" \
		EXTRACT_DEF=$$< EXTRACT_SPEF=$$@ PLATFORM_DIR=$$($(1)_PLATFORM) \
		$$(OPENROAD) -threads $$(HANDOFF_THREADS) -no_splash -exit flow/top/extract.tcl \
		> $$($(1)_$(2)_RESULTS)/logs/handoff_extract.log 2>&1 || { tail -5 $$($(1)_$(2)_RESULTS)/logs/handoff_extract.log; exit 1; }

# The top's chains run through the banks' own, which are read from the banks' chain lists.
$$($(1)_$(2)_RESULTS)/$(2)_scan_chains.txt: $$($(1)_$(2)_RESULTS)/$$($(1)_DB) scripts/scan_chains.tcl \
		$$(addsuffix _scan_chains.txt,$$($(1)_$(2)_BLOCKS))
	@mkdir -p $$(@D)/logs
	$$($(1)_$(2)_ENV) BLOCK_CHAINS="$$(addsuffix _scan_chains.txt,$$($(1)_$(2)_BLOCKS))" CHAINS_FILE=$$@ \
		$$(PNR) scripts/scan_chains.tcl > $$($(1)_$(2)_RESULTS)/logs/scan_chains.log 2>&1 \
		|| { tail -5 $$($(1)_$(2)_RESULTS)/logs/scan_chains.log; exit 1; }

# clock latency at each corner, on the same parasitics
$(1)-$(2)-clock-latency: $$($(1)_$(2)_RESULTS)/$(2)_rcx.spef
	for corner in $$(VIEW_CORNERS); do \
		log=$$($(1)_$(2)_RESULTS)/logs/clock_latency_$$$$corner.log; \
		$$($(1)_$(2)_ENV) VIEW_CORNER=$$$$corner SPEF_FILE=$$< $$(PNR) scripts/clock_latency.tcl > $$$$log 2>&1 \
			|| { tail -5 $$$$log; exit 1; }; \
		grep '^latency' $$$$log; \
	done
.PHONY: $(1)-$(2)-clock-latency

$$($(1)_$(2)_OUT)/%: $$($(1)_$(2)_RESULTS)/%
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_$(2)_OUT)/$(2)_%.spef: $$($(1)_$(2)_RESULTS)/$(2)_rcx.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_$(2)_OUT)/$(2)_%.sdc: constraints/$(2)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach variant,$(HANDOFF_VARIANTS),$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(variant),$(level)))))

# The manifest gives every file's SHA-256, size and the commit that it was built from, and
# fails on a missing or empty view or on uncommitted changes.
define handoff_variant
handoff-$(1): $$($(1)_HANDOFF_FILES)
	$$(PYTHON) scripts/handoff_manifest.py --root $$(HANDOFF_DIR) --out $$(HANDOFF_DIR)/$(1)/manifest.txt $$^
endef
$(foreach variant,$(HANDOFF_VARIANTS),$(eval $(call handoff_variant,$(variant))))

handoff: $(HANDOFF_VARIANTS:%=handoff-%)
.PHONY: handoff $(HANDOFF_VARIANTS:%=handoff-%)

# pictures of the bank's and the top's last layouts and the top's sign-off drop: placed with
# the units in colours,
# routed (the top's own wires on M2 to M7 from its GDS, each bank and macro as its outline),
# and the static drop on each rail from a sign-off run's ir reports (SIGNOFF_IR, default
# the whole run's). The routed picture is drawn by KLayout from the GDS, because the
# router's GUI (scripts/layout_picture.tcl) failed to write the top's image on this machine.
PICTURE_DIR := $(BUILD_DIR)/l2p/pictures
SIGNOFF_IR ?= $(BUILD_DIR)/signoff/l2p/ir
l2p_PICTURE_UNITS := ingress=u_ingress.* egress=u_egress.* cow=u_cow.* free_list=u_free_list.* \
	mem_core=u_mem_core.* mem_axi=u_mem_axi.*,u_*_fifo.* relays=g_relay*,u_result_relay.* \
	clock_tree=clkbuf*,clkload*

# The bank's synthesis keeps unit names on its registers only, so its picture colours each
# unit's registers and the clock tree, and leaves the rest of the logic grey.
l2p_bank_PICTURE_UNITS := walk=u_walk.* update=u_update.* writeback=u_writeback.* queue=u_queue.* \
	flush=u_flush.* port_registers=fill_*_q*,work_*_q*,upd_*_q*,base_*_q*,rep_*_q* \
	clock_tree=clkbuf*,clkload*

l2p-pictures:
	@mkdir -p $(PICTURE_DIR)
	$(KLAYOUT_PYTHON) scripts/placement_picture.py --def $(BUILD_DIR)/l2p_bank/l2p_bank.def \
		--platform $(PLATFORM_DIR) --units $(l2p_bank_PICTURE_UNITS) --width 900 \
		--out $(PICTURE_DIR)/l2p_bank_placement.png
	$(KLAYOUT_PYTHON) scripts/placement_picture.py --def $(BUILD_DIR)/l2p/l2p.def --platform $(PLATFORM_DIR) \
		--lef $(BUILD_DIR)/l2p_bank/l2p_bank.lef --units $(l2p_PICTURE_UNITS) --width 480 \
		--out $(PICTURE_DIR)/l2p_placement.png
	$(KLAYOUT_PYTHON) scripts/routed_picture.py --gds $(BUILD_DIR)/l2p/l2p.gds \
		--lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --width 600 \
		--show-layers 20/0,30/0,40/0,50/0,60/0,70/0 --out $(PICTURE_DIR)/l2p.png
	$(PYTHON) scripts/drop_map.py --csv $(SIGNOFF_IR)/VDD.voltage.csv --supply 0.7 --die 406.08 749.52 \
		--limit-pct 2.5 --out $(PICTURE_DIR)/l2p_drop_vdd.png
	$(PYTHON) scripts/drop_map.py --csv $(SIGNOFF_IR)/VSS.voltage.csv --supply 0.7 --ground --die 406.08 749.52 \
		--limit-pct 2.5 --out $(PICTURE_DIR)/l2p_drop_vss.png
.PHONY: l2p-pictures
