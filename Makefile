DESIGN := dtc_engine
BUILD_DIR ?= build/$(DESIGN)
THREADS := 8

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

B := $(BUILD_DIR)
BLOCK := flow/$(DESIGN)

# Flow release
# FLOW_RELEASE=1.0 builds release 1.0's stages, kept in flow/release-1.0.
# FLOW_RELEASE=1.1 builds release 1.1, whose stages are the current ones
# with 1.1's settings (flow/release-1.1), which have no spare cells.
# FLOW_RELEASE=1.2, the default, adds the spare islands.
FLOW_RELEASE ?= 1.2
ifeq ($(FLOW_RELEASE),1.0)
RELEASE_DIR := flow/release-1.0
SETUP_TCL := $(RELEASE_DIR)/setup.tcl
CLOCK_TCL := $(RELEASE_DIR)/clock.tcl
CLOCK_INPUTS := $(CLOCK_TCL)
GRT_TCL := $(RELEASE_DIR)/global_route.tcl
ECO_TCL := $(RELEASE_DIR)/eco.tcl
STITCH_TCL := $(RELEASE_DIR)/scan_stitch.tcl
STITCH_INPUTS := $(STITCH_TCL)
FINAL_TCL := $(RELEASE_DIR)/final.tcl
FINAL_INPUT := $(B)/5_3_eco.odb
else ifneq ($(filter 1.1 1.2,$(FLOW_RELEASE)),)
SETUP_TCL := $(if $(filter 1.1,$(FLOW_RELEASE)),flow/release-1.1,$(BLOCK))/setup.tcl
CLOCK_TCL := $(BLOCK)/clock.tcl
CLOCK_INPUTS := $(CLOCK_TCL) $(BLOCK)/clock_balance.tcl
GRT_TCL := flow/global_route.tcl
ECO_TCL := flow/eco.tcl
STITCH_TCL := flow/scan_stitch.tcl
STITCH_INPUTS := $(BLOCK)/clock_gates.tcl $(STITCH_TCL)
FINAL_TCL := flow/final.tcl
FINAL_INPUT := $(B)/5_4_eco_cells.odb
else
$(error FLOW_RELEASE must be 1.0, 1.1 or 1.2)
endif
SETUP := $(SETUP_TCL) flow/common.tcl
FLOW_SDC := constraints/$(DESIGN).func.sdc

.PHONY: all synth floorplan place detail-place cts route eco eco-cells final gds views compare-views signoff own-checks report-clock-tree report-clock-groups report-scan-enable
.PHONY: ci ci-model ci-function ci-unit ci-flow ci-place ci-early queue-bounds bench-misses check-floorplan check-scan check-scan-timing check-reset-x report-loops report-vt report-utilization report-spares image spares-image layout-image clean-flow FORCE
.PHONY: publish-views eco-source eco-synth eco-metal eco-signoff eco-rehearsal check-base

all: detail-place

