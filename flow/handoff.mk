# ============================================================================
# handoff.mk : views of every level for the chip
# ============================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_CORNERS := $(ABSTRACT_CORNERS)
HANDOFF_MODES   := func shift

# The MANIFEST names the run that made the views, e.g. HANDOFF_RUN=017.
HANDOFF_RUN ?= unrecorded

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
# Hand-off constraints
# ============================================================================
# The flow's SDC of each mode and corner, with every port budget counted from
# a named reference pin instead of the sign-off helper's at_mean_arrival. The
# pin is the register nearest the mean clock arrival at that corner, as
# at_mean_arrival picks it, measured in the final database one corner a
# session, because with several corners loaded the arrivals mix.
HANDOFF_SDC_SCRIPTS := flow/handoff/arrivals.tcl flow/handoff/resolve_sdc.py flow/scripts/load.tcl \
                       /opt/signoff/sdc.tcl

handoff_sdc_dir   = build/$1/handoff_sdc
handoff_sdc_files = build/$1/6_final.odb build/$1/6_final.spef $(HANDOFF_MODES:%=flow/sdc/$1_%.sdc) \
                    $(HANDOFF_SDC_SCRIPTS) \
                    $(if $(filter $1,$(TOP)),$(foreach partition,$(PARTITIONS),$(call stage_outputs,$(partition),abstract)))
handoff_sdc_views = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(call handoff_sdc_dir,$1)/$1_$(mode)_%.sdc))

define handoff_sdc_rules
build/$1/handoff_sdc.inputs: build/$1/finish.done $(if $(filter $1,$(TOP)),$(PARTITIONS:%=build/%/abstract.done)) FORCE
	$$(call stamp,$(call handoff_sdc_files,$1),"$$$$($(OPENROAD) -version)",build/$1/handoff_sdc.done,$(call handoff_sdc_views,$1))

build/$1/handoff_sdc.done: build/$1/handoff_sdc.inputs
	rm -rf $(call handoff_sdc_dir,$1)
	mkdir -p $(call handoff_sdc_dir,$1)
	set -e; for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    LEVEL=$1 MODE=$$$$mode CORNER=$$$$corner ARRIVALS=$(call handoff_sdc_dir,$1)/arrivals_$$$${mode}_$$$$corner.tsv \
	      $(OPENROAD) -exit -threads 1 -log $(call handoff_sdc_dir,$1)/arrivals_$$$${mode}_$$$$corner.log \
	      flow/handoff/arrivals.tcl; \
	    $(PYTHON) flow/handoff/resolve_sdc.py $1 $$$$mode $$$$corner flow/sdc/$1_$$$$mode.sdc \
	      $(call handoff_sdc_dir,$1)/$1_$$$${mode}_$$$$corner.sdc \
	      $(call handoff_sdc_dir,$1)/arrivals_$$$${mode}_$$$$corner.tsv; \
	  done; \
	done
	ls $(call handoff_sdc_views,$1) > /dev/null
	cp $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_sdc_rules,$(level))))

# ============================================================================
# Views by level
# ============================================================================
# Each entry is SOURCE:VIEW. The platform's extraction rules hold one RC set,
# so the top's three SPEF files carry the flow's single extraction.
handoff_copies = build/$1/6_final.gds:$1.gds \
                 build/$1/6_final.v:$1.v \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_dir,$1)/$1_$(mode)_$(corner).sdc:$1_$(mode)_$(corner).sdc)) \
                 build/$1/abstract/$1.lef:$1.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),build/$1/abstract/$1_$(corner).lib:$1_$(corner).lib) \
                 $(if $(filter $1,$(TOP)),\
                   $(foreach corner,$(HANDOFF_CORNERS),build/$1/6_final.spef:$1_$(corner).spef),\
                   build/$1/6_final.spef:$1.spef)

handoff_sources  = $(sort $(foreach copy,$(call handoff_copies,$1),$(firstword $(subst :, ,$(copy)))))
handoff_views    = $(foreach copy,$(call handoff_copies,$1),$(HANDOFF_DIR)/$1/$(lastword $(subst :, ,$(copy))))
handoff_upstream = build/$1/gds.done build/$1/handoff_sdc.done \
                   $(if $(filter $1,$(TOP)),build/$1/handoff_abstract.done,build/$1/abstract.done)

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

# ============================================================================
# Manifest
# ============================================================================
# Written on every run, since the commit and the checkout can change while
# the views stay as they are.
.PHONY: handoff
handoff: $(LEVELS:%=handoff-%) $(HANDOFF_DIR)/MANIFEST

$(HANDOFF_DIR)/MANIFEST: $(LEVELS:%=build/%/handoff.done) flow/handoff/manifest.sh FORCE
	flow/handoff/manifest.sh $(HANDOFF_DIR) '$(HANDOFF_RUN)' > $@.new
	mv $@.new $@

# ============================================================================
# Check
# ============================================================================
# Each level's views timed in OpenSTA with the hand-off SDC alone, and again
# with the flow's SDC, at every corner of both modes. The logs stay outside
# the views, so that the MANIFEST does not cover them.
HANDOFF_CHECK_DIR := build/handoff_check

.PHONY: handoff-check
handoff-check: handoff
	tests/handoff/run.sh $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR)
