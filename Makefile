SHELL := /bin/bash
BUILD_DIR := build
PYTHON := python3
SHA256 := sha256sum

include tools/tools.mk
include flow/common/flow.mk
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
l2p_EXTRA_GDS := $(BUILD_DIR)/l2p_bank/l2p_bank.gds

# stages of both levels
STAGE_TARGETS := synth floorplan place cts route finish views gds equiv
$(foreach target,$(STAGE_TARGETS),$(eval $(target): $(foreach level,$(LEVELS),$(level)-$(target))))
.PHONY: $(STAGE_TARGETS) signoff ci

# sign-off from a clean checkout: every level to GDS, then the command and the project's checks
signoff:
	$(MAKE) l2p_bank-gds l2p_bank-views
	$(MAKE) l2p-gds
	signoff run signoff/l2p_bank.toml
	signoff run signoff/l2p.toml
	$(PYTHON) scripts/cell_counts.py $(BUILD_DIR)/l2p_bank/last.v
	$(PYTHON) scripts/cell_counts.py $(BUILD_DIR)/l2p/last.v

ci:
	.ci/run
