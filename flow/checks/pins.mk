# PIN ORDER
# The committed pin-order table of the top is written from the top's final DEF and the run table.
# PIN_ORDER_RUN names the run that wrote the DEF, and without it the run of the committed table is
# kept. The DEF is named by its path only, so that neither target ever runs a layout stage.
PIN_ORDER_DEF := $(released_results_hutchel_rtr)/6_final.def
PIN_ORDER_TABLE := doc/pin_order.rst
PIN_ORDER_RUN ?=

# $(1) DEF, $(2) table to write or to check, $(3) write or check
pin_order = python3 flow/checks/pin_order.py --def $(1) --runs runs/index.rst \
  $(if $(filter write,$(3)),--out $(2) $(if $(PIN_ORDER_RUN),--run $(PIN_ORDER_RUN),--run-of $(2)),--check $(2))

.PHONY: pin-order check-pin-order check-pin-order-cases
pin-order:
	@$(call pin_order,$(PIN_ORDER_DEF),$(PIN_ORDER_TABLE),write)

check-pin-order:
	@$(call pin_order,$(PIN_ORDER_DEF),$(PIN_ORDER_TABLE),check)

# BAD INPUTS
# Each tests/cases/pin_order.RULE.NAME.INPUT.sed edits a copy of the DEF or of the table, and the
# check must then fail on RULE. The check must pass on the inputs as built first, since a case is
# not caught by a failure that is there already.
PIN_ORDER_CASES := $(notdir $(wildcard tests/cases/pin_order.*.sed))
pin_order_case_folder := build/pin_order_cases

# $(1) case
pin_order_case = rule=$$(echo $(1) | cut -d. -f2); log=$(pin_order_case_folder)/$(1).log; \
  case $(1) in \
    *.def.sed) source=$(PIN_ORDER_DEF); def=$(pin_order_case_folder)/$(1).def; table=$(PIN_ORDER_TABLE); \
      edited=$$def;; \
    *.table.sed) source=$(PIN_ORDER_TABLE); def=$(PIN_ORDER_DEF); table=$(pin_order_case_folder)/$(1).rst; \
      edited=$$table;; \
    *) echo "NOT CAUGHT $(1), it names no input that the check reads"; exit 1;; \
  esac; \
  sed -f tests/cases/$(1) $$source > $$edited || exit 1; \
  if cmp -s $$source $$edited; then echo "NOT CAUGHT $(1), it changes nothing"; rm -f $$edited; exit 1; fi; \
  if $(call pin_order,$$def,$$table,check) > $$log 2>&1; then status=0; else status=1; fi; \
  rm -f $$edited; \
  if [ $$status -eq 1 ] && grep -q "^FAIL $$rule:" $$log; then \
    echo "caught $(1): $$(grep -m 1 "^FAIL $$rule:" $$log)" | cut -c 1-200; \
  else \
    echo "NOT CAUGHT $(1), see $$log"; exit 1; \
  fi

check-pin-order-cases:
	@test -n "$(PIN_ORDER_CASES)" || { echo "no tests/cases/pin_order.* to run"; false; }
	@mkdir -p $(pin_order_case_folder)
	@$(call pin_order,$(PIN_ORDER_DEF),$(PIN_ORDER_TABLE),check) > $(pin_order_case_folder)/as_built.log 2>&1 || \
	  { cat $(pin_order_case_folder)/as_built.log; echo "the check fails on the inputs as built, so no case can be judged"; false; }
	@missed=0; \
	for case in $(PIN_ORDER_CASES); do \
	  ( $(call pin_order_case,$$case) ) || missed=$$((missed + 1)); \
	done; \
	echo "$(words $(PIN_ORDER_CASES)) bad pin-order inputs, $$missed not caught"; \
	[ $$missed -eq 0 ]
