# SRAM enable duty

DUTY_RTL_DIR ?= build/eco1/src/rtl
DUTY_BENCH_DIR ?= build/eco1/src
DUTY_TESTS ?= workload backpressure
DUTY_PERIOD_NS ?= 0.8333
DUTY_SEED ?= 1
DUTY_BIND ?= scripts/sram_duty.sv
DUTY_OUT ?= build/duty
FLOW_HOME ?= /opt/orfs/flow
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

DUTY_SRAMS := u_expander.u_seeds \
	u_expander.u_tile0 u_expander.u_tile1 u_expander.u_tile2 u_expander.u_tile3 \
	u_label_store.u_bank0 u_label_store.u_bank1 u_label_store.u_bank2 u_label_store.u_bank3 \
	u_reorder.g_bank[0].u_ram u_reorder.g_bank[1].u_ram

DUTY_SOURCES = $(DUTY_RTL_DIR)/gce_pkg.sv \
	$(filter-out %/gce_pkg.sv,$(sort $(wildcard $(DUTY_RTL_DIR)/*_pkg.sv))) \
	$(filter-out %_pkg.sv,$(sort $(wildcard $(DUTY_RTL_DIR)/*.sv))) \
	$(sort $(wildcard macros/*.v)) \
	$(DUTY_BENCH_DIR)/model/gce_model_pkg.sv \
	$(DUTY_BENCH_DIR)/tb/gce_tb_pkg.sv \
	$(DUTY_BENCH_DIR)/tb/gce_engine_tb.sv \
	$(DUTY_BIND)

DUTY_CELLS = $(addprefix $(CELL_MODELS)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)

.PHONY: sram-duty

# Measure the access-enable duty of every SRAM over whole bench runs. A failing
# run, a missing SRAM, an empty count or an unknown enable fails the target.
sram-duty:
	$(if $(four_state_sim),,$(error sram-duty: the simulator command four_state_sim is not defined))
	$(if $(wildcard $(DUTY_RTL_DIR)/gce_engine.sv),,$(error sram-duty: $(DUTY_RTL_DIR) holds no engine RTL, and make eco1-src writes the default))
	rm -rf $(DUTY_OUT)
	mkdir -p $(DUTY_OUT)
	status=0; \
	for test in $(DUTY_TESTS); do \
		echo "sram duty: running $$test at $(DUTY_PERIOD_NS) ns"; \
		$(call four_state_sim,gce_engine_tb,$(DUTY_SOURCES),$(DUTY_CELLS)) +incdir+tests/cases \
			+test=$$test +seed=$(DUTY_SEED) +period_ns=$(DUTY_PERIOD_NS) > $(DUTY_OUT)/$$test.log 2>&1 \
			|| { echo "sram duty: FAIL: $$test exited with an error, see $(DUTY_OUT)/$$test.log"; status=1; }; \
		grep -q '^BENCH PASS' $(DUTY_OUT)/$$test.log \
			|| { echo "sram duty: FAIL: $$test did not pass"; status=1; }; \
	done; \
	cd $(DUTY_OUT) && awk -v tests="$(DUTY_TESTS)" -v srams="$(DUTY_SRAMS)" -v table=sram_duty.tsv ' \
		BEGIN { print "test\tinstance\tce_high\tcycles\tduty_pct" > table } \
		/^sram duty: / { \
			print; \
			split($$5, count, "/"); \
			seen[$$3 " " $$4]++; \
			if (count[2] + 0 == 0) { print "sram duty: FAIL: " $$3 " " $$4 " counted no cycles"; failed = 1; next } \
			if (/ce unknown in/) { print "sram duty: FAIL: " $$3 " " $$4 " has an unknown enable"; failed = 1 } \
			printf "%s\t%s\t%d\t%d\t%.1f\n", $$3, $$4, count[1], count[2], 100 * count[1] / count[2] > table; \
		} \
		END { \
			split(tests, test_list, " "); \
			split(srams, sram_list, " "); \
			for (t in test_list) for (s in sram_list) { \
				key = test_list[t] " " sram_list[s]; \
				if (seen[key] != 1) { print "sram duty: FAIL: " seen[key] + 0 " lines for " key; failed = 1 } \
			} \
			exit failed; \
		}' $(addsuffix .log,$(DUTY_TESTS)) || status=1; \
	echo "sram duty: table in $(DUTY_OUT)/sram_duty.tsv"; \
	exit $$status
