ROOT := $(abspath ..)
BUILD ?= $(ROOT)/build/sim
JOBS ?= 4

.PHONY: all ecp5 ecp5-icarus ecp5-verilator mult-model dp16kd-model spi-model switch switch-planted lockstep \
  lockstep-planted top top-coverage \
  phy-loopback clean

all: ecp5 spi-model top

# primitive models
MODELS := $(ROOT)/sim/ecp5/ecp5_primitives.v

ecp5: ecp5-icarus ecp5-verilator

ecp5-icarus:
	mkdir -p $(BUILD)/ecp5
	iverilog -g2012 -o $(BUILD)/ecp5/selftest.vvp -s ecp5_selftest $(MODELS) ecp5/ecp5_selftest.sv
	vvp -n $(BUILD)/ecp5/selftest.vvp | tee $(BUILD)/ecp5/icarus.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/ecp5/icarus.log

ecp5-verilator:
	mkdir -p $(BUILD)/ecp5
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) --top-module ecp5_selftest \
	  -Mdir $(BUILD)/ecp5/verilator $(MODELS) ecp5/ecp5_selftest.sv > $(BUILD)/ecp5/verilator_build.log
	$(BUILD)/ecp5/verilator/Vecp5_selftest | tee $(BUILD)/ecp5/verilator.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/ecp5/verilator.log

# multiplier model, then copies with the sign extension of operand A or the input register of B dropped, which must fail
MULT_MODEL := $(ROOT)/sim/ecp5/mult18x18d.v

mult-model:
	mkdir -p $(BUILD)/mult
	iverilog -g2012 -o $(BUILD)/mult/selftest.vvp -s mult18x18d_tb $(MULT_MODEL) ecp5/mult18x18d_tb.sv
	vvp -n $(BUILD)/mult/selftest.vvp | tee $(BUILD)/mult/icarus.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/mult/icarus.log
	sed 's/{a_stage\[18\] & a_stage\[17\], a_stage\[17:0\]}/{1'"'"'b0, a_stage[17:0]}/' $(MULT_MODEL) \
	  > $(BUILD)/mult/planted.v
	! cmp -s $(MULT_MODEL) $(BUILD)/mult/planted.v
	iverilog -g2012 -o $(BUILD)/mult/planted.vvp -s mult18x18d_tb $(BUILD)/mult/planted.v ecp5/mult18x18d_tb.sv
	vvp -n $(BUILD)/mult/planted.vvp > $(BUILD)/mult/planted.log
	grep -q '^FAIL config 0: .* random products' $(BUILD)/mult/planted.log
	@echo "PASS planted fault (operand A taken as unsigned) fails the self-test"
	sed 's/\.CLOCK(select(REG_INPUTB_CLK, "CLK"))/.CLOCK(-1)/' $(MULT_MODEL) > $(BUILD)/mult/planted_input.v
	! cmp -s $(MULT_MODEL) $(BUILD)/mult/planted_input.v
	iverilog -g2012 -o $(BUILD)/mult/planted_input.vvp -s mult18x18d_tb $(BUILD)/mult/planted_input.v ecp5/mult18x18d_tb.sv
	vvp -n $(BUILD)/mult/planted_input.vvp > $(BUILD)/mult/planted_input.log
	grep -q '^FAIL config 3: .* random products' $(BUILD)/mult/planted_input.log
	grep -q '^FAIL config 7: .* random products' $(BUILD)/mult/planted_input.log
	@echo "PASS planted fault (input register B left out) fails the self-test"

# block RAM model, then a copy with the two halves of a 36-bit write swapped, which must fail
RAM_MODEL := $(ROOT)/sim/ecp5/dp16kd.v

dp16kd-model:
	mkdir -p $(BUILD)/dp16kd
	iverilog -g2012 -o $(BUILD)/dp16kd/selftest.vvp -s dp16kd_tb $(RAM_MODEL) ecp5/dp16kd_tb.sv
	vvp -n $(BUILD)/dp16kd/selftest.vvp | tee $(BUILD)/dp16kd/icarus.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/dp16kd/icarus.log
	sed 's/wire \[35:0\] write_a = {data_b, data_a};/wire [35:0] write_a = {data_a, data_b};/' $(RAM_MODEL) \
	  > $(BUILD)/dp16kd/planted.v
	! cmp -s $(RAM_MODEL) $(BUILD)/dp16kd/planted.v
	iverilog -g2012 -o $(BUILD)/dp16kd/planted.vvp -s dp16kd_tb $(BUILD)/dp16kd/planted.v ecp5/dp16kd_tb.sv
	vvp -n $(BUILD)/dp16kd/planted.vvp > $(BUILD)/dp16kd/planted.log
	grep -q '^FAIL 36-bit write' $(BUILD)/dp16kd/planted.log
	@echo "PASS planted fault (halves of a 36-bit write swapped) fails the self-test"

