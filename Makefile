# ============================================================================
# Makefile : Murrelet-HMU build by level and stage
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

export FLOW_HOME ?= /opt/orfs/flow
export THREADS   ?= 4

OPENROAD ?= openroad
YOSYS    ?= yosys
PYTHON   ?= python3

PARTITIONS := hmu_ingress hmu_slice
TOP        := murrelet_hmu
LEVELS     := $(PARTITIONS) $(TOP)

# Stages after synthesis, each run by flow/scripts/STAGE.tcl
STAGES            := floorplan place cts grt route eco finish abstract
floorplan_FROM    := synth
floorplan_OUTPUTS := 2_floorplan.odb
place_FROM        := floorplan
place_OUTPUTS     := 3_1_gpl.odb 3_place.odb
cts_FROM          := place
cts_OUTPUTS       := 4_cts.odb
grt_FROM          := cts
grt_OUTPUTS       := 5_1_grt.odb
route_FROM        := grt
route_OUTPUTS     := 5_2_route.odb
eco_FROM          := route
eco_OUTPUTS       := 5_3_eco.odb
finish_FROM       := eco
finish_OUTPUTS    := 6_final.odb 6_final.def 6_final.v 6_final.spef
abstract_FROM     := finish
abstract_OUTPUTS   = abstract/$1.lef $(foreach corner,$(ABSTRACT_CORNERS),abstract/$1_$(corner).lib)

# Threads per level, fixed so that runs repeat exactly
THREADS_hmu_slice   := 8
THREADS_hmu_ingress := 6
THREADS_murrelet_hmu := 8
level_threads = $(or $(THREADS_$1),$(THREADS))

# Sign-off times the top at SS, TT and FF, so each partition has three
# views. They are written one corner a session: with several corners
# loaded, the fast view would take the slow clock-to-output.
ABSTRACT_CORNERS := slow typical fast

