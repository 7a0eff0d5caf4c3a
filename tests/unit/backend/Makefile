# ============================================================================
# Makefile
# Backend unit tests: block counter, CAVLC coder and packer
# ============================================================================
ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/backend
JOBS     ?= 2
RTL      := $(ROOT)/rtl
VERILATE := verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style

CAVLC_TABLES := $(RTL)/ienc_cavlc_level.sv $(RTL)/ienc_cavlc_run_before.sv \
                $(RTL)/ienc_cavlc_total_zeros.sv $(RTL)/ienc_cavlc_coeff_token.sv \
                $(RTL)/ienc_cavlc_analysis.sv

.PHONY: all block_bits block_bits_bad

all: model block_bits cavlc tail8x8 tail_reads packer stream packer_reset cavlc_reset cavlc_ports

# ----------------------------------------------------------------------------
# Block counter
# ----------------------------------------------------------------------------
$(BUILD)/obj_block_bits/block_bits_tb: $(CAVLC_TABLES) $(RTL)/ienc_cavlc_block_bits.sv block_bits_tb.sv
	mkdir -p $(BUILD)
	$(VERILATE) --top-module block_bits_tb -Mdir $(BUILD)/obj_block_bits -o block_bits_tb $^ > $(BUILD)/block_bits_build.log

block_bits: $(BUILD)/obj_block_bits/block_bits_tb
	python3 gen_block_vectors.py --seed 1 --count 6000 $(BUILD)/block_vectors.hex
	$< +vectors=$(BUILD)/block_vectors.hex | tee $(BUILD)/block_bits.log
	$< +vectors=$(BUILD)/block_vectors.hex +gaps | tee $(BUILD)/block_bits_gaps.log
	grep -q "BENCH PASS" $(BUILD)/block_bits.log
	grep -q "BENCH PASS" $(BUILD)/block_bits_gaps.log

# one expected length is wrong on purpose, so the bench must fail
block_bits_bad: $(BUILD)/obj_block_bits/block_bits_tb
	python3 gen_block_vectors.py --seed 2 --count 500 --corrupt $(BUILD)/block_vectors_bad.hex
	$< +vectors=$(BUILD)/block_vectors_bad.hex | tee $(BUILD)/block_bits_bad.log
	grep -q "BENCH FAIL" $(BUILD)/block_bits_bad.log

# ----------------------------------------------------------------------------
# CAVLC coder
# ----------------------------------------------------------------------------
CAVLC_RTL := $(RTL)/ienc_pkg.sv $(CAVLC_TABLES) $(RTL)/ienc_cavlc_exp_golomb.sv \
             $(RTL)/ienc_cavlc_accumulator.sv $(RTL)/ienc_cavlc_reader.sv \
             $(RTL)/ienc_cavlc_block_coder.sv $(RTL)/ienc_cavlc.sv

.PHONY: cavlc cavlc_bad tail_bad

$(BUILD)/obj_cavlc/cavlc_tb: $(CAVLC_RTL) cavlc_tb.sv
	mkdir -p $(BUILD)
	$(VERILATE) --top-module cavlc_tb -Mdir $(BUILD)/obj_cavlc -o cavlc_tb $^ > $(BUILD)/cavlc_build.log

# case, seed, bench options
define cavlc_run
	python3 gen_cavlc_vectors.py --case $(1) --seed $(2) $(BUILD)/cavlc_$(1)_$(2)
	$(BUILD)/obj_cavlc/cavlc_tb +prefix=$(BUILD)/cavlc_$(1)_$(2) $(3) | tee $(BUILD)/cavlc_$(1)_$(2).log
	grep -q "BENCH DONE" $(BUILD)/cavlc_$(1)_$(2).log
	python3 check_cavlc.py $(BUILD)/cavlc_$(1)_$(2)_expected.json $(BUILD)/cavlc_$(1)_$(2)_chunks.log
endef

# Banks are handed over every 464 cycles, as stage 1 does. The tail, from a
# hand-over to the 63rd bit of that macroblock leaving, may take 33 cycles.
TAIL := +period=464 +tail_limit=33

cavlc: $(BUILD)/obj_cavlc/cavlc_tb
	$(call cavlc_run,random,1,$(TAIL))
	$(call cavlc_run,random,2,+stall)
	$(call cavlc_run,random,3,+gaps +stall)
	$(call cavlc_run,headers,4,$(TAIL))
	$(call cavlc_run,worst,5,$(TAIL))
	$(call cavlc_run,tail,8,$(TAIL))
	$(call cavlc_run,tail,9,$(TAIL))

