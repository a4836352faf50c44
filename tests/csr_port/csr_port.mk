# ------------------------------------------------------------------
# csr_port.mk
# Register port accesses back to back at the pins
# ------------------------------------------------------------------

CSR_PINS_DIR   ?= build/csr_port_pins
CSR_PINS_BENCH  = tests/csr_port/csr_port_tb.sv
CSR_PINS_MODELS = sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv
CSR_PINS_BAD    = tests/cases/csr_port_pins_bad/mutation.sed

.PHONY: csr-port-pins csr-port-pins-bad

# $(1) design description, $(2) root of the level's sources. The file
# names come from the description and the folders from the copy.
csr_pins_sources = $(addprefix $(2)/rtl/,$(notdir $(shell python3 -c \
                       "import json; print(' '.join(json.load(open('$(1)'))['files']))"))) \
                   $(addprefix $(2)/,$(CSR_PINS_MODELS))

# ------------------------------------------------------------------
# Releases 1.0, 1.1 and 1.2
# ------------------------------------------------------------------

# ID carries revision 1 from release 1.1 on. The derivative's bench is
# a copy that drives its own top at VCS = 2.
csr-port-pins: $(ECO_SRC)/applied $(VC2_SRC)/applied
	$(call rtl_sim_run,$(CSR_PINS_BENCH) $(call csr_pins_sources,design.json,.),csr_port_tb,$(CSR_PINS_DIR)/release_1_0.log,+revision=0)
	$(call rtl_sim_run,$(CSR_PINS_BENCH) $(call csr_pins_sources,$(ECO_DESIGN),$(ECO_SRC)),csr_port_tb,$(CSR_PINS_DIR)/release_1_1.log,+revision=1)

	sed -e 's/^    palmas_rtr dut (/    palmas_rtr_vc2 dut (/' -e 's/^    parameter int VCS = 3$$/    parameter int VCS = 2/' \
	    $(CSR_PINS_BENCH) > $(CSR_PINS_DIR)/csr_port_tb_vc2.sv
	test $$(diff $(CSR_PINS_BENCH) $(CSR_PINS_DIR)/csr_port_tb_vc2.sv | grep -c '^>') -eq 2
	$(call rtl_sim_run,$(CSR_PINS_DIR)/csr_port_tb_vc2.sv $(call csr_pins_sources,$(VC2_DESIGN),$(VC2_SRC)),csr_port_tb,$(CSR_PINS_DIR)/release_1_2.log,+revision=1)

# ------------------------------------------------------------------
# Failing case
# ------------------------------------------------------------------

# The mutation goes into a copy of release 1.0's RTL, and a mutation
# that no longer matches its line stops the run. The bench must fail
# on the copy with the RTL's assertions dropped.
csr-port-pins-bad:
	rm -rf $(CSR_PINS_DIR)/bad
	mkdir -p $(CSR_PINS_DIR)/bad
	cp -r rtl sim $(CSR_PINS_DIR)/bad/
	sed -f $(CSR_PINS_BAD) rtl/rtr_csr_port.sv > $(CSR_PINS_DIR)/bad/rtl/rtr_csr_port.sv
	test $$(diff rtl/rtr_csr_port.sv $(CSR_PINS_DIR)/bad/rtl/rtr_csr_port.sv | grep -c '^>') -eq 1
	diff rtl/rtr_csr_port.sv $(CSR_PINS_DIR)/bad/rtl/rtr_csr_port.sv | grep '^>'
	$(call rtl_sim_run_bad,$(CSR_PINS_BENCH) $(call csr_pins_sources,design.json,$(CSR_PINS_DIR)/bad),csr_port_tb,$(CSR_PINS_DIR)/bad/run,+revision=0,csr_port_pins_bad,request_rises_when_closed)