# Stage inputs
# A stage reruns only when the content of one of its inputs changes: each
# list below is hashed into build/.../hash/STAGE.sha, which is rewritten only
# when the hash differs.
INPUTS_synth := $(RTL_FILES) $(SETUP) flow/synth.tcl
INPUTS_scan := $(B)/1_synth.v $(SETUP) flow/scan_swap.tcl
INPUTS_floorplan := $(B)/2_1_scan.odb $(B)/instances.txt $(SETUP) $(BLOCK)/floorplan.tcl
INPUTS_tap := $(B)/2_2_floorplan.odb $(SETUP) flow/tap.tcl
INPUTS_pdn := $(B)/2_3_tap.odb $(SETUP) $(BLOCK)/pdn.tcl
INPUTS_place := $(B)/2_4_pdn.odb $(SETUP) flow/place.tcl flow/spares.tcl $(FLOW_SDC)
INPUTS_stitch := $(B)/3_1_place.odb $(SETUP) $(STITCH_INPUTS)
INPUTS_repair := $(B)/3_2_stitch.odb $(SETUP) flow/repair.tcl $(FLOW_SDC)
INPUTS_detail := $(B)/3_3_repair.odb $(SETUP) flow/detail_place.tcl $(FLOW_SDC)
INPUTS_cts := $(B)/3_4_place.odb $(SETUP) $(CLOCK_INPUTS) $(FLOW_SDC)
INPUTS_grt := $(B)/4_cts.odb $(SETUP) $(GRT_TCL) $(FLOW_SDC)
INPUTS_drt := $(B)/5_1_grt.odb $(SETUP) flow/detail_route.tcl
INPUTS_drt_repair := $(B)/5_2_1_droute.odb $(SETUP) flow/route_repair.tcl flow/eco_route.tcl
INPUTS_extract := $(B)/5_2_route.odb $(SETUP) flow/extract.tcl
INPUTS_eco := $(B)/5_2_route.odb $(B)/5_2_route.spef $(SETUP) $(ECO_TCL) $(FLOW_SDC)
INPUTS_eco_cells := $(B)/5_3_eco.odb $(B)/5_2_route.spef $(SETUP) flow/eco_cells.tcl flow/eco_route.tcl $(FLOW_SDC)
INPUTS_final := $(FINAL_INPUT) $(SETUP) $(FINAL_TCL)
INPUTS_gds := $(B)/6_final.def flow/gds.sh flow/gds_fixed_date.py
INPUTS_views := $(B)/6_final.odb $(SETUP) flow/views.tcl $(FLOW_SDC)

.SECONDEXPANSION:
$(B)/hash/%.sha: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@flow/hash_inputs.sh $@ $(INPUTS_$*)

FORCE:

# Runs one stage with its log and records its time and threads
define stage
	@mkdir -p $(B)/logs
	@echo "[$(1)] $(B)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! BUILD_DIR=$(B) SETUP=$(SETUP_TCL) THREADS=$(THREADS) $(2) > $(B)/logs/$(1).log 2>&1; then \
	    tail -25 $(B)/logs/$(1).log; echo "[$(1)] failed"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s, $(if $(3),$(3),$(THREADS)) threads" | tee -a $(B)/logs/times.txt
endef

# Synthesis
$(B)/1_synth.v $(B)/instances.txt &: $(B)/hash/synth.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json has no files"; exit 1; }
	$(call stage,synth,OUT_DIR=$(B) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl,1)

# Floorplan, taps and power grid
$(B)/2_1_scan.odb: $(B)/hash/scan.sha
	$(call stage,scan,$(OPENROAD) flow/scan_swap.tcl)

$(B)/2_2_floorplan.odb: $(B)/hash/floorplan.sha
	$(call stage,floorplan,$(OPENROAD) $(BLOCK)/floorplan.tcl)

$(B)/2_3_tap.odb: $(B)/hash/tap.sha
	$(call stage,tap,$(OPENROAD) flow/tap.tcl)

$(B)/2_4_pdn.odb: $(B)/hash/pdn.sha
	$(call stage,pdn,$(OPENROAD) $(BLOCK)/pdn.tcl)

# Placement
$(B)/3_1_place.odb: $(B)/hash/place.sha
	$(call stage,place,$(OPENROAD) flow/place.tcl)

$(B)/3_2_stitch.odb: $(B)/hash/stitch.sha
	$(call stage,stitch,$(OPENROAD) $(STITCH_TCL))

$(B)/3_3_repair.odb: $(B)/hash/repair.sha
	$(call stage,repair,$(OPENROAD) flow/repair.tcl)

$(B)/3_4_place.odb: $(B)/hash/detail.sha
	$(call stage,detail,$(OPENROAD) flow/detail_place.tcl)

# Clock tree, routing and GDS
$(B)/4_cts.odb: $(B)/hash/cts.sha
	$(call stage,cts,$(OPENROAD) $(CLOCK_TCL))

$(B)/5_1_grt.odb: $(B)/hash/grt.sha
	$(call stage,grt,$(OPENROAD) $(GRT_TCL))

$(B)/5_2_1_droute.odb: $(B)/hash/drt.sha
	$(call stage,drt,$(OPENROAD) flow/detail_route.tcl)

$(B)/5_2_route.odb: $(B)/hash/drt_repair.sha
	$(call stage,drt_repair,$(OPENROAD) flow/route_repair.tcl)

