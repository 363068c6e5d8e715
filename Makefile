# Agrimony-LSC implementation. Every stage writes build/LEVEL/ and is redone only when the
# content of its inputs changes (flow/stage.sh keeps a sha256 beside each output).

SHELL := /bin/bash
B ?= build
THREADS ?= 6
EFFORT ?= full
YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_init -threads $(THREADS)
# The detailed router scales further than the other stages: its stages take their own count,
# 8 at the slice and 12 at the top, whose stages run alone.
ROUTE_THREADS ?= 8
TOP_ROUTE_THREADS ?= 12
route_threads = $(if $(filter $(TOP),$(call level,$(1))),$(TOP_ROUTE_THREADS),$(ROUTE_THREADS))
route_openroad = openroad -exit -no_init -threads $(call route_threads,$(1))
# The ECO stage's count, 6, leaves room for a level's detailed route beside it. The top's ECO
# stage routes the whole top afresh and takes the top's routing count.
ECO_THREADS ?= 6
TOP_ECO_THREADS ?= 12
eco_threads = $(if $(filter $(TOP),$(call level,$(1))),$(TOP_ECO_THREADS),$(ECO_THREADS))
export TMPDIR := /tmp
export THREADS EFFORT

SLICE := attribute_slice
TOP := attribute_cache
CORNERS := SS TT FF

.PHONY: all synth floorplan place abstract report \
        slice-synth slice-floorplan slice-scan slice-pdn slice-global slice-place slice-report slice-abstract \
        slice-cts slice-global-route slice-route slice-eco slice-final slice-gds \
        top-synth top-floorplan top-scan top-pdn top-global top-place top-report top-traffic top-traffic-placed top-traffic-cases \
        top-cts top-global-route top-route top-eco top-vt-swap top-final top-gds gds \
        ci-place ci-faults clean-flow FORCE

all: place

# ---------------------------------------------------------------------------------------
# LEVELS
# ---------------------------------------------------------------------------------------

synth: slice-synth top-synth
floorplan: slice-floorplan top-floorplan
place: slice-report top-report
abstract: slice-abstract
gds: slice-gds slice-abstract top-gds
report: slice-report top-report

slice-synth: $(B)/$(SLICE)/1_synth.v
slice-floorplan: $(B)/$(SLICE)/2_floorplan.odb
slice-scan: $(B)/$(SLICE)/3_scan.odb
slice-pdn: $(B)/$(SLICE)/4_pdn.odb
slice-global: $(B)/$(SLICE)/5_1_global.odb
slice-place: $(B)/$(SLICE)/5_place.odb
slice-report: $(B)/$(SLICE)/5_place.metrics
slice-abstract: $(foreach corner,$(CORNERS),$(B)/$(SLICE)/$(SLICE)_$(corner).lib)
slice-cts: $(B)/$(SLICE)/6_cts.odb
slice-global-route: $(B)/$(SLICE)/7_1_global_route.odb
slice-route: $(B)/$(SLICE)/7_route.odb
slice-eco: $(B)/$(SLICE)/7_2_eco.odb
slice-final: $(B)/$(SLICE)/final.odb
slice-gds: $(B)/$(SLICE)/final.gds

top-synth: $(B)/$(TOP)/1_synth.v
top-floorplan: $(B)/$(TOP)/2_floorplan.odb
top-scan: $(B)/$(TOP)/3_scan.odb
top-pdn: $(B)/$(TOP)/4_pdn.odb
top-global: $(B)/$(TOP)/5_1_global.odb
top-place: $(B)/$(TOP)/5_place.odb
top-report: $(B)/$(TOP)/5_place.metrics
top-cts: $(B)/$(TOP)/6_cts.odb
top-global-route: $(B)/$(TOP)/7_1_global_route.odb
top-route: $(B)/$(TOP)/7_route.odb
top-eco: $(B)/$(TOP)/7_2_eco.odb
top-vt-swap: $(B)/$(TOP)/7_3_vt_swap.odb
top-final: $(B)/$(TOP)/final.odb
top-gds: $(B)/$(TOP)/final.gds

# ---------------------------------------------------------------------------------------
# STAGES
# A stage's folder is build/.../LEVEL, so its name gives the level. RTL_attribute_slice and
# RTL_attribute_cache may be set to other file lists (a stand-in, a CI case).
# ---------------------------------------------------------------------------------------

level = $(notdir $(patsubst %/,%,$(dir $(1))))
RTL_$(SLICE) ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
RTL_$(TOP) ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
# The constraints' own file once it exists, an interim one in the build folder until then,
# and a CI case's faulty copy where there is one.
# The slice is built and signed off with the port budgets of version 2 (doc/budgets.rst).
# SLICE_SDC_VERSION=1 builds it with those of version 1, which are handed over beside them.
SLICE_SDC_VERSION ?= 2
slice_sdc_suffix = $(if $(filter 2,$(SLICE_SDC_VERSION)),.v2)
slice_signoff = signoff/$(SLICE)$(slice_sdc_suffix).toml
sdc_version = $(if $(and $(filter $(SLICE),$(call level,$(1))),$(filter 2,$(SLICE_SDC_VERSION))),.v2)
sdc = $(firstword $(wildcard $(dir $(1))ci.sdc) $(wildcard constraints/$(call level,$(1))$(call sdc_version,$(1)).func.sdc) $(dir $(1))interim.sdc)
# The top is built from the routed slice's views, written from the slice's final database, and
# its clock tree is balanced against the routed slice's insertion delay. EARLY_SLICE_VIEWS=1 takes
# the views written after the slice's clock tree instead, so that the top can be placed before the
# slice is routed. Their latency was 40 ps over a routed block's in a trial, so a top built from
# them is for judging placement and routing only.
EARLY_SLICE_VIEWS ?=
slice_view_dir = $(B)$(if $(EARLY_SLICE_VIEWS),/early)
slice_views = $(foreach file,$(SLICE).lef $(SLICE)_SS.lib $(SLICE)_FF.lib scan_chains.txt,$(slice_view_dir)/$(SLICE)/$(file))
# Scripts that only the top's settings call are inputs of the top's stages alone.
top_only = $(if $(filter $(TOP),$(call level,$(1))),$(2))
block_views = $(if $(filter $(TOP),$(call level,$(1))),$(slice_views))
block_clock = $(if $(filter $(TOP),$(call level,$(1))),$(slice_view_dir)/$(SLICE)/$(SLICE)_clock_SS.txt)
block_dir = $(if $(and $(filter $(TOP),$(call level,$(1))),$(EARLY_SLICE_VIEWS)),BLOCK_DIR=$(slice_view_dir))

SETTINGS := flow/platform.tcl flow/settings/tile.tcl
LOAD := flow/load.tcl $(SETTINGS)
run = LEVEL=$(call level,$(1)) OUT=$(dir $(1)) BLOCK_DIR=$(B)

