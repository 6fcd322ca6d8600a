# TESTBENCH
BENCH_DIR := build/bench
BENCH_DESIGN := designs/moray_l2c.json
BENCH_PERIOD := 1.111
BENCH_JOBS := 2

# Design files, then the fault package that the macro models import, then the models and the bench
BENCH_SOURCES = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); \
  b = d["bench"]; pkg = [f for f in b["files"] if f.endswith("_pkg.sv")]; \
  print(" ".join(d["files"] + pkg + ["models/fakeram_256x64.v", "models/fakeregfile_64x64.v"] + [f for f in b["files"] if f not in pkg]))')
BENCH_RUNS = $(shell python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' | tr ' ' ':')

$(BENCH_DIR)/obj/bench: $(BENCH_DESIGN) $(wildcard rtl/*.sv tb/*.sv tb/*.svh models/*.v)
	rm -rf $(BENCH_DIR)/obj
	mkdir -p $(BENCH_DIR)
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-UNOPTFLAT --x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups $(BENCH_JOBS) \
	  --top-module moray_l2c_tb -Itb --Mdir $(BENCH_DIR)/obj -o bench $(BENCH_SOURCES) > $(BENCH_DIR)/verilate.log 2>&1 \
	  || (grep '%Error' $(BENCH_DIR)/verilate.log | head -20; false)
	$(MAKE) -s -C $(BENCH_DIR)/obj -f Vmoray_l2c_tb.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > $(BENCH_DIR)/compile.log 2>&1 \
	  || (tail -20 $(BENCH_DIR)/compile.log; false)

.PHONY: bench bench-one

# A run passes when its last line is BENCH PASS and no line reports BENCH FAIL
bench: $(BENCH_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ':' ' '); \
	  log=$(BENCH_DIR)/$$(echo $$args | tr -d '+' | tr ' =' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/bench $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(python3 -c "import time; print(f'{time.time() - $$start:.1f}')"); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS  $$args  ($$seconds s)"; \
	  else \
	    echo "FAIL  $$args  ($$seconds s): $$(grep -m1 'BENCH FAIL' $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

bench-one: $(BENCH_DIR)/obj/bench
	$(BENCH_DIR)/obj/bench +test=$(T) +period_ns=$(BENCH_PERIOD) | tee $(BENCH_DIR)/$(T).log
	@test "$$(grep -v '^- ' $(BENCH_DIR)/$(T).log | tail -1)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$(T).log