$(B)/5_2_route.spef: $(B)/hash/extract.sha
	$(call stage,extract,$(OPENROAD) flow/extract.tcl)

$(B)/5_3_eco.odb: $(B)/hash/eco.sha
	$(call stage,eco,$(OPENROAD) $(ECO_TCL))

$(B)/5_4_eco_cells.odb: $(B)/hash/eco_cells.sha
	$(call stage,eco_cells,$(OPENROAD) flow/eco_cells.tcl)

$(B)/6_final.odb $(B)/6_final.def &: $(B)/hash/final.sha
	$(call stage,final,$(OPENROAD) $(FINAL_TCL))

$(B)/6_final.gds: $(B)/hash/gds.sha
	$(call stage,gds,flow/gds.sh $(B)/6_final.def $@,1)

# Hand-off views: netlists, abstract LEF and SPEF in one session, the SDC
# of each mode, then the Liberty of each corner in a session with only that
# corner loaded
VIEWS := $(addprefix $(B)/views/$(DESIGN),.v _physical.v .lef .spef _ss.spef _ff.spef _func.sdc _shift.sdc _ss.lib _ff.lib)
$(VIEWS) &: $(B)/hash/views.sha
	$(call stage,views_physical,VIEW=physical $(OPENROAD) flow/views.tcl)
	$(call stage,views_func,VIEW=constraints MODE=func $(OPENROAD) flow/views.tcl)
	$(call stage,views_shift,VIEW=constraints MODE=shift $(OPENROAD) flow/views.tcl)
	$(call stage,views_ss,VIEW=timing CORNER=ss $(OPENROAD) flow/views.tcl)
	$(call stage,views_ff,VIEW=timing CORNER=ff $(OPENROAD) flow/views.tcl)

# Liberty views against the flat timing of the final database, per corner,
# with the derates of the SDC and with none
compare-views: $(VIEWS)
	for corner in ss ff; do for nominal in 0 1; do \
	    log=$$corner$$( [ $$nominal = 1 ] && echo _nominal || true ); \
	    BUILD_DIR=$(B) SETUP=$(SETUP_TCL) CORNER=$$corner NOMINAL=$$nominal SIDE=flat $(OPENROAD) scripts/compare_views.tcl > $(B)/logs/compare_flat_$$log.log 2>&1 || { tail -20 $(B)/logs/compare_flat_$$log.log; exit 1; }; \
	    BUILD_DIR=$(B) SETUP=$(SETUP_TCL) CORNER=$$corner NOMINAL=$$nominal SIDE=model sta -no_init -no_splash -exit scripts/compare_views.tcl 2>&1 | tee $(B)/logs/compare_model_$$log.log | grep -A5 '^corner'; \
	done; done

# Committed views
# The views of the release run's build go into views/ for the sign-off's
# rebuilt check. The target has no prerequisites, so that pointing B at a
# finished run copies its files and never restarts its flow.
PUBLISHED_VIEWS := $(addprefix $(DESIGN),.lef _ss.lib _ff.lib _func.sdc _shift.sdc)

publish-views:
	@for view in $(PUBLISHED_VIEWS); do \
	    test -f $(B)/views/$$view || { echo "missing view: $(B)/views/$$view"; exit 1; }; \
	done
	mkdir -p views
	cp $(addprefix $(B)/views/,$(PUBLISHED_VIEWS)) views/

# Metal-only ECO
# eco/NAME holds a patch of the function (*.patch), applied to an export of
# the committed tree, and a patch of spare connections (spares.eco) for the
# routed database of a base build. The changed RTL is synthesized in the
# export, the patch is routed on the base, and the result is signed off from
# the export with eco/NAME/signoff.toml.
ECO ?= config_error
ECO_DIR := build/eco/$(ECO)
ECO_BASE := $(BUILD_DIR)

eco-source:
	eco/apply.sh $(ECO) $(ECO_DIR)/source

eco-synth: eco-source
	$(MAKE) -C $(ECO_DIR)/source --no-print-directory synth BUILD_DIR=$(abspath $(ECO_DIR))