# converter SPI model
spi-model:
	mkdir -p $(BUILD)/spi
	iverilog -g2012 -o $(BUILD)/spi/selftest.vvp -s converter_spi_selftest top/converter_spi_model.sv \
	  top/converter_spi_selftest.sv
	cd $(BUILD)/spi && vvp -n selftest.vvp | tee icarus.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/spi/icarus.log

# beam switching in control, on Icarus and Verilator, then each check against its planted fault
switch:
	cd $(ROOT) && JOBS=$(JOBS) python3 tb/unit/control/run_tests.py --bench switch_tb --build $(BUILD)/switch

switch-planted:
	cd $(ROOT) && python3 tb/unit/control/run_tests.py --bench switch_tb --mutants --build $(BUILD)/switch

# control against the control of release 1.1, full length on several seeds; LOCKSTEP_CONTROL names another
# control source from the repository root, LOCKSTEP_EXEMPT the exemption classes to apply (empty for none)
LOCKSTEP_CYCLES ?= 1000000
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8
LOCKSTEP_CONTROL ?=
LOCKSTEP_EXEMPT ?= ready_at_reset activation_refusal
LOCKSTEP_SIMULATOR ?= verilator

lockstep:
	cd $(ROOT) && JOBS=$(JOBS) python3 tb/unit/control/run_tests.py --lockstep --cycles $(LOCKSTEP_CYCLES) \
	  --seeds $(LOCKSTEP_SEEDS) --simulator $(LOCKSTEP_SIMULATOR) $(if $(LOCKSTEP_CONTROL),--control $(LOCKSTEP_CONTROL)) \
	  --exempt $(LOCKSTEP_EXEMPT) --build $(BUILD)/lockstep

lockstep-planted:
	cd $(ROOT) && JOBS=$(JOBS) python3 tb/unit/control/run_tests.py --bench lockstep_tb --mutants --build $(BUILD)/lockstep

# top-level testbench
RTL := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/files.f))
TOP_MODELS := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v))
REGISTER_PATH ?= dut.jtag_bridge
HOST_HOLD_OFF_CYCLES ?= 4096
PHY_RESET_CYCLES ?= 64
# the top takes the host port parameters once the host port is in it
HOST_DEFINES := $(if $(shell grep -l HOST_HOLD_OFF_CYCLES $(ROOT)/rtl/ussuri_bf_top.sv),\
  +define+TB_HOST_PARAMETERS +define+TB_HOST_HOLD_OFF_CYCLES=$(HOST_HOLD_OFF_CYCLES) \
  +define+TB_PHY_RESET_CYCLES=$(PHY_RESET_CYCLES))

top: $(BUILD)/top/Vtb_top

$(BUILD)/top/Vtb_top: $(TOP_MODELS) $(RTL) top/rgmii_phy_model.sv top/converter_spi_model.sv top/tb_top.sv
	mkdir -p $(BUILD)/top
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) --top-module tb_top \
	  +define+TB_REGISTER_PATH=$(REGISTER_PATH) $(HOST_DEFINES) -Mdir $(BUILD)/top $(TOP_MODELS) $(RTL) \
	  top/rgmii_phy_model.sv top/converter_spi_model.sv top/tb_top.sv

# top-level testbench with line coverage of the RTL only
COVERAGE_BUILD ?= $(ROOT)/build/coverage

top-coverage: $(COVERAGE_BUILD)/top/Vtb_top

$(COVERAGE_BUILD)/top/Vtb_top: $(TOP_MODELS) $(RTL) top/rgmii_phy_model.sv top/converter_spi_model.sv top/tb_top.sv \
  top/coverage.vlt
	mkdir -p $(COVERAGE_BUILD)/top
	verilator --binary --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) --top-module tb_top \
	  +define+TB_REGISTER_PATH=$(REGISTER_PATH) $(HOST_DEFINES) -Mdir $(COVERAGE_BUILD)/top top/coverage.vlt \
	  $(TOP_MODELS) $(RTL) top/rgmii_phy_model.sv top/converter_spi_model.sv top/tb_top.sv

# the PHY model with its two directions joined
phy-loopback: $(BUILD)/loopback/Vrgmii_phy_loopback

$(BUILD)/loopback/Vrgmii_phy_loopback: top/rgmii_phy_model.sv
	mkdir -p $(BUILD)/loopback
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) --top-module rgmii_phy_loopback \
	  -Mdir $(BUILD)/loopback top/rgmii_phy_model.sv

clean:
	rm -rf $(BUILD)
