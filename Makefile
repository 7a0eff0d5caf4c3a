# ============================================================================
# Makefile
# Ranchi-IENC implementation flow
# ============================================================================
SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

DESIGN_JSON  ?= design.json
FLOW_BUILD   ?= build/flow
KIT_DIR      ?= build/kit
FLOW_THREADS ?= 8
FLOW_TIMING_DRIVEN ?= 1
FLOW_SETUP_REPAIR ?= 1
FLOW_HOME    ?= /opt/orfs/flow

YOSYS        ?= yosys
OPENROAD     ?= openroad
PYTHON       ?= python3
SIGNOFF      ?= signoff

export DESIGN_JSON FLOW_BUILD KIT_DIR FLOW_THREADS FLOW_HOME FLOW_TIMING_DRIVEN FLOW_SETUP_REPAIR
export TMPDIR := /tmp

RTL_FILES    := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
LOG_DIR      := $(FLOW_BUILD)/logs
SETUP        := flow/setup.tcl flow/layer_rc.tcl $(KIT_DIR)/kit.tcl
SDC_FILES    := constraints/ienc_flow.sdc constraints/ienc_func.sdc
STAMP        := $(PYTHON) scripts/stamp.py

# A name in an SDC that matches nothing is only a warning in OpenSTA.
SDC_MISS     := \[WARNING STA-[0-9]+\] .*('[^']*' not found|no valid objects)

# A stage reruns when the content of its inputs changes, not their dates, so
# that a fresh checkout redoes nothing that is already built. Each stage
# lists its files and the stamp of the stage before it.
# $(1) script, $(2) log, $(3) output, $(4) inputs
define openroad_stage
	@mkdir -p $(LOG_DIR)
	@if $(STAMP) check $(3) $(4); then \
	  echo "$(2): inputs unchanged, $(3) kept"; touch $(3); \
	else \
	  $(OPENROAD) -no_init -exit flow/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(2).log || exit 1; \
	  if grep -Eq "$(SDC_MISS)" $(LOG_DIR)/$(2).log; then \
	    grep -E "$(SDC_MISS)" $(LOG_DIR)/$(2).log; echo "$(2): a constraint matches nothing"; exit 1; fi; \
	  $(STAMP) write $(3) $(4); \
	fi
endef

.PHONY: ci ci-function ci-model directed all kit synth floorplan pdn gplace place cts grt route eco finish views \
        rc-correlation fit-rc fit-margins check-margins signoff ci-flow check-floorplan early pictures clean-flow FORCE

all: finish

FORCE:

# ----------------------------------------------------------------------------
# Kit set-up
# ----------------------------------------------------------------------------
kit: $(KIT_DIR)/kit.tcl

KIT_INPUTS := scripts/kit_setup.py $(FLOW_HOME)/platforms/asap7/config.mk

$(KIT_DIR)/kit.tcl: FORCE
	@if $(STAMP) check $@ $(KIT_INPUTS); then :; else \
	  $(PYTHON) scripts/kit_setup.py --out $(KIT_DIR) && $(STAMP) write $@ $(KIT_INPUTS); fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
gplace: $(FLOW_BUILD)/4_gplace.odb
place: $(FLOW_BUILD)/5_place.odb
cts: $(FLOW_BUILD)/6_1_cts.odb
grt: $(FLOW_BUILD)/6_2_grt.odb
route: $(FLOW_BUILD)/6_3_route.odb
eco: $(FLOW_BUILD)/6_4_eco.odb
finish: $(FLOW_BUILD)/6_final.gds

SYNTH_INPUTS := flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(KIT_DIR)/kit.tcl

$(FLOW_BUILD)/1_synth.v: $(KIT_DIR)/kit.tcl FORCE
	@if [ ! -f $(DESIGN_JSON) ]; then echo "synth: $(DESIGN_JSON) is missing"; exit 1; fi
	@mkdir -p $(LOG_DIR)
	@if $(STAMP) check $@ $(SYNTH_INPUTS); then \
	  echo "1_synth: inputs unchanged, $@ kept"; touch $@; \
	else \
	  $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOG_DIR)/1_synth.log > /dev/null || exit 1; \
	  grep -A3 'Chip area' $(FLOW_BUILD)/reports/1_synth_stat.txt; \
	  $(STAMP) write $@ $(SYNTH_INPUTS); \
	fi

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v FORCE
	$(call openroad_stage,floorplan,2_floorplan,$@,flow/floorplan.tcl scripts/scan_swap.tcl $(SETUP) $<.sha256)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call openroad_stage,pdn,3_pdn,$@,flow/pdn.tcl $(SETUP) $<.sha256)