eco-metal: B := $(ECO_DIR)
eco-metal:
	@test -f $(ECO_BASE)/6_final.odb || { echo "no base database $(ECO_BASE)/6_final.odb"; exit 1; }
	@test -f $(ECO_BASE)/views/$(DESIGN).spef || { echo "no base extraction $(ECO_BASE)/views/$(DESIGN).spef"; exit 1; }
	$(call stage,eco_metal,BASE_DATABASE=$(ECO_BASE)/6_final.odb PATCH=eco/$(ECO)/spares.eco $(OPENROAD) flow/eco_metal.tcl)
	$(call stage,gds,flow/gds.sh $(B)/6_final.def $(B)/6_final.gds,1)
	$(call stage,views_physical,VIEW=physical $(OPENROAD) flow/views.tcl)
	$(call stage,views_func,VIEW=constraints MODE=func $(OPENROAD) flow/views.tcl)
	$(call stage,views_shift,VIEW=constraints MODE=shift $(OPENROAD) flow/views.tcl)
	$(call stage,views_ss,VIEW=timing CORNER=ss $(OPENROAD) flow/views.tcl)
	$(call stage,views_ff,VIEW=timing CORNER=ff $(OPENROAD) flow/views.tcl)
	DATABASE=$(ECO_BASE)/6_final.odb SPEF=$(ECO_BASE)/views/$(DESIGN).spef ENDPOINTS=$(B)/eco_endpoints.txt SETUP=$(SETUP_TCL) \
	    $(OPENROAD) scripts/report_eco_paths.tcl > $(B)/logs/paths_base.log 2>&1 || { tail $(B)/logs/paths_base.log; exit 1; }
	DATABASE=$(B)/6_final.odb SPEF=$(B)/views/$(DESIGN).spef ENDPOINTS=$(B)/eco_endpoints.txt SETUP=$(SETUP_TCL) \
	    $(OPENROAD) scripts/report_eco_paths.tcl > $(B)/logs/paths_eco.log 2>&1 || { tail $(B)/logs/paths_eco.log; exit 1; }
	paste <(grep -A1000 '^endpoint' $(B)/logs/paths_base.log) <(grep -A1000 '^endpoint' $(B)/logs/paths_eco.log | cut -c49-)

ECO_SIGNOFF_OUT ?= $(abspath $(ECO_DIR))/signoff

eco-signoff:
	cd $(ECO_DIR)/source && signoff run eco/$(ECO)/signoff.toml -D build=$(abspath $(ECO_DIR)) -D base=$(abspath $(ECO_BASE)) \
	    --out $(ECO_SIGNOFF_OUT) -j $(THREADS)
	$(MAKE) --no-print-directory check-base BASE_ODB=$(ECO_BASE)/6_final.odb BASE_GDS=$(ECO_BASE)/6_final.gds \
	    ECO_ODB=$(ECO_DIR)/6_final.odb ECO_GDS=$(ECO_DIR)/6_final.gds

# The whole rehearsal on a finished base build, timed
eco-rehearsal:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory eco-synth && $(MAKE) --no-print-directory eco-metal && $(MAKE) --no-print-directory eco-signoff; \
	status=$$?; echo "ECO $(ECO): $$(( $$(date +%s) - start )) s"; exit $$status

synth: $(B)/1_synth.v
floorplan: $(B)/2_4_pdn.odb
place: $(B)/3_2_stitch.odb
detail-place: $(B)/3_4_place.odb
cts: $(B)/4_cts.odb
route: $(B)/5_2_route.odb
eco: $(B)/5_3_eco.odb
eco-cells: $(B)/5_4_eco_cells.odb
final: $(B)/6_final.odb
gds: $(B)/6_final.gds
views: $(VIEWS)

# Sign-off
# Rebuilds what is out of date up to the GDS and the views, runs the whole
# signoff command in both modes, then the project's own checks on the final
# database.
FINAL := $(B)/6_final.odb
SIGNOFF_OUT ?= build/signoff/$(DESIGN)

signoff: $(B)/6_final.gds $(VIEWS)
	signoff run $(SIGNOFF_CONFIG) -D build=$(B) --out $(SIGNOFF_OUT) -j $(THREADS)
	$(MAKE) --no-print-directory own-checks