%/1_synth.v: FORCE
	@flow/stage.sh $@ $(@D)/synth.log \
	  "flow/synth.tcl flow/abc.script $(SETTINGS) flow/settings/$(call level,$@).tcl $(RTL_$(call level,$@))" \
	  env $(call run,$@) RTL_FILES="$(RTL_$(call level,$@))" $(YOSYS) -c flow/synth.tcl

%/2_floorplan.odb: %/1_synth.v FORCE
	@flow/stage.sh $@ $(@D)/floorplan.log \
	  "$< $(call sdc,$@) $(call block_views,$@) flow/floorplan.tcl flow/floorplan_$(call level,$@).tcl flow/pins_$(call level,$@).tcl $(LOAD) flow/settings/$(call level,$@).tcl" \
	  env $(call run,$@) $(call block_dir,$@) INPUT=$< SDC="$(call sdc,$@)" $(OPENROAD) flow/floorplan.tcl

%/3_scan.odb: %/2_floorplan.odb FORCE
	@flow/stage.sh $@ $(@D)/scan.log \
	  "$< $(call block_views,$@) flow/scan_swap.tcl $(LOAD) flow/settings/$(call level,$@).tcl" \
	  env $(call run,$@) $(call block_dir,$@) INPUT=$< $(OPENROAD) flow/scan_swap.tcl

%/4_pdn.odb: %/3_scan.odb FORCE
	@flow/stage.sh $@ $(@D)/pdn.log \
	  "$< $(call block_views,$@) flow/pdn.tcl flow/pdn_$(call level,$@).tcl $(LOAD) flow/settings/$(call level,$@).tcl" \
	  env $(call run,$@) $(call block_dir,$@) INPUT=$< $(OPENROAD) flow/pdn.tcl

%/5_1_global.odb: %/4_pdn.odb FORCE
	@flow/stage.sh $@ $(@D)/global.log \
	  "$< $(call sdc,$@) $(call block_views,$@) flow/place.tcl $(call top_only,$@,flow/regions.tcl) flow/scan_stitch.tcl flow/scan_heads.tcl flow/pins_$(call level,$@).tcl $(LOAD) flow/settings/$(call level,$@).tcl" \
	  env $(call run,$@) $(call block_dir,$@) INPUT=$< SDC="$(call sdc,$@)" EFFORT=$(EFFORT) $(OPENROAD) flow/place.tcl

%/5_place.odb: %/5_1_global.odb FORCE
	@flow/stage.sh $@ $(@D)/repair.log \
	  "$< $(call sdc,$@) $(call block_views,$@) flow/repair.tcl flow/port_buffers.tcl $(LOAD) flow/settings/$(call level,$@).tcl" \
	  env $(call run,$@) $(call block_dir,$@) INPUT=$< SDC="$(call sdc,$@)" $(OPENROAD) flow/repair.tcl

# Hold at the fast corner first, then setup, area, congestion and the picture at the slow one.
%/5_place.metrics: %/5_place.odb FORCE
	@flow/stage.sh $@ $(@D)/report.log \
	  "$< $(call sdc,$@) $(call block_views,$@) flow/report.tcl flow/picture.py $(LOAD) flow/settings/$(call level,$@).tcl" \
	  sh -c 'for corner in FF SS; do env $(call run,$@) $(call block_dir,$@) INPUT=$< SDC="$(call sdc,$@)" STAGE=5_place CORNER=$$corner \
	    $(OPENROAD) flow/report.tcl || exit 1; done'

# Clock tree, routing and the final views. Repair stages load the slow and the fast corner.
BACK_END := flow/settings/back_end.tcl $(LOAD)

%/6_cts.odb: %/5_place.odb FORCE
	@flow/stage.sh $@ $(@D)/cts.log \
	  "$< $(call sdc,$@) $(call block_views,$@) $(call block_clock,$@) $(if $(call block_views,$@),flow/cts_blocks.tcl) $(wildcard flow/settings/$(call level,$@)_back_end.tcl) flow/cts.tcl $(call top_only,$@,flow/clock_leaves.tcl flow/cts_gates.tcl) $(BACK_END) flow/settings/$(call level,$@).tcl" \
	  env $(call run,$@) $(call block_dir,$@) INPUT=$< SDC="$(call sdc,$@)" CORNERS="SS FF" $(OPENROAD) flow/cts.tcl

%/7_1_global_route.odb: %/6_cts.odb FORCE
	@flow/stage.sh $@ $(@D)/global_route.log \
	  "$< $(call sdc,$@) $(call block_views,$@) $(wildcard flow/settings/$(call level,$@)_back_end.tcl) $(wildcard flow/settings/$(call level,$@)_route_patch.tcl) $(call top_only,$@,flow/route_patch.tcl) flow/global_route.tcl flow/clock_slew.tcl flow/upsize.tcl $(BACK_END) flow/settings/$(call level,$@).tcl" \
	  env $(call run,$@) $(call block_dir,$@) INPUT=$< SDC="$(call sdc,$@)" CORNERS="SS FF" $(OPENROAD) flow/global_route.tcl

%/7_route.odb: %/7_1_global_route.odb FORCE
	@flow/stage.sh $@ $(@D)/detail_route.log \
	  "$< $(call block_views,$@) flow/detail_route.tcl $(BACK_END) flow/settings/$(call level,$@).tcl" \
	  env $(call run,$@) $(call block_dir,$@) INPUT=$< $(if $(call route_iterations,$@),ROUTE_ITERATIONS=$(call route_iterations,$@)) THREADS=$(call route_threads,$@) $(call route_openroad,$@) flow/detail_route.tcl

