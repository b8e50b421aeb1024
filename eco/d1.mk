# ----------------------------------------------------------------
# d1.mk  D1 stepping: metal-only ECO on D0's spare cells
# ----------------------------------------------------------------
D1_RUN     ?= build/$(TOP)_d1
D1_RTL     := $(D1_RUN)/rtl
D1_TB      := $(D1_RUN)/tb
D1_MODEL   := $(D1_RUN)/model
D1_DESIGN  := design_d1.json
D1_CONFIG  := signoff/$(TOP)_d1.toml
D1_SIGNOFF := build/signoff/$(TOP)_d1

.PHONY: d1 d1-rtl d1-tb d1-model

# ================================================================
# Patched copies: B1's patch, then D1's
# ================================================================
# $(call d1_copy,FILES,FOLDER,PATCHES) applies the patches in order
# without fuzz. An unchanged copy is left in place, because a run may be
# reading it.
d1_copy = rm -rf $(2).tmp && mkdir -p $(2).tmp && cp $(1) $(2).tmp/ && \
          for patch in $(3); do \
              patch -p2 --fuzz=0 --no-backup-if-mismatch -s -d $(2).tmp < $$patch \
                  || { echo "d1: $$patch does not apply"; exit 1; }; \
          done && \
          if diff -rq $(2).tmp $(2) > /dev/null 2>&1; then rm -rf $(2).tmp; \
          else rm -rf $(2) && mv $(2).tmp $(2); fi

d1-rtl:
	$(call d1_copy,rtl/*.sv,$(D1_RTL),eco/b1_rtl.patch eco/d1_rtl.patch)

d1-tb:
	$(call d1_copy,tb/*.sv,$(D1_TB),eco/b1_tb.patch eco/d1_tb.patch)

d1-model:
	$(call d1_copy,model/*.py,$(D1_MODEL),eco/b1_model.patch eco/d1_model.patch)

# ================================================================
# ECO on D0's final layout
# ================================================================
# D1 starts from D0's released layout: d1-base fails when the rebuilt D0
# differs from the committed digests of its DEF and base layers.
D0_FINAL_DEF     := $(D0_RUN)/final/$(TOP).def
D0_FINAL_NETLIST := $(D0_RUN)/final/$(TOP).v
D0_FINAL_GDS     := $(D0_RUN)/final/$(TOP).gds

D1_ECO_DIR  := $(D1_RUN)/eco
D1_DIR      := $(D1_RUN)/final
D1_LOG_DIR  := $(D1_RUN)/logs
D1_DEF      := $(D1_DIR)/$(TOP).def
D1_DB       := $(D1_DIR)/$(TOP).odb
D1_GDS      := $(D1_DIR)/$(TOP).gds
D1_NETLIST  := $(D1_DIR)/$(TOP).v
D1_PNG      := $(D1_DIR)/$(TOP).png
D1_CHANGES  := $(D1_DIR)/changes.csv
D1_NETS     := $(D1_ECO_DIR)/nets.txt

d1_timed = start=$$(date +%s); $(1); echo "$(2) took $$(( $$(date +%s) - start )) s" | tee $(D1_LOG_DIR)/$(2).time

$(D1_ECO_DIR)/inputs.sha: FORCE | d1-base
	@mkdir -p $(D1_ECO_DIR)
	@$(STAMP) $@ $(D0_FINAL_DEF) $(D0_FINAL_NETLIST) eco/d1_eco.py eco/d1_scratch.py eco/d1_route.tcl tools/tools.mk \
	    -- $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Connections on the spares, the other nets held as special wires, the
# changed nets routed among them on M2 to M4, and their wires spliced
# into D0's DEF
$(D1_ECO_DIR)/final.def: $(D1_ECO_DIR)/inputs.sha
	@mkdir -p $(D1_ECO_DIR)/reports $(D1_LOG_DIR)
	python3 eco/d1_eco.py --def $(D0_FINAL_DEF) --netlist $(D0_FINAL_NETLIST) --out $(D1_ECO_DIR)/patched.def \
	    --changes $(D1_ECO_DIR)/changes.csv --nets $(D1_NETS) | tee $(D1_LOG_DIR)/eco.log
	python3 eco/d1_scratch.py hold --def $(D1_ECO_DIR)/patched.def --nets $(D1_NETS) --lef $(TECH_LEF) \
	    --out $(D1_ECO_DIR)/scratch.def | tee -a $(D1_LOG_DIR)/eco.log
	@$(call d1_timed,IN_DEF=$(D1_ECO_DIR)/scratch.def OUT_DEF=$(D1_ECO_DIR)/routed.def REPORTS=$(D1_ECO_DIR)/reports \
	    $(PLACE_AND_ROUTE) eco/d1_route.tcl 2>&1 | tee $(D1_LOG_DIR)/route.log,route)
	python3 tools/check_log.py layout $(D1_LOG_DIR)/route.log
	python3 eco/d1_scratch.py splice --def $(D1_ECO_DIR)/patched.def --routed $(D1_ECO_DIR)/routed.def \
	    --nets $(D1_NETS) --start $(D0_FINAL_DEF) --changes $(D1_ECO_DIR)/changes.csv --out $@.tmp \
	    | tee -a $(D1_LOG_DIR)/eco.log
	rm -f $(D1_ECO_DIR)/scratch.def
	mv $@.tmp $@

$(D1_DIR)/inputs.sha: FORCE | $(D1_ECO_DIR)/final.def
	@mkdir -p $(D1_DIR)
	@$(STAMP) $@ $(D1_ECO_DIR)/final.def $(word 1,$(D0_SDCS)) eco/d1_final.tcl flow/merge_gds.py flow/layout_image.tcl \
	    flow/feeds.py flow/check_macros.tcl flow/report_paths.tcl flow/libraries.tcl tools/tools.mk \
	    -- $(CELL_LIBS) $(FAST_CELL_LIBS) $(CELL_GDS) $(MACRO_GDS)

$(D1_DB): $(D1_DIR)/inputs.sha
	@mkdir -p $(D1_DIR)/reports $(D1_LOG_DIR)
	cp $(D1_ECO_DIR)/final.def $(D1_DEF)
	cp $(D1_ECO_DIR)/changes.csv $(D1_CHANGES)
	@$(call d1_timed,IN_DEF=$(D1_DEF) SDC=$(word 1,$(D0_SDCS)) NETS=$(D1_NETS) REPORTS=$(D1_DIR)/reports OUT_DB=$@.tmp \
	    OUT_NETLIST=$(D1_NETLIST) $(PLACE_AND_ROUTE) eco/d1_final.tcl 2>&1 | tee $(D1_LOG_DIR)/final.log,final)
	python3 tools/check_log.py layout $(D1_LOG_DIR)/final.log
	python3 flow/merge_gds.py --def $(D1_DEF) --lyt $(LAYERS_LYT) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) $(MACRO_GDS) --allow-empty '$(EMPTY_GDS)' --out $(D1_GDS) 2>&1 | tee $(D1_LOG_DIR)/gds.log
	python3 flow/feeds.py --def $(D1_DEF) --toml $(D1_DIR)/feeds.toml
	QT_QPA_PLATFORM=offscreen IN_DEF=$(D1_DEF) OUT_PNG=$(D1_PNG) \
	    openroad -exit -no_splash -threads $(THREADS) flow/layout_image.tcl > $(D1_LOG_DIR)/image.log 2>&1
	mv $@.tmp $@

d1: $(D1_DB)
