# Track finder build, test and implementation

BUILD ?= build
JOBS ?= 8
SEED ?= 1
SEEDS ?= 1 2 3 4

export TMPDIR ?= /tmp

RTL_FILES := rtl/tf_pkg.sv $(wildcard rtl/*/*_pkg.sv) \
             $(filter-out %_pkg.sv,$(wildcard rtl/*.sv rtl/*/*.sv))
SIM_FILES := $(wildcard sim/ecp5/*.sv)
# primitives that cells_bb.v lacks: their simulation models give ports and parameters, the
# bodies are dropped
BLACKBOX_CELLS := DP16KD FD1S3AX FD1S3AY IFS1P3DX OFS1P3BX OFS1P3DX BB
BLACKBOXES := $(foreach cell,$(BLACKBOX_CELLS),--blackboxed-module $(cell) \
                sim/ecp5/$(cell).sv)
MODEL_BUILD := $(BUILD)/model
TFMODEL := $(MODEL_BUILD)/tfmodel
TABLES := $(BUILD)/tables
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: check tools tfmodel model-test host-test tables formal model lint unit core-test pins synth pack \
        full core-long netlist coverage four-state top-test top-short top-pins-short top-eth-short \
        top-eth efficiency release clean

# everything CI runs; independent steps may run side by side (make -j)
check: tools model-test host-test formal lint pins flow-check unit core-test synth pack faults top-short readout-rate-short

tools:
	flow/check_tools.sh

# bit-exact model
tfmodel:
	cmake -S model -B $(MODEL_BUILD) -DCMAKE_BUILD_TYPE=Release >/dev/null
	cmake --build $(MODEL_BUILD) -j $(JOBS)

model-test: tfmodel
	$(MODEL_BUILD)/tests/test_model

# host library, with a fake board for the commissioning function
host-test:
	python3 -m unittest discover -s tests/host

tables: tfmodel
	$(TFMODEL) tables --out $(TABLES) --seed 1

# protocol models, outside CI (apt package rumur)
formal model:
	BUILD=$(abspath $(BUILD)) formal/run.sh

# lint of every RTL file with the top level
lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module tf_top flow/lint.vlt $(RTL_FILES) $(SIM_FILES)

# pin plan, and the clock plan placed on the device
pins:
	tests/test_check_pins.sh
	tests/test_check_synth.sh
	BUILD=$(abspath $(BUILD)) tests/test_report.sh
	BUILD=$(abspath $(BUILD)) tests/pinplan/run.sh

# unit testbenches, side by side, each with its log
unit:
	mkdir -p $(BUILD)/unit
	ls -d tests/unit/*/ | xargs -P 4 -I{} sh -c \
	  'name=$$(basename {}); BUILD=$(abspath $(BUILD)) {}run.sh > $(BUILD)/unit/$$name.log 2>&1 \
	   && echo "unit $$name: PASS" || { echo "unit $$name: FAIL"; tail -n 30 $(BUILD)/unit/$$name.log; exit 1; }'

# core-level testbench against the model, short stream
core-test: tfmodel
	BUILD=$(abspath $(BUILD)) MODEL_BUILD=$(abspath $(MODEL_BUILD)) tests/core/run.sh short

# top level at the pins and at the Ethernet port, short runs: a failed check passes only when
# tests/known_misses.txt lists it
KNOWN_MISSES := python3 tests/misses.py --list tests/known_misses.txt

top-short: top-pins-short top-eth-short
	tests/test_misses.sh

top-pins-short:
	$(KNOWN_MISSES) --suite top_tb -- env BUILD=$(abspath $(BUILD)) tests/top_tb/run.sh short

top-eth-short:
	$(KNOWN_MISSES) --suite top_eth -- env BUILD=$(abspath $(BUILD)) tests/top_eth/run.sh short

# whole design
synth:
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/yosys.log -p "read_slang -D SYNTHESIS -v $(CELLS_BB) $(BLACKBOXES) $(RTL_FILES) --top tf_top; \
	  synth_ecp5 -top tf_top -json $(BUILD)/synth/tf_top.json; tee -q -o $(BUILD)/synth/stat.txt stat"
	python3 flow/check_synth.py $(BUILD)/synth/yosys.log $(BUILD)/synth/stat.txt

pack: synth
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/caiman_tf.lpf \
	  --json $(BUILD)/synth/tf_top.json --pack-only -l $(BUILD)/synth/pack.log
	python3 scripts/check_pins.py --json $(BUILD)/synth/tf_top.json --top tf_top \
	  --lpf constraints/caiman_tf.lpf

# full-size place and route, seeds side by side
full: synth
	flow/full.sh $(BUILD) "$(SEEDS)"

# release runs outside CI: long core stream, core netlist against the model, coverage,
# four-state top level, top-level testbench at the pins
core-long: tfmodel
	BUILD=$(abspath $(BUILD))/long MODEL_BUILD=$(abspath $(MODEL_BUILD)) tests/core/run.sh long

netlist: tfmodel
	BUILD=$(abspath $(BUILD)) tests/netlist/run.sh

coverage: tfmodel
	BUILD=$(abspath $(BUILD)) tests/coverage.sh

four-state:
	BUILD=$(abspath $(BUILD)) tests/top/run.sh

top-test: tfmodel
	BUILD=$(abspath $(BUILD)) tests/top_tb/run.sh long

top-eth:
	BUILD=$(abspath $(BUILD)) tests/top_eth/run.sh long

# the efficiency record's runs
EFFICIENCY_RUNS := single:11 triple:12 split:13 r9:14 mixed:15
efficiency: tables
	mkdir -p $(BUILD)/efficiency
	for run in $(EFFICIENCY_RUNS); do \
	  kind=$${run%%:*}; seed=$${run##*:}; muons=100000; \
	  case $$kind in triple) muons=60000;; split|r9) muons=50000;; esac; \
	  $(TFMODEL) efficiency --tables $(TABLES) --kind $$kind --muons $$muons --seed $$seed \
	    > $(BUILD)/efficiency/$$kind.txt || exit 1; \
	  grep -E "^\| efficiency \|" $(BUILD)/efficiency/$$kind.txt | sed "s/^/$$kind /"; \
	done

