# Tracker unit testbench

ROOT ?= ../../..
BUILD ?= $(ROOT)/build/unit/tracker
SEEDS ?= 1 2 3

RTL := $(addprefix $(ROOT)/rtl/, \
  pec_tracker.sv pec_trk_write.sv pec_trk_buffer.sv pec_trk_table.sv \
  pec_trk_release.sv pec_trk_requests.sv pec_trk_uplink.sv \
  pec_crc8.sv pec_sram_256x64.sv)
MODELS := $(ROOT)/tb/models/fakeram_256x64.v

TESTS := basic quiet reset loss burst alias give_up lock_loss \
  uncorrectable_idle expiry backlog slot_reuse duplicates

.PHONY: all clean

all: $(BUILD)/tb
	@status=0; \
	for test in $(TESTS); do \
	  $(BUILD)/tb +test=$$test > $(BUILD)/$$test.log 2>&1; \
	  echo "$$test: $$(grep -E '^BENCH' $(BUILD)/$$test.log || echo 'BENCH no verdict')"; \
	  grep -q '^BENCH PASS' $(BUILD)/$$test.log || status=1; \
	done; \
	for seed in $(SEEDS); do \
	  $(BUILD)/tb +test=random +seed=$$seed > $(BUILD)/random_$$seed.log 2>&1; \
	  echo "random seed $$seed: $$(grep -E '^BENCH' $(BUILD)/random_$$seed.log || echo 'BENCH no verdict')"; \
	  grep -q '^BENCH PASS' $(BUILD)/random_$$seed.log || status=1; \
	done; \
	exit $$status

$(BUILD)/tb: pec_tracker_tb.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module pec_tracker_tb \
	  -Mdir $(BUILD)/obj -o ../tb $^ > $(BUILD)/build.log 2>&1 || { cat $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
