# Flat timing and clock insertion across both levels

# flat_run.py exits 0 when every figure is met, 1 when it ran and found misses,
# and 2 when it could not run. Each run prints its status on a line of its own,
# because make itself ends with status 2 whichever of the two failed.

FLAT_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_OUT           ?= $(FLAT_ROOT)/build/flat
FLAT_TOP_RESULTS   ?= $(FLAT_ROOT)/build/fmu_top/results/asap7/fmu_top/base
FLAT_SLICE_RESULTS ?= $(FLAT_ROOT)/build/rule_slice/results/asap7/rule_slice/base
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF      ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RESULTS)/6_final.v
FLAT_SLICE_SPEF    ?= $(FLAT_SLICE_RESULTS)/6_final.spef
FLAT_CORNERS       ?= SS FF
FLAT_CLOCK_CORNERS ?= SS FF
FLAT_MODES         ?= func shift
FLAT_RUN           ?= before
FLAT_THREADS       := 2

FLAT_INPUTS = --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
  --slice-netlist $(FLAT_SLICE_NETLIST) --slice-spef $(FLAT_SLICE_SPEF)
flat_run = python3 $(FLAT_ROOT)/scripts/flat_run.py $(1) --threads $(FLAT_THREADS) --out $(FLAT_OUT)

.PHONY: flat-timing clock-insertion check-flat-bad

# Run every corner and mode, then fail with the worst status
flat-timing:
	@worst=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  status=0; $(call flat_run,timing) --corner $$corner --mode $$mode --run $(FLAT_RUN) $(FLAT_INPUTS) || status=$$?; \
	  echo "== flat timing $$mode $$corner: exit $$status"; \
	  [ $$status -gt $$worst ] && worst=$$status; \
	done; done; exit $$worst

clock-insertion:
	@worst=0; \
	for corner in $(FLAT_CLOCK_CORNERS); do \
	  status=0; $(call flat_run,clock) --corner $$corner $(FLAT_INPUTS) || status=$$?; \
	  echo "== clock insertion $$corner: exit $$status"; \
	  [ $$status -gt $$worst ] && worst=$$status; \
	done; exit $$worst

# Bad inputs, made from the good ones
# Each case must end with exit 2 and name its cause. The short SPEF keeps the right design name,
# so only the annotation count inside sta can catch it.
FLAT_BAD := $(FLAT_OUT)/bad

check-flat-bad:
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	@test -s $(FLAT_SLICE_SPEF) && test -s $(FLAT_SLICE_NETLIST) && test -s $(FLAT_TOP_SPEF) && test -s $(FLAT_TOP_NETLIST) \
	  || { echo "check-flat-bad: the good inputs are missing, so no bad case can be made"; exit 1; }
	awk '/^\*D_NET/ { nets++ } nets > 2000 { exit } { print }' $(FLAT_SLICE_SPEF) > $(FLAT_BAD)/short.spef
	sed 's/^module rule_slice /module rule_slice_renamed /' $(FLAT_SLICE_NETLIST) > $(FLAT_BAD)/renamed.v
	head -c $$(( $$(stat -c %s $(FLAT_SLICE_NETLIST)) / 2 )) $(FLAT_SLICE_NETLIST) > $(FLAT_BAD)/cut.v
	@failures=0; \
	expect() { \
	  name=$$1; cause=$$2; shift 2; \
	  echo "== bad case $$name: expect exit 2 and '$$cause'"; \
	  status=0; "$$@" > $(FLAT_BAD)/$$name.log 2>&1 || status=$$?; \
	  line=$$(grep -m1 'COULD NOT RUN' $(FLAT_BAD)/$$name.log || true); \
	  echo "   exit $$status: $$line"; \
	  if [ $$status -eq 2 ] && echo "$$line" | grep -q -- "$$cause"; then echo "   failed for the right reason"; \
	  else echo "   WRONG: see $(FLAT_BAD)/$$name.log"; failures=$$((failures + 1)); fi; \
	}; \
	common="--top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF)"; \
	expect missing_spef "missing input: partition SPEF" \
	  $(call flat_run,timing) --corner SS --out $(FLAT_BAD)/run $$common \
	  --slice-netlist $(FLAT_SLICE_NETLIST) --slice-spef $(FLAT_BAD)/none.spef; \
	expect wrong_design "is the SPEF of fmu_top, not rule_slice" \
	  $(call flat_run,timing) --corner SS --out $(FLAT_BAD)/run $$common \
	  --slice-netlist $(FLAT_SLICE_NETLIST) --slice-spef $(FLAT_TOP_SPEF); \
	expect renamed_module "holds no module rule_slice" \
	  $(call flat_run,clock) --corner SS --out $(FLAT_BAD)/run $$common \
	  --slice-netlist $(FLAT_BAD)/renamed.v --slice-spef $(FLAT_SLICE_SPEF); \
	expect cut_netlist "sta reported an error" \
	  $(call flat_run,timing) --corner FF --out $(FLAT_BAD)/run $$common \
	  --slice-netlist $(FLAT_BAD)/cut.v --slice-spef $(FLAT_SLICE_SPEF); \
	expect short_spef "drivers with loads unannotated" \
	  $(call flat_run,timing) --corner SS --out $(FLAT_BAD)/run $$common \
	  --slice-netlist $(FLAT_SLICE_NETLIST) --slice-spef $(FLAT_BAD)/short.spef; \
	if [ $$failures -ne 0 ]; then echo "check-flat-bad: $$failures case(s) did not fail as expected"; exit 1; fi; \
	echo "check-flat-bad: every bad case failed for its own reason"
