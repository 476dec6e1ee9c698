# Schedule proof of the dither correlator

FORMAL_TASKS := bmc prove cover
FORMAL_OUT := build/formal
FORMAL_FAULT := tests/faults/correlator_early_write.patch

.PHONY: formal formal-fault $(addprefix formal-,$(FORMAL_TASKS))

formal: $(addprefix formal-,$(FORMAL_TASKS))

# Run one task and accept nothing but PASS
$(addprefix formal-,$(FORMAL_TASKS)): formal-%:
	@echo "formal: pec_correlator $* started"
	@mkdir -p $(FORMAL_OUT)
	@cd formal && TMPDIR=/tmp sby -f -d ../$(FORMAL_OUT)/pec_correlator_$* pec_correlator.sby $* > ../$(FORMAL_OUT)/pec_correlator_$*.log 2>&1 || true
	@status=$$(cut -d' ' -f1 $(FORMAL_OUT)/pec_correlator_$*/status 2>/dev/null); \
	echo "formal: pec_correlator $* $${status:-ERROR} (log $(FORMAL_OUT)/pec_correlator_$*.log)"; \
	test "$$status" = PASS

# Run the bounded check on the deliberately broken schedule, which must fail
formal-fault:
	@echo "formal: pec_correlator with $(FORMAL_FAULT), expecting FAIL"
	@rm -rf $(FORMAL_OUT)/fault
	@mkdir -p $(FORMAL_OUT)/fault/rtl $(FORMAL_OUT)/fault/formal
	@cp rtl/pec_correlator.sv $(FORMAL_OUT)/fault/rtl/
	@cp formal/*.sv formal/pec_correlator.sby $(FORMAL_OUT)/fault/formal/
	@patch -s -d $(FORMAL_OUT)/fault -p1 < $(FORMAL_FAULT)
	@cd $(FORMAL_OUT)/fault/formal && TMPDIR=/tmp sby -f -d ../run pec_correlator.sby bmc > ../run.log 2>&1 || true
	@status=$$(cut -d' ' -f1 $(FORMAL_OUT)/fault/run/status 2>/dev/null); \
	echo "formal: broken schedule $${status:-ERROR}"; \
	grep -h "failed assertion" $(FORMAL_OUT)/fault/run.log || true; \
	test "$$status" = FAIL

# Equivalence of mutant 99
EVENT_SUBBAND_FAULT := tests/faults/event_subband_queue.patch

.PHONY: formal-event-subband formal-event-subband-fault

# Prove that the event subband with its load condition inverted (mutant 99) reaches no port
formal-event-subband:
	@mkdir -p $(FORMAL_OUT)
	@for task in bmc prove; do \
	  echo "formal: event subband $$task started"; \
	  (cd tests/cases/event_subband && TMPDIR=/tmp sby -f -d $(abspath $(FORMAL_OUT))/event_subband_$$task event_subband.sby $$task \
	    > $(abspath $(FORMAL_OUT))/event_subband_$$task.log 2>&1); \
	  status=$$(cut -d' ' -f1 $(FORMAL_OUT)/event_subband_$$task/status 2>/dev/null); \
	  echo "formal: event subband $$task $${status:-ERROR}"; \
	  test "$$status" = PASS || exit 1; \
	done

# Run the bounded check with the event subband loaded from the queue, which must fail
formal-event-subband-fault:
	@rm -rf $(FORMAL_OUT)/event_subband_fault
	@mkdir -p $(FORMAL_OUT)/event_subband_fault/rtl $(FORMAL_OUT)/event_subband_fault/formal $(FORMAL_OUT)/event_subband_fault/tests/cases
	@cp rtl/pec_correlator.sv $(FORMAL_OUT)/event_subband_fault/rtl/
	@cp formal/pec_clock_gate_stub.sv $(FORMAL_OUT)/event_subband_fault/formal/
	@cp -r tests/cases/event_subband $(FORMAL_OUT)/event_subband_fault/tests/cases/
	@patch -s -d $(FORMAL_OUT)/event_subband_fault -p1 < $(EVENT_SUBBAND_FAULT)
	@cd $(FORMAL_OUT)/event_subband_fault/tests/cases/event_subband && TMPDIR=/tmp sby -f -d ../../../run event_subband.sby bmc > ../../../run.log 2>&1 || true
	@status=$$(cut -d' ' -f1 $(FORMAL_OUT)/event_subband_fault/run/status 2>/dev/null); \
	echo "formal: event subband loaded from the queue $${status:-ERROR}"; \
	grep -h "failed assertion" $(FORMAL_OUT)/event_subband_fault/run.log || true; \
	test "$$status" = FAIL

# Equivalence of mutant 28
SQUARE_DIGITS_OUT := $(FORMAL_OUT)/square_digits
SQUARE_DIGITS_FAULT := tests/faults/square_digits.patch

.PHONY: formal-square-digits formal-square-digits-fault square-digits-copy

# Copy the history and the case, and build the mutant from the history
square-digits-copy:
	@rm -rf $(SQUARE_DIGITS_OUT)
	@mkdir -p $(SQUARE_DIGITS_OUT)/rtl $(SQUARE_DIGITS_OUT)/tests/cases
	@cp rtl/pec_history.sv $(SQUARE_DIGITS_OUT)/rtl/
	@cp rtl/pec_history.sv $(SQUARE_DIGITS_OUT)/rtl/pec_history_mutant.sv
	@cp -r tests/cases/square_digits $(SQUARE_DIGITS_OUT)/tests/cases/
	@patch -s -d $(SQUARE_DIGITS_OUT) -p1 < tests/cases/square_digits/pec_history_mutant.patch

# Prove that square digits without their reset (mutant 28) reach no output of the history
formal-square-digits: square-digits-copy
	@for task in prove; do \
	  echo "formal: square digits $$task started"; \
	  (cd $(SQUARE_DIGITS_OUT)/tests/cases/square_digits && TMPDIR=/tmp sby -f -d ../../../$$task square_digits.sby $$task \
	    > ../../../$$task.log 2>&1); \
	  status=$$(cut -d' ' -f1 $(SQUARE_DIGITS_OUT)/$$task/status 2>/dev/null); \
	  echo "formal: square digits $$task $${status:-ERROR} (log $(SQUARE_DIGITS_OUT)/$$task.log)"; \
	  test "$$status" = PASS || exit 1; \
	done

# Run the bounded check with digits that keep their value through the reset, which must fail
formal-square-digits-fault: square-digits-copy
	@patch -s -d $(SQUARE_DIGITS_OUT) -p1 < $(SQUARE_DIGITS_FAULT)
	@cd $(SQUARE_DIGITS_OUT)/tests/cases/square_digits && TMPDIR=/tmp sby -f -d ../../../fault square_digits.sby bmc > ../../../fault.log 2>&1 || true
	@status=$$(cut -d' ' -f1 $(SQUARE_DIGITS_OUT)/fault/status 2>/dev/null); \
	echo "formal: square digits held through the reset $${status:-ERROR}"; \
	grep -h "failed assertion" $(SQUARE_DIGITS_OUT)/fault.log || true; \
	test "$$status" = FAIL