# ROUTE_ITERATIONS bounds the detailed router's iterations for a quick pass. TOP_ROUTE_ITERATIONS
# is the router's last iteration at the top (-droute_end_iter), so 2 gives three iterations, 0
# to 2. Bounded at 2, the top of run 50 kept 31,504 markers and failed sign-off's routing, drc and
# lvs (run 51). The top's route stage stops after the first iteration, since the ECO stage only
# extracts its wires, destroys them and routes the top afresh to convergence, and its final views
# come from that route. The first iteration routes every net (53,841 markers in 25 minutes on
# 8 threads, run 62), and the next took another 25. TOP_ECO=0 therefore needs
# TOP_ROUTE_ITERATIONS= to give a converged route.
ROUTE_ITERATIONS ?=
TOP_ROUTE_ITERATIONS ?= 0
route_iterations = $(if $(filter $(TOP),$(call level,$(1))),$(TOP_ROUTE_ITERATIONS),$(ROUTE_ITERATIONS))
# Each level takes its final views from its ECO stage, which repairs hold, setup, slew,
# capacitance and the clock drivers on the extracted wires and routes afresh. SLICE_ECO=0 or
# TOP_ECO=0 takes them from the routed database instead; ECO=0 or ECO=1 sets both.
ECO ?=
SLICE_ECO ?= $(if $(ECO),$(ECO),1)
TOP_ECO ?= $(if $(ECO),$(ECO),1)
# The top takes its final views from a last stage of threshold swaps on the ECO's route
# (flow/vt_swap.tcl), the slice from the ECO stage, which its sign-off passed without them
# (SLICE_VT_SWAP=1 adds the stage there). The swaps are found in one session and made on the routed
# database in a second, with no router attached: in run 71 one session's incremental global-route
# session destroyed the wires of the 351 nets of the 77 cells it swapped, and sign-off found those
# nets open (runs/ninth_pass.rst, runs/tenth_pass.rst). The stage stops when a net loses its wires.
SLICE_VT_SWAP ?= 0
TOP_VT_SWAP ?= 1
vt_swap = $(filter 1,$(if $(filter $(TOP),$(call level,$(1))),$(TOP_VT_SWAP),$(SLICE_VT_SWAP)))
# TOP_HOLD_ECO=1 gives the top a last ECO after its threshold swaps (flow/hold_eco.tcl): hold
# buffers on the band registers that flat timing and sign-off found short, SLVT flops on the
# failing setup paths and buffers on listed slew nets, and the top routed afresh with its patch.
# It has not yet run to its end (runs/twelfth_pass.rst), so the default leaves it out.
TOP_HOLD_ECO ?= 0
hold_eco = $(and $(filter $(TOP),$(call level,$(1))),$(filter 1,$(TOP_HOLD_ECO)))
final_from = $(dir $(1))$(if $(filter 0,$(if $(filter $(TOP),$(call level,$(1))),$(TOP_ECO),$(SLICE_ECO))),7_route,$(if $(call vt_swap,$(1)),$(if $(call hold_eco,$(1)),7_4_hold_eco,7_3_vt_swap),7_2_eco)).odb

# Timing repaired on the routed database with extracted wires, and the changed nets routed again.
%/7_2_eco.odb: %/7_route.odb FORCE
	@flow/stage.sh $@ $(@D)/eco.log \
	  "$< $(call sdc,$@) $(call block_views,$@) $(wildcard flow/settings/$(call level,$@)_back_end.tcl) $(wildcard flow/settings/$(call level,$@)_route_patch.tcl) flow/eco.tcl flow/eco_move.tcl flow/route_patch.tcl flow/port_buffers.tcl flow/clock_slew.tcl flow/upsize.tcl $(BACK_END) flow/settings/$(call level,$@).tcl" \
	  env $(call run,$@) $(call block_dir,$@) INPUT=$< SDC="$(call sdc,$@)" CORNERS="SS FF" THREADS=$(call eco_threads,$@) openroad -exit -no_init -threads $(call eco_threads,$@) flow/eco.tcl

# Setup repaired on the routed database by threshold swaps (left out by default, see TOP_VT_SWAP).
%/7_3_vt_swap.odb: %/7_2_eco.odb FORCE
	@flow/stage.sh $@ $(@D)/vt_swap.log \
	  "$< $(call sdc,$@) $(call block_views,$@) flow/vt_swap.tcl flow/vt_swap_apply.tcl $(BACK_END) flow/settings/$(call level,$@).tcl" \
	  env $(call run,$@) $(call block_dir,$@) INPUT=$< SDC="$(call sdc,$@)" CORNERS="SS FF" THREADS=$(call eco_threads,$@) openroad -exit -no_init -threads $(call eco_threads,$@) flow/vt_swap.tcl

# The top's last ECO, on the threshold swaps' routed database (see TOP_HOLD_ECO).
%/7_4_hold_eco.odb: %/7_3_vt_swap.odb FORCE
	@flow/stage.sh $@ $(@D)/hold_eco.log \
	  "$< $(call sdc,$@) $(call block_views,$@) flow/hold_eco.tcl $(wildcard flow/settings/$(call level,$@)_hold_eco*.tcl) $(wildcard flow/settings/$(call level,$@)_back_end.tcl) $(wildcard flow/settings/$(call level,$@)_route_patch.tcl) flow/route_patch.tcl $(BACK_END) flow/settings/$(call level,$@).tcl" \
	  env $(call run,$@) $(call block_dir,$@) INPUT=$< SDC="$(call sdc,$@)" CORNERS="SS FF" THREADS=$(call eco_threads,$@) openroad -exit -no_init -threads $(call eco_threads,$@) flow/hold_eco.tcl

# Each level takes its final views from the ECO stage (or its threshold swaps and the top's last
# ECO, if asked for), or from the routed database with SLICE_ECO=0 or TOP_ECO=0.
%/final.odb: FORCE
	@flow/stage.sh $@ $(@D)/final.log \
	  "$(call final_from,$@) $(call sdc,$@) $(call block_views,$@) flow/final.tcl $(LOAD) flow/settings/$(call level,$@).tcl" \
	  env $(call run,$@) $(call block_dir,$@) INPUT=$(call final_from,$@) SDC="$(call sdc,$@)" $(OPENROAD) flow/final.tcl
$(B)/$(SLICE)/final.odb: $(call final_from,$(B)/$(SLICE)/final.odb)
$(B)/$(TOP)/final.odb: $(call final_from,$(B)/$(TOP)/final.odb)

%/final.spef %/final.def %/final.v: %/final.odb
	@test -f $@

%/final.gds: %/final.odb FORCE
	@flow/stage.sh $@ $(@D)/stream.log \
	  "$(@D)/final.def flow/stream.sh $(call gds_inputs,$@)" \
	  flow/stream.sh $(call level,$@) $(@D) $(call gds_inputs,$@)

# Picture of the routed layout, for runs/.
%/final.png: %/final.gds flow/gds_picture.py
	$(PYTHON_EXE) flow/gds_picture.py $< $@

gds_inputs = $(if $(filter $(TOP),$(call level,$(1))),$(B)/$(SLICE)/final.gds $(B)/$(SLICE)/$(SLICE).lef)

# The top's stages need the slice's views.
$(B)/$(TOP)/2_floorplan.odb: $(slice_views)
$(B)/$(TOP)/6_cts.odb: $(slice_view_dir)/$(SLICE)/$(SLICE)_clock_SS.txt
$(B)/$(TOP)/final.gds: $(B)/$(SLICE)/final.gds $(foreach corner,$(CORNERS),$(B)/$(SLICE)/$(SLICE)_$(corner).lib)

# Nets that must pass the keep-out, counted from the top netlist for the band height.
top-traffic: $(B)/$(TOP)/1_synth.v
	@env $(call run,$<) INPUT=$< $(OPENROAD) flow/traffic.tcl 2>&1 | grep '^traffic'