own-checks: $(FINAL)
	$(MAKE) --no-print-directory check-scan DATABASE=$(FINAL)
	$(MAKE) --no-print-directory check-scan-timing DATABASE=$(FINAL) SPEF=$(B)/views/$(DESIGN).spef CLOCK_TREE_BUILT=1
	$(MAKE) --no-print-directory check-reset-x
	$(MAKE) --no-print-directory report-clock-tree report-loops report-vt report-utilization $(if $(filter 1.2,$(FLOW_RELEASE)),report-spares) PLACED=$(FINAL) SPEF=$(B)/views/$(DESIGN).spef CLOCK_TREE_BUILT=1

# Checks for CI
# The function checks and the flow run side by side: `make -j3 ci` keeps
# the mutants' four threads, the unit builds' three and the flow's eight
# within the machine.
ci:
	$(MAKE) -j3 --no-print-directory ci-model ci-function ci-unit ci-flow

ci-model:
	python3 -m pytest -q tests/test_model.py
	$(MAKE) --no-print-directory queue-bounds
	mkdir -p build
	python3 model/gen_cases.py > build/gen_cases.log
	git diff --exit-code --stat tests/cases
	@untracked=$$(git ls-files --others --exclude-standard tests/cases); \
	test -z "$$untracked" || { echo "vectors not committed: $$untracked"; exit 1; }
	$(MAKE) --no-print-directory check-reset-x

# The deposit windows that the labeler's row rules allow, against the pushes a
# drop needs, and the rules themselves on model-run grids (about 40 s)
queue-bounds:
	python3 model/queue_bounds.py --grids 4000

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function -j 4

ci-unit:
	UNIT_JOBS=3 tests/unit/run.sh
	tests/unit/run_datapath.sh
	$(MAKE) --no-print-directory bench-misses

# Listed misses of the bench
# Runs that must fail until the label table is mended. Each must end in BENCH
# FAIL on the word fields that tests/cases/misses/misses.txt gives it, and a
# pass, a crash, a time-out or a mismatch of another kind fails the target.
# They stay out of design.json, whose runs must all pass.
BENCH_MISSES_DIR ?= build/bench_misses
BENCH_MISSES_CASES ?= tests/cases/misses