# Directed cases of the word completion, with macroblocks every 545 cycles:
# the 8x8 case with its bits in the last block and 16 single-level luma
# blocks must reach the 63rd bit within 24 cycles of the hand-over, and the
# cases with the most bank reads ahead of that bit within 33.
.PHONY: tail8x8 tail_reads

tail8x8: $(BUILD)/obj_cavlc/cavlc_tb
	$(call cavlc_run,tail8x8,10,+period=545 +tail_limit=24)

tail_reads: $(BUILD)/obj_cavlc/cavlc_tb
	$(call cavlc_run,reads,11,+period=545 +tail_limit=33)

# the chroma case of tail_reads takes 33 cycles, so a limit of 32 must fail
tail_bad: $(BUILD)/obj_cavlc/cavlc_tb
	python3 gen_cavlc_vectors.py --case reads --seed 11 $(BUILD)/tail_bad
	$< +prefix=$(BUILD)/tail_bad +period=545 +tail_limit=32 | tee $(BUILD)/tail_bad.log
	grep -q "BENCH FAIL" $(BUILD)/tail_bad.log

# The argued bound: the fewest bits a read and a group over every pattern,
# and the most reads ahead of the 65th bit over every block arrangement.
# It takes about three minutes.
.PHONY: bound bound_bad

bound:
	python3 bound.py --limit 33

# the bound is 33 cycles, so a limit of 32 must fail
bound_bad:
	! python3 bound.py --limit 32

# one level in the bank differs from the reference, so the check must fail
cavlc_bad: $(BUILD)/obj_cavlc/cavlc_tb
	python3 gen_cavlc_vectors.py --case random --seed 6 --corrupt $(BUILD)/cavlc_bad
	$(BUILD)/obj_cavlc/cavlc_tb +prefix=$(BUILD)/cavlc_bad | tee $(BUILD)/cavlc_bad.log
	! python3 check_cavlc.py $(BUILD)/cavlc_bad_expected.json $(BUILD)/cavlc_bad_chunks.log

# ----------------------------------------------------------------------------
# Packer
# ----------------------------------------------------------------------------
PACKER_RTL := $(RTL)/ienc_pkg.sv $(RTL)/ienc_packer_bytes.sv $(RTL)/ienc_packer_escape.sv \
              $(RTL)/ienc_packer_words.sv $(RTL)/ienc_packer.sv

.PHONY: packer packer_bad

$(BUILD)/obj_packer/packer_tb: $(PACKER_RTL) packer_tb.sv
	mkdir -p $(BUILD)
	$(VERILATE) --top-module packer_tb -Mdir $(BUILD)/obj_packer -o packer_tb $^ > $(BUILD)/packer_build.log

# seed, bench options
define packer_run
	python3 gen_packer_vectors.py --seed $(1) $(BUILD)/packer_$(1)
	$(BUILD)/obj_packer/packer_tb +prefix=$(BUILD)/packer_$(1) $(2) | tee $(BUILD)/packer_$(1).log
	grep -q "BENCH PASS" $(BUILD)/packer_$(1).log
endef

packer: $(BUILD)/obj_packer/packer_tb
	$(call packer_run,1,)
	$(call packer_run,2,+stall)
	$(call packer_run,3,+gaps)
	$(call packer_run,4,+gaps +stall)

# one expected word is wrong on purpose, so the bench must fail
packer_bad: $(BUILD)/obj_packer/packer_tb
	python3 gen_packer_vectors.py --seed 5 --frames 10 --corrupt $(BUILD)/packer_bad
	$< +prefix=$(BUILD)/packer_bad | tee $(BUILD)/packer_bad.log
	grep -q "BENCH FAIL" $(BUILD)/packer_bad.log

# ----------------------------------------------------------------------------
# Control outputs after reset, four-state in Icarus
# ----------------------------------------------------------------------------
SIMCELLS := $(shell yosys-config --datdir)/simcells.v

.PHONY: packer_reset cavlc_reset

# bench, log name, design files
define fourstate_run
	iverilog -g2012 -s $(1) -o $(BUILD)/$(2).vvp $(3) $(1).sv > $(BUILD)/$(2)_build.log 2>&1
	vvp -n $(BUILD)/$(2).vvp | tee $(BUILD)/$(2).log | tail -8
	grep -q "^BENCH PASS" $(BUILD)/$(2).log
endef