$(FLOW_BUILD)/4_gplace.odb: $(FLOW_BUILD)/3_pdn.odb FORCE
	$(call openroad_stage,global_place,4_gplace,$@,flow/global_place.tcl scripts/scan_stitch.tcl $(SETUP) $(SDC_FILES) $<.sha256)

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/4_gplace.odb FORCE
	$(call openroad_stage,place,5_place,$@,flow/place.tcl flow/margins.tcl $(SETUP) $(SDC_FILES) $<.sha256)

$(FLOW_BUILD)/6_1_cts.odb: $(FLOW_BUILD)/5_place.odb FORCE
	$(call openroad_stage,cts,6_1_cts,$@,flow/cts.tcl flow/margins.tcl $(SETUP) $(SDC_FILES) $<.sha256)

$(FLOW_BUILD)/6_2_grt.odb: $(FLOW_BUILD)/6_1_cts.odb FORCE
	$(call openroad_stage,global_route,6_2_grt,$@,flow/global_route.tcl flow/margins.tcl $(SETUP) $(SDC_FILES) $<.sha256)

$(FLOW_BUILD)/6_3_route.odb: $(FLOW_BUILD)/6_2_grt.odb FORCE
	$(call openroad_stage,detail_route,6_3_route,$@,flow/detail_route.tcl $(SETUP) $(SDC_FILES) $<.sha256)

$(FLOW_BUILD)/6_4_eco.odb: $(FLOW_BUILD)/6_3_route.odb FORCE
	$(call openroad_stage,eco,6_4_eco,$@,flow/eco.tcl $(SETUP) $(SDC_FILES) $<.sha256)

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------
FINISH_INPUTS := flow/finish.tcl scripts/stream_gds.py $(SETUP) $(FLOW_BUILD)/6_4_eco.odb.sha256

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_4_eco.odb FORCE
	@mkdir -p $(LOG_DIR)
	@if $(STAMP) check $@ $(FINISH_INPUTS); then \
	  echo "6_final: inputs unchanged, $@ kept"; touch $(FLOW_BUILD)/6_final.odb $@; \
	else \
	  $(OPENROAD) -no_init -exit flow/finish.tcl 2>&1 | tee $(LOG_DIR)/6_final.log || exit 1; \
	  klayout -zz -r scripts/stream_gds.py \
	    -rd def=$(FLOW_BUILD)/6_final.def -rd gds=$@ -rd top=ienc \
	    -rd layer_map=$$(sed -n 's/^set kit_layer_map //p' $(KIT_DIR)/kit.tcl) \
	    -rd lefs="$$(sed -n 's/^set kit_tech_lef //p; s/^set kit_cell_lef([a-z]*) //p' $(KIT_DIR)/kit.tcl) \
	              $$(sed -n '/^set kit_macro_lefs/,/]/p' $(KIT_DIR)/kit.tcl | grep -o '/[^ ]*\.lef')" \
	    -rd cell_gds="$$(sed -n 's/^set kit_cell_gds([a-z]*) //p' $(KIT_DIR)/kit.tcl)" \
	    -rd allow_empty='fakeram.*' 2>&1 | tee $(LOG_DIR)/6_final_gds.log || exit 1; \
	  $(STAMP) write $@ $(FINISH_INPUTS); \
	fi

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
VIEW_DIR    := $(FLOW_BUILD)/views
VIEW_INPUTS := flow/views.tcl constraints/ienc_func.sdc constraints/ienc_shift.sdc $(SETUP) $(FLOW_BUILD)/6_final.gds.sha256

views: $(VIEW_DIR)/ienc.lef

$(VIEW_DIR)/ienc.lef: $(FLOW_BUILD)/6_final.gds FORCE
	@mkdir -p $(LOG_DIR) $(VIEW_DIR)
	@if $(STAMP) check $@ $(VIEW_INPUTS); then \
	  echo "views: inputs unchanged, $(VIEW_DIR) kept"; touch $@; \
	else \
	  for view in ss tt ff handoff shift; do \
	    VIEW=$$view $(OPENROAD) -no_init -exit flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_$$view.log > /dev/null || exit 1; \
	  done; \
	  cp $(FLOW_BUILD)/6_final.gds $(VIEW_DIR)/ienc.gds; \
	  ls -l $(VIEW_DIR); \
	  $(STAMP) write $@ $(VIEW_INPUTS); \
	fi