# Nets that pass the keep-out on the placed top, against what the corridors beside it carry.
# Each case in tests/cases/traffic/ moves cells of a placed copy, and the count must then fail.
TRAFFIC_CASES := tests/cases/traffic
top-traffic-placed: $(B)/$(TOP)/5_place.odb
	@env $(call run,$<) $(call block_dir,$<) INPUT=$< $(OPENROAD) flow/traffic_placed.tcl 2>&1 | grep '^traffic'; exit $${PIPESTATUS[0]}

top-traffic-cases: $(B)/$(TOP)/5_place.odb
	@mkdir -p $(B)/traffic_cases; status=0; \
	for case in $(wildcard $(TRAFFIC_CASES)/*.tcl); do \
	  name=$$(basename $$case .tcl); \
	  INPUT=$< CASE_OUTPUT=$(B)/traffic_cases/$$name.odb $(OPENROAD) $$case > $(B)/traffic_cases/$$name.log 2>&1 || status=1; \
	  if env $(call run,$<) $(call block_dir,$<) INPUT=$(B)/traffic_cases/$$name.odb $(OPENROAD) flow/traffic_placed.tcl \
	      >> $(B)/traffic_cases/$$name.log 2>&1; then \
	    echo "top-traffic-cases: $$name passed the count"; status=1; \
	  else \
	    echo "top-traffic-cases: $$name caught: $$(grep 'nets pass' $(B)/traffic_cases/$$name.log)"; \
	  fi; \
	done; exit $$status

# One session per corner, so that each view holds its own corner's delays. The views come from
# a routed level with its extracted parasitics, final.odb and final.spef in the folder $(1);
# $(2) names further inputs and $(3) further settings. The hand-off writes the top's the same way.
timing_view = flow/stage.sh $@ $(@D)/abstract_$*.log \
  "$(1)/final.odb $(1)/final.spef $(call sdc,$@) flow/abstract.tcl $(LOAD) flow/settings/$(call level,$@).tcl $(2)" \
  env $(call run,$@) $(3) INPUT=$(1)/final.odb SPEF=$(1)/final.spef SDC="$(call sdc,$@)" CORNER=$* $(OPENROAD) flow/abstract.tcl

$(B)/$(SLICE)/$(SLICE)_%.lib: $(B)/$(SLICE)/final.odb FORCE
	@$(call timing_view,$(B)/$(SLICE))

$(B)/$(SLICE)/$(SLICE).lef $(B)/$(SLICE)/$(SLICE)_clock_SS.txt: $(B)/$(SLICE)/$(SLICE)_SS.lib
$(B)/$(SLICE)/scan_chains.txt: $(B)/$(SLICE)/5_1_global.odb

$(B)/early/$(SLICE)/$(SLICE)_%.lib: $(B)/$(SLICE)/6_cts.odb FORCE
	@flow/stage.sh $@ $(@D)/abstract_$*.log \
	  "$< $(call sdc,$@) flow/abstract.tcl $(LOAD) flow/settings/$(SLICE).tcl" \
	  env $(call run,$@) INPUT=$< SDC="$(call sdc,$@)" CORNER=$* $(OPENROAD) flow/abstract.tcl
	@cp $(B)/$(SLICE)/scan_chains.txt $(@D)/

$(B)/early/$(SLICE)/$(SLICE).lef $(B)/early/$(SLICE)/$(SLICE)_clock_SS.txt \
  $(B)/early/$(SLICE)/scan_chains.txt: $(B)/early/$(SLICE)/$(SLICE)_SS.lib

# ---------------------------------------------------------------------------------------
# CI
# The slice through a quick global placement, then the checks. FAULT names a case in
# tests/cases/ci_place/ that is put into a copy of the run to show the check that catches it.
# ---------------------------------------------------------------------------------------

CI_DIR := $(B)/ci/$(if $(FAULT),$(FAULT),clean)/$(SLICE)
CI_CASES := tests/cases/ci_place
CI_CASE = $(if $(FAULT),$(wildcard $(CI_CASES)/$(FAULT).*))
CI_SDC = $(if $(filter %.sdc,$(CI_CASE)),$(CI_DIR)/ci.sdc,$(call sdc,$(B)/$(SLICE)/x))

ci-place:
	@mkdir -p $(CI_DIR)
	@if [ -n "$(FAULT)" ] && [ -z "$(CI_CASE)" ]; then echo "ci: no case $(CI_CASES)/$(FAULT).*" >&2; exit 1; fi
	@$(if $(filter %.sdc,$(CI_CASE)),cat $(call sdc,$(B)/$(SLICE)/x) $(CI_CASE) > $(CI_DIR)/ci.sdc,rm -f $(CI_DIR)/ci.sdc)
	@$(MAKE) --no-print-directory $(CI_DIR)/5_1_global.odb B=$(B) EFFORT=low
	@$(if $(filter %.tcl,$(CI_CASE)),env $(call run,$(CI_DIR)/x) INPUT=$(CI_DIR)/5_1_global.odb \
	  $(OPENROAD) $(CI_CASE) > $(CI_DIR)/fault.log 2>&1 || { tail -5 $(CI_DIR)/fault.log; exit 1; })
	@env $(call run,$(CI_DIR)/x) INPUT=$(CI_DIR)/$(if $(filter %.tcl,$(CI_CASE)),fault,5_1_global).odb \
	  SDC="$(CI_SDC)" $(OPENROAD) flow/checks.tcl > $(CI_DIR)/checks.log 2>&1; \
	  status=$$?; grep -E '^(check|  - )' $(CI_DIR)/checks.log; \
	  if [ $$status -ne 0 ]; then echo "ci-place: FAILED, see $(CI_DIR)/checks.log"; exit 1; fi

ci-faults: ci-place
	@for fault in $(basename $(notdir $(wildcard $(CI_CASES)/*))); do \
	  mkdir -p $(B)/ci/$$fault/$(SLICE); \
	  cp -p $(B)/ci/clean/$(SLICE)/[1-5]_*.{v,odb,sha256} $(B)/ci/$$fault/$(SLICE)/ 2>/dev/null; \
	  if $(MAKE) --no-print-directory ci-place FAULT=$$fault > /dev/null 2>&1; then \
	    echo "ci-faults: $$fault passed the checks"; status=1; \
	  else \
	    echo "ci-faults: $$fault caught:"; grep -E '^check.*FAIL' $(B)/ci/$$fault/$(SLICE)/checks.log; \
	  fi; \
	done; exit $${status:-0}

# ---------------------------------------------------------------------------------------
# OTHER TARGETS
# model, sim and test are added below by their owners.
# ---------------------------------------------------------------------------------------

-include flow/scan.mk
include model/model.mk
include tb/bench.mk

# The test that CI runs: the bench, mutants and coverage at both levels, the slice through global placement
# with its checks, early sign-off at both levels, the floorplan check with its bad cases, and the
# four-state reset check with its bad cases. The slice is judged by the configuration that it is
# built with and handed over in (slice_signoff).
SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage

.PHONY: test test-bench test-early test-floorplan test-xcheck
test: test-bench ci-place test-early test-floorplan test-xcheck

test-bench:
	signoff run signoff/$(TOP).toml --only $(SIGNOFF_ONLY) --out $(B)/ci/signoff/$(TOP)
	signoff run $(slice_signoff) --only $(SIGNOFF_ONLY) --out $(B)/ci/signoff/$(SLICE)

test-early: ci-place $(B)/$(TOP)/1_synth.v
	signoff run $(slice_signoff) --early $(B)/ci/clean/$(SLICE)/5_1_global.odb --out $(B)/ci/early/$(SLICE)
	signoff run signoff/$(TOP).toml --early $(B)/$(TOP)/1_synth.v --out $(B)/ci/early/$(TOP)

test-floorplan: ci-place
	LEVEL=$(SLICE) ODB=$(B)/ci/clean/$(SLICE)/5_1_global.odb ROUTING_LAYER=M6 \
	  CHAINS=$(B)/ci/clean/$(SLICE)/scan_chains.txt $(OPENROAD) scripts/check_floorplan.tcl
	scripts/check_floorplan_cases.sh $(SLICE) $(B)/ci/clean/$(SLICE)/5_1_global.odb M6 $(B)/ci/floorplan_cases \
	  $(B)/ci/clean/$(SLICE)/scan_chains.txt

# ---------------------------------------------------------------------------------------
# PROJECT CHECKS
# Flat timing across both levels and the targets that sign-off does not measure, on the final
# databases. check-targets reads the commit-loop report that flat-timing writes.
# ---------------------------------------------------------------------------------------

CHECKS := $(B)/checks
FLAT_PARASITICS ?= spef
FLAT_INPUTS = PARASITICS=$(FLAT_PARASITICS) TOP_NETLIST=$(FINAL)/$(TOP)/final.v SLICE_NETLIST=$(FINAL)/$(SLICE)/final.v \
  TOP_SPEF=$(FINAL)/$(TOP)/final.spef SLICE_SPEF=$(FINAL)/$(SLICE)/final.spef REPORTS=$(CHECKS)/flat

# FINAL names the folder that holds each level's final views (LEVEL/final.odb, .v, .spef, .gds).
# In the build they are make's own targets and are brought up to date first. A folder elsewhere,
# such as a copy of a signed-off run, is read as it stands: make would otherwise rebuild every
# stage behind its files.
FINAL ?= $(B)
from_build = $(if $(filter $(abspath $(B)),$(abspath $(FINAL))),$(1))

.PHONY: flat-timing clock-report clock-report-cases check-targets check-cases

# Clock insertion and skew over both levels, and across every slice port at every instance.
CLOCK_INPUTS = PARASITICS=$(FLAT_PARASITICS) TOP_NETLIST=$(B)/$(TOP)/final.v SLICE_NETLIST=$(B)/$(SLICE)/final.v \
  TOP_SPEF=$(B)/$(TOP)/final.spef SLICE_SPEF=$(B)/$(SLICE)/final.spef REPORTS=$(CHECKS)/clock

clock-report: $(B)/$(TOP)/final.odb $(B)/$(SLICE)/final.odb
	@mkdir -p $(CHECKS)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  env $(CLOCK_INPUTS) MODE=$$mode CORNER=$$corner sta -no_splash -exit scripts/clock_report.tcl \
	    > $(CHECKS)/clock_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|CLOCK|ESTIMATE)' $(CHECKS)/clock_$${mode}_$$corner.log; \
	done; done; exit $$status

clock-report-cases: $(B)/$(TOP)/final.odb $(B)/$(SLICE)/final.odb
	env $(CLOCK_INPUTS) CORNER=SS OUT=$(CHECKS)/clock_cases scripts/clock_report_cases.sh

flat-timing: $(call from_build,$(B)/$(TOP)/final.odb $(B)/$(SLICE)/final.odb)
	@mkdir -p $(CHECKS)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  env $(FLAT_INPUTS) SLICE_SDC=constraints/$(SLICE)$(slice_sdc_suffix).$$mode.sdc MODE=$$mode CORNER=$$corner \
	    sta -no_splash -exit scripts/flat_timing.tcl \
	    > $(CHECKS)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|FLAT|ESTIMATE (FLAT|port bits|commit))' $(CHECKS)/flat_$${mode}_$$corner.log; \
	done; done; exit $$status

check-targets:
	@status=0; \
	LEVEL=$(SLICE) ODB=$(B)/$(SLICE)/final.odb ROUTING_LAYER=M6 ROUTED=1 $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	LEVEL=$(TOP) ODB=$(B)/$(TOP)/final.odb ROUTING_LAYER=M7 ROUTED=1 $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	COMMIT_REPORT=$(CHECKS)/flat/commit_loop_func_SS.rpt python3 scripts/check_targets.py || status=1; \
	exit $$status

# Version 2 of the slice budgets from the flat timing's port tables (doc/budgets.rst). BUDGET_SDC
# names the slice constraints that the flat run timed against: version 1 for the derivation of
# runs 59 and 63, version 2 (BUDGET_SDC="$(SLICE_SDC_V2)") for a flat run on a later layout. Each
# case in tests/cases/budget_v2 is a folder of tables that must fail the derivation.
.PHONY: budget-v2 budget-v2-cases slice-v2-timing
BUDGET_SDC ?= $(SLICE_SDC_V1)
budget-v2:
	python3 scripts/budget_v2.py $(CHECKS)/flat $(BUDGET_SDC) > $(CHECKS)/budget_v2.txt; \
	  status=$$?; cat $(CHECKS)/budget_v2.txt; exit $$status

# The top's hold ECO list (flow/settings/attribute_cache_hold_eco_list.tcl, committed) from the
# flat timing's hold tables and sign-off's hold reports of the top's final views. Each case in
# tests/cases/hold_eco_list is a folder of tables that must fail it.
.PHONY: hold-eco-list hold-eco-list-cases
HOLD_ECO_SIGNOFF ?= $(B)/signoff/$(TOP)/timing
hold-eco-list:
	python3 scripts/hold_eco_list.py $(CHECKS)/flat $(HOLD_ECO_SIGNOFF) > $(B)/hold_eco_list.tcl && \
	  mv $(B)/hold_eco_list.tcl flow/settings/$(TOP)_hold_eco_list.tcl
hold-eco-list-cases:
	@status=0; for case in tests/cases/hold_eco_list/*/; do \
	  if python3 scripts/hold_eco_list.py $$case > /dev/null 2> $(B)/hold_eco_list_case.txt; then \
	    echo "hold-eco-list-cases: $$case passed"; status=1; \
	  else echo "hold-eco-list-cases: $$case failed: $$(cat $(B)/hold_eco_list_case.txt)"; fi; \
	done; exit $$status

# The slice's views against the slice itself, each corner in sessions of its own: the slice's own
# clock-to-output arrivals and input slacks (scripts/view_probe.tcl) beside the same through its
# view with the top's derates (scripts/view_probe_view.tcl, in a wrapper from
# scripts/view_wrapper.py), and their differences (scripts/view_probe_compare.py), from which the
# top's derates on the views and the uncertainty at the slices' clock pins come; VIEW_EARLY and
# VIEW_LATE are the derates on the view (the top's by default; 0.95 and 1.05 read the view as it
# is). A probe that prints figures, not a check; it fails only where a step cannot run.
.PHONY: view-probe
VIEW_EARLY ?= 0.88
VIEW_LATE ?= 1.08
view-probe: $(call from_build,$(B)/$(SLICE)/final.odb $(B)/$(SLICE)/$(SLICE)_SS.lib)
	@mkdir -p $(CHECKS)/view_probe
	@python3 scripts/view_wrapper.py $(FINAL)/$(SLICE)/final.v > $(CHECKS)/view_probe/wrapper.v
	@status=0; for corner in SS TT FF; do \
	  env LEVEL=$(SLICE) OUT=$(CHECKS)/view_probe/ BLOCK_DIR=$(B) INPUT=$(FINAL)/$(SLICE)/final.odb SPEF=$(FINAL)/$(SLICE)/final.spef \
	    SDC=constraints/$(SLICE).v2.func.sdc CORNER=$$corner $(OPENROAD) scripts/view_probe.tcl \
	    > $(CHECKS)/view_probe/slice_$$corner.log 2>&1 || status=1; \
	  env VIEW_EARLY=$(VIEW_EARLY) VIEW_LATE=$(VIEW_LATE) VIEW=$(FINAL)/$(SLICE)/$(SLICE)_$$corner.lib VIEW_LEF=$(FINAL)/$(SLICE)/$(SLICE).lef \
	    TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef WRAPPER=$(CHECKS)/view_probe/wrapper.v \
	    CORNER=$$corner $(OPENROAD) scripts/view_probe_view.tcl > $(CHECKS)/view_probe/view_$$corner.log 2>&1 || status=1; \
	  grep -E '^(corner|worst)' $(CHECKS)/view_probe/slice_$$corner.log || status=1; \
	  python3 scripts/view_probe_compare.py $(CHECKS)/view_probe/slice_$$corner.log $(CHECKS)/view_probe/view_$$corner.log || status=1; \
	done; exit $$status

# The comparison of the view probe stopping on each bad log in tests/cases/view_probe.
.PHONY: view-probe-cases
view-probe-cases:
	@mkdir -p $(B)
	@status=0; for case in no_input_section unparsed_line other_ports; do \
	  if python3 scripts/view_probe_compare.py tests/cases/view_probe/slice.log tests/cases/view_probe/$$case.log \
	    > /dev/null 2> $(B)/view_probe_case.txt; then echo "view-probe-cases: $$case passed"; status=1; \
	  else echo "view-probe-cases: $$case failed: $$(cat $(B)/view_probe_case.txt)"; fi; \
	done; exit $$status

# The slice's final views timed with the constraints of version 2, each mode and corner in a
# session of its own; fails on any negative slack.
slice-v2-timing: $(call from_build,$(B)/$(SLICE)/final.odb)
	@mkdir -p $(CHECKS)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  env LEVEL=$(SLICE) OUT=$(CHECKS)/ BLOCK_DIR=$(B) INPUT=$(FINAL)/$(SLICE)/final.odb SPEF=$(FINAL)/$(SLICE)/final.spef \
	    SDC=constraints/$(SLICE).v2.$$mode.sdc CORNER=$$corner $(OPENROAD) scripts/slice_timing.tcl \
	    > $(CHECKS)/slice_v2_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|SLACK)' $(CHECKS)/slice_v2_$${mode}_$$corner.log; \
	done; done; exit $$status

