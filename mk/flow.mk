# ----------------------------------------------------------------------
# flow.mk                   kit, synthesis, floorplan and placement
# ----------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
FLOW_WORK     ?= $(CURDIR)/build/flow
FLOW_VARIANT  ?= base
FLOW_STAMPS    = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/butterwort_mc/$(FLOW_VARIANT)
FLOW_REPORTS   = $(FLOW_WORK)/reports/asap7/butterwort_mc/$(FLOW_VARIANT)
FLOW_LOGS      = $(FLOW_WORK)/logs/asap7/butterwort_mc/$(FLOW_VARIANT)
KIT_SOURCE     = $(FLOW_HOME)/platforms/asap7/lib/NLDM

include flow/eco3.mk
include flow/eco4.mk
include flow/eco5.mk
include flow/eco6.mk
PLACED_ODB     = $(FLOW_RESULTS)/3_3_place_gp.odb

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no
# scan twin, so every flop maps to DFFHQN. Once the flops are swapped, the scan flops may be
# resized like any other cell; clock gates keep the size that the RTL gives them. The platform
# bars every cell below x1 by the pattern *xp*, which also takes the HB delay cells that hold
# repair needs, so the small cells are barred by their initials instead and HB stays free after
# synthesis.
FLOW_SMALL_CELLS    = A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
                      X*xp*_ASAP7* HAxp5_ASAP7*
FLOW_DONT_USE       = *x1p*_ASAP7* $(FLOW_SMALL_CELLS) ICG* DFFHQx4_ASAP7*
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) HB*_ASAP7* SDF*

# Eight threads, pinned so that runs repeat exactly. The stages run one at a time even under
# make -j, since the platform's stage targets do not name each other as prerequisites.
FLOW_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
    NUM_CORES=8 'DONT_USE_CELLS=$(FLOW_DONT_USE)'

# Routing runs alone on the machine and takes fourteen threads, also pinned.
FLOW_ORFS_ROUTE = $(subst NUM_CORES=8,NUM_CORES=14,$(FLOW_ORFS))

# ----------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------

# A stage runs again only when the content of its inputs, the previous stage's stamp
# included, has changed.
KIT_INPUTS       = kit/derive_kit.py \
                   $(foreach corner,SS TT FF,$(foreach threshold,LVT RVT SLVT, \
                       $(wildcard $(KIT_SOURCE)/asap7sc7p5t_*_$(threshold)_$(corner)_nldm_2*.lib*))) \
                   $(KIT_SOURCE)/fakeregfile_128x64.lib $(KIT_SOURCE)/fakeregfile_64x64.lib
