# ==========================================================================
# Makefile  Build and checks of the zoom spectrometer
# ==========================================================================

SHELL := bash

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# --------------------------------------------------------------------------
# Variant
# --------------------------------------------------------------------------

# ZSP_STUB=1 runs the flow on the scratch netlist under build/flow/stub.
ifeq ($(ZSP_STUB),1)
FLOW_VARIANT ?= stub
RTL_FILES    := $(abspath build/flow/stub/zsp_stub.sv)
else
FLOW_VARIANT ?= base
RTL_FILES    := $(abspath rtl/zsp_pkg.sv $(filter-out rtl/zsp_pkg.sv,$(sort $(wildcard rtl/*.sv))))
endif

WORK     := $(CURDIR)/build/flow
RESULTS  := $(WORK)/results/ihp-sg13g2/zsp/$(FLOW_VARIANT)
LOGS     := $(WORK)/logs/ihp-sg13g2/zsp/$(FLOW_VARIANT)
REPORTS  := $(WORK)/reports/ihp-sg13g2/zsp/$(FLOW_VARIANT)
STAMPS   := $(WORK)/stamps/$(FLOW_VARIANT)

# The flow's own make runs its steps in the order given, so it never joins
# the job slots of an outer make -j.
ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
    FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) ZSP_RTL="$(RTL_FILES)"

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
STAGE    = scripts/stage

CONSTRAINTS := constraints/zsp_flow.sdc constraints/zsp_func.sdc

.PHONY: synth floorplan place cts grt route finish eco views image-routed image-spares signoff xsim xsim-bad xsim-spare-bad scan-sim scan-sim-bad clock-figures clock-figures-bad gated-flops gated-flops-bad idle-power idle-power-bad power-groups power-groups-bad cell-counts delay-cells clock-bench clock-bench-bad ci-netlist report image check-flow check-flow-bad check-floorplan \
        check-floorplan-bad bad-floorplan power-sources early signoff-ci ci clean-flow

# --------------------------------------------------------------------------
# Flow stages
# --------------------------------------------------------------------------

SYNTH_INPUTS = $(RTL_FILES) $(CONSTRAINTS) flow/config.mk flow/scripts/synth.tcl

FLOORPLAN_INPUTS = $(STAMPS)/synth flow/config.mk $(CONSTRAINTS) \
    flow/scripts/plan.tcl flow/scripts/outline.tcl flow/scripts/scan.tcl \
    flow/scripts/floorplan.tcl flow/scripts/keepout.tcl flow/scripts/clock_root.tcl flow/scripts/pdn.tcl flow/scripts/tracks.tcl \
    flow/scripts/fastroute.tcl flow/scripts/layer_rc.tcl

PLACE_INPUTS = $(STAMPS)/floorplan flow/config.mk flow/scripts/pins.tcl flow/scripts/pin_positions.tcl flow/scripts/stitch.tcl flow/scripts/connect.tcl \
    flow/scripts/skip_io.tcl flow/scripts/leaf_tree.tcl flow/scripts/post_gpl.tcl flow/scripts/spares.tcl flow/scripts/spare_plan.py

CTS_INPUTS = $(STAMPS)/place flow/config.mk $(CONSTRAINTS) flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl \
    flow/scripts/leaf_tree.tcl flow/scripts/leaf_balance.tcl

# The decap step shares the need among tiles by a workload simulation of
# the global-route netlist (scripts/idle_power.py --activity-only), so the
# bench, its cases and the simulation's scripts are inputs of the stage.
GRT_INPUTS = $(STAMPS)/cts flow/config.mk flow/scripts/fastroute.tcl flow/scripts/align.tcl flow/scripts/pre_grt.tcl \
    flow/scripts/post_grt.tcl flow/scripts/decap.tcl flow/scripts/domains.tcl \
    scripts/idle_power.py scripts/gated_flops.py design.json \
    $(sort $(wildcard tb/*.sv tb/*.vlt tb/power/*) $(wildcard tests/cases/*))

ROUTE_INPUTS = $(STAMPS)/grt flow/config.mk

FINISH_INPUTS = $(STAMPS)/route flow/config.mk

synth:
	$(STAGE) $(STAMPS)/synth $(RESULTS)/1_synth.odb $(SYNTH_INPUTS) -- \
	    $(ORFS) yosys-dependencies do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	$(STAGE) $(STAMPS)/floorplan $(RESULTS)/2_floorplan.odb $(FLOORPLAN_INPUTS) -- \
	    $(ORFS) do-floorplan

place: floorplan
	$(STAGE) $(STAMPS)/place $(RESULTS)/3_place.odb $(PLACE_INPUTS) -- \
	    $(ORFS) do-place

cts: place
	$(STAGE) $(STAMPS)/cts $(RESULTS)/4_cts.odb $(CTS_INPUTS) -- \
	    $(ORFS) do-cts

grt: cts
	$(STAGE) $(STAMPS)/grt $(RESULTS)/5_1_grt.odb $(GRT_INPUTS) -- \
	    $(ORFS) do-5_1_grt

route: grt
	$(STAGE) $(STAMPS)/route $(RESULTS)/5_route.odb $(ROUTE_INPUTS) -- \
	    $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish: route
	$(STAGE) $(STAMPS)/finish $(RESULTS)/6_final.gds $(FINISH_INPUTS) -- \
	    $(ORFS) do-finish do-gds

# --------------------------------------------------------------------------
# ECO on the routed database
# --------------------------------------------------------------------------

# The ECO variant starts from this variant's final database, repairs it with
# the parasitics that the final report extracted, and runs the stock final
# report and GDS steps.
ECO_VARIANT := $(FLOW_VARIANT)-eco
ECO_RESULTS := $(WORK)/results/ihp-sg13g2/zsp/$(ECO_VARIANT)
ORFS_ECO = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
    FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) ZSP_RTL="$(RTL_FILES)"

eco: finish
	$(STAGE) $(WORK)/stamps/$(ECO_VARIANT)/eco $(ECO_RESULTS)/6_final.gds \
	    $(STAMPS)/finish flow/config.mk flow/scripts/eco.tcl flow/scripts/macro_antenna.tcl flow/scripts/gate_antenna.tcl flow/scripts/spef_corner.tcl \
	    flow/scripts/decap_window.tcl flow/scripts/partial_nets.tcl -- \
	    bash -c 'mkdir -p $(ECO_RESULTS) && \
	        cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef \
	            $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/ && \
	        $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	            ZSP_ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb && \
	        $(ORFS_ECO) do-6_report do-gds'

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

.PHONY: views-check views-check-bad views-update

# The views come from the ECO variant's final database, and the flow runs
# up to it first. A database named on the command line is taken as it
# stands, with the SPEF and GDS beside it, and the flow does not run.
VIEWS_ODB  ?= $(ECO_RESULTS)/6_final.odb
VIEWS_SPEF ?= $(VIEWS_ODB:.odb=.spef)
VIEWS_GDS  ?= $(VIEWS_ODB:.odb=.gds)
VIEWS      ?= build/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_FLOW := $(if $(filter file,$(origin VIEWS_ODB)),eco)

# Two timer sessions for each corner and mode (views_timing.tcl), since a model takes the
# port figures of one corner, and the constraints of one mode hold each
# clock's own budgets.
views: $(VIEWS_FLOW)
	@for input in $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_GDS); do \
	    test -f $$input || { echo "views: $$input not found"; exit 1; }; \
	done
	mkdir -p $(VIEWS_WORK)
	ZSP_ODB=$(VIEWS_ODB) ZSP_VIEWS=$(VIEWS) $(OPENROAD) scripts/views_abstract.tcl \
	    > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -5 $(VIEWS_WORK)/abstract.log; exit 1; }
	openroad -python -no_init -exit scripts/views_antenna.py --odb $(VIEWS_ODB) --lef $(VIEWS)/zsp.lef \
	    > $(VIEWS_WORK)/antenna.log 2>&1 || { tail -5 $(VIEWS_WORK)/antenna.log; exit 1; }
	tail -1 $(VIEWS_WORK)/antenna.log
	for corner in slow fast; do \
	    for mode in func shift; do \
	        stem=$(VIEWS_WORK)/$${corner}_$$mode; \
	        for pass in slews figures; do \
	            ZSP_ODB=$(VIEWS_ODB) ZSP_SPEF=$(VIEWS_SPEF) ZSP_CORNER=$$corner ZSP_MODE=$$mode ZSP_PASS=$$pass \
	            ZSP_OUTPUT=$$stem.tsv ZSP_SKELETON=$${stem}_skeleton.lib \
	                $(OPENROAD) scripts/views_timing.tcl > $${stem}_$$pass.log 2>&1 || { tail -5 $${stem}_$$pass.log; exit 1; }; \
	        done; \
	    done; \
	    python3 scripts/views_liberty.py --corner $$corner --lef $(VIEWS)/zsp.lef \
	        --constraints constraints/zsp_func.sdc constraints/zsp_shift.sdc \
	        --figures $(VIEWS_WORK)/$${corner}_func.tsv $(VIEWS_WORK)/$${corner}_shift.tsv \
	        --skeletons $(VIEWS_WORK)/$${corner}_func_skeleton.lib $(VIEWS_WORK)/$${corner}_shift_skeleton.lib \
	        --output $(VIEWS)/zsp_$$corner.lib || exit 1; \
	done
	for mode in func shift; do \
	    { echo "# Constraints of zsp in $$mode mode, copied from constraints/zsp_$$mode.sdc by make views"; \
	      cat constraints/zsp_$$mode.sdc; } > $(VIEWS)/zsp_$$mode.sdc; \
	done
	cp $(VIEWS_GDS) $(VIEWS)/zsp.gds
	cp $(VIEWS_SPEF) $(VIEWS)/zsp.spef
	python3 scripts/views_scan_chains.py write --netlist $(VIEWS_ODB:.odb=.v) --output $(VIEWS)
	$(SPARE_LIST)
	ls -l $(VIEWS)

# Every view read back, on the views of the last make views
VIEWS_CHECK_LIBERTY = python3 scripts/views_check_liberty.py --lef $(VIEWS)/zsp.lef --netlist $(VIEWS)/zsp.v \
    --work $(VIEWS_WORK)

views-check:
	status=0; \
	openroad -python -no_init -exit scripts/views_check_lef.py --odb $(VIEWS_ODB) --lef $(VIEWS)/zsp.lef || status=1; \
	$(VIEWS_CHECK_LIBERTY) --liberty slow=$(VIEWS)/zsp_slow.lib fast=$(VIEWS)/zsp_fast.lib || status=1; \
	python3 scripts/views_check_netlist.py supplies --netlist $(VIEWS)/zsp.v \
	    --power-netlist $(VIEWS)/zsp_power.v --work $(VIEWS_WORK)/netlist || status=1; \
	python3 scripts/views_check_netlist.py bench --netlist $(VIEWS)/zsp.v --work $(VIEWS_WORK)/netlist || status=1; \
	python3 scripts/views_scan_chains.py check --netlist $(VIEWS)/zsp.v --chains $(VIEWS) || status=1; \
	exit $$status

# Each check on a damaged copy must fail, and on what was damaged.
VIEWS_BAD := $(VIEWS_WORK)/bad

views-check-bad:
	@mkdir -p $(VIEWS_BAD)
	@python3 scripts/views_break.py lef $(VIEWS)/zsp.lef $(VIEWS_BAD)/zsp.lef --expect $(VIEWS_BAD)/lef.expect
	@openroad -python -no_init -exit scripts/views_check_lef.py --odb $(VIEWS_ODB) --lef $(VIEWS_BAD)/zsp.lef \
	    > $(VIEWS_BAD)/lef.log 2>&1 && { echo "views-check-bad: the damaged LEF passed"; exit 1; }; \
	grep "^FAIL" $(VIEWS_BAD)/lef.log; \
	while read -r expected; do \
	    grep -qF "$$expected" $(VIEWS_BAD)/lef.log || { echo "views-check-bad: no '$$expected'"; exit 1; }; \
	done < $(VIEWS_BAD)/lef.expect
	@python3 scripts/views_break.py liberty $(VIEWS)/zsp_slow.lib $(VIEWS_BAD)/zsp_slow.lib \
	    --expect $(VIEWS_BAD)/liberty.expect
	@$(VIEWS_CHECK_LIBERTY) --liberty slow=$(VIEWS_BAD)/zsp_slow.lib > $(VIEWS_BAD)/liberty.log 2>&1 && \
	    { echo "views-check-bad: the damaged Liberty view passed"; exit 1; }; \
	grep "^FAIL\|^    " $(VIEWS_BAD)/liberty.log; \
	while read -r expected; do \
	    grep -qF "$$expected" $(VIEWS_BAD)/liberty.log || { echo "views-check-bad: no '$$expected'"; exit 1; }; \
	done < $(VIEWS_BAD)/liberty.expect
	@python3 scripts/views_check_netlist.py supplies --netlist $(VIEWS)/zsp.v --power-netlist $(VIEWS)/zsp_power.v \
	    --work $(VIEWS_BAD)/netlist --drop-supply > $(VIEWS_BAD)/supplies.log 2>&1 && \
	    { echo "views-check-bad: the supply netlist without a VDD pin passed"; exit 1; }; \
	grep "^FAIL" $(VIEWS_BAD)/supplies.log; \
	grep -q "^FAIL netlist supplies: 1 instances lack a VDD" $(VIEWS_BAD)/supplies.log || exit 1
	@python3 scripts/views_check_netlist.py bench --netlist $(VIEWS)/zsp.v --work $(VIEWS_BAD)/netlist \
	    --break-port reg_ack > $(VIEWS_BAD)/bench.log 2>&1 && \
	    { echo "views-check-bad: the netlist with reg_ack stuck passed"; exit 1; }; \
	grep "^FAIL" $(VIEWS_BAD)/bench.log; \
	grep -q "^FAIL netlist bench registers:" $(VIEWS_BAD)/bench.log || exit 1
	@python3 scripts/scan_break.py --netlist $(VIEWS)/zsp.v --output $(VIEWS_BAD)/zsp_chains.v \
	    --expect $(VIEWS_BAD)/chains.expect > /dev/null
	@python3 scripts/views_scan_chains.py check --netlist $(VIEWS_BAD)/zsp_chains.v --chains $(VIEWS) \
	    > $(VIEWS_BAD)/chains.log 2>&1 && { echo "views-check-bad: the broken chains passed"; exit 1; }; \
	grep "^FAIL" $(VIEWS_BAD)/chains.log; \
	grep -q "^FAIL scan chain [0-9]:" $(VIEWS_BAD)/chains.log || exit 1
	@echo "views-check-bad: every check failed as expected"

# The small views are committed, and the sign-off compares them with the
# ones just built.
views-update:
	cp $(VIEWS)/zsp.lef $(VIEWS)/zsp_slow.lib $(VIEWS)/zsp_fast.lib $(VIEWS)/zsp_func.sdc $(VIEWS)/zsp_shift.sdc \
	    $(VIEWS)/zsp_spares.txt views/

# List of spare cells with their places and clusters
SPARE_LIST = ZSP_ODB=$(VIEWS_ODB) ZSP_OUTPUT=$(VIEWS)/zsp_spares.txt $(OPENROAD) scripts/spare_list.tcl \
    > $(VIEWS_WORK)/spares.log 2>&1 || { tail -5 $(VIEWS_WORK)/spares.log; exit 1; }; \
    grep "^spare list:" $(VIEWS_WORK)/spares.log

.PHONY: spare-list

spare-list:
	@test -f $(VIEWS_ODB) || { echo "spare-list: $(VIEWS_ODB) not found"; exit 1; }
	@mkdir -p $(VIEWS_WORK)
	@$(SPARE_LIST)

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

report: place
	for mode in func shift; do \
	    ZSP_ODB=$(RESULTS)/3_place.odb ZSP_SDC=$(CURDIR)/constraints/zsp_$$mode.sdc \
	        $(OPENROAD) scripts/report_timing.tcl > $(REPORTS)/zsp_timing_$$mode.log 2>&1 || exit 1; \
	    sed -n '1,/^worst/p' $(REPORTS)/zsp_timing_$$mode.log | grep -A9 "^group"; \
	done

# The cells are drawn only at full size, so the picture is reduced after.
image: place
	ZSP_ODB=$(RESULTS)/3_place.odb ZSP_IMAGE=$(REPORTS)/placed.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/save_image.tcl
	convert $(REPORTS)/placed.png -resize 640x -colors 16 doc/images/placed.png

image-routed: finish
	ZSP_ODB=$(RESULTS)/6_final.odb ZSP_IMAGE=$(REPORTS)/routed.png ZSP_ROUTED=1 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/save_image.tcl
	convert $(REPORTS)/routed.png -resize 640x -colors 32 doc/images/routed.png

# Spare clusters highlighted over the cells of the final database
SPARE_IMAGE_ODB ?= $(ECO_RESULTS)/6_final.odb

image-spares:
	@test -f $(SPARE_IMAGE_ODB) || { echo "image-spares: $(SPARE_IMAGE_ODB) not found"; exit 1; }
	@mkdir -p $(REPORTS)
	ZSP_ODB=$(SPARE_IMAGE_ODB) ZSP_IMAGE=$(REPORTS)/spares.png ZSP_SPARES=1 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/save_image.tcl
	convert $(REPORTS)/spares.png -resize 640x -colors 32 doc/images/spares.png

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# Each mode's constraints alone, then the flow's own, one target each so
# that make -j runs them side by side
CHECK_FLOW_MODES := $(addprefix check-flow-,func shift flow)

.PHONY: $(CHECK_FLOW_MODES)

check-flow: $(CHECK_FLOW_MODES)

$(CHECK_FLOW_MODES): check-flow-%: place
	set -o pipefail; ZSP_ODB=$(RESULTS)/3_place.odb ZSP_SDC=$(CURDIR)/constraints/zsp_$*.sdc \
	    $(OPENROAD) scripts/check_flow.tcl 2>&1 | tee $(REPORTS)/zsp_check_$*.log

# Constraints with a name that matches nothing and open outputs must fail.
check-flow-bad: place
	@ZSP_ODB=$(RESULTS)/3_place.odb ZSP_SDC=$(CURDIR)/tests/cases/bad_constraints.sdc \
	    $(OPENROAD) scripts/check_flow.tcl > $(REPORTS)/zsp_check_bad.log 2>&1 && \
	    { echo "check-flow-bad: the bad constraints passed"; exit 1; }; \
	grep "^FAIL" $(REPORTS)/zsp_check_bad.log; \
	grep -q "^FAIL .*constraint warning" $(REPORTS)/zsp_check_bad.log && \
	grep -q "^FAIL .*check_setup" $(REPORTS)/zsp_check_bad.log && \
	echo "check-flow-bad: failed as expected"

$(REPORTS)/floorplan.json: place scripts/check_floorplan.py
	openroad -no_init -exit -python scripts/check_floorplan.py \
	    --odb $(RESULTS)/3_place.odb --config flow/config.mk --write $@

check-floorplan: $(REPORTS)/floorplan.json
	python3 scripts/check_floorplan.py $<

# The bad case must fail on every rule that its generator broke.
check-floorplan-bad:
	@output=$$(python3 scripts/check_floorplan.py tests/cases/bad_floorplan.json) && \
	    { echo "$$output"; echo "check-floorplan-bad: the bad case passed"; exit 1; }; \
	echo "$$output"; \
	for rule in $$(cat tests/cases/bad_floorplan.expect); do \
	    grep -q "^FAIL $$rule:" <<< "$$output" || \
	        { echo "check-floorplan-bad: rule $$rule did not fail"; exit 1; }; \
	done; \
	echo "check-floorplan-bad: failed as expected on $$(wc -l < tests/cases/bad_floorplan.expect) rules"

bad-floorplan: $(REPORTS)/floorplan.json
	python3 tests/cases/make_bad_floorplan.py $< tests/cases/bad_floorplan.json \
	    --expect tests/cases/bad_floorplan.expect

# Feed points of the grid for the static drop, from the placed straps
power-sources: $(REPORTS)/floorplan.json
	python3 scripts/power_sources.py $< signoff/zsp_power.toml

# --------------------------------------------------------------------------
# Netlist checks
# --------------------------------------------------------------------------

# Four-state reset check, on the hand-off netlist by default
XSIM_NETLIST ?= $(RESULTS)/6_final.v
XCHECK       := build/xcheck

xsim:
	python3 scripts/xcheck.py --netlist $(XSIM_NETLIST) --work $(XCHECK)/good

# The copy with the reg_ack flop out of reset must fail on reg_ack.
xsim-bad:
	@mkdir -p $(XCHECK)
	@python3 scripts/xcheck.py --netlist $(XSIM_NETLIST) --work $(XCHECK)/bad --break-reset reg_ack \
	    > $(XCHECK)/bad.log 2>&1 && \
	    { cat $(XCHECK)/bad.log; echo "xsim-bad: the netlist without the reg_ack reset passed"; exit 1; }; \
	cat $(XCHECK)/bad.log; \
	grep -q "^FAIL reg_ack: unknown" $(XCHECK)/bad.log || \
	    { echo "xsim-bad: the check failed, but not on reg_ack"; exit 1; }; \
	echo "xsim-bad: failed as expected"

# The copy with the first spare register's RESET_B tied high must fail on
# that register. The synthesized netlist holds no spares, so this runs on
# the final netlist only.
xsim-spare-bad:
	@mkdir -p $(XCHECK)
	@python3 scripts/xcheck.py --netlist $(XSIM_NETLIST) --work $(XCHECK)/spare_bad --break-spare-reset \
	    > $(XCHECK)/spare_bad.log 2>&1 && \
	    { cat $(XCHECK)/spare_bad.log; echo "xsim-spare-bad: the netlist with a spare register out of reset passed"; exit 1; }; \
	cat $(XCHECK)/spare_bad.log; \
	name=$$(sed -n 's/^xcheck: bad input, RESET_B of spare register \([^ ]*\) .*/\1/p' $(XCHECK)/spare_bad.log); \
	test -n "$$name" && grep -q "^FAIL $$name: Q unknown" $(XCHECK)/spare_bad.log || \
	    { echo "xsim-spare-bad: the check failed, but not on the spare register"; exit 1; }; \
	echo "xsim-spare-bad: failed as expected on $$name"

# Scan shift through every chain, on the hand-off netlist by default
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_WORK := build/scan

scan-sim:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --work $(SCAN_WORK)/good

# The broken chains must fail and every other chain must pass.
scan-sim-bad:
	python3 scripts/scan_break.py --netlist $(SCAN_NETLIST) --output $(SCAN_WORK)/bad/zsp_bad.v \
	    --expect $(SCAN_WORK)/bad/expect
	@output=$$(python3 scripts/scan_shift.py --netlist $(SCAN_WORK)/bad/zsp_bad.v \
	        --work $(SCAN_WORK)/bad) && \
	    { echo "$$output"; echo "scan-sim-bad: the broken netlist passed"; exit 1; }; \
	echo "$$output"; \
	for chain in $$(seq 0 7); do \
	    if grep -qx "$$chain" $(SCAN_WORK)/bad/expect; then \
	        grep -q "^FAIL chain $$chain:" <<< "$$output" || \
	            { echo "scan-sim-bad: chain $$chain did not fail"; exit 1; }; \
	    else \
	        grep -q "^PASS chain $$chain:" <<< "$$output" || \
	            { echo "scan-sim-bad: chain $$chain did not pass"; exit 1; }; \
	    fi; \
	done; \
	echo "scan-sim-bad: failed as expected on chains $$(paste -sd, $(SCAN_WORK)/bad/expect)"

# Clock figures: insertion delay, skew and crossings
# The database and its SPEF are copied first, since the flow may overwrite
# them during the run. Only the final database takes a SPEF by default. Any
# other is read with parasitics estimated from its global routes or its
# placement, unless CLOCK_SPEF names one.
CLOCKS     := build/clocks
CLOCK_ODB  ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(patsubst %.odb,%.spef,$(filter %/6_final.odb,$(CLOCK_ODB)))
CLOCK_LOG  := $(CLOCKS)/$(basename $(notdir $(CLOCK_ODB))).log

clock_input = $(CLOCKS)/input/$(notdir $(1))
clock_copy  = test $(1) -ef $(call clock_input,$(1)) || cp $(1) $(call clock_input,$(1))

CLOCK_INPUTS = ZSP_ODB=$(call clock_input,$(CLOCK_ODB)) \
    ZSP_SPEF=$(if $(CLOCK_SPEF),$(call clock_input,$(CLOCK_SPEF)))

clock-figures:
	@mkdir -p $(CLOCKS)/input
	$(call clock_copy,$(CLOCK_ODB))
	$(if $(CLOCK_SPEF),$(call clock_copy,$(CLOCK_SPEF)))
	@$(CLOCK_INPUTS) $(OPENROAD) scripts/clock_figures.tcl > $(CLOCK_LOG) 2>&1; \
	status=$$?; \
	sed -n '/^clock figures of/,/^crossing paths at slow/p' $(CLOCK_LOG) | sed '$$d'; \
	grep -E "^(FAIL|Error|clock figures:)" $(CLOCK_LOG); \
	echo "clock-figures: full report in $(CLOCK_LOG)"; \
	exit $$status

# The placed database has no tree and must fail on it. A copy of the checked
# database, with the first buffer above the latest clk_in sink swapped for a
# delay cell, must fail on the clk_in insertion delay and on the clk_in skew,
# both above their figures in the unchanged copy.
clock-figures-bad:
	@mkdir -p $(CLOCKS)/input
	@$(call clock_copy,$(RESULTS)/3_place.odb)
	@ZSP_ODB=$(call clock_input,$(RESULTS)/3_place.odb) $(OPENROAD) scripts/clock_figures.tcl \
	    > $(CLOCKS)/bad_placed.log 2>&1 && \
	    { echo "clock-figures-bad: the placed database passed"; exit 1; }; \
	grep "^FAIL .*tree not built" $(CLOCKS)/bad_placed.log || \
	    { tail -3 $(CLOCKS)/bad_placed.log; echo "clock-figures-bad: the placed database did not fail on its tree"; exit 1; }
	@$(call clock_copy,$(CLOCK_ODB))
	@$(if $(CLOCK_SPEF),$(call clock_copy,$(CLOCK_SPEF)))
	@$(CLOCK_INPUTS) $(OPENROAD) scripts/clock_figures.tcl > $(CLOCKS)/bad_reference.log 2>&1; \
	grep -q "^clock figures: " $(CLOCKS)/bad_reference.log || \
	    { tail -3 $(CLOCKS)/bad_reference.log; echo "clock-figures-bad: the reference run did not finish"; exit 1; }; \
	read insertion_before skew_before sink <<< $$(awk '/^insertion delay and skew at slow/ {on = 1} \
	    on && $$1 == "clk_in" {print $$6, $$7, $$NF; exit}' $(CLOCKS)/bad_reference.log); \
	rm -f $(CLOCKS)/input/slow_leaf.odb; \
	ZSP_ODB=$(call clock_input,$(CLOCK_ODB)) ZSP_SINK="$$sink" ZSP_OUTPUT=$(CLOCKS)/input/slow_leaf.odb \
	    $(OPENROAD) scripts/slow_clock_leaf.tcl > $(CLOCKS)/bad_slow_leaf_edit.log 2>&1; \
	grep "^slow clock leaf" $(CLOCKS)/bad_slow_leaf_edit.log && test -s $(CLOCKS)/input/slow_leaf.odb || \
	    { tail -3 $(CLOCKS)/bad_slow_leaf_edit.log; echo "clock-figures-bad: the slowed copy was not written"; exit 1; }; \
	ZSP_ODB=$(CLOCKS)/input/slow_leaf.odb ZSP_SPEF=$(if $(CLOCK_SPEF),$(call clock_input,$(CLOCK_SPEF))) \
	    $(OPENROAD) scripts/clock_figures.tcl > $(CLOCKS)/bad_slow_leaf.log 2>&1 && \
	    { echo "clock-figures-bad: the slow leaf passed"; exit 1; }; \
	read insertion_after skew_after <<< $$(awk '/^insertion delay and skew at slow/ {on = 1} \
	    on && $$1 == "clk_in" {print $$6, $$7; exit}' $(CLOCKS)/bad_slow_leaf.log); \
	for figure in insertion skew; do \
	    grep "^FAIL clk_in $$figure " $(CLOCKS)/bad_slow_leaf.log || \
	        { echo "clock-figures-bad: the slow leaf did not fail on the clk_in $$figure"; exit 1; }; \
	done; \
	awk -v before=$$insertion_before -v after=$$insertion_after 'BEGIN {exit !(after > before)}' && \
	awk -v before=$$skew_before -v after=$$skew_after 'BEGIN {exit !(after > before)}' || \
	    { echo "clock-figures-bad: clk_in insertion $$insertion_before to $$insertion_after ns," \
	        "skew $$skew_before to $$skew_after ns"; exit 1; }; \
	echo "clock-figures-bad: clk_in latest sink $$sink, insertion $$insertion_before to $$insertion_after ns," \
	    "skew $$skew_before to $$skew_after ns"; \
	echo "clock-figures-bad: failed as expected"

# Workload power of a database at any stage, from the sign-off's activity.
# The parasitics default to the SPEF beside a final database, the global
# routes from 5_1_grt on, and the placement before that.
STAGE_POWER_ODB        ?= $(RESULTS)/4_cts.odb
STAGE_POWER_ACTIVITY   ?= build/signoff/zsp/activity/activity.tcl
STAGE_POWER_STAGE       = $(basename $(notdir $(STAGE_POWER_ODB)))
STAGE_POWER_ESTIMATE    = $(if $(filter 5_%,$(STAGE_POWER_STAGE)),global_routing,placement)
STAGE_POWER_PARASITICS ?= $(if $(filter 6_final,$(STAGE_POWER_STAGE)),$(STAGE_POWER_ODB:.odb=.spef),$(STAGE_POWER_ESTIMATE))
STAGE_POWER_OUT        ?= build/power/stage/$(notdir $(patsubst %/,%,$(dir $(STAGE_POWER_ODB))))_$(STAGE_POWER_STAGE)

STAGE_POWER_INPUTS = ZSP_ODB=$(STAGE_POWER_ODB) ZSP_ACTIVITY=$(STAGE_POWER_ACTIVITY) \
    ZSP_PARASITICS=$(STAGE_POWER_PARASITICS) ZSP_OUTPUT=$(STAGE_POWER_OUT)

.PHONY: stage-power

stage-power:
	@mkdir -p $(STAGE_POWER_OUT)
	@$(STAGE_POWER_INPUTS) $(OPENROAD) scripts/stage_activity.tcl > $(STAGE_POWER_OUT)/activity.log 2>&1; \
	status=$$?; \
	grep -E "^(stage activity|Error)" $(STAGE_POWER_OUT)/activity.log; \
	test $$status -eq 0 || exit 1
	@$(STAGE_POWER_INPUTS) $(OPENROAD) scripts/stage_power.tcl > $(STAGE_POWER_OUT)/power.log 2>&1 || \
	    { tail -5 $(STAGE_POWER_OUT)/power.log; exit 1; }
	@grep "^stage power" $(STAGE_POWER_OUT)/power.log
	@echo "stage-power: instances.tsv, clocks.log and summary.txt in $(STAGE_POWER_OUT)"

# Clock gates, clock and leaf buffers, delay cells and buffers at each
# stage of this variant and at the end of its ECO
COUNTS := build/counts

cell-counts:
	@mkdir -p $(COUNTS) && rm -f $(COUNTS)/$(FLOW_VARIANT).tsv
	@for database in $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb $(RESULTS)/6_final.odb \
	        $(ECO_RESULTS)/6_final.odb; do \
	    test -f $$database || { echo "cell-counts: $$database not found"; exit 1; }; \
	    ZSP_ODB=$$database ZSP_OUTPUT=$(COUNTS)/$(FLOW_VARIANT).tsv $(OPENROAD) scripts/cell_counts.tcl \
	        > $(COUNTS)/$(FLOW_VARIANT).log 2>&1 || { tail -3 $(COUNTS)/$(FLOW_VARIANT).log; exit 1; }; \
	done
	@sed 's|$(WORK)/results/ihp-sg13g2/zsp/||' $(COUNTS)/$(FLOW_VARIANT).tsv | column -t

# No delay cell on a path with less than 1 ns of setup slack at the slow
# corner, with the flow's extraction at max RC
DELAY_CELLS_ODB ?= $(ECO_RESULTS)/6_final.odb

delay-cells:
	@mkdir -p build/delay_cells
	ZSP_ODB=$(DELAY_CELLS_ODB) ZSP_SPEF=$(DELAY_CELLS_ODB:.odb=.spef) ZSP_WORK=build/delay_cells \
	    $(OPENROAD) scripts/delay_cells.tcl > build/delay_cells/delay_cells.log 2>&1; \
	status=$$?; grep -E "^(delay cells|PASS|FAIL|Error)" build/delay_cells/delay_cells.log; exit $$status

# Spare cell clusters: mix, distance, register count, ties and open outputs,
# and no spare on a clock or scan net. On a placed database the clock nets
# are those before the tree is built.
SPARE_ODB ?= $(ECO_RESULTS)/6_final.odb
SPARES    := build/spares

.PHONY: spare-check spare-check-bad ci-spares

spare-check:
	@test -f $(SPARE_ODB) || { echo "spare-check: $(SPARE_ODB) not found"; exit 1; }
	@mkdir -p $(SPARES)
	@ZSP_ODB=$(SPARE_ODB) $(OPENROAD) scripts/spare_check.tcl > $(SPARES)/check.log 2>&1; \
	status=$$?; \
	sed -n '/^spare cells of zsp/,/^$$/p' $(SPARES)/check.log; \
	grep -E "^(FAIL|    |PASS|spare check:|Error)" $(SPARES)/check.log; \
	grep -q "^PASS spare check:" $(SPARES)/check.log || status=1; \
	echo "spare-check: full report in $(SPARES)/check.log"; \
	exit $$status

# A copy with one fault for each rule in a cluster of its own, one cluster
# removed and the register cap one below the count left must fail on every
# fault.
spare-check-bad:
	@test -f $(SPARE_ODB) || { echo "spare-check-bad: $(SPARE_ODB) not found"; exit 1; }
	@rm -rf $(SPARES)/bad && mkdir -p $(SPARES)/bad
	@ZSP_ODB=$(SPARE_ODB) ZSP_OUTPUT=$(SPARES)/bad/spares_broken.odb ZSP_EXPECT=$(SPARES)/bad/expect \
	    ZSP_LIMIT=$(SPARES)/bad/register_limit $(OPENROAD) scripts/spare_break.tcl > $(SPARES)/bad/break.log 2>&1 || \
	    { tail -3 $(SPARES)/bad/break.log; echo "spare-check-bad: the broken copy was not written"; exit 1; }
	@grep "^spare break:" $(SPARES)/bad/break.log
	@ZSP_ODB=$(SPARES)/bad/spares_broken.odb ZSP_REGISTER_LIMIT=$$(cat $(SPARES)/bad/register_limit) \
	    $(OPENROAD) scripts/spare_check.tcl > $(SPARES)/bad/check.log 2>&1 && \
	    { echo "spare-check-bad: the broken copy passed"; exit 1; }; \
	grep -E "^(FAIL|    )" $(SPARES)/bad/check.log; \
	while IFS= read -r expected; do \
	    grep -qF -- "$$expected" $(SPARES)/bad/check.log || { echo "spare-check-bad: no '$$expected'"; exit 1; }; \
	done < $(SPARES)/bad/expect; \
	echo "spare-check-bad: failed as expected on $$(wc -l < $(SPARES)/bad/expect) faults"

ci-spares: place
	$(MAKE) --no-print-directory spare-check spare-check-bad SPARE_ODB=$(RESULTS)/3_place.odb

# Decap against the coincident clock edge's switched capacitance, over the
# block, by tile and by region, from the sign-off's workload power, and the
# decap cells that the ECO removed
DECAP_ODB     ?= $(ECO_RESULTS)/6_final.odb
DECAP_SDC     ?= constraints/zsp_func.sdc
DECAP_POWER   ?= build/signoff/zsp/power/instances.tsv
DECAP_ECO_LOG ?= $(WORK)/logs/ihp-sg13g2/zsp/$(ECO_VARIANT)/6_eco.log
DECAP         := build/decap

DECAP_INPUTS = ZSP_SDC=$(DECAP_SDC) ZSP_WORK=$(DECAP) FLOW_HOME=$(FLOW_HOME)

.PHONY: decap-report decap-report-bad

decap-report:
	@test -f $(DECAP_ODB) || { echo "decap-report: $(DECAP_ODB) not found"; exit 1; }
	@mkdir -p $(DECAP)
	@ZSP_ODB=$(DECAP_ODB) ZSP_POWER=$(DECAP_POWER) ZSP_ECO_LOG=$(DECAP_ECO_LOG) $(DECAP_INPUTS) \
	    $(OPENROAD) scripts/decap_report.tcl > $(DECAP)/report.log 2>&1; \
	status=$$?; \
	grep -q "^decap of zsp" $(DECAP)/report.log && sed -n '/^decap of zsp/,$$p' $(DECAP)/report.log || \
	    { tail -3 $(DECAP)/report.log; echo "decap-report: openroad stopped with status $$status before its report"; }; \
	grep -q "^PASS decap report:" $(DECAP)/report.log || status=1; \
	echo "decap-report: full log in $(DECAP)/report.log, tiles in $(DECAP)/tiles.tsv"; \
	exit $$status

# A copy with nine in ten decap cells removed, the power table without its
# first flop and the ECO log without its removal lines must fail on each.
decap-report-bad:
	@for input in $(DECAP_ODB) $(DECAP_POWER) $(DECAP_ECO_LOG); do \
	    test -f $$input || { echo "decap-report-bad: $$input not found"; exit 1; }; \
	done
	@rm -rf $(DECAP)/bad && mkdir -p $(DECAP)/bad
	@ZSP_ODB=$(DECAP_ODB) ZSP_OUTPUT=$(DECAP)/bad/decap_thinned.odb $(OPENROAD) scripts/decap_break.tcl \
	    > $(DECAP)/bad/break.log 2>&1 || \
	    { tail -3 $(DECAP)/bad/break.log; echo "decap-report-bad: the thinned copy was not written"; exit 1; }
	@grep "^decap break:" $(DECAP)/bad/break.log
	@awk -F'\t' '!dropped && $$2 ~ /^sg13g2_s?dfrbp/ {dropped = 1; next} {print}' $(DECAP_POWER) \
	    > $(DECAP)/bad/instances.tsv
	@sed '/^eco: .* in all$$/d' $(DECAP_ECO_LOG) > $(DECAP)/bad/6_eco.log
	@ZSP_ODB=$(DECAP)/bad/decap_thinned.odb ZSP_POWER=$(DECAP)/bad/instances.tsv ZSP_ECO_LOG=$(DECAP)/bad/6_eco.log \
	    $(DECAP_INPUTS) ZSP_WORK=$(DECAP)/bad $(OPENROAD) scripts/decap_report.tcl > $(DECAP)/bad/report.log 2>&1 && \
	    { echo "decap-report-bad: the broken inputs passed"; exit 1; }; \
	grep -E "^(FAIL|decap report:|Error)" $(DECAP)/bad/report.log; \
	grep -q "^FAIL decap ratio: .*, below 10$$" $(DECAP)/bad/report.log || \
	    { echo "decap-report-bad: the thinned copy did not fail the ratio"; exit 1; }; \
	grep -q "^FAIL decap power: standard cells of the database missing from the power table: 1 " $(DECAP)/bad/report.log || \
	    { echo "decap-report-bad: the power table without a flop did not fail"; exit 1; }; \
	grep -q "^FAIL decap eco: no line 'eco: ... in all'" $(DECAP)/bad/report.log || \
	    { echo "decap-report-bad: the ECO log without its removal lines did not fail"; exit 1; }; \
	echo "decap-report-bad: failed as expected"

# Stricter antenna reading of the ECO variant's GDS: the kit's antenna deck
# with credit only for a diffusion of over 0.16 um2 already joined on each
# layer, every gate held to the ratio of 200 (scripts/strict_antenna.py).
# It takes about half an hour on the block at 4 threads, so `make signoff`
# leaves it out, like the kit's extra DRC rules. Its bad case is one gate
# under a Metal1 plate with no diffusion joined.
STRICT_GDS     ?= $(ECO_RESULTS)/6_final.gds
STRICT_THREADS ?= 4
STRICT         := build/antenna

.PHONY: strict-antenna strict-antenna-bad

strict-antenna:
	python3 scripts/strict_antenna.py check --gds $(STRICT_GDS) --top zsp --work $(STRICT) \
	    --threads $(STRICT_THREADS) | tee $(STRICT)/check.txt; exit $${PIPESTATUS[0]}

strict-antenna-bad:
	@rm -rf $(STRICT)/bad
	@python3 scripts/strict_antenna.py bad --work $(STRICT)/bad
	@python3 scripts/strict_antenna.py check --gds $(STRICT)/bad/bad.gds --top bad --work $(STRICT)/bad \
	    --threads 1 > $(STRICT)/bad/check.txt && \
	    { cat $(STRICT)/bad/check.txt; echo "strict-antenna-bad: the bad case passed"; exit 1; }; \
	cat $(STRICT)/bad/check.txt; \
	grep -q "^strict antenna: Ant.b_Metal1 " $(STRICT)/bad/check.txt || \
	    { echo "strict-antenna-bad: no Ant.b_Metal1 marker"; exit 1; }; \
	echo "strict-antenna-bad: failed as expected"

# Idle against full-load power, and the flops behind clock gates
GATED_FLOPS_DESIGN  ?= $(RESULTS)/6_final.odb
GATED_FLOPS_NETLIST ?= $(RESULTS)/6_final.v
IDLE_POWER_DESIGN   ?= $(RESULTS)/6_final.odb
IDLE_POWER_NETLIST  ?=
IDLE_POWER_SPEF     ?=
POWER_WORK          := build/power

IDLE_POWER_OPTIONS = --design $(IDLE_POWER_DESIGN) $(if $(IDLE_POWER_SPEF),--spef $(IDLE_POWER_SPEF))

# cg_div4 follows only the divider phase, so it makes clk_div4 but gates
# nothing, and the flops behind it alone do not count as gated.
gated-flops:
	python3 scripts/gated_flops.py $(GATED_FLOPS_DESIGN) --ignore '*cg_div4.cell'

# Every clock gate's enable tied high must bring the share below the limit.
gated-flops-bad:
	@mkdir -p $(POWER_WORK)/bad
	@test -f $(GATED_FLOPS_NETLIST) || { echo "gated-flops-bad: $(GATED_FLOPS_NETLIST) not found"; exit 1; }
	@sed -E "s/\.GATE\([^)]*\)/.GATE(1'b1)/" $(GATED_FLOPS_NETLIST) > $(POWER_WORK)/bad/zsp_gates_open.v
	@python3 scripts/gated_flops.py $(POWER_WORK)/bad/zsp_gates_open.v > $(POWER_WORK)/bad/gated_flops_bad.log 2>&1 && \
	    { cat $(POWER_WORK)/bad/gated_flops_bad.log; echo "gated-flops-bad: the open gates passed"; exit 1; }; \
	grep "^FAIL" $(POWER_WORK)/bad/gated_flops_bad.log; \
	grep -q "^FAIL gated flops: .* below" $(POWER_WORK)/bad/gated_flops_bad.log && \
	echo "gated-flops-bad: failed as expected"

idle-power:
	python3 scripts/idle_power.py $(IDLE_POWER_OPTIONS) --work $(POWER_WORK) \
	    $(if $(IDLE_POWER_NETLIST),--netlist $(IDLE_POWER_NETLIST))

# The activity of the last idle-power run with the windows swapped must fail.
idle-power-bad:
	@mkdir -p $(POWER_WORK)/bad
	@test -f $(POWER_WORK)/activity/idle.saif -a -f $(POWER_WORK)/activity/load.saif || \
	    { echo "idle-power-bad: no activity in $(POWER_WORK)/activity, run make idle-power first"; exit 1; }
	@python3 scripts/idle_power.py $(IDLE_POWER_OPTIONS) --work $(POWER_WORK)/bad \
	    --activity $(POWER_WORK)/activity/load.saif $(POWER_WORK)/activity/idle.saif \
	    > $(POWER_WORK)/bad/idle_power_bad.log 2>&1 && \
	    { cat $(POWER_WORK)/bad/idle_power_bad.log; echo "idle-power-bad: the swapped windows passed"; exit 1; }; \
	grep "^FAIL" $(POWER_WORK)/bad/idle_power_bad.log; \
	grep -q "^FAIL idle power: ratio" $(POWER_WORK)/bad/idle_power_bad.log && \
	echo "idle-power-bad: failed as expected"

# Power by group and the clock tree power, from the sign-off's power data
POWER_GROUPS_DIR          ?= build/signoff/zsp/power
POWER_GROUPS_REPORT       ?= build/signoff/zsp/report.json
POWER_GROUPS_NETLIST      ?= $(ECO_RESULTS)/6_final.v
POWER_GROUPS_MAX_CLOCK_MW ?= 14.0

POWER_GROUPS_OPTIONS = --report $(POWER_GROUPS_REPORT) --netlist $(POWER_GROUPS_NETLIST)
POWER_GROUPS_BAD     := $(POWER_WORK)/bad/power_groups

power-groups:
	python3 scripts/power_groups.py --power $(POWER_GROUPS_DIR) $(POWER_GROUPS_OPTIONS) \
	    --max-clock-mw $(POWER_GROUPS_MAX_CLOCK_MW) --output $(POWER_WORK)/power_groups.tsv

# The power table without its first flop must fail on the missing instance,
# and the clock group without cg_in.cell on the traced clock network.
power-groups-bad:
	@test -f $(POWER_GROUPS_DIR)/instances.tsv -a -f $(POWER_GROUPS_DIR)/clocks.log || \
	    { echo "power-groups-bad: no power data in $(POWER_GROUPS_DIR)"; exit 1; }
	@rm -rf $(POWER_GROUPS_BAD) && mkdir -p $(POWER_GROUPS_BAD)/row $(POWER_GROUPS_BAD)/clock
	@awk -F'\t' '!dropped && $$2 ~ /^sg13g2_s?dfrbp/ {dropped = 1; next} {print}' \
	    $(POWER_GROUPS_DIR)/instances.tsv > $(POWER_GROUPS_BAD)/row/instances.tsv
	@ln -s $(abspath $(POWER_GROUPS_DIR))/clocks.log $(POWER_GROUPS_BAD)/row/clocks.log
	@ln -s $(abspath $(POWER_GROUPS_DIR))/instances.tsv $(POWER_GROUPS_BAD)/clock/instances.tsv
	@grep -vx "GROUP clock u_clkgen.cg_in.cell" $(POWER_GROUPS_DIR)/clocks.log > $(POWER_GROUPS_BAD)/clock/clocks.log
	@for case in row clock; do \
	    cmp -s $(POWER_GROUPS_BAD)/$$case/instances.tsv $(POWER_GROUPS_DIR)/instances.tsv && \
	    cmp -s $(POWER_GROUPS_BAD)/$$case/clocks.log $(POWER_GROUPS_DIR)/clocks.log && \
	        { echo "power-groups-bad: the $$case case is unchanged"; exit 1; }; \
	    python3 scripts/power_groups.py --power $(POWER_GROUPS_BAD)/$$case $(POWER_GROUPS_OPTIONS) \
	        --output $(POWER_GROUPS_BAD)/$$case/power_groups.tsv > $(POWER_GROUPS_BAD)/$$case.log 2>&1 && \
	        { cat $(POWER_GROUPS_BAD)/$$case.log; echo "power-groups-bad: the $$case case passed"; exit 1; }; \
	    grep "^FAIL" $(POWER_GROUPS_BAD)/$$case.log; \
	done; \
	grep -q "^FAIL power groups: instances of .* missing from the power table: 1 " $(POWER_GROUPS_BAD)/row.log || \
	    { echo "power-groups-bad: the row case did not fail on the missing instance"; exit 1; }; \
	grep -q "^FAIL power groups: the clock group .* 1 (u_clkgen.cg_in.cell) only traced" $(POWER_GROUPS_BAD)/clock.log || \
	    { echo "power-groups-bad: the clock case did not fail on the clock group"; exit 1; }; \
	echo "power-groups-bad: failed as expected"

# --------------------------------------------------------------------------
# Root clock bench
# --------------------------------------------------------------------------

# zsp_tb_clocks reads clock nets that exist only in the RTL, so it runs here
# and not in the sign-off.
PDK_ROOT    ?= /opt/pdk
CLOCK_BENCH := build/clock-bench
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')

CLOCK_BENCH_RTL   = $(call design_list,["files"])
CLOCK_BENCH_SRAMS = $(addprefix $(SRAM_MODELS)/,$(addsuffix .v,$(call design_list,["macros"])) \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CLOCK_BENCH_TB    = tb/kit_cell_models.sv $(CLOCK_BENCH_SRAMS) $(call design_list,["bench"]["files"]) \
    tb/zsp_tb_clocks.sv

CLOCK_BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps --top-module zsp_tb_clocks \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= -j $(NUM_CORES) -o zsp_tb_clocks tb/kit_models.vlt

# Build in $(1) from the RTL files $(2)
define clock_bench_build
	@rm -rf $(1)/obj && mkdir -p $(1)
	@SECONDS=0; $(CLOCK_BENCH_VERILATOR) --Mdir $(1)/obj $(2) $(CLOCK_BENCH_TB) > $(1)/build.log 2>&1 || \
	    { tail -20 $(1)/build.log; echo "$@: the build in $(1) failed"; exit 1; }; \
	echo "$@: built $(1)/obj/zsp_tb_clocks in $$SECONDS s"
endef

# Run the bench in $(1) with the plusargs of each line of $(2). A run is
# logged in $(1)/NAME.log and must end in the bench's pass line.
define clock_bench_runs
	SECONDS=0; failed=0; count=0; \
	while read -r plusargs; do \
	    test -n "$$plusargs" || continue; \
	    name=$$(sed -E 's/.*\+test=([^ ]+).*/\1/' <<< "$$plusargs"); \
	    start=$$SECONDS; \
	    timeout 900 $(1)/obj/zsp_tb_clocks $$plusargs > $(1)/$$name.log 2>&1; \
	    status=$$?; \
	    last=$$(grep -v '^- ' $(1)/$$name.log | tail -1); \
	    count=$$((count + 1)); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	        printf '%-14s %4d s  BENCH PASS\n' $$name $$((SECONDS - start)); \
	    else \
	        failed=$$((failed + 1)); \
	        printf '%-14s %4d s  exit %d, %s\n' $$name $$((SECONDS - start)) $$status "$$last"; \
	        grep -m 3 '^ERROR ' $(1)/$$name.log | sed 's/^/    /'; \
	    fi; \
	done <<< "$(2)"; \
	echo "$@: $$count runs in $$SECONDS s, $$failed failed"
endef

# The build of the RTL serves the clock runs and the saturate run.
.PHONY: clock-bench-build

clock-bench-build:
	@rm -rf $(CLOCK_BENCH)/good
	$(call clock_bench_build,$(CLOCK_BENCH)/good,$(CLOCK_BENCH_RTL))

clock-bench: clock-bench-build
	@runs=$$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	test -n "$$runs" || { echo "clock-bench: design.json lists no runs"; exit 1; }; \
	$(call clock_bench_runs,$(CLOCK_BENCH)/good,$$runs); \
	test $$failed -eq 0 -a $$count -gt 0

# Mutant 7, the reset term of the clk_in root gate inverted, must stop
# clk_in_root in reset, and the idle and resets runs must report it.
CLOCK_MUTANT_FILE = $(CLOCK_BENCH)/bad/rtl/zsp_clkgen.sv
CLOCK_MUTANT_LINE = assign in_enable *= *datapath_active \| rst_in_n;
CLOCK_MUTANT_RUNS = idle resets

clock-bench-bad:
	@rm -rf $(CLOCK_BENCH)/bad && mkdir -p $(CLOCK_BENCH)/bad
	@cp --parents $(CLOCK_BENCH_RTL) $(CLOCK_BENCH)/bad/
	@sed -E -i 's/^( *assign in_enable *= *datapath_active \| )~(rst_in_n;)/\1\2/' $(CLOCK_MUTANT_FILE)
	@changed=$$(diff rtl/zsp_clkgen.sv $(CLOCK_MUTANT_FILE) | grep -c '^>'); \
	test "$$changed" -eq 1 && grep -Eq '^ *$(CLOCK_MUTANT_LINE)$$' $(CLOCK_MUTANT_FILE) || \
	    { echo "clock-bench-bad: the reset term of in_enable was not inverted in $(CLOCK_MUTANT_FILE)"; exit 1; }; \
	diff rtl/zsp_clkgen.sv $(CLOCK_MUTANT_FILE) | grep '^[<>]'
	$(call clock_bench_build,$(CLOCK_BENCH)/bad,$(addprefix $(CLOCK_BENCH)/bad/,$(CLOCK_BENCH_RTL)))
	@runs=$$(printf '+test=%s\n' $(CLOCK_MUTANT_RUNS)); \
	$(call clock_bench_runs,$(CLOCK_BENCH)/bad,$$runs); \
	for name in $(CLOCK_MUTANT_RUNS); do \
	    log=$(CLOCK_BENCH)/bad/$$name.log; \
	    grep -qx "BENCH FAIL" $$log || { echo "clock-bench-bad: the $$name run passed the mutant"; exit 1; }; \
	    grep -Eq '^ERROR .* clocks: edge [0-9]+ in reset: no clk_in_root pulse$$' $$log || \
	        { echo "clock-bench-bad: the $$name run did not fail on clk_in_root in reset"; exit 1; }; \
	done; \
	echo "clock-bench-bad: failed as expected"

# --------------------------------------------------------------------------
# WIN_LOST saturation bench
# --------------------------------------------------------------------------

# The saturate run needs about 38 ms of simulated time, beyond the run time
# of the sign-off, so it is built and run here and not in design.json.
.PHONY: lost-bench lost-bench-bad

LOST_BENCH       := build/lost-bench
LOST_BENCH_TB     = tb/kit_cell_models.sv $(CLOCK_BENCH_SRAMS) $(call design_list,["bench"]["files"])
LOST_MUTANT_FILE  = $(LOST_BENCH)/bad/rtl/zsp_regport.sv

LOST_BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps --top-module zsp_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= -j $(NUM_CORES) -o zsp_tb tb/kit_models.vlt

# Build in $(1) from the RTL files $(2)
define lost_bench_build
	@rm -rf $(1)/obj && mkdir -p $(1)
	@SECONDS=0; $(LOST_BENCH_VERILATOR) --Mdir $(1)/obj $(2) $(LOST_BENCH_TB) > $(1)/build.log 2>&1 || \
	    { tail -20 $(1)/build.log; echo "$@: the build in $(1) failed"; exit 1; }; \
	echo "$@: built $(1)/obj/zsp_tb in $$SECONDS s"
endef

# Run +test=saturate of the bench $(2) in $(1), leaving status, last line
# and error count
define lost_bench_run
	SECONDS=0; timeout 300 $(2) +test=saturate > $(1)/saturate.log 2>&1; \
	status=$$?; \
	last=$$(grep -v '^- ' $(1)/saturate.log | tail -1); \
	errors=$$(grep -c '^ERROR ' $(1)/saturate.log); \
	grep -E '^(half [0-9]+:|ERROR )' $(1)/saturate.log | head -6; \
	echo "$@: +test=saturate ran $$SECONDS s, exit $$status, $$errors errors, $$last"
endef

# The clock bench wraps zsp_tb whole, so its root clock checks also run
# through the saturate run.
lost-bench: clock-bench-build
	@rm -rf $(LOST_BENCH)/good && mkdir -p $(LOST_BENCH)/good
	@$(call lost_bench_run,$(LOST_BENCH)/good,$(CLOCK_BENCH)/good/obj/zsp_tb_clocks); \
	test $$status -eq 0 -a $$errors -eq 0 -a "$$last" = "BENCH PASS" || \
	    { echo "lost-bench: the saturate run failed"; exit 1; }

# Mutant 33, bit 13 of LOST_MAX inverted where WIN_LOST saturates, must
# fail the saturate run on the value read once the count passes 0xFFFF.
lost-bench-bad:
	@rm -rf $(LOST_BENCH)/bad && mkdir -p $(LOST_BENCH)/bad
	@cp --parents $(CLOCK_BENCH_RTL) $(LOST_BENCH)/bad/
	@sed -E -i "s/^( *assign lost_saturated *= *lost_sum\[16\] \? )LOST_MAX( : lost_sum\[15:0\];)/\116'hDFFF\2/" \
	    $(LOST_MUTANT_FILE)
	@changed=$$(diff rtl/zsp_regport.sv $(LOST_MUTANT_FILE) | grep -c '^>'); \
	test "$$changed" -eq 1 && grep -q "lost_sum\[16\] ? 16'hDFFF : lost_sum" $(LOST_MUTANT_FILE) || \
	    { echo "lost-bench-bad: the saturation value was not changed in $(LOST_MUTANT_FILE)"; exit 1; }; \
	diff rtl/zsp_regport.sv $(LOST_MUTANT_FILE) | grep '^[<>]'
	$(call lost_bench_build,$(LOST_BENCH)/bad,$(addprefix $(LOST_BENCH)/bad/,$(CLOCK_BENCH_RTL)))
	@$(call lost_bench_run,$(LOST_BENCH)/bad,$(LOST_BENCH)/bad/obj/zsp_tb); \
	test "$$last" = "BENCH FAIL" -a $$errors -gt 0 || \
	    { echo "lost-bench-bad: the saturate run passed the mutant"; exit 1; }; \
	grep -Eq '^ERROR .* saturate: WIN_LOST 0 reads 0x0000dfff .*expected 0x0000ffff$$' $(LOST_BENCH)/bad/saturate.log || \
	    { echo "lost-bench-bad: the saturate run did not fail on the saturated value"; exit 1; }; \
	echo "lost-bench-bad: failed as expected"

# --------------------------------------------------------------------------
# Register port unit bench
# --------------------------------------------------------------------------

# The top-level bench cannot place a W1C or a WIN_LOST clear in the cycle of
# an event, so zsp_regport is run alone against the rules of the interface
# specification's section 5.4.
.PHONY: unit-bench unit-bench-bad

UNIT_BENCH         := build/unit-bench
UNIT_BENCH_REGPORT ?= rtl/zsp_regport.sv
UNIT_BENCH_FILE    := tests/units/regport_collisions.sv

UNIT_BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps --top-module regport_collisions \
    -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) -o regport_collisions

# Build and run the bench in $(1) on the register port file $(2), leaving
# status, error count and verdict
define unit_bench_run
	rm -rf $(1) && mkdir -p $(1); \
	SECONDS=0; \
	$(UNIT_BENCH_VERILATOR) --Mdir $(1)/obj rtl/zsp_pkg.sv rtl/zsp_sync.sv $(2) $(UNIT_BENCH_FILE) \
	    > $(1)/build.log 2>&1 || \
	    { tail -20 $(1)/build.log; echo "$@: the build in $(1) failed"; exit 1; }; \
	built=$$SECONDS; \
	timeout 120 $(1)/obj/regport_collisions > $(1)/run.log 2>&1; \
	status=$$?; \
	errors=$$(sed -n 's/^regport_collisions: [0-9]* checks, \([0-9]*\) errors$$/\1/p' $(1)/run.log); \
	verdict=$$(grep -xE 'UNIT (PASS|FAIL)' $(1)/run.log | tail -1); \
	grep -E '^(access edge:|ERROR )' $(1)/run.log | head -4; \
	grep '^regport_collisions:' $(1)/run.log; \
	echo "$@: $(2) built in $$built s, ran in $$((SECONDS - built)) s, exit $$status, $${verdict:-no verdict}"
endef

unit-bench:
	@$(call unit_bench_run,$(UNIT_BENCH)/good,$(UNIT_BENCH_REGPORT)); \
	test $$status -eq 0 -a "$$errors" = 0 -a "$$verdict" = "UNIT PASS" || \
	    { echo "unit-bench: the register port failed the collision rules"; exit 1; }

# Two copies of the register port break one rule each and must fail with
# the first error given here.
#   w1c   the W1C of IRQ_STATUS is applied after the events are OR-ed in
#   wc    a WC of WIN_LOST drops a loss of its window in the same cycle
UNIT_W1C_FILE   = $(UNIT_BENCH)/bad/w1c/zsp_regport.sv
UNIT_W1C_LINE   = irq_status_next = (irq_status_next | irq_events) & ~(reg_wdata[IRQ_BITS-1:0] & {IRQ_BITS{write && (reg_addr == ADDR_IRQ)}});
UNIT_W1C_FIRST  = ERROR .* regport: IRQ_STATUS saturated 0 \(bit 19\), clear before, event in the access cycle, W1C, returned by the write: 0x00000000, expected 0x00080000
UNIT_WC_FILE    = $(UNIT_BENCH)/bad/wc/zsp_regport.sv
UNIT_WC_LINE    = if (lost_valid && (lost_window == 3'(w)) && !(lost_clear && (window == 3'(w)))) begin
UNIT_WC_FIRST   = ERROR .* regport: WIN_LOST 0, loss of window 0, event in the access cycle, WC, returned by the write: 0x00000000, expected 0x00000040

unit-bench-bad:
	@rm -rf $(UNIT_BENCH)/bad && mkdir -p $(dir $(UNIT_W1C_FILE)) $(dir $(UNIT_WC_FILE))
	@cp rtl/zsp_regport.sv $(UNIT_W1C_FILE)
	@sed -E -i 's#^( *)irq_status_next = irq_status_next \| irq_events;$$#\1$(subst &,\&,$(UNIT_W1C_LINE))#' $(UNIT_W1C_FILE)
	@changed=$$(diff rtl/zsp_regport.sv $(UNIT_W1C_FILE) | grep -c '^>'); \
	test "$$changed" -eq 1 && grep -qF '$(UNIT_W1C_LINE)' $(UNIT_W1C_FILE) || \
	    { echo "unit-bench-bad: the W1C was not moved after the events in $(UNIT_W1C_FILE)"; exit 1; }; \
	diff rtl/zsp_regport.sv $(UNIT_W1C_FILE) | grep '^[<>]'
	@cp rtl/zsp_regport.sv $(UNIT_WC_FILE)
	@sed -E -i "s#^( *)if \(lost_valid && \(lost_window == 3'\(w\)\)\) begin\$$#\1$(subst &,\&,$(UNIT_WC_LINE))#" $(UNIT_WC_FILE)
	@changed=$$(diff rtl/zsp_regport.sv $(UNIT_WC_FILE) | grep -c '^>'); \
	test "$$changed" -eq 1 && grep -qF "$(UNIT_WC_LINE)" $(UNIT_WC_FILE) || \
	    { echo "unit-bench-bad: the loss was not dropped under the clear in $(UNIT_WC_FILE)"; exit 1; }; \
	diff rtl/zsp_regport.sv $(UNIT_WC_FILE) | grep '^[<>]'
	@$(call unit_bench_run,$(UNIT_BENCH)/bad/w1c/run,$(UNIT_W1C_FILE)); \
	test $$status -ne 0 -a "$$verdict" = "UNIT FAIL" || \
	    { echo "unit-bench-bad: the bench passed the W1C copy"; exit 1; }; \
	grep -m 1 '^ERROR ' $(UNIT_BENCH)/bad/w1c/run/run.log | grep -Eqx '$(UNIT_W1C_FIRST)' || \
	    { echo "unit-bench-bad: the W1C copy did not fail first on the W1C in the event's cycle"; exit 1; }
	@$(call unit_bench_run,$(UNIT_BENCH)/bad/wc/run,$(UNIT_WC_FILE)); \
	test $$status -ne 0 -a "$$verdict" = "UNIT FAIL" || \
	    { echo "unit-bench-bad: the bench passed the WIN_LOST copy"; exit 1; }; \
	grep -m 1 '^ERROR ' $(UNIT_BENCH)/bad/wc/run/run.log | grep -Eqx '$(UNIT_WC_FIRST)' || \
	    { echo "unit-bench-bad: the WIN_LOST copy did not fail first on the clear in the loss's cycle"; exit 1; }; \
	echo "unit-bench-bad: failed as expected"

early: place
	signoff run signoff/zsp.toml -D variant=$(FLOW_VARIANT) --early $(RESULTS)/3_place.odb -j $(NUM_CORES) \
	    --out build/signoff/early

# Whole sign-off of the repaired block, then the project's own checks
# Every stage is built first, the ECO and the views included, since the
# sign-off compares the committed views with new ones. Every check runs, and any
# failure fails the target at the end. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv, the figures that the record check holds later runs to;
# commit it with the change that moved them.
SIGNOFF_FLAGS ?=

signoff: eco power-sources views
	status=0; \
	signoff run signoff/zsp.toml -D variant=$(ECO_VARIANT) --out build/signoff/zsp $(SIGNOFF_FLAGS) || status=1; \
	for check in scan-sim xsim clock-figures gated-flops idle-power power-groups views-check spare-check decap-report; do \
	    $(MAKE) --no-print-directory $$check FLOW_VARIANT=$(ECO_VARIANT) VIEWS_ODB=$(ECO_RESULTS)/6_final.odb \
	        POWER_GROUPS_NETLIST=$(ECO_RESULTS)/6_final.v SPARE_ODB=$(ECO_RESULTS)/6_final.odb \
	        DECAP_ODB=$(ECO_RESULTS)/6_final.odb DECAP_ECO_LOG=$(DECAP_ECO_LOG) || status=1; \
	done; \
	exit $$status

SIGNOFF_CI_CORES ?= $(NUM_CORES)

signoff-ci:
	signoff run signoff/zsp.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CI_CORES) \
	    --out build/signoff/ci

test-model:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -p no:cacheprovider -q tests/model

# The netlist checks that need no routed database, on the synthesized
# netlist and the placed database
ci-netlist: place
	status=0; \
	$(MAKE) --no-print-directory xsim xsim-bad XSIM_NETLIST=$(RESULTS)/1_2_yosys.v || status=1; \
	$(MAKE) --no-print-directory gated-flops GATED_FLOPS_DESIGN=$(RESULTS)/3_place.odb || status=1; \
	$(MAKE) --no-print-directory gated-flops-bad GATED_FLOPS_NETLIST=$(RESULTS)/1_2_yosys.v || status=1; \
	exit $$status

# The benches run one after another in a single job. Make starts waiting
# jobs in the order in which they became ready, so separate benches would
# take the flow's job each time a stage ends.
.PHONY: ci-benches

ci-benches:
	$(MAKE) --no-print-directory -j 1 clock-bench clock-bench-bad lost-bench lost-bench-bad unit-bench unit-bench-bad

# .ci/run makes these side by side in three jobs of one thread each
# (NUM_CORES=1), and the sign-off's bench and mutants take two threads in
# their job (SIGNOFF_CI_CORES=2), so CI holds four threads. A check added
# here must run on one thread.
ci: test-model signoff-ci check-flow check-flow-bad early check-floorplan check-floorplan-bad ci-netlist ci-benches \
    ci-spares strict-antenna-bad

clean-flow:
	rm -rf $(WORK)/results/ihp-sg13g2/zsp/$(FLOW_VARIANT) $(WORK)/logs/ihp-sg13g2/zsp/$(FLOW_VARIANT) \
	    $(WORK)/objects/ihp-sg13g2/zsp/$(FLOW_VARIANT) $(WORK)/reports/ihp-sg13g2/zsp/$(FLOW_VARIANT) $(STAMPS)
