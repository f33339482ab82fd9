# =============================================================================
# Makefile
# Unit benches for the FP32 adder and the BF16 product
# =============================================================================

RTL   := ../../rtl
BUILD ?= ../../build/tile_rtl/unit
FLAGS := --cc --exe --build -j 2 -O2 -Wall -Wno-fatal -CFLAGS -O2

.PHONY: all fp32_add bf16_mul

all: fp32_add bf16_mul

fp32_add:
	mkdir -p $(BUILD)/fp32_add
	verilator $(FLAGS) --top-module sge_fp32_add -Mdir $(BUILD)/fp32_add \
	  $(RTL)/sge_fp32_add.sv fp32_add_tb.cpp
	$(BUILD)/fp32_add/Vsge_fp32_add +count=3000000

bf16_mul:
	mkdir -p $(BUILD)/bf16_mul
	verilator $(FLAGS) --top-module bf16_mul_tb -Mdir $(BUILD)/bf16_mul \
	  bf16_mul_tb.sv $(RTL)/sge_bf16_mul.sv $(RTL)/sge_bf16_product.sv bf16_mul_tb.cpp
	$(BUILD)/bf16_mul/Vbf16_mul_tb
