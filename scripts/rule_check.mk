# Routing rule check of the planned nets
CHECKS_DIR ?= build/checks

# Layout, extraction and logs. The defaults are those of the 1.6 top.
RULE_CHECK_DEF ?= $(TOP16_FINAL)/6_final.def
RULE_CHECK_SPEF ?= $(SIGNOFF_OUT)/top/parasitics/SS.spef
RULE_CHECK_LOGS ?= $(addprefix $(TOP16_LOGS)/,4_1_cts.log 5_1_grt.log 5_2_route.log) $(TOP16_ECO_DIR)/eco_hold.log
RULE_CHECK_CLASSES ?= flow/cau_top_16/rule_classes.tsv
RULE_CHECK_MESSAGES ?= tools/rule_messages.tsv
RULE_CHECK_LEFS ?= $(wildcard $(ASAP7_DIR)/lef/*.lef) $(TOP16_PART_VIEWS)/cau_part.lef

# Wire that a planned net may have outside its class's layers, in um. Pieces
# shorter than RULE_CHECK_PIN_ACCESS are pin access and are not counted. Of
# the 47 nets under the rule on the 1.5 top, those that kept to M4 to M7 had
# no piece below M4 longer than 0.72 um, and each route that fell onto M2 or
# M3 had a piece of 3.2 um or more.
RULE_CHECK_OFF_LAYER ?= 2
RULE_CHECK_PIN_ACCESS ?= 1

RULE_CHECK_DIR = $(CHECKS_DIR)/rule_check
RULE_CASES_DIR = $(CHECKS_DIR)/rule_check_cases

.PHONY: rule_check rule_check_cases rule_check_small_cases

# $(call rule_check_run,FOLDER,CLASSES,DEF,SPEF,LOGS,LEFS) runs the check
# with its table of planned nets in the folder
rule_check_run = python3 scripts/rule_check.py --classes $(2) --def $(3) --spef $(4) --logs $(5) \
  $(if $(strip $(6)),--lef $(6)) --messages $(RULE_CHECK_MESSAGES) --off-layer-limit $(RULE_CHECK_OFF_LAYER) \
  --pin-access $(RULE_CHECK_PIN_ACCESS) --table $(1)/nets.tsv

rule_check:
	scripts/run_check rule_check $(call rule_check_run,$(RULE_CHECK_DIR),$(RULE_CHECK_CLASSES),$(RULE_CHECK_DEF),\
$(RULE_CHECK_SPEF),$(RULE_CHECK_LOGS),$(RULE_CHECK_LEFS))

# $(call rule_case,NAME,PREPARE,CLASSES,DEF,SPEF,LOGS,LEFS,GOOD,SAYING) makes
# a bad copy of one input, which also writes the line that the check must
# print, and wants exit 1 with that line. The line must not be in the good
# inputs' run, so that the case fails for its own fault.
rule_case = folder=$(RULE_CASES_DIR)/$(1); rm -rf $$folder; mkdir -p $$folder; $(2) || exit 1; \
  if grep -qF -f $$folder/expect $(8); then \
    echo "rule_check_cases: FAIL: $(1): the good inputs already print '$$(cat $$folder/expect)'"; exit 1; fi; \
  $(call rule_check_run,$$folder,$(3),$(4),$(5),$(6),$(7)) > $$folder/case.log 2>&1; status=$$?; \
  if [ $$status -eq 1 ] && grep -qF -f $$folder/expect $$folder/case.log; then \
    echo "rule_check_cases: $(1): $(strip $(9))"; \
  else echo "rule_check_cases: FAIL: $(1) ended with exit $$status, wanted 1 and a line '$$(cat $$folder/expect)'"; \
    tail -20 $$folder/case.log; exit 1; fi

# The good run gives the planned nets that the cases change. On a layout that
# fails the check already, each case must still add its own fault.
RULE_GOOD_DIR = $(RULE_CASES_DIR)/good
rule_case_make = python3 scripts/rule_check_case.py $(1) $(2) $$folder/$(3) --expect $$folder/expect \
  --messages $(RULE_CHECK_MESSAGES) --table $(RULE_GOOD_DIR)/nets.tsv
rule_case_log = $(notdir $(firstword $(RULE_CHECK_LOGS)))

rule_check_cases:
	@rm -rf $(RULE_GOOD_DIR); mkdir -p $(RULE_GOOD_DIR)
	@$(call rule_check_run,$(RULE_GOOD_DIR),$(RULE_CHECK_CLASSES),$(RULE_CHECK_DEF),$(RULE_CHECK_SPEF),\
$(RULE_CHECK_LOGS),$(RULE_CHECK_LEFS)) > $(RULE_GOOD_DIR)/case.log 2>&1; \
	echo "rule_check_cases: the inputs as they are ended with exit $$? ($$(tail -1 $(RULE_GOOD_DIR)/case.log))"; \
	test "$$(wc -l < $(RULE_GOOD_DIR)/nets.tsv 2>/dev/null || echo 0)" -gt 1 || { echo "rule_check_cases: FAIL: the inputs as they are gave no planned net"; \
	  tail -20 $(RULE_GOOD_DIR)/case.log; exit 1; }
	@$(call rule_case,give_up,$(call rule_case_make,log,$(firstword $(RULE_CHECK_LOGS)),$(rule_case_log)),\
$(RULE_CHECK_CLASSES),$(RULE_CHECK_DEF),$(RULE_CHECK_SPEF),$$folder/$(rule_case_log) $(wordlist 2,99,$(RULE_CHECK_LOGS)),\
$(RULE_CHECK_LEFS),$(RULE_GOOD_DIR)/case.log,the log with a rule given up failed as it must)
	@$(call rule_case,no_rule,$(call rule_case_make,def,$(RULE_CHECK_DEF),bad.def),$(RULE_CHECK_CLASSES),$$folder/bad.def,\
$(RULE_CHECK_SPEF),$(RULE_CHECK_LOGS),$(RULE_CHECK_LEFS),$(RULE_GOOD_DIR)/case.log,the net without its rule failed as it must)
	@$(call rule_case,coupling,$(call rule_case_make,spef,$(RULE_CHECK_SPEF),bad.spef),$(RULE_CHECK_CLASSES),$(RULE_CHECK_DEF),\
$$folder/bad.spef,$(RULE_CHECK_LOGS),$(RULE_CHECK_LEFS),$(RULE_GOOD_DIR)/case.log,\
the ground moved into coupling failed as it must)

# The same cases on a hand-written layout of ten nets in four classes, one
# for each form of selector, which needs no build. It passes as it is.
RULE_SMALL = tests/cases/rule_check_small
RULE_SMALL_CLASSES = tests/cases/rule_check_classes.tsv
RULE_SMALL_GOOD = $(RULE_CASES_DIR)/small_good
rule_small_make = python3 scripts/rule_check_case.py $(1) $(2) $$folder/$(3) --expect $$folder/expect \
  --messages $(RULE_CHECK_MESSAGES) --table $(RULE_SMALL_GOOD)/nets.tsv
comma := ,

rule_check_small_cases:
	@rm -rf $(RULE_SMALL_GOOD); mkdir -p $(RULE_SMALL_GOOD)
	@$(call rule_check_run,$(RULE_SMALL_GOOD),$(RULE_SMALL_CLASSES),$(RULE_SMALL).def,$(RULE_SMALL).spef,\
$(RULE_SMALL).log) > $(RULE_SMALL_GOOD)/case.log 2>&1 \
	  && echo "rule_check_cases: small_good: the small layout passed" \
	  || { echo "rule_check_cases: FAIL: small_good: the small layout failed"; tail -20 $(RULE_SMALL_GOOD)/case.log; exit 1; }
	@$(call rule_case,small_give_up,$(call rule_small_make,log,$(RULE_SMALL).log,routed.log),$(RULE_SMALL_CLASSES),\
$(RULE_SMALL).def,$(RULE_SMALL).spef,$$folder/routed.log,,$(RULE_SMALL_GOOD)/case.log,\
the log with a rule given up failed as it must)
	@$(call rule_case,small_no_rule,$(call rule_small_make,def,$(RULE_SMALL).def,bad.def),$(RULE_SMALL_CLASSES),\
$$folder/bad.def,$(RULE_SMALL).spef,$(RULE_SMALL).log,,$(RULE_SMALL_GOOD)/case.log,the net without its rule failed as it must)
	@$(call rule_case,small_coupling,$(call rule_small_make,spef,$(RULE_SMALL).spef,bad.spef),$(RULE_SMALL_CLASSES),\
$(RULE_SMALL).def,$$folder/bad.spef,$(RULE_SMALL).log,,$(RULE_SMALL_GOOD)/case.log,\
the ground moved into coupling failed as it must)
	@$(call rule_case,small_no_coupling,python3 scripts/glitch_case.py $(RULE_SMALL).spef $$folder/bad.spef --ground-couplings \
&& echo 'holds no coupling capacitor' > $$folder/expect,$(RULE_SMALL_CLASSES),$(RULE_SMALL).def,$$folder/bad.spef,\
$(RULE_SMALL).log,,$(RULE_SMALL_GOOD)/case.log,the SPEF without couplings failed as it must)
	@$(call rule_case,small_low_route,sed 's/M6 ( 25300 30100 ) ( 50300 \* )/M2 ( 25300 30100 ) ( 50300 * )/' \
$(RULE_SMALL).def > $$folder/bad.def && echo 'FAIL: data_b (data) has 25.00 um of wire below M4' > $$folder/expect,\
$(RULE_SMALL_CLASSES),$$folder/bad.def,$(RULE_SMALL).spef,$(RULE_SMALL).log,,$(RULE_SMALL_GOOD)/case.log,\
the route on M2 failed as it must)
	@$(call rule_case,small_empty_class,sed 's/net:tdi/net:tdo/' $(RULE_SMALL_CLASSES) > $$folder/classes.tsv \
&& echo 'class tap: its selectors select no net' > $$folder/expect,$$folder/classes.tsv,$(RULE_SMALL).def,$(RULE_SMALL).spef,\
$(RULE_SMALL).log,,$(RULE_SMALL_GOOD)/case.log,the class without nets failed as it must)
	@$(call rule_case,small_missing_log,echo 'cannot read router log' > $$folder/expect,$(RULE_SMALL_CLASSES),$(RULE_SMALL).def,\
$(RULE_SMALL).spef,$$folder/missing.log,,$(RULE_SMALL_GOOD)/case.log,the missing log failed as it must)
	@$(call rule_case,small_unparsed_def,sed '0$(comma)/NEW M7 /s//NEW M7 stray /' $(RULE_SMALL).def > $$folder/bad.def \
&& echo 'unparsed wiring' > $$folder/expect,$(RULE_SMALL_CLASSES),$$folder/bad.def,$(RULE_SMALL).spef,\
$(RULE_SMALL).log,,$(RULE_SMALL_GOOD)/case.log,the unparsed DEF line failed as it must)
