# Placement and base-layer digest of the released layouts

RELEASE_DIGEST := eco/release-$(subst .,-,$(RELEASE))$(GRADE_SUFFIX).digest
RELEASE_DIGEST_SCRIPT := eco/release_digest.py
RELEASE_DIGEST_DIR := $(BUILD)/digest
RELEASE_DIGEST_LEVELS := $(foreach level,ec_channel dahlgren_ec,--level $(level) $(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.gds)
# A saved copy of the release build, if given, lets a failing check name what moved
RELEASE_BUILD ?=
RELEASE_DIGEST_REFERENCE := $(foreach level,ec_channel dahlgren_ec,$(if $(wildcard $(RELEASE_BUILD)/$(level)/final.def),--reference $(level) $(RELEASE_BUILD)/$(level)/final.def $(RELEASE_BUILD)/$(level)/final.gds))
RELEASE_DIGEST_FAULT := $(RELEASE_DIGEST_DIR)/fault

# These targets read the final files as they stand and never name them as prerequisites,
# so that make cannot rebuild a released layout before it is compared.
release-digest-record:
	@mkdir -p $(RELEASE_DIGEST_DIR)
	$(PYTHON_EXE) $(RELEASE_DIGEST_SCRIPT) record --release $(RELEASE) --record $(RELEASE_DIGEST) \
	  $(RELEASE_DIGEST_LEVELS) --log $(RELEASE_DIGEST_DIR)/record.log

release-digest-check:
	@mkdir -p $(RELEASE_DIGEST_DIR)
	$(PYTHON_EXE) $(RELEASE_DIGEST_SCRIPT) check --release $(RELEASE) --record $(RELEASE_DIGEST) \
	  $(RELEASE_DIGEST_LEVELS) $(RELEASE_DIGEST_REFERENCE) --log $(RELEASE_DIGEST_DIR)/check.log

# Move one channel cell by one site (0.48 um) in a copy of the DEF, and expect the check
# to fail on it and name that cell
release-digest-fault:
	@rm -rf $(RELEASE_DIGEST_FAULT) && mkdir -p $(RELEASE_DIGEST_FAULT)
	@cp $(BUILD)/ec_channel/final.def $(RELEASE_DIGEST_FAULT)/original.def
	@awk -v site=0.48 -v moved=$(RELEASE_DIGEST_FAULT)/moved.txt ' \
	  /^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  /^COMPONENTS/ { inside = 1 } \
	  /^END COMPONENTS/ { inside = 0 } \
	  inside && !done && $$1 == "-" && $$3 !~ /^sg13g2_(fill|decap)/ && / PLACED \( / { \
	    for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += site * units; break } \
	    print $$2 > moved; done = 1 } \
	  { print } \
	  END { if (!done) exit 1 }' $(RELEASE_DIGEST_FAULT)/original.def > $(RELEASE_DIGEST_FAULT)/final.def
	@echo "moved $$(cat $(RELEASE_DIGEST_FAULT)/moved.txt) by 0.48 um in $(RELEASE_DIGEST_FAULT)/final.def"
	@status=0; $(PYTHON_EXE) $(RELEASE_DIGEST_SCRIPT) check --release $(RELEASE) --record $(RELEASE_DIGEST) \
	  --level ec_channel $(RELEASE_DIGEST_FAULT)/final.def $(BUILD)/ec_channel/final.gds \
	  --reference ec_channel $(BUILD)/ec_channel/final.def $(BUILD)/ec_channel/final.gds \
	  --log $(RELEASE_DIGEST_FAULT)/check.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL: the check exited $$status on a moved cell, not 1"; exit 1; fi; \
	if ! grep -qF "changed  $$(cat $(RELEASE_DIGEST_FAULT)/moved.txt):" $(RELEASE_DIGEST_FAULT)/check.log; then \
	  echo "FAIL: the check did not name the moved cell"; exit 1; fi
	@echo "PASS: the check failed on the moved cell and named it"

.PHONY: release-digest-record release-digest-check release-digest-fault
