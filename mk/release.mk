# digests of the released layouts, which the ECO stage holds its base to
RELEASE_BASE := 1.2
RELEASE_DIGESTS := eco/release_$(RELEASE_BASE).sha256
RELEASE_FILES := tile/fill.def tile/fill.gds top/fill.def top/fill.gds
RELEASE_CASE := $(BUILD)/checks/cases/release_changed

.PHONY: release-digests check-base test-check-base

# written once, from the build that the release run made, and committed
release-digests:
	python3 scripts/digests.py write --build $(BUILD) --out $(RELEASE_DIGESTS) \
	  --title "release $(RELEASE_BASE): final DEF and GDS of both levels" $(RELEASE_FILES)

check-base:
	python3 scripts/digests.py check --build $(BUILD) --digests $(RELEASE_DIGESTS) --name check-base

# a base with one changed byte in the top's DEF must be refused
test-check-base:
	@rm -rf $(RELEASE_CASE) && mkdir -p $(RELEASE_CASE)/tile $(RELEASE_CASE)/top
	@for name in $(RELEASE_FILES); do cp $(BUILD)/$$name $(RELEASE_CASE)/$$name || exit 1; done
	@printf '\n' >>$(RELEASE_CASE)/top/fill.def
	@if python3 scripts/digests.py check --build $(RELEASE_CASE) --digests $(RELEASE_DIGESTS) \
	  --name check-base >$(RELEASE_CASE)/check.log 2>&1; then \
	  cat $(RELEASE_CASE)/check.log; echo "check-base took a changed base"; exit 1; fi
	@grep -q '^FAIL check-base: 1 of 4 files are not the released ones: top/fill.def differs' $(RELEASE_CASE)/check.log || \
	  { cat $(RELEASE_CASE)/check.log; echo "check-base failed for another reason"; exit 1; }
	@grep '^FAIL' $(RELEASE_CASE)/check.log
	@echo "check-base refuses a changed base, as it must"