budget-v2-cases:
	@status=0; for case in tests/cases/budget_v2/*/; do \
	  if python3 scripts/budget_v2.py $$case $(SLICE_SDC_V1) > /dev/null 2> $(B)/budget_v2_case.txt; then \
	    echo "budget-v2-cases: $$case passed"; status=1; \
	  else echo "budget-v2-cases: $$case failed: $$(cat $(B)/budget_v2_case.txt)"; fi; \
	done; exit $$status

check-cases: $(B)/$(TOP)/final.odb $(B)/$(SLICE)/final.odb
	env $(FLAT_INPUTS) SLICE_SDC=constraints/$(SLICE)$(slice_sdc_suffix).func.sdc MODE=func CORNER=SS OUT=$(CHECKS)/cases SLICE_ODB=$(B)/$(SLICE)/final.odb \
	  TOP_ODB=$(B)/$(TOP)/final.odb COMMIT_REPORT=$(CHECKS)/flat/commit_loop_func_SS.rpt scripts/check_cases.sh

# The interface document's port tables and register map against the RTL: each level's ports as
# yosys reads them for synthesis, and the register block's address decode. Each case in
# tests/cases/interface is a faulty copy of the document, or an RTL file added to the slice's list,
# that must fail with the line that its "expect:" comment gives.
.PHONY: interface-check interface-check-cases
interface_check = RTL_$(SLICE)="$(RTL_$(SLICE))$(2)" RTL_$(TOP)="$(RTL_$(TOP))" python3 scripts/interface_check.py $(1)

interface-check:
	@$(call interface_check,doc/interface.rst)

interface-check-cases:
	@status=0; for case in tests/cases/interface/*; do \
	  expect=$$(sed -n 's/^.*expect: //p' $$case); \
	  if [ "$${case##*.}" = sv ]; then document=doc/interface.rst extra=" $$case"; else document=$$case extra=; fi; \
	  if output=$$($(call interface_check,$$document,$$extra) 2>&1); then \
	    echo "interface-check-cases: $$case passed"; status=1; \
	  elif [ -z "$$expect" ] || ! grep -qF -- "$$expect" <<< "$$output"; then \
	    echo "interface-check-cases: $$case failed, but not with '$$expect':"; grep -E '^(MISMATCH|FAIL)' <<< "$$output"; status=1; \
	  else echo "interface-check-cases: $$case failed: $$(grep -F -- "$$expect" <<< "$$output" | head -1)"; fi; \
	done; exit $$status

MODES := func shift

# The slice's constraint set in each version, func before shift. Version 2 is taken once any of
# its files exists, and from then on every one of them must.
SLICE_SDC_V1 ?= constraints/$(SLICE).func.sdc constraints/$(SLICE).shift.sdc
SLICE_SDC_V2 ?= constraints/$(SLICE).v2.func.sdc constraints/$(SLICE).v2.shift.sdc
SLICE_SDC_VERSIONS ?= 1 $(if $(wildcard $(SLICE_SDC_V2)),2)

# Every timing exception in each mode's constraints, every version of the slice's included, with
# what it matches in the level's final netlist. The top is linked with the slice's slow view. Each
# review writes the register data pins that its mode times, and a shift review fails on any that
# the func review of the same level and version times and it does not.
.PHONY: exception-review exception-review-cases
review_slice_sdc = $(foreach version,$(SLICE_SDC_VERSIONS),$(SLICE_SDC_V$(version)))
review_endpoints = $(CHECKS)/exceptions/$(notdir $(1:.sdc=.endpoints))
review = env LEVEL=$(1) MODE=$(if $(3),$(3),$(lastword $(subst ., ,$(basename $(2))))) NETLIST=$(FINAL)/$(1)/final.v SDC=$(2) \
  ENDPOINTS=$(4) FUNC_ENDPOINTS=$(5) $(if $(filter $(TOP),$(1)),VIEWS=$(FINAL)/$(SLICE)/$(SLICE)_SS.lib) \
  sta -no_splash -exit scripts/exception_review.tcl

exception-review: $(call from_build,$(B)/$(SLICE)/final.odb $(B)/$(TOP)/final.odb $(B)/$(SLICE)/$(SLICE)_SS.lib)
	@mkdir -p $(CHECKS)/exceptions && rm -f $(CHECKS)/exceptions/*.endpoints
	@status=0; \
	$(foreach sdc,$(review_slice_sdc),$(call review,$(SLICE),$(sdc),,$(call review_endpoints,$(sdc)),$(call review_endpoints,$(subst .shift.,.func.,$(sdc)))) \
	    > $(CHECKS)/exceptions/$(notdir $(sdc:.sdc=.txt)) 2>&1 || status=1; \
	  grep -E '^(FAIL|REVIEW|no |endpoints)' $(CHECKS)/exceptions/$(notdir $(sdc:.sdc=.txt)) | sed 's|^|$(notdir $(sdc)): |';) \
	$(foreach mode,$(MODES),$(call review,$(TOP),constraints/$(TOP).$(mode).sdc,,$(CHECKS)/exceptions/$(TOP).$(mode).endpoints,$(CHECKS)/exceptions/$(TOP).func.endpoints) \
	    > $(CHECKS)/exceptions/$(TOP).$(mode).txt 2>&1 || status=1; \
	  grep -E '^(FAIL|REVIEW|no |endpoints)' $(CHECKS)/exceptions/$(TOP).$(mode).txt | sed 's|^|$(TOP).$(mode).sdc: |';) \
	exit $$status

# Each case is added to the end of the built slice's constraints of its mode (a case NAME.shift.sdc
# to the shift file, any other to the func file) and must fail the review. Shift cases are judged
# against a func review of the same netlist, which must pass.
slice_mode_sdc = constraints/$(SLICE)$(slice_sdc_suffix).$(1).sdc
exception-review-cases: $(call from_build,$(B)/$(SLICE)/final.odb)
	@mkdir -p $(CHECKS)/exception_cases && rm -f $(CHECKS)/exception_cases/*.endpoints
	@status=0; cases=$(CHECKS)/exception_cases; \
	if ! $(call review,$(SLICE),$(call slice_mode_sdc,func),func,$$cases/func.endpoints) > $$cases/func.txt 2>&1; then \
	  echo "exception-review-cases: the func review that shift cases are judged against failed, see $$cases/func.txt"; status=1; \
	fi; \
	for case in tests/cases/exception_review/*.sdc; do \
	  name=$$(basename $$case .sdc); \
	  case $$name in *.shift) mode=shift;; *) mode=func;; esac; \
	  sdc=$$cases/$${name%.shift}.$$mode.sdc; \
	  cat $(call slice_mode_sdc,$$mode) $$case > $$sdc; \
	  if $(call review,$(SLICE),$$sdc,$$mode,$$cases/$$name.endpoints,$$cases/func.endpoints) > $$cases/$$name.txt 2>&1; then \
	    echo "exception-review-cases: $$name passed the review"; status=1; \
	  else \
	    echo "exception-review-cases: $$name failed:"; grep '^FAIL' $$cases/$$name.txt; \
	  fi; \
	done; exit $$status

# One clock gate driving one scan flop in shift mode. With the case on the scan_en port the flop's
# D and SI must have no check, and with the case on the flop's SE pin alone both must be timed.
.PHONY: shift-case
shift_case = SDC=tests/cases/shift_clock_gate/$(1).sdc sta -no_splash -exit tests/cases/shift_clock_gate/time.tcl > $(B)/shift_case_$(1).log 2>&1
shift-case:
	@mkdir -p $(B); status=0; \
	if $(call shift_case,port); then echo "shift-case: the case on scan_en timed the flop, see $(B)/shift_case_port.log"; status=1; \
	else echo "shift-case: case on the scan_en port: $$(grep '^SHIFT CASE' $(B)/shift_case_port.log)"; fi; \
	if $(call shift_case,scan_flops); then echo "shift-case: case on the flop's SE: $$(grep '^SHIFT CASE' $(B)/shift_case_scan_flops.log)"; \
	else echo "shift-case: the case on the flop's SE left it untimed, see $(B)/shift_case_scan_flops.log"; status=1; fi; \
	exit $$status

# Scan shift through every chain of the final netlists, the top's through the slices'.
.PHONY: scan-sim-final
scan-sim-final: $(B)/$(TOP)/final.odb $(B)/$(SLICE)/final.odb
	B=$(B) SCAN_WORK=$(B)/scan/final_$(SLICE) scripts/scan_shift.sh $(SLICE) $(B)/$(SLICE)/final.v $(B)/$(SLICE)/scan_chains.txt
	B=$(B) SCAN_WORK=$(B)/scan/final_$(TOP) SLICE_NETLIST=$(B)/$(SLICE)/final.v \
	  scripts/scan_shift.sh $(TOP) $(B)/$(TOP)/final.v $(B)/$(TOP)/scan_chains.txt

# Four-state reset check of the top RTL in Icarus, then its bad cases, each of which must fail.
test-xcheck:
	scripts/reset_xcheck.sh
	scripts/reset_xcheck.sh --cases

# ---------------------------------------------------------------------------------------
# SIGN-OFF
# Both levels to GDS with the slice's views, sign-off at the slice and then at the top, and the
# project's own checks. Every step runs, and the target fails if any of them failed.
# ---------------------------------------------------------------------------------------

.PHONY: signoff slice-views pictures
pictures: $(B)/$(SLICE)/final.png $(B)/$(TOP)/final.png
slice-views: $(foreach corner,$(CORNERS),$(B)/$(SLICE)/$(SLICE)_$(corner).lib)

signoff: slice-gds slice-views top-gds
	@status=0; \
	signoff run $(slice_signoff) || status=1; \
	signoff run signoff/$(TOP).toml || status=1; \
	for check in flat-timing clock-report check-targets scan-sim-final test-xcheck; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; exit $$status

# ---------------------------------------------------------------------------------------
# HAND-OFF
# Both levels as chip integration takes them, from the final views in FINAL: database, GDS,
# LEF, Liberty at every corner, netlist, SPEF and the SDC of each mode, the slice's constraints
# in every version, the flat timing reports and a README that lists each file with its source
# run. SLICE_RUN and TOP_RUN name the runs (runs/runs.csv) that made the final views. The flat
# timing's verdict is handed over as it stands, but a run that stopped before its reports were
# written fails the hand-off.
# ---------------------------------------------------------------------------------------

.PHONY: handoff handoff-inputs handoff-views handoff-cases
HANDOFF := $(B)/handoff
SLICE_RUN ?=
TOP_RUN ?=
TOP_SDC := $(foreach mode,$(MODES),constraints/$(TOP).$(mode).sdc) constraints/scan_ports.tcl

handoff_finals = $(foreach level,$(SLICE) $(TOP),$(addprefix $(FINAL)/$(level)/,final.odb final.gds final.v final.spef))
handoff_views = $(foreach level,$(SLICE) $(TOP),$(HANDOFF)/$(level)/$(level).lef \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib))

handoff: handoff-inputs
	@rm -rf $(HANDOFF)/$(SLICE)/constraints $(HANDOFF)/$(TOP)/constraints $(HANDOFF)/flat_timing
	@$(MAKE) --no-print-directory handoff-views
	@for level in $(SLICE) $(TOP); do \
	  for kind in odb gds v spef; do cp $(FINAL)/$$level/final.$$kind $(HANDOFF)/$$level/$$level.$$kind || exit 1; done; \
	done
	@$(foreach version,$(SLICE_SDC_VERSIONS),mkdir -p $(HANDOFF)/$(SLICE)/constraints/v$(version) && \
	  $(foreach mode,$(MODES),cp $(filter %.$(mode).sdc,$(SLICE_SDC_V$(version))) \
	    $(HANDOFF)/$(SLICE)/constraints/v$(version)/$(SLICE).$(mode).sdc &&) true &&) true
	@mkdir -p $(HANDOFF)/$(TOP)/constraints && cp $(TOP_SDC) $(HANDOFF)/$(TOP)/constraints/
	@$(MAKE) --no-print-directory flat-timing FINAL=$(FINAL) CHECKS=$(HANDOFF)/flat_timing > $(HANDOFF)/flat_timing.txt 2>&1 || true
	@for mode in $(MODES); do for corner in SS FF; do \
	  for report in setup_$${mode}_$$corner.rpt hold_$${mode}_$$corner.rpt ports_$${mode}_$$corner.txt; do \
	    test -s $(HANDOFF)/flat_timing/flat/$$report || { echo "handoff: flat timing wrote no $$report, see $(HANDOFF)/flat_timing/flat_$${mode}_$$corner.log" >&2; exit 1; }; \
	  done; \
	done; done
	@mv $(HANDOFF)/flat_timing.txt $(HANDOFF)/flat_timing/summary.txt
	@HANDOFF=$(HANDOFF) FINAL=$(FINAL) SLICE_RUN="$(SLICE_RUN)" TOP_RUN="$(TOP_RUN)" \
	  SLICE_SDC_VERSIONS="$(SLICE_SDC_VERSIONS)" $(foreach version,1 2,SLICE_SDC_V$(version)="$(SLICE_SDC_V$(version))") \
	  TOP_SDC="$(TOP_SDC)" scripts/handoff_readme.sh
	@echo "handoff: $(HANDOFF)/README.rst"

# Every input is checked before anything is written, and a missing one stops the hand-off.
handoff-inputs: $(call from_build,$(handoff_finals))
	@status=0; \
	for run in SLICE_RUN=$(SLICE_RUN) TOP_RUN=$(TOP_RUN); do \
	  case $$run in *=) echo "handoff: $${run%=} is not set; name the run that made its final views (runs/runs.csv)" >&2; status=1;; esac; \
	done; \
	for file in $(handoff_finals) $(TOP_SDC); do \
	  test -f $$file || { echo "handoff: $$file does not exist" >&2; status=1; }; \
	done; \
	$(foreach version,$(SLICE_SDC_VERSIONS), \
	  $(if $(SLICE_SDC_V$(version)),,echo "handoff: SLICE_SDC_V$(version) names no files for slice constraints version $(version)" >&2; status=1;) \
	  $(foreach mode,$(MODES),file="$(filter %.$(mode).sdc,$(SLICE_SDC_V$(version)))"; \
	    test -n "$$file" -a -f "$$file" || { status=1; \
	      echo "handoff: slice constraints version $(version), mode $(mode): $${file:-no file} does not exist" >&2; };)) \
	$(if $(filter 2,$(SLICE_SDC_VERSIONS)),,echo "handoff: slice constraints version 2 ($(SLICE_SDC_V2)) not written yet, version 1 alone is handed over";) \
	exit $$status

handoff-views: $(handoff_views)

$(HANDOFF)/$(SLICE)/$(SLICE)_%.lib: FORCE
	@$(call timing_view,$(FINAL)/$(SLICE))

# The top's views read the slice's views of the same corner from the hand-off.
$(HANDOFF)/$(TOP)/$(TOP)_%.lib: $(HANDOFF)/$(SLICE)/$(SLICE)_%.lib $(HANDOFF)/$(SLICE)/$(SLICE).lef FORCE
	@$(call timing_view,$(FINAL)/$(TOP),$(HANDOFF)/$(SLICE)/$(SLICE).lef $(HANDOFF)/$(SLICE)/$(SLICE)_$*.lib,BLOCK_DIR=$(HANDOFF))

$(HANDOFF)/%.lef: $(HANDOFF)/%_SS.lib
	@test -f $@

# Each case holds make settings under which the hand-off must stop before it writes anything,
# with the same FINAL, SLICE_RUN and TOP_RUN as a hand-off that passes the check.
handoff-cases: handoff-inputs
	@status=0; for case in tests/cases/handoff/*.mk; do \
	  if eval '$(MAKE) --no-print-directory handoff-inputs' $$(grep -v '^#' $$case) > $(B)/handoff_case.log 2>&1; then \
	    echo "handoff-cases: $$case passed the input check"; status=1; \
	  else \
	    echo "handoff-cases: $$case stopped the hand-off:"; grep '^handoff:' $(B)/handoff_case.log; \
	  fi; \
	done; exit $$status

clean-flow:
	rm -rf $(B)/$(SLICE) $(B)/$(TOP) $(B)/ci

FORCE:

# Stage outputs are kept, also where a pattern rule made them on the way.
.SECONDARY:
