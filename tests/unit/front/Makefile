# ============================================================================
# Makefile
# Front-end unit testbenches
# ============================================================================
ROOT    := ../../..
OUT     := $(ROOT)/build/front/unit
RTL     := $(ROOT)/rtl
VECTORS := $(abspath $(OUT)/vectors)
MODELS  := fakeram_256x64.sv $(ROOT)/tb/models/fakeram7_128x64.sv ICGx1_ASAP7_75t_L.sv
VFLAGS  := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert -O2

GATE      := $(RTL)/ienc_clock_gate.sv ICGx1_ASAP7_75t_L.sv
REGS      := $(RTL)/ienc_pkg.sv $(GATE) $(RTL)/ienc_front_size_check.sv $(RTL)/ienc_regs.sv
RESET     := $(RTL)/ienc_reset_sync.sv DFFHQx4_ASAP7_75t_L.sv
FIFO      := $(RTL)/ienc_sync.sv $(RESET) $(GATE) $(RTL)/ienc_isp_fifo.sv
ANALYSIS  := $(RTL)/ienc_sram_256x64.sv $(RTL)/ienc_preanalysis.sv $(RTL)/ienc_complexity_maps.sv
FRONT     := $(RTL)/ienc_pkg.sv $(RTL)/ienc_sram_256x64.sv $(RTL)/ienc_sram_128x64.sv \
             $(RTL)/ienc_clock_gate.sv $(RTL)/ienc_sync.sv $(RTL)/ienc_front_size_check.sv $(RTL)/ienc_regs.sv \
             $(RTL)/ienc_isp_fifo.sv $(RTL)/ienc_preanalysis.sv $(RTL)/ienc_complexity_maps.sv \
             $(RTL)/ienc_rate_control.sv $(RTL)/ienc_mb_input.sv $(RTL)/ienc_pingpong.sv \
             $(RTL)/ienc_front.sv

TESTS := regs resets isp_fifo preanalysis maps front

.PHONY: all faults lint cells vectors $(TESTS) $(addprefix fault_,$(TESTS))
all: $(TESTS)

SOURCES_regs        := $(REGS)
SOURCES_resets      := $(REGS) $(RESET)
SOURCES_isp_fifo    := $(FIFO)
SOURCES_preanalysis := $(RTL)/ienc_pkg.sv $(RTL)/ienc_clock_gate.sv $(ANALYSIS) $(MODELS)
SOURCES_maps        := $(RTL)/ienc_sram_256x64.sv $(RTL)/ienc_complexity_maps.sv fakeram_256x64.sv
SOURCES_front       := $(FRONT) $(MODELS)

ARGS_preanalysis := +vectors=$(VECTORS)/analysis.hex
ARGS_front       := +vectors=$(VECTORS)/front.hex

vectors: $(VECTORS)/front.hex

$(VECTORS)/front.hex: gen_vectors.py $(wildcard $(ROOT)/model/*.py)
	python3 gen_vectors.py $(VECTORS)

preanalysis front: vectors

$(TESTS): %:
	mkdir -p $(OUT)/$*
	verilator $(VFLAGS) --top-module tb_$* -Mdir $(OUT)/$* -o Vtb $(SOURCES_$*) tb_$*.sv > $(OUT)/$*/build.log 2>&1 || (tail -20 $(OUT)/$*/build.log; false)
	$(OUT)/$*/Vtb $(ARGS_$*) $(PLUSARGS) | tee $(OUT)/$*/run.log | tail -5
	grep -q "^BENCH PASS" $(OUT)/$*/run.log

# every bench must fail on its deliberate bad input
faults: $(addprefix fault_,$(TESTS))

$(addprefix fault_,$(TESTS)): fault_%: %
	$(OUT)/$*/Vtb $(ARGS_$*) +fault > $(OUT)/$*/fault.log || true
	grep -q "^BENCH FAIL" $(OUT)/$*/fault.log
	@echo "$* fails with +fault"

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM $(FRONT) $(MODELS) --top-module ienc_front
	yosys -q -p "read_slang $(FRONT) $(MODELS) --top ienc_front"

cells:
	sh cells.sh
