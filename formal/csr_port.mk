# ------------------------------------------------------------------
# csr_port.mk
# Register port mutant proof and its failing case
# ------------------------------------------------------------------

CSR_PROOF_DIR     ?= build/csr_port_mutant
CSR_PROOF_SECONDS := 300
CSR_PROOF_JOBS    := 2
CSR_PROOF_FILES    = rtr_sync.sv rtr_clock_gate.sv rtr_csr.sv rtr_csr_port.sv
CSR_PROOF_INPUTS   = formal/csr_port_mutant.sby formal/csr_port_mutant_miter.sv
CSR_PROOF_BAD      = tests/cases/csr_port_mutant_bad/mutation.sed

.PHONY: csr-port-mutant-proof csr-port-mutant-proof-bad

csr-port-mutant-proof: $(CSR_PROOF_DIR)/release_1_0.pass $(CSR_PROOF_DIR)/release_1_1.pass \
                       $(CSR_PROOF_DIR)/release_1_2.pass

csr-port-mutant-proof-bad: $(CSR_PROOF_DIR)/bad.fail

# ------------------------------------------------------------------
# Proof folders
# ------------------------------------------------------------------

# $(1) folder, $(2) RTL folder, $(3) mutation. The mutant is the port
# under another module name with one line changed, and a mutation that
# no longer matches its line stops the run.
define csr_proof_folder
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp $(CSR_PROOF_INPUTS) $(1)/
	cp $(addprefix $(2)/,$(CSR_PROOF_FILES)) $(1)/rtl/
	sed -f $(3) -e 's/^module rtr_csr_port (/module rtr_csr_port_mutant (/' \
	    $(2)/rtr_csr_port.sv > $(1)/rtl/rtr_csr_port_mutant.sv
	test $$(diff $(2)/rtr_csr_port.sv $(1)/rtl/rtr_csr_port_mutant.sv | grep -c '^>') -eq 2
	diff $(2)/rtr_csr_port.sv $(1)/rtl/rtr_csr_port_mutant.sv | grep '^>' | tail -1
endef

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# Every task must end in PASS: the proof, and the cover run that shows
# the rules still let accesses, aborts and the mutated term's state
# happen. A time-out or an error fails.
define csr_proof_run
	cd $(1) && timeout $(CSR_PROOF_SECONDS) sby -j $(CSR_PROOF_JOBS) -f csr_port_mutant.sby proof_$(2) reach_$(2) > sby.log 2>&1 \
	  || { grep -E 'summary|DONE|ERROR' sby.log | tail -30; echo "proof failed, log in $(1)/sby.log"; exit 1; }
	grep -q '^PASS' $(1)/csr_port_mutant_proof_$(2)/status
	grep -q '^PASS' $(1)/csr_port_mutant_reach_$(2)/status
	grep -h 'Property proved\|reached cover\|DONE' $(1)/csr_port_mutant_*_$(2)/logfile.txt
endef

$(CSR_PROOF_DIR)/release_1_0.pass: $(CSR_PROOF_INPUTS) formal/csr_port_mutant.sed $(addprefix rtl/,$(CSR_PROOF_FILES))
	rm -f $@
	$(call csr_proof_folder,$(CSR_PROOF_DIR)/release_1_0,rtl,formal/csr_port_mutant.sed)
	$(call csr_proof_run,$(CSR_PROOF_DIR)/release_1_0,1_0)
	touch $@

$(CSR_PROOF_DIR)/release_1_1.pass: $(CSR_PROOF_INPUTS) formal/csr_port_mutant.sed $(ECO_SRC)/applied
	rm -f $@
	$(call csr_proof_folder,$(CSR_PROOF_DIR)/release_1_1,$(ECO_SRC)/rtl,formal/csr_port_mutant.sed)
	$(call csr_proof_run,$(CSR_PROOF_DIR)/release_1_1,1_1)
	touch $@

$(CSR_PROOF_DIR)/release_1_2.pass: $(CSR_PROOF_INPUTS) formal/csr_port_mutant.sed $(VC2_SRC)/applied
	rm -f $@
	$(call csr_proof_folder,$(CSR_PROOF_DIR)/release_1_2,$(VC2_SRC)/rtl,formal/csr_port_mutant.sed)
	$(call csr_proof_run,$(CSR_PROOF_DIR)/release_1_2,1_2)
	touch $@

# The miter must find the counterexample of a mutant that is seen at the
# port: the proof has to end in FAIL with a trace, not in an error.
$(CSR_PROOF_DIR)/bad.fail: $(CSR_PROOF_INPUTS) $(CSR_PROOF_BAD) $(addprefix rtl/,$(CSR_PROOF_FILES))
	rm -f $@
	$(call csr_proof_folder,$(CSR_PROOF_DIR)/bad,rtl,$(CSR_PROOF_BAD))
	status=0; \
	  cd $(CSR_PROOF_DIR)/bad && timeout $(CSR_PROOF_SECONDS) sby -j $(CSR_PROOF_JOBS) -f csr_port_mutant.sby proof_1_0 > sby.log 2>&1 \
	  || status=$$?; \
	  test $$status -eq 2 || { grep -E 'summary|DONE|ERROR' sby.log | tail -30; exit 1; }
	grep -q '^FAIL' $(CSR_PROOF_DIR)/bad/csr_port_mutant_proof_1_0/status
	test -s $(CSR_PROOF_DIR)/bad/csr_port_mutant_proof_1_0/engine_0/trace.vcd
	grep -h 'failed assertion' $(CSR_PROOF_DIR)/bad/csr_port_mutant_proof_1_0/logfile.txt
	@echo "the miter found the visible mutant, as it must"
	touch $@