SYNTH_INPUTS     = $(FLOW_STAMPS)/kit $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*.sv))) \
                   $(wildcard constraints/*.sdc) flow/config.mk flow/synth.tcl flow/set_rc.tcl
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth flow/place.mk flow/floorplan.tcl flow/scan_replace.tcl \
                   flow/pdn.tcl
GLOBAL_INPUTS    = $(FLOW_STAMPS)/floorplan flow/scan_stitch.tcl
PLACE_INPUTS     = $(FLOW_STAMPS)/global_place
CTS_INPUTS       = $(FLOW_STAMPS)/place flow/backend.mk flow/cts_pre.tcl flow/cts_post.tcl flow/clock_leaves.tcl \
                   flow/clock_balance.tcl flow/port_hold.tcl
GRT_INPUTS       = $(FLOW_STAMPS)/cts flow/route.mk flow/fastroute.tcl flow/grt_layers.tcl \
                   flow/port_hold.tcl flow/scan_hold.tcl
ROUTE_INPUTS     = $(FLOW_STAMPS)/grt flow/route.mk
ECO_INPUTS       = $(FLOW_STAMPS)/route flow/route.mk flow/eco.mk flow/eco.tcl flow/eco_route.tcl flow/eco_extract.tcl flow/clock_leaves.tcl flow/clock_roots.tcl flow/clock_balance.tcl flow/port_hold.tcl
ECO3_INPUTS      = $(FLOW_STAMPS)/eco flow/eco3.mk flow/eco3.tcl flow/eco_route.tcl flow/eco3_extract.tcl flow/cut_rc.tcl \
                   flow/buffer_chains.tcl \
                   flow/clock_leaves.tcl flow/clock_roots.tcl
ECO4_INPUTS      = $(FLOW_STAMPS)/eco3 flow/eco4.mk flow/eco4.tcl flow/eco_route.tcl flow/eco3_extract.tcl flow/cut_rc.tcl \
                   flow/spef_without.py
ECO5_INPUTS      = $(FLOW_STAMPS)/eco4 flow/eco5.mk flow/eco5.tcl flow/eco5_apply.tcl
ECO6_INPUTS      = $(FLOW_STAMPS)/$(ECO6_AFTER) flow/eco6.mk flow/eco6.tcl flow/eco_route.tcl flow/eco3_extract.tcl \
                   flow/cut_rc.tcl flow/spef_without.py
FINAL_INPUTS     = $(FLOW_STAMPS)/eco6 flow/route.mk flow/eco.mk

# stage name, input files, commands and a stage's own cell list; the cell lists given to the
# platform count as inputs
define run_stage
	@mkdir -p $(FLOW_STAMPS)
	@digest=$$({ cat $(2); echo '$(FLOW_SYNTH_DONT_USE)'; $(if $(4),echo '$(4)';) } | sha256sum | cut -d ' ' -f 1); \
	if [ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$digest" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(FLOW_STAMPS)/$(1) && $(3) && echo $$digest > $(FLOW_STAMPS)/$(1); \
	fi
endef

# An ECO round whose detailed routing stops on a pin without access (DRT-1231) writes the pins
# and a stop mark (flow/eco_route.tcl), and is run again in a fresh process, whose router starts
# with the nets of those pins' cells unrouted; a round fails at the third stop and on any other
# error. Each stopped attempt's log is kept with the attempt's number. ECO_SEED_PINS_<round>
# names a file of such pins from an earlier run of the same inputs, to start where its second
# attempt would (the attempts repeat exactly at the pinned thread count); without it the first
# attempt starts with none.
# command, round's label in lower case, log stem
define eco_attempts
rm -f $(FLOW_RESULTS)/$(2)_blocked_pins.txt && \
	    $(if $(ECO_SEED_PINS_$(2)),cp $(ECO_SEED_PINS_$(2)) $(FLOW_RESULTS)/$(2)_blocked_pins.txt &&) \
	    for attempt in 1 2 3; do \
	        rm -f $(FLOW_RESULTS)/$(2)_stopped; \
	        $(1) && break; \
	        test -f $(FLOW_RESULTS)/$(2)_stopped && test $$attempt -lt 3 || exit 1; \
	        cp $(FLOW_LOGS)/$(3).log $(FLOW_LOGS)/$(3)_attempt$$attempt.log; \
	    done
endef

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: kit synth floorplan global-place place cts grt route eco eco3 eco4 eco5 eco6 final ci-flow check-floorplan \
        picture-placed picture-routed picture-congestion bump-sources

kit:
	$(call run_stage,kit,$(KIT_INPUTS),python3 kit/derive_kit.py --source $(KIT_SOURCE) --out build/kit)

synth: kit
	$(call run_stage,synth,$(SYNTH_INPUTS),$(FLOW_ORFS) clean_synth && \
	    $(FLOW_ORFS) 'DONT_USE_CELLS=$(FLOW_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth)
	@grep -E " cells$$|DFF|ICG|Chip area" $(FLOW_REPORTS)/synth_stat.txt

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_ORFS) clean_floorplan && $(FLOW_ORFS) do-floorplan)

global-place: floorplan
	$(call run_stage,global_place,$(GLOBAL_INPUTS),$(FLOW_ORFS) clean_place && \
	    $(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# Placement repair leaves the HB delay cells to hold repair, as every later repair does (r10 kept
# 606 HB cells from this step, one on the worst routed path).
FLOW_PLACE_DONT_USE = $(FLOW_DONT_USE) HB*_ASAP7*

place: global-place
	$(call run_stage,place,$(PLACE_INPUTS),$(FLOW_ORFS) 'DONT_USE_CELLS=$(FLOW_PLACE_DONT_USE)' \
	    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(FLOW_PLACE_DONT_USE))

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),$(FLOW_ORFS) clean_cts && $(FLOW_ORFS) do-cts)

grt: cts
	$(call run_stage,grt,$(GRT_INPUTS),rm -f $(FLOW_RESULTS)/5_* && $(FLOW_ORFS_ROUTE) do-5_1_grt)

route: grt
	$(call run_stage,route,$(ROUTE_INPUTS),$(FLOW_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Timing and slew repair on the routed block, with its own extraction, and the nets it changed
# routed again. The routed database before the ECO is kept as 6_1_route.odb, the first round's
# result as 6_1_eco1.odb and its log as 6_1_eco1.log.
eco: route
	$(call run_stage,eco,$(ECO_INPUTS),$(FLOW_ORFS) do-6_1_fill do-6_1_fill.sdc && \
	    mv $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_routed.odb && \
	    cp $(FLOW_RESULTS)/6_1_routed.odb $(FLOW_RESULTS)/6_1_route.odb && \
	    $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_1_extract && \
	    $(call eco_attempts,$(FLOW_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_1_eco,eco,6_1_eco) && \
	    test -s $(FLOW_RESULTS)/6_1_fill.odb && \
	    cp $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_eco1.odb && \
	    cp $(FLOW_LOGS)/6_1_eco.log $(FLOW_LOGS)/6_1_eco1.log)

# Second ECO round on the first round's routed result (flow/eco3.tcl, flow/eco3.mk): clock leaf
# buffers, slew before setup and after hold, on parasitics with via resistance. Its result is
# kept as 6_1_eco3.odb. A second round of eco.tcl (flow/retired/eco2.mk) ran before it up to
# r11's first routing; the threshold swaps of eco5 take its place.
eco3: eco
	$(call run_stage,eco3,$(ECO3_INPUTS),test -s $(FLOW_RESULTS)/6_1_eco1.odb && \
	    cp $(FLOW_RESULTS)/6_1_eco1.odb $(FLOW_RESULTS)/6_1_routed.odb && \
	    $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco3_extract.tcl RUN_LOG_NAME_STEM=6_3_extract && \
	    $(call eco_attempts,$(FLOW_ORFS_ROUTE) $(ECO3_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco3.tcl \
	        RUN_LOG_NAME_STEM=6_3_eco,eco3,6_3_eco) && \
	    test -s $(FLOW_RESULTS)/6_1_fill.odb && \
	    cp $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_eco3.odb)

# Fourth ECO round on the third round's result (flow/eco4.tcl, flow/eco4.mk): the last clock
# and data slews. Its result and its extraction with via resistance are kept as 6_1_eco4.odb
# and 6_1_eco4.spef.
eco4: eco3
	$(call run_stage,eco4,$(ECO4_INPUTS),test -s $(FLOW_RESULTS)/6_1_eco3.odb && \
	    cp $(FLOW_RESULTS)/6_1_eco3.odb $(FLOW_RESULTS)/6_1_routed.odb && \
	    $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco3_extract.tcl RUN_LOG_NAME_STEM=6_4_extract && \
	    $(call eco_attempts,$(FLOW_ORFS_ROUTE) $(ECO4_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco4.tcl \
	        RUN_LOG_NAME_STEM=6_4_eco,eco4,6_4_eco) && \
	    test -s $(FLOW_RESULTS)/6_1_fill.odb && test -s $(FLOW_RESULTS)/6_1_fill.spef && \
	    cp $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_eco4.odb && \
	    cp $(FLOW_RESULTS)/6_1_fill.spef $(FLOW_RESULTS)/6_1_eco4.spef)

# Last ECO round on the fourth round's result (flow/eco5.tcl, flow/eco5.mk): setup mended by
# threshold swaps alone, timed on the fourth round's extraction, nothing routed. eco5.tcl chooses
# the swaps and writes them as a list; eco5_apply.tcl applies them to the fourth round's database
# in a fresh session and writes 6_1_fill.odb again, which the final report reads.
eco5: eco4
	$(call run_stage,eco5,$(ECO5_INPUTS),test -s $(FLOW_RESULTS)/6_1_eco4.odb && \
	    test -s $(FLOW_RESULTS)/6_1_eco4.spef && rm -f $(FLOW_RESULTS)/6_1_fill.odb && \
	    rm -f $(FLOW_RESULTS)/6_5_swaps.txt && \
	    $(FLOW_ORFS) $(ECO5_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco5.tcl RUN_LOG_NAME_STEM=6_5_eco && \
	    test -f $(FLOW_RESULTS)/6_5_swaps.txt && \
	    $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco5_apply.tcl RUN_LOG_NAME_STEM=6_5_apply && \
	    test -s $(FLOW_RESULTS)/6_1_fill.odb && \
	    cp $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_eco5.odb)

# Closing ECO round on the result of the round that ECO6_AFTER names (flow/eco6.tcl,
# flow/eco6.mk): slow loads mended
# by moving a delay cell or buffer beside its one load or by resizing the driver, setup by
# threshold swaps and upsizing, hold only if that broke it; the changed nets are routed again.
# Its result and its extraction with via resistance are kept as 6_1_eco6.odb and
# 6_1_eco6.spef, and its 6_1_fill.odb is what the final report reads.
eco6: $(ECO6_AFTER)
	$(call run_stage,eco6,$(ECO6_INPUTS),$(ECO6_PREPARE) test -s $(ECO6_FROM) && \
	    cp $(ECO6_FROM) $(FLOW_RESULTS)/6_1_routed.odb && \
	    $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco3_extract.tcl RUN_LOG_NAME_STEM=6_6_extract && \
	    $(call eco_attempts,$(FLOW_ORFS_ROUTE) $(ECO6_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco6.tcl \
	        RUN_LOG_NAME_STEM=6_6_eco,eco6,6_6_eco) && \
	    test -s $(FLOW_RESULTS)/6_1_fill.odb && test -s $(FLOW_RESULTS)/6_1_fill.spef && \
	    cp $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_eco6.odb && \
	    cp $(FLOW_RESULTS)/6_1_fill.spef $(FLOW_RESULTS)/6_1_eco6.spef)

# Final report and GDS
final: eco6
	$(call run_stage,final,$(FINAL_INPUTS),$(FLOW_ORFS) do-6_final.sdc do-6_report elapsed && \
	    $(FLOW_ORFS) do-gds)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# CI stops at global placement. It fails on an unconstrained endpoint, an SDC name that matches
# nothing, an illegal macro or an unconnected supply.
# Warnings that reading the kit's Liberty prints come before the constraints and are not counted.
ci-flow: global-place
	@for mode in func shift; do \
	    CHECK_MODE=$$mode CHECK_ODB=$(PLACED_ODB) \
	        $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$mode \
	        > /dev/null 2>&1; \
	done
	@status=0; \
	for mode in func shift; do \
	    log=$(FLOW_LOGS)/ci_checks_$$mode.log; \
	    if sed -n "/^CI CONSTRAINTS/,\$$p" $$log | grep -E "\[(WARNING|ERROR) STA-[0-9]+\]"; then status=1; fi; \
	    grep -q "^CI CONSTRAINTS" $$log || { echo "ci_checks $$mode read no constraints: $$log"; status=1; }; \
	    if grep -E "^CI FAIL" $$log; then status=1; fi; \
	    if ! grep -q "^CI PASS" $$log; then echo "ci_checks $$mode did not finish: $$log"; status=1; fi; \
	done; \
	for stage in 1_2_yosys 2_1_floorplan 2_4_floorplan_pdn 3_3_place_gp; do \
	    if grep -E "\[ERROR [A-Z]+-[0-9]+\]" $(FLOW_LOGS)/$$stage.log; then status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "ci-flow: FAIL"; exit 1; fi; \
	echo "ci-flow: PASS"

CHECK_ODB ?= $(PLACED_ODB)

check-floorplan:
	@$(FLOW_ORFS) vars > /dev/null
	@CHECK_ODB=$(CHECK_ODB) CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb \
	    CHECK_LEGALIZED=$(if $(findstring 3_3_place_gp,$(CHECK_ODB)),0,1) \
	    $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    > /dev/null 2>&1; \
	grep -E "^(PASS|FAIL|CHECK)" $(FLOW_LOGS)/check_floorplan.log; \
	grep -q "^CHECK PASS" $(FLOW_LOGS)/check_floorplan.log

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# The picture in runs/ is generated by this target from the placed database.
picture-placed: global-place
	@echo 'read_db $(PLACED_ODB)' > $(FLOW_WORK)/picture.tcl
	@echo 'write_def $(FLOW_WORK)/placed.def' >> $(FLOW_WORK)/picture.tcl
	openroad -no_splash -exit $(FLOW_WORK)/picture.tcl > $(FLOW_WORK)/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_WORK)/placed.def runs/placed.png

# The routed picture and the global-route congestion map in runs/ come from these targets.
picture-routed:
	@echo 'read_db $(FLOW_RESULTS)/6_final.odb' > $(FLOW_WORK)/picture_routed.tcl
	@echo 'write_def $(FLOW_WORK)/routed.def' >> $(FLOW_WORK)/picture_routed.tcl
	openroad -no_splash -exit $(FLOW_WORK)/picture_routed.tcl > $(FLOW_WORK)/picture_routed.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_WORK)/routed.def runs/routed.png routed

picture-congestion:
	CONGESTION_ODB=$(FLOW_RESULTS)/5_1_grt.odb CONGESTION_CSV=$(FLOW_WORK)/congestion.csv \
	    openroad -no_splash -exit scripts/congestion_map.tcl > $(FLOW_WORK)/congestion.log 2>&1
	python3 scripts/congestion_picture.py $(FLOW_WORK)/congestion.csv runs/congestion.png

# IR feed points for signoff/butterwort_mc.toml, printed from the floorplan's grid
bump-sources:
	@BUMP_ODB=$(FLOW_RESULTS)/2_floorplan.odb BUMP_PITCH=40 BUMP_SOURCES=$(FLOW_WORK)/bump_sources.toml \
	    openroad -no_splash -exit scripts/bump_sources.tcl > $(FLOW_WORK)/bump_sources.log 2>&1
	@cat $(FLOW_WORK)/bump_sources.toml
