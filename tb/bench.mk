TB_BUILD  := build/tb
TB_TOP    := attribute_cache_tb
TB_EXE    := $(TB_BUILD)/obj/V$(TB_TOP)
TB_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_BENCH  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TB_MODELS := $(wildcard sim/*.sv)
TB_TESTS  := hits misses same_ray east_stall full install bad_fill reset_core reset_ring registers latency workload \
             reset_sweep spread long_stream miss_race wake_bound \
             core_reset_at_capture sustained_same_ray_bursts sustained_random_rays chain_with_stalled_lane \
             two_ray_parked_chains hit_latency_each_slice wake_fairness ordering_flagged_wait replay_port_wait
TEST      ?= $(TB_TESTS)
SEED      ?= 1
LENGTH    ?= 100
PERIOD_NS ?= 1.176
TB_THREADS ?= 2

$(TB_EXE): $(TB_MODELS) $(TB_RTL) $(TB_BENCH) design.json $(wildcard rtl/*/*.sv)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  -Irtl/common -Irtl/slice -Irtl/top --top-module $(TB_TOP) -Mdir $(TB_BUILD)/obj \
	  $(TB_MODELS) $(TB_RTL) $(TB_BENCH) > $(TB_BUILD)/build.log 2>&1 \
	  || (tail -40 $(TB_BUILD)/build.log; exit 1)

.PHONY: sim sim-build
sim-build: $(TB_EXE)

# Each run leaves its log in build/tb/TEST.log and prints its figures and last line. A run may name
# several tests, comma-separated, as sign-off's runs do. LENGTH scales the newer tests, in percent.
sim: $(TB_EXE)
	@status=0; \
	for test in $(TEST); do \
	  start=$$(date +%s.%N); \
	  $(TB_EXE) +verilator+seed+$(SEED) +test=$$test +seed=$(SEED) +length=$(LENGTH) +period_ns=$(PERIOD_NS) > $(TB_BUILD)/$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  grep -h '^FIGURE' $(TB_BUILD)/$$test.log; \
	  last=$$(grep -h 'BENCH' $(TB_BUILD)/$$test.log | tail -1); \
	  printf '%-24s %6.2f s  %s\n' $$test $$seconds "$${last:-no verdict}"; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status