# The release runs CI's checks first and then every long run side by side, and goes on after a
# failure so that every result is recorded. A short and a long run of one testbench share its
# folder, and so do the two play runs, so those never run at the same time.
release:
	@status=0; \
	$(MAKE) check || status=1; \
	$(MAKE) -k full core-long netlist coverage four-state top-test top-eth readout-rate efficiency \
	  play-runs || status=1; \
	exit $$status

play-runs:
	@status=0; $(MAKE) play || status=1; $(MAKE) play-tables || status=1; exit $$status

clean:
	rm -rf $(BUILD)/*

.PHONY: flow-check faults

# nextpnr settings of the flow, and the check on its bad cases; the domain reset assertion
# in the synthesized design, and that check on its own cases
flow-check: synth
	tests/test_check_resets.sh
	python3 flow/check_resets.py $(BUILD)/synth/tf_top.json
	python3 flow/check_flow.py
	@for case in tests/cases/flow/bad_*; do \
	  expected=$$(sed -n 's/^# check_flow must report: //p' $$case); \
	  output=$$(python3 flow/check_flow.py $$case); status=$$?; \
	  if [ $$status -ne 0 ] && [ -n "$$expected" ] && printf '%s\n' "$$output" | grep -qF -- "$$expected"; then \
	    echo "fails as expected: $$case"; \
	  else \
	    printf '%s\n' "$$output"; echo "flow-check: $$case should fail with '$$expected'"; exit 1; \
	  fi; \
	done

# planted faults, the first live one of each class, in copies of the committed tree
faults:
	python3 scripts/plant_faults.py run --first-per-class --work $(abspath $(BUILD))/faults --jobs $(JOBS)

.PHONY: readout-rate readout-rate-short

# readout of full events under the trigger rules, core to RGMII pins against the model: the
# short run for CI, the long runs at 100 kHz, in overload, in bursts and over a sweep of rates
readout-rate-short: tfmodel
	BUILD=$(abspath $(BUILD)) MODEL_BUILD=$(abspath $(MODEL_BUILD)) tests/readout_rate/run.sh short

readout-rate: tfmodel
	BUILD=$(abspath $(BUILD)) MODEL_BUILD=$(abspath $(MODEL_BUILD)) tests/readout_rate/run.sh long

.PHONY: play play-tables play-runs

# injection buffer played through the trigger path against the model and the spy read back,
# over the Ethernet port, outside CI (about four minutes)
play: tfmodel
	BUILD=$(abspath $(BUILD)) MODEL_BUILD=$(abspath $(MODEL_BUILD)) tests/play/run.sh PLAY

# one whole SRAM table loaded and read back over the Ethernet port, with the load time
# computed from the protocol, outside CI (about half an hour)
play-tables: tfmodel
	BUILD=$(abspath $(BUILD)) MODEL_BUILD=$(abspath $(MODEL_BUILD)) tests/play/run.sh TABLES
