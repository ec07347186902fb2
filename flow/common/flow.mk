# Physical stages of a level. Each stage is one Tcl script that reads the checkpoint of the
# stage before it and writes its own. A stage runs again only when the content of one of its
# inputs changes: make compares a hash of the inputs, not their dates.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3
SHA256 ?= sha256sum

FLOW_COMMON := flow/common
FLOW_STAGES := floorplan pdn scan place cts grt route finish
FLOW_CHAIN := floorplan:synth pdn:floorplan scan:pdn place:scan cts:place grt:cts route:grt finish:route
VIEW_CORNERS := ss tt ff

.DELETE_ON_ERROR:
.PHONY: flow-force

# $(call flow_level,DESIGN,FLOW_DIR)
define flow_level
$(1)_RESULTS ?= $$(BUILD_DIR)/$(1)
$(1)_NETLIST ?= $$(BUILD_DIR)/$(1)/synth/$(1).v
$(1)_SDC ?= constraints/$(1)_func.sdc
$(1)_FLOW_DIR := $(2)

$(1)_ENV = DESIGN_NAME=$(1) FLOW_DIR=$(2) FLOW_COMMON=$$(FLOW_COMMON) \
	PLATFORM_DIR=$$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_RESULTS) \
	NETLIST=$$($(1)_NETLIST) SDC_FILE=$$($(1)_SDC) PNR_HOOKS=$$(PNR_HOOKS) \
	OPENROAD=$$(OPENROAD)

$(1)_COMMON_INPUTS = $$(wildcard $$(FLOW_COMMON)/*.tcl) $(2)/settings.tcl $$($(1)_SDC) $$(PNR_HOOKS)

$$(foreach stage,$$(FLOW_STAGES),$$(eval $$(call flow_stage,$(1),$$(stage))))

$(1)-floorplan: $$($(1)_RESULTS)/floorplan.odb
$(1)-place: $$($(1)_RESULTS)/place.odb
$(1)-cts: $$($(1)_RESULTS)/cts.odb
$(1)-grt: $$($(1)_RESULTS)/grt.odb
$(1)-route: $$($(1)_RESULTS)/route.odb
$(1)-finish: $$($(1)_RESULTS)/finish.odb
$(1)-gds: $$($(1)_RESULTS)/$(1).gds
$(1)-views: $$($(1)_RESULTS)/$(1).lef $$(foreach corner,$$(VIEW_CORNERS),$$($(1)_RESULTS)/$(1)_$$(corner).lib)
$(1)-picture: $$($(1)_RESULTS)/$(1).png
.PHONY: $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-finish $(1)-gds $(1)-views $(1)-picture

# GDS merge
$$($(1)_RESULTS)/$(1).gds: $$($(1)_RESULTS)/finish.odb $(FLOW_COMMON)/merge_gds.py
	$$(KLAYOUT) -zz -r $(FLOW_COMMON)/merge_gds.py \
		-rd def_file=$$($(1)_RESULTS)/$(1).def -rd out=$$@ -rd platform=$$(PLATFORM_DIR) \
		-rd lefs="$$($(1)_EXTRA_LEFS)" -rd gds="$$($(1)_EXTRA_GDS)" \
		> $$($(1)_RESULTS)/logs/gds.log 2>&1

# abstract views, one corner a run
$$($(1)_RESULTS)/$(1).lef: $$($(1)_RESULTS)/finish.odb $(2)/abstract.tcl
	$$($(1)_ENV) VIEW_CORNER=lef INPUT_DB=$$< \
		$$(PNR) $(2)/abstract.tcl > $$($(1)_RESULTS)/logs/abstract_lef.log 2>&1

$$($(1)_RESULTS)/$(1)_%.lib: $$($(1)_RESULTS)/finish.odb $(2)/abstract.tcl
	$$($(1)_ENV) VIEW_CORNER=$$* INPUT_DB=$$< \
		$$(PNR) $(2)/abstract.tcl > $$($(1)_RESULTS)/logs/abstract_$$*.log 2>&1

# layout picture
$$($(1)_RESULTS)/$(1).png: $$($(1)_RESULTS)/finish.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DESIGN_NAME=$(1) PLATFORM_DIR=$$(PLATFORM_DIR) \
		DEF_FILE=$$($(1)_RESULTS)/$(1).def IMAGE_FILE=$$@ EXTRA_LEFS="$$($(1)_EXTRA_LEFS)" \
		$$(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $$($(1)_RESULTS)/logs/picture.log 2>&1
endef

# $(call flow_stage,DESIGN,STAGE)
# DESIGN_STAGE_EXTRA names further scripts that only this stage sources.
# The hash file changes only with the content of the stage's inputs, and the checkpoint of
# the stage before is an order-only prerequisite, so a stage that rebuilds to the same
# content does not start the stages after it.
define flow_stage
$(1)_$(2)_PREVIOUS = $$(patsubst $(2):%,%,$$(filter $(2):%,$$(FLOW_CHAIN)))
$(1)_$(2)_INPUT = $$(if $$(filter synth,$$($(1)_$(2)_PREVIOUS)),$$($(1)_NETLIST),$$($(1)_RESULTS)/$$($(1)_$(2)_PREVIOUS).odb)

$$($(1)_RESULTS)/.inputs/$(2).sha256: flow-force | $$($(1)_$(2)_INPUT)
	@mkdir -p $$(@D)
	@{ $$(SHA256) $$($(1)_$(2)_INPUT) $$($(1)_FLOW_DIR)/$(2).tcl $$($(1)_$(2)_EXTRA) $$($(1)_COMMON_INPUTS); \
		echo '$$(PNR)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_RESULTS)/$(2).odb: $$($(1)_RESULTS)/.inputs/$(2).sha256
	@mkdir -p $$($(1)_RESULTS)/logs
	$$($(1)_ENV) INPUT_DB=$$($(1)_$(2)_INPUT) OUTPUT_DB=$$@ \
		$$(PNR) $$($(1)_FLOW_DIR)/$(2).tcl > $$($(1)_RESULTS)/logs/$(2).log 2>&1 \
		|| { tail -20 $$($(1)_RESULTS)/logs/$(2).log; exit 1; }
endef
