# ----------------------------------------------------------------------
# views.mk                  hand-off views of butterwort_mc
# ----------------------------------------------------------------------

# VIEWS_ODB names the database, which is the flow variant's final one by default. The GDS is
# taken from beside it.
VIEWS_DIR        = build/views
VIEWS_ODB       ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS       ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_THREADS   ?= 2
VIEWS_CORNERS    = SS TT FF
VIEWS_MODES      = func shift
VIEWS_LOGS       = $(VIEWS_DIR)/logs
VIEW             = $(VIEWS_DIR)/butterwort_mc
VIEWS_OPENROAD   = openroad -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_SDC_INPUTS = $(wildcard constraints/*.sdc) build/kit/derates.tcl

VIEWS = $(VIEW).gds $(VIEW).lef $(VIEW).v \
        $(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).lib $(VIEW)_$(corner).spef) \
        $(foreach mode,$(VIEWS_MODES),$(VIEW)_$(mode).sdc)

.PHONY: views check-views check-views-negative

views: $(VIEWS)

# log, command; the output is renamed into place only once the session has ended cleanly
define run_view
	@mkdir -p $(VIEWS_LOGS)
	@echo "view  $(notdir $@)"
	@$(2) > $(VIEWS_LOGS)/$(1).log 2>&1 && test -s $@.partial \
	    || { echo "FAIL  view $(notdir $@)  see $(VIEWS_LOGS)/$(1).log"; tail -5 $(VIEWS_LOGS)/$(1).log; \
	         rm -f $@.partial; exit 1; }
	@mv $@.partial $@
endef

$(VIEWS_DIR)/design.stamp: FORCE
	$(call stamp_design,$(VIEWS_ODB))

build/kit/derates.tcl:
	@echo "FAIL  views  $@ missing, make kit writes it"; exit 1

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

$(VIEW).gds: $(VIEWS_DIR)/design.stamp
	$(call require,$(VIEWS_GDS),views)
	@test $(VIEWS_GDS) -nt $(VIEWS_ODB) || { echo "FAIL  views  $(VIEWS_GDS) is older than $(VIEWS_ODB)"; exit 1; }
	@echo "view  $(notdir $@)"
	@cp $(VIEWS_GDS) $@

# The abstract and the netlist come from one session
$(VIEW).lef: $(VIEWS_DIR)/design.stamp scripts/views/abstract.tcl
	$(call require,$(VIEWS_ODB),views)
	$(call run_view,abstract, \
	    VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@.partial VIEWS_NETLIST=$(VIEW).v.partial \
	    $(VIEWS_OPENROAD) scripts/views/abstract.tcl)
	@mv $(VIEW).v.partial $(VIEW).v

$(VIEW).v: $(VIEW).lef
	@test -s $@ || { echo "FAIL  views  $@ missing, remove $(VIEW).lef to write both again"; exit 1; }

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The extraction rules hold one process corner, so every corner reads the same parasitics, as
# in sign-off.
$(VIEW)_SS.spef: $(VIEWS_DIR)/design.stamp scripts/views/extract.tcl flow/cut_rc.tcl
	$(call require,$(VIEWS_ODB),views)
	$(call run_view,extract, \
	    VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$@.partial VIEWS_RCX_RULES=$(CHECK_RCX) \
	    $(VIEWS_OPENROAD) scripts/views/extract.tcl)

$(VIEW)_TT.spef $(VIEW)_FF.spef: $(VIEW)_SS.spef
	@echo "view  $(notdir $@)"
	@cp $< $@

# ----------------------------------------------------------------------
# Timing models and constraints
# ----------------------------------------------------------------------

# One session a corner, each with that corner's Liberty alone
$(VIEW)_%.lib: $(VIEW)_%.spef scripts/views/timing_model.tcl $(VIEWS_SDC_INPUTS)
	$(call require,$(firstword $(call check_libs,$*)),views)
	$(call run_view,timing_model_$*, \
	    SIGNOFF_CORNER=$* UNDRIVEN_INPUTS=1 VIEWS_LIBS="$(call check_libs,$*)" \
	    VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$< VIEWS_LIB=$@.partial \
	    $(VIEWS_OPENROAD) scripts/views/timing_model.tcl)

# The constraints of each mode are written out at SS, the sign-off corner, with the driving
# cell and the reference pins of the port budgets resolved on this database.
$(VIEW)_%.sdc: $(VIEW)_SS.spef scripts/views/write_sdc.tcl $(VIEWS_SDC_INPUTS)
	$(call require,$(firstword $(call check_libs,SS)),views)
	$(call run_view,sdc_$*, \
	    SIGNOFF_CORNER=SS VIEWS_MODE=$* VIEWS_LIBS="$(call check_libs,SS)" \
	    VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$< VIEWS_SDC=$@.partial \
	    $(VIEWS_OPENROAD) scripts/views/write_sdc.tcl)

# ----------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------

# CHECK_VIEWS_DIR points the read-back at another set of views
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
VIEWS_CHECK_LOGS = $(CHECK_VIEWS_DIR)/logs

check-views: check-views-layout $(foreach corner,$(VIEWS_CORNERS),check-views-$(corner))

check-views-layout: $(VIEW).lef $(VIEW).v
	$(call run_check,check_views_layout,$(VIEWS_CHECK_LOGS)/check_layout.log, \
	    CHECK_VIEWS=$(CHECK_VIEWS_DIR) CHECK_PART=layout CHECK_LEFS="$(CHECK_LEFS)" \
	    $(VIEWS_OPENROAD) scripts/check_views.tcl)

check-views-%: $(VIEW).v $(VIEW)_%.lib $(VIEW)_%.spef $(VIEW)_func.sdc
	$(call run_check,check_views_$*,$(VIEWS_CHECK_LOGS)/check_$*.log, \
	    CHECK_VIEWS=$(CHECK_VIEWS_DIR) CHECK_PART=$* CHECK_LIBS="$(call check_libs,$*)" \
	    sta -no_splash -threads $(VIEWS_THREADS) -exit scripts/check_views.tcl)

# The read-back must fail on a LEF without the pin of noc_req_valid and on a SPEF without its
# first net. Both damaged copies are made in build/views/damaged, beside links to the others.
VIEWS_DAMAGED = $(VIEWS_DIR)/damaged

check-views-negative: $(VIEW).lef $(VIEW).v $(VIEW)_SS.lib $(VIEW)_SS.spef $(VIEW)_func.sdc
	@rm -rf $(VIEWS_DAMAGED) && mkdir -p $(VIEWS_DAMAGED)
	@for view in $(VIEW).v $(VIEW)_SS.lib $(VIEW)_func.sdc; do \
	    ln -s $(CURDIR)/$$view $(VIEWS_DAMAGED)/; \
	done
	@sed '/^  PIN noc_req_valid$$/,/^  END noc_req_valid$$/d' $(VIEW).lef > $(VIEWS_DAMAGED)/butterwort_mc.lef
	@awk '/^\*D_NET/ && !cut { cut = 1; skip = 1; print "dropped net " $$2 > "/dev/stderr" } \
	      !skip { print } /^\*END/ { skip = 0 }' $(VIEW)_SS.spef > $(VIEWS_DAMAGED)/butterwort_mc_SS.spef
	@status=0; \
	for part in layout SS; do \
	    if $(MAKE) --no-print-directory check-views-$$part CHECK_VIEWS_DIR=$(VIEWS_DAMAGED); then \
	        echo "FAIL  check_views_negative  the damaged $$part views passed"; status=1; \
	    fi; \
	done; \
	[ $$status -eq 0 ] && echo "PASS  check_views_negative  both damaged views failed"; exit $$status
