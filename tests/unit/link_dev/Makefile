REPO     := $(abspath ../../..)
BUILD    := $(REPO)/build/rtl-link
RTL      := $(REPO)/rtl
PRIMS    := $(REPO)/sim/primitives
PARAMS   := $(REPO)/rtl/generated
HERE     := $(REPO)/tests/unit/link_dev

UNITS      := reset_sync sync_bits cdc_handshake async_fifo link_rx link_supervisor frontend
PRIMITIVES := $(basename $(notdir $(wildcard $(PRIMS)/*.v)))
SHARED     := $(RTL)/multiplier.v $(RTL)/async_fifo.v $(RTL)/cdc_handshake.v $(RTL)/reset_sync.v $(RTL)/sync_bits.v
LINT       := verilator --lint-only -Wall --timing --timescale 1ps/1ps
IVERILOG   := iverilog -g2005-sv -I $(PARAMS) -y $(RTL) -y $(PRIMS)
SEEDS      := 1 2 3 4

.PHONY: all lint synth timing group-timing tests fifo handshake pll link frontend negative clean

all: lint synth tests negative

lint:
	for unit in $(UNITS); do \
	  $(LINT) -I$(PARAMS) -y $(PRIMS) -y $(RTL) --top-module $$unit $(RTL)/$$unit.v || exit 1; \
	done
	for primitive in $(PRIMITIVES); do \
	  $(LINT) --top-module $$primitive $(PRIMS)/$$primitive.v || exit 1; \
	done
	for file in $(RTL)/link_rx.v $(RTL)/link_supervisor.v $(RTL)/frontend.v $(SHARED); do \
	  iverilog -g2005 -I $(PARAMS) -y $(RTL) -y $(PRIMS) -o /dev/null $$file || exit 1; \
	done

synth:
	mkdir -p $(BUILD)/synth
	for unit in $(UNITS); do \
	  files="$(SHARED)"; \
	  case " $(SHARED) " in *" $(RTL)/$$unit.v "*) ;; *) files="$$files $(RTL)/$$unit.v" ;; esac; \
	  yosys -q -l $(BUILD)/synth/yosys_$$unit.log \
	    -p "read_verilog -I$(PARAMS) $$files; synth_ecp5 -top $$unit -json $(BUILD)/synth/$$unit.json" \
	    || exit 1; \
	done

# The placeholder coefficients are mostly zero, so the front end is timed
# with the lowpass set that the front end test writes.
timing: frontend
	mkdir -p $(BUILD)/timing
	yosys -q -l $(BUILD)/timing/yosys_frontend.log \
	  -p "read_verilog -I$(BUILD)/frontend/lowpass $(RTL)/frontend.v $(SHARED); synth_ecp5 -top frontend -json $(BUILD)/timing/frontend.json"
	for seed in $(SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 164 --seed $$seed \
	    --json $(BUILD)/timing/frontend.json -l $(BUILD)/timing/nextpnr_frontend_$$seed.log > /dev/null 2>&1; \
	  echo "seed $$seed exit $$?"; \
	done
	for seed in $(SEEDS); do \
	  grep "Max frequency for clock" $(BUILD)/timing/nextpnr_frontend_$$seed.log | tail -n 2; \
	done

# One whole group on the link A pins of the pin plan. The forwarded clock is
# constrained at 328 MHz, so the divided link clock is timed at 164 MHz.
group-timing: frontend
	mkdir -p $(BUILD)/group
	grep -E '"link_a_(fclk|frame|data)' $(REPO)/constraints/prach.lpf | sed 's/245.76 MHz/328 MHz/' > $(BUILD)/group/group.lpf
	printf '%s\n' \
	  'LOCATE COMP "dsp_clk" SITE "B3";' 'FREQUENCY PORT "dsp_clk" 150 MHz;' \
	  'LOCATE COMP "dsp_arst" SITE "E11";' 'LOCATE COMP "serial_in" SITE "A10";' \
	  'LOCATE COMP "serial_load" SITE "B10";' 'LOCATE COMP "serial_capture" SITE "F10";' \
	  'LOCATE COMP "serial_out" SITE "D10";' >> $(BUILD)/group/group.lpf
	for port in dsp_clk dsp_arst serial_in serial_load serial_capture serial_out; do \
	  echo "IOBUF PORT \"$$port\" IO_TYPE=LVCMOS33;" >> $(BUILD)/group/group.lpf; \
	done
	yosys -q -l $(BUILD)/group/yosys_group.log \
	  -p "read_verilog -I$(BUILD)/frontend/lowpass $(HERE)/link_group_timing.v $(RTL)/link_rx.v $(RTL)/link_supervisor.v $(RTL)/frontend.v $(SHARED); synth_ecp5 -top link_group_timing -json $(BUILD)/group/group.json"
	for seed in $(SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf $(BUILD)/group/group.lpf --seed $$seed \
	    --json $(BUILD)/group/group.json -l $(BUILD)/group/nextpnr_group_$$seed.log > /dev/null 2>&1; \
	  echo "seed $$seed exit $$?"; \
	done
	for seed in $(SEEDS); do \
	  grep "Max frequency for clock" $(BUILD)/group/nextpnr_group_$$seed.log | tail -n 2; \
	done

tests: fifo handshake pll frontend link

fifo:
	mkdir -p $(BUILD)/sim
	$(IVERILOG) -o $(BUILD)/sim/tb_async_fifo $(HERE)/tb_async_fifo.v
	vvp -n $(BUILD)/sim/tb_async_fifo | tee $(BUILD)/sim/tb_async_fifo.log
	grep -q "^PASS" $(BUILD)/sim/tb_async_fifo.log

handshake:
	mkdir -p $(BUILD)/sim
	$(IVERILOG) -o $(BUILD)/sim/tb_cdc_handshake $(HERE)/tb_cdc_handshake.v
	vvp -n $(BUILD)/sim/tb_cdc_handshake | tee $(BUILD)/sim/tb_cdc_handshake.log
	grep -q "^PASS" $(BUILD)/sim/tb_cdc_handshake.log

pll:
	mkdir -p $(BUILD)/sim
	$(IVERILOG) -o $(BUILD)/sim/tb_pll $(HERE)/tb_pll.v
	vvp -n $(BUILD)/sim/tb_pll | tee $(BUILD)/sim/tb_pll.log
	grep -q "^PASS" $(BUILD)/sim/tb_pll.log

frontend:
	python3 $(HERE)/check_frontend.py --name lowpass --taps 7,11,36
	python3 $(HERE)/check_frontend.py --name wild --taps 9,15,33 --wild --gain-shift 2 --seed 5
	python3 $(HERE)/check_frontend.py --name short --taps 5,7,24 --wild --gain-shift 1 --seed 9

link:
	mkdir -p $(BUILD)/sim
	$(IVERILOG) -o $(BUILD)/sim/tb_link $(HERE)/tb_link.v
	vvp -n $(BUILD)/sim/tb_link | tee $(BUILD)/sim/tb_link.log
	grep -q "^PASS" $(BUILD)/sim/tb_link.log

# Each check must fail on a planted fault: a flipped expected bit, a run of
# four bad frame words where one is expected.
negative:
	mkdir -p $(BUILD)/sim
	! python3 $(HERE)/check_frontend.py --name corrupt --samples 6000 --corrupt
	$(IVERILOG) -o $(BUILD)/sim/tb_link $(HERE)/tb_link.v
	vvp -n $(BUILD)/sim/tb_link +bad_run=4 | tee $(BUILD)/sim/tb_link_planted.log
	grep -q "^FAIL tb_link" $(BUILD)/sim/tb_link_planted.log

clean:
	rm -rf $(BUILD)/synth $(BUILD)/timing $(BUILD)/group $(BUILD)/sim $(BUILD)/frontend