bench-misses:
	@test -n "$(RTL_FILES)" || { echo "BENCH MISSES FAIL: design.json has no files"; exit 1; }
	@mkdir -p $(BENCH_MISSES_DIR)
	verilator --binary -j 3 -Wno-fatal -Wno-lint -Wno-style --timing --top-module dtc_engine_tb -Mdir $(BENCH_MISSES_DIR)/obj \
	    $(wildcard rtl/models/*.sv) $(RTL_FILES) tb/dtc_engine_tb.sv > $(BENCH_MISSES_DIR)/build.log 2>&1 \
	    || { tail -20 $(BENCH_MISSES_DIR)/build.log; echo "BENCH MISSES FAIL: the bench does not build"; exit 1; }
	python3 scripts/check_bench_misses.py --bench $(BENCH_MISSES_DIR)/obj/Vdtc_engine_tb --cases $(BENCH_MISSES_CASES)

ci-flow:
	$(MAKE) --no-print-directory ci-place
	$(MAKE) --no-print-directory check-scan DATABASE=$(B)/3_2_stitch.odb
	$(MAKE) --no-print-directory check-scan-timing DATABASE=$(B)/3_2_stitch.odb
	$(MAKE) --no-print-directory ci-early

# ci-place runs the flow through global placement and the scan stitch, and
# fails on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal SRAM placement or an unconnected supply, in the functional mode.
# The shift mode is checked on the same database by check-scan-timing, which
# needs every scan link and scan output timed, and by ci-early.
ci-place: $(B)/3_2_stitch.odb
	$(call stage,check_func,MODE=func $(OPENROAD) flow/check_place.tcl)
	$(call stage,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)

ci-early: $(B)/3_2_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/3_2_stitch.odb --out $(B)/signoff_early -j $(THREADS)

# Reports on the placed database
PLACED ?= $(B)/3_4_place.odb

check-floorplan: $(PLACED)
	BUILD_DIR=$(B) DATABASE=$(PLACED) LEGAL=1 SETUP=$(SETUP_TCL) $(OPENROAD) scripts/check_floorplan.tcl

report-loops: $(PLACED)
	DATABASE=$(PLACED) SETUP=$(SETUP_TCL) $(OPENROAD) scripts/report_loops.tcl

report-vt: $(PLACED)
	DATABASE=$(PLACED) SETUP=$(SETUP_TCL) $(OPENROAD) scripts/report_vt.tcl

report-clock-tree: $(PLACED)
	DATABASE=$(PLACED) SETUP=$(SETUP_TCL) $(OPENROAD) scripts/report_clock_tree.tcl

report-clock-groups: $(PLACED)
	DATABASE=$(PLACED) SPEF=$(SPEF) ROUTE=$(ROUTE) SETUP=$(SETUP_TCL) $(OPENROAD) scripts/report_clock_groups.tcl

report-scan-enable: $(PLACED)
	DATABASE=$(PLACED) SPEF=$(SPEF) SETUP=$(SETUP_TCL) $(OPENROAD) scripts/report_scan_enable.tcl

report-utilization: $(PLACED)
	DATABASE=$(PLACED) SETUP=$(SETUP_TCL) $(OPENROAD) scripts/report_utilization.tcl

report-spares: $(PLACED)
	DATABASE=$(PLACED) SETUP=$(SETUP_TCL) $(OPENROAD) scripts/report_spares.tcl

# Scan shift of the netlist and the bench in four states
DATABASE ?= $(PLACED)

check-scan: $(DATABASE)
	python3 scripts/scan_shift_sim.py --database $(DATABASE) --chains $(B)/scan_chains.txt --work build/scan_check

# Every SI pin and scan_out port timed in the shift mode, with its slack.
# SHIFT_SDC reads another file in place of the shift SDC.
check-scan-timing: $(DATABASE)
	DATABASE=$(DATABASE) SPEF=$(SPEF) SHIFT_SDC=$(SHIFT_SDC) CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) SETUP=$(SETUP_TCL) \
	    $(OPENROAD) scripts/check_scan_timing.tcl

check-reset-x:
	RTL_FILES="$(RTL_FILES)" scripts/reset_x_sim.sh

# Metal-only ECO against its base: the instances of the two databases and
# every GDS layer under M1. Both parts run, and the target fails if either does.
BASE_CHECK_WORK ?= build/base_check

check-base:
	@$(foreach name,BASE_ODB BASE_GDS ECO_ODB ECO_GDS,test -n "$($(name))" || { echo "BASE CHECK FAIL: $(name) is not set"; exit 1; };)
	@failed=""; \
	BASE_ODB=$(BASE_ODB) ECO_ODB=$(ECO_ODB) WORK=$(BASE_CHECK_WORK) $(OPENROAD) scripts/compare_base.tcl || failed="$$failed instances"; \
	$(PYTHON_EXE) scripts/compare_base_layers.py $(BASE_GDS) $(ECO_GDS) --threads $(THREADS) || failed="$$failed layers"; \
	if [ -n "$$failed" ]; then echo "BASE CHECK FAIL:$$failed"; exit 1; fi; \
	echo "BASE CHECK PASS: $(ECO_ODB) and $(ECO_GDS) keep the base's instances and layers under M1"

image: $(PLACED)
	DATABASE=$(PLACED) BOXES=$(B)/placement_boxes.txt SETUP=$(SETUP_TCL) $(OPENROAD) scripts/save_image.tcl
	$(PYTHON_EXE) scripts/save_image.py $(B)/placement_boxes.txt $(B)/placement.png

spares-image: $(PLACED)
	DATABASE=$(PLACED) BOXES=$(B)/spares_boxes.txt SETUP=$(SETUP_TCL) $(OPENROAD) scripts/save_spares_image.tcl
	$(PYTHON_EXE) scripts/save_spares_image.py $(B)/spares_boxes.txt $(B)/spares.png

layout-image: $(B)/6_final.gds
	$(PYTHON_EXE) scripts/save_layout_image.py $(B)/6_final.gds $(B)/layout.png

clean-flow:
	rm -rf $(B)
