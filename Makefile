# Opah-TRK build

SHELL := /bin/bash
.DELETE_ON_ERROR:

PROJECT_ROOT := $(CURDIR)
BLOCKS := tone_engine opah_trk
THREADS ?= 4
CPUS ?= 11-14

# Run a stage of the stock flow for one block, pinned to its own cores
orfs = taskset -c $(CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/setup.mk WORK_HOME=$(PROJECT_ROOT)/build/$(1) \
	PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(THREADS) $(2)
results = build/$(1)/results/ihp-sg13g2/$(1)/base

# Environment that the flow's own scripts read outside the stock flow
views = eval "$$(make --no-print-directory -s -f flow/$(1)/setup.mk -f flow/views.mk PROJECT_ROOT=$(PROJECT_ROOT) print-views)"

.PHONY: all ci ci-place check-floorplan early clean
all: opah_trk-cts

# Stages of each block
define block_stages
.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place $(1)-cts $(1)-route $(1)-final
$(1)-synth: $(call results,$(1))/clock_period.txt
	$$(call orfs,$(1),synth)
	ln -sf results/ihp-sg13g2/$(1)/base/1_2_yosys.v build/$(1)/synth.v
$(1)-floorplan: $(1)-synth
	$$(call orfs,$(1),floorplan)
	ln -sf results/ihp-sg13g2/$(1)/base/2_floorplan.odb build/$(1)/floorplan.odb
$(1)-global-place: $(1)-floorplan
	$$(call orfs,$(1),$(PROJECT_ROOT)/$(call results,$(1))/3_3_place_gp.odb)
	ln -sf results/ihp-sg13g2/$(1)/base/3_3_place_gp.odb build/$(1)/global_placed.odb
$(1)-place: $(1)-floorplan
	$$(call orfs,$(1),place)
	ln -sf results/ihp-sg13g2/$(1)/base/3_place.odb build/$(1)/placed.odb
$(1)-cts: $(1)-place
	$$(call orfs,$(1),cts)
	ln -sf results/ihp-sg13g2/$(1)/base/4_cts.odb build/$(1)/cts.odb
$(1)-route: $(1)-cts
	$$(call orfs,$(1),route)
	ln -sf results/ihp-sg13g2/$(1)/base/5_route.odb build/$(1)/routed.odb
$(1)-final: $(1)-route
	$$(call orfs,$(1),finish)
	ln -sf results/ihp-sg13g2/$(1)/base/6_final.odb build/$(1)/final.odb
	ln -sf results/ihp-sg13g2/$(1)/base/6_final.gds build/$(1)/final.gds
endef
$(foreach block,$(BLOCKS),$(eval $(call block_stages,$(block))))

# Start a block again from synthesis when any of its constraint files changes, since the
# stock flow follows only the one file that it is given
define constraint_files
$(call results,$(1))/clock_period.txt: $(wildcard constraints/$(1)/*.sdc)
	rm -f $$@
endef
$(foreach block,$(BLOCKS),$(eval $(call constraint_files,$(block))))

# Timing views of the partition with its clock tree, one corner a session
# A view from before the tree counts the unbuffered clock net into every arc (23 ns).
PARTITION_VIEW = build/tone_engine/tone_engine_slow.lib
tone_engine-abstract: tone_engine-cts
	$(MAKE) --no-print-directory $(PARTITION_VIEW)
$(PARTITION_VIEW): $(call results,tone_engine)/4_cts.odb
	eval "$$(make --no-print-directory -s -f flow/tone_engine/setup.mk -f flow/views.mk PROJECT_ROOT=$(PROJECT_ROOT) print-abstract)"; \
	for corner in fast typ slow; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$< ABSTRACT_DIR=build/tone_engine \
	    taskset -c $(CPUS) openroad -no_init -threads $(THREADS) -exit flow/abstract.tcl \
	    > build/tone_engine/abstract_$$corner.log 2>&1 || exit 1; \
	done
opah_trk-synth: tone_engine-abstract

# Tests of every landing: model, testbench, mutants, partition placement and early sign-off
ci:
	scripts/ci.sh

# Placement of the main partition, held to its constraints and floorplan
ci-place: tone_engine-place
	for mode in func shift mbist flow; do \
	  echo "ci-place: $$mode constraints"; \
	  $(call views,tone_engine); CHECK_ODB=build/tone_engine/placed.odb \
	    CHECK_SDC=constraints/tone_engine/$$mode.sdc \
	    taskset -c $(CPUS) openroad -no_init -threads $(THREADS) -exit flow/ci_checks.tcl \
	    2>&1 | tee build/tone_engine/ci_$$mode.log | grep -E "FAIL|ci checks|not found"; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  ! grep -E "STA-[0-9]+.* not found" build/tone_engine/ci_$$mode.log || exit 1; \
	done
	scripts/check_floorplan.sh tone_engine build/tone_engine/placed.odb

# Timing ECO round on each routed block, from sign-off's parasitics
define block_eco
.PHONY: $(1)-eco
$(1)-eco:
	$$(call views,$(1)); eval "$$$$(make --no-print-directory -s -f flow/$(1)/setup.mk -f flow/views.mk PROJECT_ROOT=$(PROJECT_ROOT) print-eco)"; \
	  ECO_ODB=build/$(1)/final.odb ECO_SPEF_DIR=build/signoff/$(1)/parasitics ECO_OUT=build/$(1)/eco.odb \
	  REPORTS_DIR=build/$(1) taskset -c $(CPUS) openroad -no_init -threads $(THREADS) -exit flow/$(1)/eco.tcl \
	  -log build/$(1)/eco.log
endef
$(foreach block,$(BLOCKS),$(eval $(call block_eco,$(block))))

check-floorplan:
	scripts/check_floorplan.sh tone_engine build/tone_engine/placed.odb
	scripts/check_floorplan.sh opah_trk build/opah_trk/placed.odb

early:
	signoff run signoff/tone_engine.toml --early build/tone_engine/placed.odb
	signoff run signoff/opah_trk.toml --early build/opah_trk/placed.odb

clean:
	rm -rf $(foreach block,$(BLOCKS),build/$(block))
