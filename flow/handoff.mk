# ----------------------------------------------------------------
# handoff.mk  Hand-off views and pin orders for the chip
# ----------------------------------------------------------------
# ================================================================
# Revisions
# ================================================================
HANDOFF_DIR       ?= build/handoff
HANDOFF_A0_LAYOUT ?= $(FINAL_DIR)
HANDOFF_A0_SDCS   ?= constraints/func.sdc constraints/shift.sdc
HANDOFF_B0_LAYOUT ?= build/$(TOP)_b0/final
HANDOFF_B0_SDCS   ?= constraints/b0/func.sdc constraints/b0/shift.sdc

# Each level's whole sign-off run gives its timing, IR-drop and power
# reports, and its limits the fixed macro power
HANDOFF_A0_SIGNOFF ?= build/signoff/$(TOP)
HANDOFF_B0_SIGNOFF ?= build/signoff/$(TOP)_b0
HANDOFF_A0_LIMITS  ?= signoff/$(TOP).limits.toml
HANDOFF_B0_LIMITS  ?= signoff/$(TOP)_b0.limits.toml

.PHONY: handoff handoff-a0 handoff-b0 pin-order pin-order-a0 pin-order-b0 pin-order-bad \
        handoff-views handoff-pins handoff-pins-bad

handoff: handoff-a0 handoff-b0
pin-order: pin-order-a0 pin-order-b0

# Each revision runs in a make of its own, which sees one layout
handoff_make = +$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) HANDOFF_REV=$(2) \
               HANDOFF_LAYOUT=$(HANDOFF_$(3)_LAYOUT) HANDOFF_SDCS="$(HANDOFF_$(3)_SDCS)" \
               HANDOFF_SIGNOFF=$(HANDOFF_$(3)_SIGNOFF) HANDOFF_LIMITS=$(HANDOFF_$(3)_LIMITS)

handoff-a0:    ; $(call handoff_make,handoff-views,a0,A0)
handoff-b0:    ; $(call handoff_make,handoff-views,b0,B0)
pin-order-a0:  ; $(call handoff_make,handoff-pins,a0,A0)
pin-order-b0:  ; $(call handoff_make,handoff-pins,b0,B0)
pin-order-bad: ; $(call handoff_make,handoff-pins-bad,a0,A0)

ifdef HANDOFF_REV
HANDOFF_OUT := $(HANDOFF_DIR)/$(HANDOFF_REV)
HANDOFF_LOG := $(HANDOFF_OUT)/logs

# The layout is named by its absolute path, so make takes its files as
# given and never runs the flow's rule for the final stage from here.
HANDOFF_IN := $(abspath $(HANDOFF_LAYOUT))

$(HANDOFF_IN)/%:
	@echo "handoff: no $@, the $(HANDOFF_REV) layout must be built first"; exit 1

$(HANDOFF_SDCS):
	@echo "handoff: no $@, the $(HANDOFF_REV) constraints are missing"; exit 1

# ================================================================
# Layout, GDS and netlist as routed
# ================================================================
HANDOFF_COPIES := $(addprefix $(HANDOFF_OUT)/$(TOP).,odb def gds v)

$(HANDOFF_COPIES): $(HANDOFF_OUT)/%: $(HANDOFF_IN)/%
	@mkdir -p $(@D)
	cp $< $@

# ================================================================
# Sessions of the router
# ================================================================
handoff_session = start=$$(date +%s); \
    $(1) $(PLACE_AND_ROUTE) flow/handoff_views.tcl 2>&1 | tee $(HANDOFF_LOG)/$(2).log; \
    echo "handoff $(2) took $$(( $$(date +%s) - start )) s" | tee $(HANDOFF_LOG)/$(2).time; \
    python3 tools/check_log.py layout $(HANDOFF_LOG)/$(2).log

# The timing views take the first mode. Its driving cells are dropped,
# because the model would count the slow input driver into every arc.
HANDOFF_VIEW_SDC := $(HANDOFF_OUT)/work/views.sdc

$(HANDOFF_VIEW_SDC): $(firstword $(HANDOFF_SDCS))
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# ---------------- corners
# The macros have a typical view only, derated in the SDC at every corner
HANDOFF_CORNERS := ss tt ff
HANDOFF_LIBS_ss := $(CELL_LIBS)
HANDOFF_LIBS_tt := $(subst _SS_,_TT_,$(CELL_LIBS))
HANDOFF_LIBS_ff := $(FAST_CELL_LIBS)

