# segfit: RTL to placement, checks and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

include flow/Makefile.flow

SIGNOFF      := signoff run signoff/segfit.toml -D build=$(SEGFIT_BUILD)
SIGNOFF_OUT  := build/signoff

# CI parts run side by side, at most CI_JOBS at a time. The sign-off runs in
# CI are held to CI_CORES; the flow's stages keep their own 4 threads.
CI_JOBS      := 3
CI_CORES     := 3
CI_SIGNOFF   := $(SIGNOFF) -j $(CI_CORES)

.PHONY: all ci ci-parts cases model-test bench mutants early fourstate scan-shift fourstate-final check-final signoff clean

all: place

# test cases from the reference model
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# sign-off groups, each in its own folder
bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(CI_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/mutants

early: $(SEGFIT_BUILD)/3_1_place_gp.odb
	$(CI_SIGNOFF) --early $(SEGFIT_BUILD)/3_1_place_gp.odb --out $(SIGNOFF_OUT)/early

fourstate: $(SEGFIT_BUILD)/synth.v
	scripts/fourstate.sh $(SEGFIT_BUILD)/synth.v build/fourstate

# the test command of the repository
# One make runs every part, so the synthesis is built once for the flow and
# the four-state simulation. Output is held back until a part ends and then
# printed whole, so parts that run together do not interleave.
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=recurse ci-parts

ci-parts: model-test mutants ci-place early fourstate

# The whole sign-off: every stage from a clean checkout to GDS and the
# hand-off views, the command, then the project's own scripts, for revision A
# and then for each late change on the result before it. A verdict is printed
# where it falls but does not stop what follows.
FLOORPLAN ?= $(SEGFIT_BUILD)/2_floorplan.odb

scan-shift: $(SEGFIT_BUILD)/final.odb
	scripts/scan_shift.sh $(SEGFIT_BUILD)/final.v $(SEGFIT_BUILD)/scan_chains.json $(SEGFIT_BUILD)/scan_shift

fourstate-final: $(SEGFIT_BUILD)/final.odb
	scripts/fourstate.sh $(SEGFIT_BUILD)/final.v $(SEGFIT_BUILD)/fourstate_final

check-final: $(SEGFIT_BUILD)/final.odb
	openroad -python -exit scripts/check_floorplan.py $(FLOORPLAN) $(SEGFIT_BUILD)/final.odb $(SEGFIT_BUILD)/scan_chains.json

signoff: handoff
	$(SIGNOFF) --record --out $(SIGNOFF_OUT)/segfit; status=$$?; \
	$(MAKE) --no-print-directory scan-shift fourstate-final check-final || status=1; \
	for change in $(ECO_CHANGES); do \
	    $(MAKE) --no-print-directory eco-signoff-$$change || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/*

# Late changes. Revision A stays as checked in; each target copies the tree to
# build/eco/REVISION, applies the patches of eco/ in order, and runs there the
# model test, the case generator (whose output must equal the patched cases)
# and the bench under the change's own sign-off configuration. The limits are
# A's own file, whose lock A's runs compare.
ECO_PATCHES_time_window := eco/time_window.patch
ECO_PATCHES_b           := eco/time_window.patch eco/overflow_flags.patch
ECO_CONFIG_time_window  := signoff/segfit_time_window.toml
ECO_CONFIG_b            := signoff/segfit_overflow_flags.toml

.PHONY: eco eco-time_window eco-b

eco: eco-time_window eco-b

eco-time_window eco-b: eco-%:
	rm -rf build/eco/$*
	mkdir -p build/eco/$*/build
	git ls-files -z | tar --null -T - -c | tar -x -C build/eco/$*
	for patch in $(ECO_PATCHES_$*); do patch -d build/eco/$* -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	cd build/eco/$* && python3 model/test_model.py
	cp -r build/eco/$*/tests/cases build/eco/$*/build/cases
	cd build/eco/$* && python3 model/gen_cases.py
	diff -r build/eco/$*/build/cases build/eco/$*/tests/cases
	cd build/eco/$* && signoff run $(ECO_CONFIG_$*) -j $(CI_CORES) --only design,bench --out build/signoff/bench

# Physical changes on the routed database. Each change's RTL is synthesized
# again by the flow in a copy of the tree under build/eco_rtl/CHANGE, and
# eco/apply.tcl copies the cones of the changed registers from that netlist
# into a copy of the start database, in build/segfit_CHANGE. The result,
# 5_2_route.odb, is placed but not routed; the route repair stage routes it.
# Only the RTL and design.json parts of the patches are applied, since the
# netlist needs no more.
ECO_CHANGES := time_window overflow_flags
ECO_PATCHES_overflow_flags := $(ECO_PATCHES_b)
ECO_START_time_window      := build/segfit/final.odb
ECO_START_overflow_flags   := build/segfit_time_window/final.odb

.PHONY: $(addprefix eco-netlist-,$(ECO_CHANGES)) $(addprefix eco-apply-,$(ECO_CHANGES)) $(addprefix eco-route-,$(ECO_CHANGES))

$(addprefix eco-netlist-,$(ECO_CHANGES)): eco-netlist-%:
	rm -rf build/eco_rtl/$*
	mkdir -p build/eco_rtl/$*
	git ls-files -z | tar --null -T - -c | tar -x -C build/eco_rtl/$*
	for patch in $(ECO_PATCHES_$*); do \
	    (cd build/eco_rtl/$* && GIT_CEILING_DIRECTORIES=$(CURDIR) git apply --include='rtl/*' --include=design.json $(CURDIR)/$$patch) || exit 1; \
	done
	$(MAKE) --no-print-directory -C build/eco_rtl/$* synth

$(addprefix eco-apply-,$(ECO_CHANGES)): eco-apply-%: build/eco_rtl/%/build/segfit/synth.v $(flow_sram_views)
	mkdir -p build/segfit_$*/logs
	cp $< build/segfit_$*/synth.v
	ECO_FLATTEN_IN=$(dir $(ECO_START_$*))synth.v ECO_FLATTEN_OUT=build/segfit_$*/start_synth_flat.v SRAM_VIEWS=$(SEGFIT_BUILD)/views \
	    $(flow_openroad) -log build/segfit_$*/logs/eco_flatten_start.log eco/flatten.tcl
	ECO_FLATTEN_IN=build/segfit_$*/synth.v ECO_FLATTEN_OUT=build/segfit_$*/synth_flat.v SRAM_VIEWS=$(SEGFIT_BUILD)/views \
	    $(flow_openroad) -log build/segfit_$*/logs/eco_flatten.log eco/flatten.tcl
	FLOW_BUILD=build/segfit_$* SRAM_VIEWS=$(SEGFIT_BUILD)/views NUM_CORES=$(FLOW_CORES) ECO_CHANGE=$* ECO_START=$(ECO_START_$*) \
	    $(flow_openroad) -log build/segfit_$*/logs/eco_apply.log eco/apply.tcl

# Each change is routed by the route repair on the start database's
# parasitics, with every signal wire routed again from the guides, because a
# route that kept the other wires stalled in three builds. The repair's slew,
# setup and hold moves touch only the change's nets and new cells: on the
# fourth build, free everywhere, they added 249 cells across the die for
# the time window, on its misplaced read path and on revision A's own
# misses alike, all of which the change's cell count would carry. The antenna round
# and the final stage follow as for revision A, then the parasitics, reports,
# GDS and views of the change's folder.
eco_env = FLOW_BUILD=build/segfit_$* SRAM_VIEWS=$(SEGFIT_BUILD)/views TMPDIR=/tmp

# The change's nets are left out of the start's parasitics, so that the
# repair reads them by the placement estimate, new pins included. With the
# start's wires, the overflow flags' reset pins on the root of the reset
# tree, 1.4 mm away, went unseen, and the route left that root at 0.378 pF
# and 1.68 ns of slew.
$(addprefix eco-route-,$(ECO_CHANGES)): eco-route-%:
	python3 eco/spef_without.py $(basename $(ECO_START_$*)).slow.spef build/segfit_$*/eco_nets.txt build/segfit_$*/start.slow.spef
	python3 eco/spef_without.py $(basename $(ECO_START_$*)).fast.spef build/segfit_$*/eco_nets.txt build/segfit_$*/start.fast.spef
	$(eco_env) NUM_CORES=$(ROUTE_CORES) REPAIR_SOURCE=5_2_route REPAIR_SPEF=start REPAIR_OUTPUT=5_4_route \
	    REPAIR_REROUTE=all REPAIR_LOGIC=change REPAIR_NETS=build/segfit_$*/eco_nets.txt \
	    REPAIR_KEEP=build/segfit_$*/eco_start.places \
	    $(flow_openroad) -log build/segfit_$*/logs/5_4_route.log flow/route_repair.tcl
	$(eco_env) NUM_CORES=$(ROUTE_CORES) ANTENNA_SOURCE=5_4_route ANTENNA_OUTPUT=5_5_route \
	    $(flow_openroad) -log build/segfit_$*/logs/5_5_route.log flow/route_antennas.tcl
	$(eco_env) NUM_CORES=$(FLOW_CORES) FINAL_SOURCE=5_5_route $(flow_openroad) -log build/segfit_$*/logs/6_final.log flow/final.tcl
	mkdir -p build/segfit_$*/views
	cp $(SEGFIT_BUILD)/views/* build/segfit_$*/views/
	$(MAKE) --no-print-directory SEGFIT_BUILD=build/segfit_$* FINAL_GIVEN=1 final handoff

# A change's sign-off runs in its patched tree, against its start database.
ECO_TREE_time_window    := time_window
ECO_TREE_overflow_flags := b

.PHONY: $(addprefix eco-signoff-,$(ECO_CHANGES))

$(addprefix eco-signoff-,$(ECO_CHANGES)): eco-signoff-%:
	$(MAKE) --no-print-directory eco-$(ECO_TREE_$*) eco-netlist-$* eco-apply-$* eco-route-$*
	cd build/eco/$(ECO_TREE_$*) && signoff run $(ECO_CONFIG_$(ECO_TREE_$*)) -D build=$(CURDIR)/build/segfit_$* \
	    -D start=$(CURDIR)/$(patsubst %/,%,$(dir $(ECO_START_$*))) --out $(CURDIR)/$(SIGNOFF_OUT)/$*; status=$$?; \
	$(MAKE) --no-print-directory SEGFIT_BUILD=build/segfit_$* FINAL_GIVEN=1 FLOORPLAN=$(FLOORPLAN) \
	    scan-shift fourstate-final check-final || status=1; \
	exit $$status
