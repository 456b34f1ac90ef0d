# Unit tests

BUILD_DIR ?= /var/cache/kdg-build/fma
RTL_DIR   ?= ../../rtl
PYTHON    ?= python3
SEED      ?= 1

FMA_RTL     := $(RTL_DIR)/fma_booth.sv $(RTL_DIR)/fma_lzc.sv $(RTL_DIR)/fma_pipe.sv
FMA_VECTORS := $(BUILD_DIR)/fma_vectors_$(SEED).txt
FMA_BENCH   := $(BUILD_DIR)/fma_obj/Vfma_pipe_tb

.PHONY: fma

fma: $(FMA_VECTORS) $(FMA_BENCH)
	$(FMA_BENCH) +vectors=$(FMA_VECTORS) +verilator+quiet | tee $(BUILD_DIR)/fma.log
	@tail -n 1 $(BUILD_DIR)/fma.log | grep -q ' 0 failed$$'

$(FMA_VECTORS): fma_ref.py
	@mkdir -p $(BUILD_DIR)
	$(PYTHON) fma_ref.py --seed $(SEED) $@

$(FMA_BENCH): $(FMA_RTL) fma_pipe_tb.sv
	@mkdir -p $(BUILD_DIR)
	verilator --binary --timing -j 0 --top-module fma_pipe_tb -Mdir $(BUILD_DIR)/fma_obj \
		$(FMA_RTL) fma_pipe_tb.sv