# Flow Tcl that is not a stage of its own is sourced by the stages.
FLOW_HELPERS := $(filter-out $(STAGES:%=flow/scripts/%.tcl) flow/scripts/gate.tcl,$(wildcard flow/scripts/*.tcl))

.PHONY: FORCE
FORCE:

# ============================================================================
# Content stamps
# ============================================================================
# A stage runs when the hash of its inputs differs from the one recorded by
# its last good run, or when an output is missing. File dates are never
# compared, because build/ outlives checkouts.
#
# $(call stamp,FILES,SETTINGS,DONE,OUTPUTS) is the recipe of STAGE.inputs.
# The stamp keeps the date of DONE while nothing changed, so DONE stays
# up to date. Paths are relative to the project root.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $1; printf '%s\n' $2; } > $@.new
	@if [ -f $3 ] && cmp -s $@.new $3 && ls $4 > /dev/null 2>&1; then \
	  mv $@.new $@; touch -r $3 $@; \
	else \
	  mv $@.new $@; echo "$@: inputs changed"; \
	fi
endef

# ============================================================================
# Synthesis
# ============================================================================
# OpenROAD-flow-scripts synthesis only. DONT_USE_CELLS goes on the command
# line, since the platform overwrites a value from config.mk. Added to the
# platform's list: DFFHQx4, which has no scan twin, and the SLVT buffers.
# ABC otherwise builds its fanout trees from SLVT buffers, which took the
# slice to 28.3% SLVT. Without them it was 20.2%, at the same slack after
# placement, and placement rebuilds those trees anyway.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* BUF*_ASAP7_75t_SL
SLVT_LIMIT     := 28

SYNTH_TOOLING := $(FLOW_HOME)/scripts/synth.tcl \
                 $(FLOW_HOME)/scripts/synth_preamble.tcl \
                 $(FLOW_HOME)/scripts/synth_canonicalize.tcl \
                 $(FLOW_HOME)/platforms/asap7/config.mk

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/$1/config.mk \
       WORK_HOME=$(CURDIR)/build/$1/orfs \
       NUM_CORES=$(THREADS) \
       DONT_USE_CELLS='$(SYNTH_DONT_USE)'

orfs_results = build/$1/orfs/results/asap7/$1/base

# The top's netlist is taken straight from Yosys: ORFS's own synth step
# loads it into OpenROAD, which needs the partitions' LEF abstracts.
synth_goal = $(if $(filter $1,$(TOP)),$(CURDIR)/$(call orfs_results,$1)/1_2_yosys.v,synth)


define synth_rules
build/$1/synth.inputs: FORCE
	$$(call stamp,$$(sort $$(wildcard rtl/*.v)) flow/$1/config.mk flow/sdc/$1_func.sdc $(SYNTH_TOOLING),\
	  '$$(SYNTH_DONT_USE)' "$$$$($(YOSYS) -V)",build/$1/synth.done,build/$1/1_synth.v)

build/$1/synth.done: build/$1/synth.inputs
	$$(call orfs,$1) clean_synth
	$$(call orfs,$1) $$(call synth_goal,$1)
	netlist=$$(call orfs_results,$1)/1_synth.v; \
	[ -f $$$$netlist ] || netlist=$$(call orfs_results,$1)/1_2_yosys.v; \
	cmp -s $$$$netlist build/$1/1_synth.v || cp $$$$netlist build/$1/1_synth.v
	$(PYTHON) scripts/count_cells.py build/$1/1_synth.v --max-slvt $(SLVT_LIMIT) | tee build/$1/synth_cells.txt
	cp $$< $$@

.PHONY: synth-$1
synth-$1: build/$1/synth.done
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# ============================================================================
# Layout stages
# ============================================================================
# Each stage runs the project's Tcl in one OpenROAD session with LEVEL set.
# The layout flow reads the functional SDC with scan_en left free, so that
# shift paths are timed and get hold repair (load.tcl sets SDC_SCAN_FREE);
# sign-off holds it in each mode, so the variable is never exported here.

stage_outputs = $(foreach output,$(call $2_OUTPUTS,$1),build/$1/$(output))

stage_upstream = $(call stage_outputs,$1,$($2_FROM)) \
                 $(if $(filter synth,$($2_FROM)),build/$1/1_synth.v)

# The top is built on the partitions' abstracts.
stage_views = $(if $(filter $1,$(TOP)),$(foreach partition,$(PARTITIONS),$(call stage_outputs,$(partition),abstract)))
stage_views_done = $(if $(filter $1,$(TOP)),$(PARTITIONS:%=build/%/abstract.done))

stage_files = $(call stage_upstream,$1,$2) $(call stage_views,$1) \
              flow/scripts/$2.tcl $(wildcard flow/$1/$2.tcl) $(FLOW_HELPERS) \
              $(wildcard flow/sdc/$1_*.sdc)

# Views are written without input drivers, one corner a session.
stage_command = $(if $(filter abstract,$2),\
  mkdir -p build/$1/abstract; \
  for corner in $(ABSTRACT_CORNERS); do \
    LEVEL=$1 CORNER=$$$$corner SDC_NO_DRIVER=1 $(OPENROAD) -exit -threads $(call level_threads,$1) \
      -log build/$1/abstract_$$$$corner.log flow/scripts/abstract.tcl; \
  done,\
  LEVEL=$1 $(OPENROAD) -exit -threads $(call level_threads,$1) -log build/$1/$2.log flow/scripts/$2.tcl)

# The ingress and the top balance their trees to the slice's, the eco
# stage runs its hold analysis from flow/scripts/eco/, and place, cts, grt
# and finish take their timing reports from flow/scripts/report/.
stage_extra = $(if $(filter cts,$2),$(if $(filter hmu_slice,$1),,build/hmu_slice/cts.done))
stage_extra_files = $(if $(filter floorplan,$2),$(wildcard flow/$1/pdn.tcl)) \
                    $(if $(filter cts,$2),$(if $(filter hmu_slice,$1),,build/hmu_slice/clock_arrival.txt) $(wildcard flow/$1/htree.tcl)) \
                    $(if $(filter eco,$2),$(wildcard flow/scripts/eco/*.tcl)) \
                    $(if $(filter place cts grt finish,$2),flow/scripts/report/timing.tcl)

define stage_rules
build/$1/$2.inputs: build/$1/$($2_FROM).done $(call stage_views_done,$1) $(call stage_extra,$1,$2) FORCE
	$$(call stamp,$(call stage_files,$1,$2) $(call stage_extra_files,$1,$2),"$$$$($(OPENROAD) -version)",build/$1/$2.done,$(call stage_outputs,$1,$2))

build/$1/$2.done: build/$1/$2.inputs
	$(call stage_command,$1,$2)
	ls $(call stage_outputs,$1,$2) > /dev/null
	cp $$< $$@

.PHONY: $2-$1
$2-$1: build/$1/$2.done
endef

$(foreach level,$(LEVELS),$(foreach stage,floorplan place cts grt route eco finish,$(eval $(call stage_rules,$(level),$(stage)))))
$(foreach level,$(PARTITIONS),$(eval $(call stage_rules,$(level),abstract)))

# ============================================================================
# GDS
# ============================================================================
# Streamed by KLayout from the final DEF with the flow's own merge script.
# The SRAMs are abstracts with no layout, so they stay empty cells. The
# top's GDS takes the partitions' GDS in place of their abstracts.
# scripts/stream_gds.py writes the header dates as zero: the top's stamp
# and sign-off hold each partition's GDS by its bytes, which a new date
# on the same DEF would change.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS    := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

gds_lefs  = $(GDS_LEFS) $(if $(filter $1,$(TOP)),$(foreach partition,$(PARTITIONS),$(CURDIR)/build/$(partition)/abstract/$(partition).lef))
gds_cells = $(GDS_CELLS) $(if $(filter $1,$(TOP)),$(PARTITIONS:%=$(CURDIR)/build/%/6_final.gds))

define gds_rules
build/$1/gds.inputs: build/$1/finish.done $(if $(filter $1,$(TOP)),$(PARTITIONS:%=build/%/gds.done)) FORCE
	$$(call stamp,build/$1/6_final.def scripts/stream_gds.py $(if $(filter $1,$(TOP)),$(PARTITIONS:%=build/%/6_final.gds)),"$$$$(klayout -v)",build/$1/gds.done,build/$1/6_final.gds)

build/$1/gds.done: build/$1/gds.inputs
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output build/$1/klayout.lyt \
	  --lef-files $(call gds_lefs,$1) --reference-dir $(CURDIR)/build/$1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$1 \
	  -rd in_def=$(CURDIR)/build/$1/6_final.def -rd in_files="$(call gds_cells,$1)" \
	  -rd seal_file="" -rd out_file=$(CURDIR)/build/$1/6_final.gds \
	  -rd tech_file=$(CURDIR)/build/$1/klayout.lyt -rd layer_map="" \
	  -r scripts/stream_gds.py 2>&1 | tee build/$1/gds.log
	cp $$< $$@

.PHONY: gds-$1
gds-$1: build/$1/gds.done
endef

$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# ============================================================================
# Aggregates
# ============================================================================
.PHONY: synth floorplan place cts grt route eco finish gds abstract
synth:     $(LEVELS:%=synth-%)
floorplan: $(LEVELS:%=floorplan-%)
place:     $(LEVELS:%=place-%)
cts:       $(LEVELS:%=cts-%)
grt:       $(LEVELS:%=grt-%)
route:     $(LEVELS:%=route-%)
eco:       $(LEVELS:%=eco-%)
finish:    $(LEVELS:%=finish-%)
gds:       $(LEVELS:%=gds-%)
abstract:  $(PARTITIONS:%=abstract-%)

# ============================================================================
# Continuous integration
# ============================================================================
# The function checks of every level, the slice's flow through global
# placement with its gate and floorplan check, and the early constraint
# check of every level: the slice on its placed database, the others on
# their synthesized netlists.
CI_OUT := build/ci

.PHONY: ci ci-function ci-flow ci-early
ci: ci-function ci-flow ci-early

ci-function: $(LEVELS:%=ci-function-%)

ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/$*-function

ci-flow: floorplan-hmu_slice
	LEVEL=hmu_slice PLACE_STOP=gpl $(OPENROAD) -exit -threads $(THREADS) -log $(CI_OUT)/hmu_slice-gpl.log flow/scripts/place.tcl
	LEVEL=hmu_slice $(OPENROAD) -exit -threads $(THREADS) -log $(CI_OUT)/hmu_slice-gate.log flow/scripts/gate.tcl
	$(OPENROAD) -python -exit scripts/check_floorplan.py hmu_slice build/hmu_slice/3_1_gpl.odb
	signoff run signoff/hmu_slice.toml --early build/hmu_slice/3_1_gpl.odb -j $(THREADS) --out $(CI_OUT)/hmu_slice-early

ci-early: synth-hmu_ingress synth-murrelet_hmu
	signoff run signoff/hmu_ingress.toml --early build/hmu_ingress/1_synth.v -j $(THREADS) --out $(CI_OUT)/hmu_ingress-early
	signoff run signoff/murrelet_hmu.toml --early build/murrelet_hmu/1_synth.v -j $(THREADS) --out $(CI_OUT)/murrelet_hmu-early

# ============================================================================
# Own checks
# ============================================================================
# Targets that signoff does not measure: no control output unknown after
# reset (Icarus, four-state), and the filter pass-through latency.
.PHONY: four-state latency
four-state:
	tests/four_state/run.sh

latency:
	tests/latency/run.sh

# ============================================================================
# Scan
# ============================================================================
# Flush of all 28 chains through the placed netlists (Verilator), and
# through the final netlists once every level is routed.
.PHONY: scan-flush scan-flush-final
scan-flush: place-murrelet_hmu
	tests/scan/run.sh

scan-flush-final: finish
	mkdir -p build/scan/final
	$(foreach level,$(LEVELS),cp build/$(level)/6_final.v build/scan/final/$(level).v;)
	tests/scan/run.sh build/scan/final

# ============================================================================
# Sign-off
# ============================================================================
# Every level from a clean checkout to GDS, the signoff command on each, and
# the project's own checks. A failing level stops nothing else under -k.
SIGNOFF_OUT := build/signoff

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures; the file is then committed.
SIGNOFF_FLAGS ?=

# The top's supply bumps follow its final M9 straps.
signoff/murrelet_hmu.power.toml: build/murrelet_hmu/finish.done
	$(OPENROAD) -python -exit scripts/bump_sources.py build/murrelet_hmu/6_final.odb $@

.PHONY: signoff own-checks $(LEVELS:%=signoff-%) $(LEVELS:%=floorplan-check-%)
signoff: $(LEVELS:%=signoff-%) own-checks handoff handoff-check power-idle power-table

$(PARTITIONS:%=signoff-%): signoff-%: gds-%
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*

# The top's levels check reads each partition's own run as it stands when
# the top's run starts: in run 025 the top started beside them under -j3
# and found no run that had judged the partitions' GDS.
signoff-$(TOP): gds-$(TOP) signoff/murrelet_hmu.power.toml $(PARTITIONS:%=signoff-%)
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)

# Power of every level on the idle case, beside the sustained workload's
POWER_IDLE_OUT := build/signoff-idle

.PHONY: power-idle power-table $(LEVELS:%=power-idle-%)
power-idle: $(LEVELS:%=power-idle-%)

$(PARTITIONS:%=power-idle-%): power-idle-%: gds-%
	signoff run signoff/idle/$*.toml --only power -j $(THREADS) --out $(POWER_IDLE_OUT)/$*

power-idle-$(TOP): gds-$(TOP) signoff/murrelet_hmu.power.toml
	signoff run signoff/idle/$(TOP).toml --only power -j $(THREADS) --out $(POWER_IDLE_OUT)/$(TOP)

# Block power as placed against release 1.0.1, with the clock plus
# sequential target, and the idle figures beside it
power-table: $(LEVELS:%=signoff-%) power-idle
	$(PYTHON) scripts/power/power_table.py --new $(SIGNOFF_OUT) --base runs/021_power.json | tee build/power_table.txt
	$(PYTHON) scripts/power/power_table.py --new $(POWER_IDLE_OUT) --base runs/021_power_idle.json --target none | tee build/power_idle_table.txt

$(LEVELS:%=floorplan-check-%): floorplan-check-%: finish-%
	$(OPENROAD) -python -exit scripts/check_floorplan.py $* build/$*/6_final.odb

# Hold-buffer share of the standard-cell area and SLVT share of the cells
.PHONY: cells $(LEVELS:%=cells-%)
cells: $(LEVELS:%=cells-%)
$(LEVELS:%=cells-%): cells-%: finish-%
	$(OPENROAD) -python -exit scripts/check_cells.py $* build/$*/6_final.odb | tee build/$*/cells.txt

# The cell-share and floorplan checks run on spoiled copies of the slice's
# databases, each of which they must fail.
.PHONY: check-tests
check-tests: cts-hmu_slice
	tests/cells/run.sh
	tests/floorplan/run.sh build/hmu_slice/3_place.odb

# Placed cells of every level and the block, by class
.PHONY: placed-cells
placed-cells: $(LEVELS:%=finish-%)
	$(OPENROAD) -python -exit scripts/count_placed.py build | tee build/placed_cells.txt

# Flat timing and the clock tree report across all levels, with each
# level's extracted parasitics, at both corners
.PHONY: flat
flat: finish
	tests/flat/run.sh

# Bench runs with assertions bound to internal signals, as built and with
# each synchronizer taking a change one cycle late at random
.PHONY: assertions
assertions:
	tests/assertions/run.sh

own-checks: $(LEVELS:%=floorplan-check-%) $(LEVELS:%=cells-%) placed-cells flat four-state latency scan-flush-final assertions

include flow/handoff.mk
