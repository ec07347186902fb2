# The kit update ECO of a level. Its stages start from the level's finished database and
# work on the updated kit, and their results stand in build/eco/LEVEL under the names
# of the baseline's. Like the flow, a stage runs again only when the content of one of
# its inputs changes.

ECO_PLATFORM_DIR = $(KIT_DIR)/asap7
ECO_DIR := flow/eco
ECO_STAGES := replace repair route final
ECO_CHAIN := replace:finish repair:replace route:repair final:route
ECO_INPUTS := $(ECO_DIR)/common.tcl $(ECO_DIR)/l2p_bank.tcl scripts/eco_cell_map.py scripts/cell_counts.py flow/top/extract.tcl
ECO_CHANGE_LIMIT_PCT := 15

# content of the updated kit, as one line a file
kit_hash = find $(ECO_PLATFORM_DIR) -type f | LC_ALL=C sort | xargs $(SHA256)

# $(call eco_level,DESIGN,FLOW_DIR)
define eco_level
$(1)_ECO := $$(BUILD_DIR)/eco/$(1)
$(1)_ECO_ENV = DESIGN_NAME=$(1) FLOW_DIR=$(2) FLOW_COMMON=$$(FLOW_COMMON) ECO_DIR=$$(ECO_DIR) \
	ECO_SCRIPTS=scripts PLATFORM_DIR=$$(ECO_PLATFORM_DIR) BASELINE_PLATFORM_DIR=$$(PLATFORM_DIR) \
	RESULTS_DIR=$$($(1)_ECO) SDC_FILE=$$($(1)_SDC) PNR_HOOKS=$$(PNR_HOOKS) \
	OPENROAD=$$(OPENROAD) PYTHON=$$(PYTHON) EXTRACT_SCRIPT=flow/top/extract.tcl

$$(foreach stage,$$(ECO_STAGES),$$(eval $$(call eco_stage,$(1),$(2),$$(stage))))

$$($(1)_ECO)/$(1).gds: $$($(1)_ECO)/final.odb $$(FLOW_COMMON)/merge_gds.py $$($(1)_ECO_EXTRA_GDS)
	$$(KLAYOUT) -zz -r $$(FLOW_COMMON)/merge_gds.py \
		-rd def_file=$$($(1)_ECO)/$(1).def -rd out=$$@ -rd platform=$$(abspath $$(ECO_PLATFORM_DIR)) \
		-rd lefs="$$($(1)_ECO_EXTRA_LEFS)" -rd gds="$$($(1)_ECO_EXTRA_GDS)" \
		> $$($(1)_ECO)/logs/gds.log 2>&1

$$($(1)_ECO)/$(1).lef: $$($(1)_ECO)/final.odb $(2)/abstract.tcl
	$$($(1)_ECO_ENV) VIEW_CORNER=lef INPUT_DB=$$< \
		$$(PNR) $(2)/abstract.tcl > $$($(1)_ECO)/logs/abstract_lef.log 2>&1

$$($(1)_ECO)/$(1)_%.lib: $$($(1)_ECO)/final.odb $(2)/abstract.tcl
	$$($(1)_ECO_ENV) VIEW_CORNER=$$* INPUT_DB=$$< \
		$$(PNR) $(2)/abstract.tcl > $$($(1)_ECO)/logs/abstract_$$*.log 2>&1

# changed instances against the baseline's netlist, and the banned cells left
$$($(1)_ECO)/changes.txt: $$($(1)_ECO)/final.odb scripts/eco_changes.py
	$$(PYTHON) scripts/eco_changes.py $$(BUILD_DIR)/$(1)/$(1).v $$($(1)_ECO)/$(1).v \
		--limit-pct $$(ECO_CHANGE_LIMIT_PCT) --list $$($(1)_ECO)/changed_instances.txt > $$@.new; \
		status=$$$$?; cat $$@.new; mv $$@.new $$@; exit $$$$status

# The frozen check's start: the signed-off DEF with its outline, rows, pins and every cell
# that the updated kit still defines, without wiring. The updated kit no longer defines the
# banned cells, so the baseline's own DEF cannot be read with it, and a start without cells
# stops the check.
$$($(1)_ECO)/frozen_start.def: $$(BUILD_DIR)/$(1)/$(1).def scripts/frozen_start.py
	@mkdir -p $$(@D)
	$$(PYTHON) scripts/frozen_start.py $$< $$@

$(1)-eco-views: $$($(1)_ECO)/$(1).lef $$(foreach corner,$$(VIEW_CORNERS),$$($(1)_ECO)/$(1)_$$(corner).lib)
$(1)-eco-gds: $$($(1)_ECO)/$(1).gds
$(1)-eco-changes: $$($(1)_ECO)/changes.txt
$(1)-eco: $(1)-eco-gds $(1)-eco-changes $$($(1)_ECO)/frozen_start.def $$(if $$(wildcard $(2)/abstract.tcl),$(1)-eco-views)
.PHONY: $(1)-eco $(1)-eco-views $(1)-eco-gds $(1)-eco-changes
endef

# $(call eco_stage,DESIGN,FLOW_DIR,STAGE)
define eco_stage
$(1)_eco_$(3)_PREVIOUS = $$(patsubst $(3):%,%,$$(filter $(3):%,$$(ECO_CHAIN)))
$(1)_eco_$(3)_INPUT = $$(if $$(filter finish,$$($(1)_eco_$(3)_PREVIOUS)),$$(BUILD_DIR)/$(1)/finish.odb,$$($(1)_ECO)/$$($(1)_eco_$(3)_PREVIOUS).odb)

$$($(1)_ECO)/.inputs/$(3).sha256: flow-force | $$($(1)_eco_$(3)_INPUT) $$(KIT_DIR)/changes.txt $$($(1)_ECO_EXTRA_INPUTS)
	@mkdir -p $$(@D)
	@{ $$(SHA256) $$($(1)_eco_$(3)_INPUT) $$(ECO_DIR)/$(3).tcl $$(ECO_INPUTS) $$($(1)_COMMON_INPUTS) \
		$$($(1)_ECO_EXTRA_INPUTS) $$(if $$(filter repair,$(3)),$$($(1)_ECO)/replace.touched) \
		$$(if $$(filter route,$(3)),$$($(1)_ECO)/replace.touched $$($(1)_ECO)/repair.touched); \
		$$(kit_hash); echo '$$(PNR)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_ECO)/$(3).odb: $$($(1)_ECO)/.inputs/$(3).sha256
	@mkdir -p $$($(1)_ECO)/logs
	$$($(1)_ECO_ENV) INPUT_DB=$$($(1)_eco_$(3)_INPUT) OUTPUT_DB=$$@ \
		$$(PNR) $$(ECO_DIR)/$(3).tcl > $$($(1)_ECO)/logs/$(3).log 2>&1 \
		|| { tail -20 $$($(1)_ECO)/logs/$(3).log; exit 1; }
endef
