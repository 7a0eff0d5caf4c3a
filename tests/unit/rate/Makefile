# ============================================================================
# Makefile
# Rate controller unit testbench
# ============================================================================
ROOT    := ../../..
OUT     ?= $(ROOT)/build/rate/unit
RTL     := $(ROOT)/rtl
VECTORS := $(abspath $(OUT)/vectors)
VFLAGS  := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert -O2
SOURCES := $(RTL)/ienc_pkg.sv $(RTL)/ienc_clock_gate.sv $(ROOT)/tests/unit/front/ICGx1_ASAP7_75t_L.sv \
           $(RTL)/ienc_rate_control.sv

.PHONY: all rate fault vectors

all: rate

vectors: $(VECTORS)/rate.hex

$(VECTORS)/rate.hex: gen_vectors.py $(ROOT)/tests/conformance/guard_replay.py $(wildcard $(ROOT)/model/*.py)
	python3 gen_vectors.py $(VECTORS)

$(OUT)/Vtb: tb_rate.sv $(SOURCES)
	mkdir -p $(OUT)
	verilator $(VFLAGS) --top-module tb_rate -Mdir $(OUT)/obj -o ../Vtb $(SOURCES) tb_rate.sv > $(OUT)/build.log 2>&1 \
		|| (tail -20 $(OUT)/build.log; false)

rate: vectors $(OUT)/Vtb
	$(OUT)/Vtb +vectors=$(VECTORS)/rate.hex | tee $(OUT)/run.log | tail -5
	grep -q "^BENCH PASS" $(OUT)/run.log

# the bench must fail on its deliberate bad input
fault: vectors $(OUT)/Vtb
	$(OUT)/Vtb +vectors=$(VECTORS)/rate.hex +fault > $(OUT)/fault.log || true
	grep -q "^BENCH FAIL" $(OUT)/fault.log
	@echo "rate fails with +fault"