# One session a corner, so that no view takes another corner's delays
$(HANDOFF_OUT)/$(TOP)_%.spef $(HANDOFF_OUT)/$(TOP)_%.lib: $(HANDOFF_IN)/$(TOP).odb $(HANDOFF_VIEW_SDC) \
        flow/handoff_views.tcl flow/libraries.tcl tools/tools.mk
	@mkdir -p $(HANDOFF_LOG)
	@$(call handoff_session,CELL_LIBS="$(HANDOFF_LIBS_$*)" IN_DB=$< SDC=$(HANDOFF_VIEW_SDC) \
	    OUT_SPEF=$(HANDOFF_OUT)/$(TOP)_$*.spef OUT_LIB=$(HANDOFF_OUT)/$(TOP)_$*.lib LIB_NAME=$(TOP)_$*,$*)

# ---------------- modes
# Written from the slow corner, with the port budgets resolved against
# this layout's clock arrival
HANDOFF_MODES := $(basename $(notdir $(HANDOFF_SDCS)))

$(HANDOFF_OUT)/$(TOP)_%.sdc: $(HANDOFF_IN)/$(TOP).odb $(HANDOFF_OUT)/$(TOP)_ss.spef $(HANDOFF_SDCS) \
        flow/handoff_views.tcl flow/libraries.tcl tools/tools.mk
	@mkdir -p $(HANDOFF_LOG)
	@$(call handoff_session,IN_DB=$< IN_SPEF=$(HANDOFF_OUT)/$(TOP)_ss.spef \
	    SDC=$(filter %/$*.sdc,$(HANDOFF_SDCS)) OUT_SDC=$@,$*)

# ---------------- abstract and power netlist
$(HANDOFF_OUT)/$(TOP).lef $(HANDOFF_OUT)/$(TOP)_pg.v &: $(HANDOFF_IN)/$(TOP).odb \
        flow/handoff_views.tcl flow/libraries.tcl tools/tools.mk
	@mkdir -p $(HANDOFF_LOG)
	@$(call handoff_session,IN_DB=$< \
	    OUT_LEF=$(HANDOFF_OUT)/$(TOP).lef OUT_PG_NETLIST=$(HANDOFF_OUT)/$(TOP)_pg.v,abstract)

# ================================================================
# Sign-off reports
# ================================================================
HANDOFF_REPORTS := $(addprefix $(HANDOFF_OUT)/reports/,timing.rpt ir.rpt power.rpt)
HANDOFF_RUN     := $(abspath $(HANDOFF_SIGNOFF))

$(HANDOFF_RUN)/report.json:
	@echo "handoff: no $@, the $(HANDOFF_REV) sign-off must be run first"; exit 1

$(HANDOFF_REPORTS) &: $(HANDOFF_RUN)/report.json $(HANDOFF_LIMITS) flow/signoff_reports.py flow/power_breakdown.py
	python3 flow/signoff_reports.py --signoff $(HANDOFF_RUN) --limits $(HANDOFF_LIMITS) --out $(HANDOFF_OUT)/reports

HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF_OUT)/$(TOP).lef $(HANDOFF_OUT)/$(TOP)_pg.v \
                 $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(TOP)_$(c).lib $(HANDOFF_OUT)/$(TOP)_$(c).spef) \
                 $(foreach m,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(TOP)_$(m).sdc)

# ================================================================
# Pin orders for the neighbours
# ================================================================
HANDOFF_PINS := $(HANDOFF_OUT)/pins/south_l2.csv $(HANDOFF_OUT)/pins/north_rop.csv

$(HANDOFF_PINS) &: $(HANDOFF_IN)/$(TOP).def flow/pin_order.py
	python3 flow/pin_order.py --def $< --south $(word 1,$(HANDOFF_PINS)) --north $(word 2,$(HANDOFF_PINS))

handoff-pins: $(HANDOFF_PINS)

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_PINS) $(HANDOFF_REPORTS)
	@cd $(HANDOFF_OUT) && ls -l $(notdir $(HANDOFF_VIEWS)) pins reports

# The pin order must refuse a damaged copy of the layout, one fault a copy
HANDOFF_BAD_PINS := edge line none

handoff-pins-bad: $(HANDOFF_IN)/$(TOP).def
	@mkdir -p $(HANDOFF_OUT)/tests
	@for fault in $(HANDOFF_BAD_PINS); do \
	    bad=$(HANDOFF_OUT)/tests/bad_$$fault; \
	    python3 tests/cases/bad_pins.py $$fault $< $$bad.def; \
	    if python3 flow/pin_order.py --def $$bad.def --south $$bad.south.csv --north $$bad.north.csv \
	            > $$bad.log 2>&1; then \
	        echo "pin-order-bad: the pin order passed a layout with the $$fault fault"; exit 1; fi; \
	    cat $$bad.log; \
	    python3 tests/cases/bad_pins.py --expect $$fault $$bad.log; \
	    if [ -e $$bad.south.csv ] || [ -e $$bad.north.csv ]; then \
	        echo "pin-order-bad: the pin order wrote a file despite the $$fault fault"; exit 1; fi; \
	    rm $$bad.def; \
	done
endif