# ----------------------------------------------------------------------------
# RC correlation and stage margins
# ----------------------------------------------------------------------------
# rc-correlation measures the layer table on the final database. fit-rc and
# fit-margins rewrite the committed tables from that run, and every stage
# that reads them reruns on the next build.
RC_DIR := $(FLOW_BUILD)/rc

rc-correlation: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(LOG_DIR) $(RC_DIR)
	$(OPENROAD) -no_init -exit flow/rc_correlation.tcl 2>&1 | tee $(LOG_DIR)/rc_correlation.log > /dev/null
	@cat $(RC_DIR)/correlation.txt

fit-rc:
	$(PYTHON) scripts/fit_layer_rc.py --platform $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  --nets $(RC_DIR)/nets.csv --out flow/layer_rc.tcl

fit-margins:
	$(PYTHON) scripts/fit_margins.py --reports $(FLOW_BUILD)/reports --out flow/margins.tcl

check-margins:
	$(PYTHON) scripts/fit_margins.py --reports $(FLOW_BUILD)/reports --out flow/margins.tcl --check

# ----------------------------------------------------------------------------
# Sign-off: every stage, the signoff command and the project's own checks
# ----------------------------------------------------------------------------
-include mk/checks.mk

signoff: finish views rc-correlation check-margins
	@status=0; \
	$(SIGNOFF) run signoff/ienc.toml || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# CI: function with mutants, model, then the flow through global placement
# ----------------------------------------------------------------------------
ci: ci-function ci-model ci-flow

ci-function:
	$(SIGNOFF) run signoff/ienc.toml --only lock,design,bench,coverage,mutants
	$(PYTHON) scripts/check_reset_domains.py

ci-model:
	$(PYTHON) tests/conformance/run_conformance.py --jobs 4

# ----------------------------------------------------------------------------
# CI: flow through global placement
# ----------------------------------------------------------------------------
CI_BUILD     ?= build/ci

ci-flow:
	$(MAKE) gplace FLOW_BUILD=$(CI_BUILD) FLOW_TIMING_DRIVEN=0
	$(PYTHON) scripts/check_floorplan.py --odb $(CI_BUILD)/4_gplace.odb \
	  --chains $(CI_BUILD)/scan_chains.json
	$(SIGNOFF) run signoff/ienc.toml --early $(CI_BUILD)/4_gplace.odb

# Directed top-level runs outside the sign-off list
directed:
	sh tests/directed/run.sh pause long_isp slice_budget slice_pace pause_refused room_residual room_pcm

check-floorplan: $(FLOW_BUILD)/4_gplace.odb
	$(PYTHON) scripts/check_floorplan.py --odb $(FLOW_BUILD)/4_gplace.odb \
	  --chains $(FLOW_BUILD)/scan_chains.json

early: $(FLOW_BUILD)/4_gplace.odb
	$(SIGNOFF) run signoff/ienc.toml --early $(FLOW_BUILD)/4_gplace.odb

# ----------------------------------------------------------------------------
# Layout pictures for the run records
# ----------------------------------------------------------------------------
PICTURE_ODB ?= $(FLOW_BUILD)/5_place.odb
PICTURE_PNG ?= $(FLOW_BUILD)/reports/layout.png

pictures:
	@test -f $(PICTURE_ODB) || { echo "pictures: $(PICTURE_ODB) is missing"; exit 1; }
	@mkdir -p $(dir $(PICTURE_PNG))
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=$(FLOW_BUILD)/reports/layout_boxes.txt \
	  $(OPENROAD) -no_init -exit scripts/layout_boxes.tcl > /dev/null
	PICTURE_BOXES=$(FLOW_BUILD)/reports/layout_boxes.txt PICTURE_PNG=$(PICTURE_PNG) \
	  klayout -zz -r scripts/layout_picture.py

clean-flow:
	rm -rf $(FLOW_BUILD)/1_synth.v* $(FLOW_BUILD)/*.odb* $(FLOW_BUILD)/6_final.* $(FLOW_BUILD)/*.spef \
	  $(FLOW_BUILD)/reports $(LOG_DIR) $(FLOW_BUILD)/scan_chains.json $(VIEW_DIR) $(RC_DIR)
