# Unit test of the grid writer, RB sequencer and result port

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/grid_seq
BUILD_DIR ?= $(ROOT)/build/unit/grid_seq
VERILATOR ?= verilator
JOBS ?= 2
SEED ?= 1

SOURCES := \
	$(ROOT)/rtl/pucch_pkg.sv \
	$(ROOT)/tb/cells/ICGx2_ASAP7_75t_L.sv \
	$(ROOT)/rtl/clk_gate.sv \
	$(ROOT)/rtl/grid_wr.sv \
	$(ROOT)/rtl/rb_seq.sv \
	$(ROOT)/rtl/res_port.sv \
	$(HERE)/grid_mem_stub.sv \
	$(HERE)/table_mem_stub.sv \
	$(HERE)/tb_grid_seq.sv

BINARY := $(BUILD_DIR)/Vtb_grid_seq

.PHONY: run bad clean

run: $(BINARY)
	$(BINARY) +seed=$(SEED) +verilator+rand+reset+2 +verilator+seed+$(SEED)

# The testbench pushes one result word without a credit, which loses a word
# in the FIFO. This target passes only when the testbench reports it.
bad: $(BINARY)
	@echo "grid_seq: expecting a failure from a push without a credit"
	@if $(BINARY) +seed=$(SEED) +bad_credit +verilator+rand+reset+2 > $(BUILD_DIR)/bad.log 2>&1; then \
		cat $(BUILD_DIR)/bad.log; echo "grid_seq: the bad input was not caught"; exit 1; \
	else \
		grep -E "ERROR|FAILED|passed" $(BUILD_DIR)/bad.log | head -8; echo "grid_seq: the bad input was caught"; \
	fi

$(BINARY): $(SOURCES)
	@mkdir -p $(BUILD_DIR)
	$(VERILATOR) --binary --timing -j $(JOBS) --top-module tb_grid_seq --timescale 1ps/1ps \
		--x-assign unique --x-initial unique \
		--Mdir $(BUILD_DIR) -o Vtb_grid_seq $(SOURCES)

clean:
	rm -rf $(BUILD_DIR)