packer_reset: $(PACKER_RTL) packer_reset_tb.sv
	mkdir -p $(BUILD)
	$(call fourstate_run,packer_reset_tb,packer_reset_rtl,$(PACKER_RTL))
	yosys -q -l $(BUILD)/packer_gates.log -p "read_slang $(PACKER_RTL) --top ienc_packer; synth -top ienc_packer; \
	  write_verilog -noattr $(BUILD)/packer_gates.v" > /dev/null
	$(call fourstate_run,packer_reset_tb,packer_reset_gates,$(RTL)/ienc_pkg.sv $(BUILD)/packer_gates.v $(SIMCELLS))

# Icarus cannot read the coder's RTL, so only its netlist is simulated. The
# hierarchy is kept for the bench to watch the accumulator's ready.
cavlc_reset: $(CAVLC_RTL) cavlc_reset_tb.sv
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/cavlc_gates.log -p "read_slang --keep-hierarchy $(CAVLC_RTL) --top ienc_cavlc; \
	  synth -top ienc_cavlc; write_verilog -noattr $(BUILD)/cavlc_gates.v" > /dev/null
	$(call fourstate_run,cavlc_reset_tb,cavlc_reset_gates,$(RTL)/ienc_pkg.sv $(BUILD)/cavlc_gates.v $(SIMCELLS))

# ----------------------------------------------------------------------------
# Coder port connections
# ----------------------------------------------------------------------------
.PHONY: cavlc_ports

# an instance that leaves co_rd_nonzero open must be refused
cavlc_ports: $(CAVLC_RTL) cavlc_open_port.sv
	mkdir -p $(BUILD)
	verilator --lint-only -Wno-fatal -Wwarn-PINMISSING --top-module cavlc_open_port $^ > $(BUILD)/cavlc_ports.log 2>&1
	grep -q "PINMISSING.*'co_rd_nonzero'" $(BUILD)/cavlc_ports.log

# ----------------------------------------------------------------------------
# Coder and packer together, decoded by ffmpeg
# ----------------------------------------------------------------------------
.PHONY: stream stream_bad

$(BUILD)/obj_backend/backend_tb: $(CAVLC_RTL) $(RTL)/ienc_packer_bytes.sv $(RTL)/ienc_packer_escape.sv \
                                 $(RTL)/ienc_packer_words.sv $(RTL)/ienc_packer.sv backend_tb.sv
	mkdir -p $(BUILD)
	$(VERILATE) --top-module backend_tb -Mdir $(BUILD)/obj_backend -o backend_tb $^ > $(BUILD)/backend_build.log

# seed, bench options
define stream_run
	python3 gen_cavlc_vectors.py --case stream --seed $(1) $(BUILD)/stream_$(1)
	$(BUILD)/obj_backend/backend_tb +prefix=$(BUILD)/stream_$(1) +frames=4 $(2) | tee $(BUILD)/stream_$(1).log
	grep -q "BENCH DONE" $(BUILD)/stream_$(1).log
	python3 check_stream.py $(BUILD)/stream_$(1)_expected.json $(BUILD)/stream_$(1)_words.log $(BUILD)/stream_$(1).264
endef

stream: $(BUILD)/obj_backend/backend_tb
	$(call stream_run,1,)
	$(call stream_run,2,+stall +gaps)

# one level in the bank differs from the reference, so the check must fail
stream_bad: $(BUILD)/obj_backend/backend_tb
	python3 gen_cavlc_vectors.py --case stream --seed 7 --corrupt $(BUILD)/stream_bad
	$< +prefix=$(BUILD)/stream_bad +frames=4 | tee $(BUILD)/stream_bad.log
	! python3 check_stream.py $(BUILD)/stream_bad_expected.json $(BUILD)/stream_bad_words.log $(BUILD)/stream_bad.264

# ----------------------------------------------------------------------------
# Bench reference against the project's model
# ----------------------------------------------------------------------------
.PHONY: model model_bad bad

model:
	python3 check_model.py

# a swapped run_before code in the bench reference must be caught
model_bad:
	! python3 check_model.py --corrupt

bad: block_bits_bad cavlc_bad tail_bad bound_bad packer_bad stream_bad model_bad

# ----------------------------------------------------------------------------
# Cell counts and a rough setup check at SS
# ----------------------------------------------------------------------------
.PHONY: timing

timing:
	BUILD_DIR=$(BUILD) bash synth_cells.sh
	BUILD_DIR=$(BUILD) bash timing.sh
