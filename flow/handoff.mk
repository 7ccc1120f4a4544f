# ============================================================================
# handoff.mk : views of every level for the chip
# ============================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_CORNERS := $(ABSTRACT_CORNERS)
HANDOFF_MODES   := func shift

# ============================================================================
# Top abstract
# ============================================================================
# Written like a partition's, one corner a session, into build/$(TOP)/abstract.
# The top's SDC sets its input drivers unconditionally, so the sessions read
# a copy without them.
TOP_ABSTRACT         := build/$(TOP)/abstract
TOP_ABSTRACT_SDC     := $(TOP_ABSTRACT)/$(TOP)_func_undriven.sdc
TOP_ABSTRACT_OUTPUTS := $(TOP_ABSTRACT)/$(TOP).lef $(HANDOFF_CORNERS:%=$(TOP_ABSTRACT)/$(TOP)_%.lib)
TOP_ABSTRACT_FILES   := build/$(TOP)/6_final.odb build/$(TOP)/6_final.spef flow/sdc/$(TOP)_func.sdc \
                        flow/handoff/abstract.tcl flow/handoff/supply_pins.py flow/scripts/load.tcl \
                        $(foreach partition,$(PARTITIONS),$(call stage_outputs,$(partition),abstract))

build/$(TOP)/handoff_abstract.inputs: build/$(TOP)/finish.done $(PARTITIONS:%=build/%/abstract.done) FORCE
	$(call stamp,$(TOP_ABSTRACT_FILES),"$$($(OPENROAD) -version)",build/$(TOP)/handoff_abstract.done,$(TOP_ABSTRACT_OUTPUTS))

build/$(TOP)/handoff_abstract.done: build/$(TOP)/handoff_abstract.inputs
	mkdir -p $(TOP_ABSTRACT)
	sed '/^[[:space:]]*set_driving_cell/d' flow/sdc/$(TOP)_func.sdc > $(TOP_ABSTRACT_SDC)
	for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=$(TOP) CORNER=$$corner SDC_FILE=$(CURDIR)/$(TOP_ABSTRACT_SDC) $(OPENROAD) -exit -threads $(THREADS) \
	    -log build/$(TOP)/handoff_abstract_$$corner.log flow/handoff/abstract.tcl; \
	done
	$(OPENROAD) -python -exit flow/handoff/supply_pins.py build/$(TOP)/6_final.odb \
	  $(TOP_ABSTRACT)/$(TOP)_raw.lef $(TOP_ABSTRACT)/$(TOP).lef
	ls $(TOP_ABSTRACT_OUTPUTS) > /dev/null
	cp $< $@

# ============================================================================
# Views by level
# ============================================================================
# Each entry is SOURCE:VIEW. The platform's extraction rules hold one RC set,
# so the top's three SPEF files carry the flow's single extraction.
handoff_copies = build/$1/6_final.gds:$1.gds \
                 build/$1/6_final.v:$1.v \
                 $(foreach mode,$(HANDOFF_MODES),flow/sdc/$1_$(mode).sdc:$1_$(mode).sdc) \
                 build/$1/abstract/$1.lef:$1.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),build/$1/abstract/$1_$(corner).lib:$1_$(corner).lib) \
                 $(if $(filter $1,$(TOP)),\
                   $(foreach corner,$(HANDOFF_CORNERS),build/$1/6_final.spef:$1_$(corner).spef),\
                   build/$1/6_final.spef:$1.spef)

handoff_sources  = $(sort $(foreach copy,$(call handoff_copies,$1),$(firstword $(subst :, ,$(copy)))))
handoff_views    = $(foreach copy,$(call handoff_copies,$1),$(HANDOFF_DIR)/$1/$(lastword $(subst :, ,$(copy))))
handoff_upstream = build/$1/gds.done $(if $(filter $1,$(TOP)),build/$1/handoff_abstract.done,build/$1/abstract.done)

define handoff_rules
build/$1/handoff.inputs: $(call handoff_upstream,$1) FORCE
	$$(call stamp,$(call handoff_sources,$1),,build/$1/handoff.done,$(call handoff_views,$1))

build/$1/handoff.done: build/$1/handoff.inputs
	rm -rf $(HANDOFF_DIR)/$1
	mkdir -p $(HANDOFF_DIR)/$1
	for copy in $(call handoff_copies,$1); do cp $$$${copy%%:*} $(HANDOFF_DIR)/$1/$$$${copy#*:}; done
	cp $$< $$@

.PHONY: handoff-$1
handoff-$1: build/$1/handoff.done
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff
handoff: $(LEVELS:%=handoff-%)
