# digests of the released layouts, written once from the release run's build
# and committed; every later make signoff holds its rebuild to them
RELEASE := 2.3
RELEASE_DIGESTS := runs/release_$(RELEASE).sha256
RELEASE_FILES := tile/fill.def tile/fill.gds top/fill.def top/fill.gds
RELEASE_CASE := $(BUILD)/checks/cases/release_changed

.PHONY: release-digests check-release test-check-release

release-digests:
	python3 scripts/digests.py write --build $(BUILD) --out $(RELEASE_DIGESTS) \
	  --title "release $(RELEASE): final DEF and GDS of both levels" $(RELEASE_FILES)

check-release:
	@python3 scripts/digests.py check --build $(BUILD) --digests $(RELEASE_DIGESTS) --name check-release

# digests of a copy of the build must pass on that copy and fail once one
# byte of the top's DEF is changed
test-check-release:
	@rm -rf $(RELEASE_CASE) && mkdir -p $(RELEASE_CASE)/tile $(RELEASE_CASE)/top
	@for name in $(RELEASE_FILES); do cp $(BUILD)/$$name $(RELEASE_CASE)/$$name || exit 1; done
	@python3 scripts/digests.py write --build $(RELEASE_CASE) --out $(RELEASE_CASE)/digests.sha256 \
	  --title "copy of $(BUILD)" $(RELEASE_FILES) >$(RELEASE_CASE)/write.log 2>&1 || \
	  { cat $(RELEASE_CASE)/write.log; exit 1; }
	@python3 scripts/digests.py check --build $(RELEASE_CASE) --digests $(RELEASE_CASE)/digests.sha256 \
	  --name check-release >$(RELEASE_CASE)/same.log 2>&1 || \
	  { cat $(RELEASE_CASE)/same.log; echo "check-release refused an unchanged copy"; exit 1; }
	@cp $(RELEASE_CASE)/top/fill.def $(RELEASE_CASE)/fill.def.before
	@byte=$$(head -c 1 $(RELEASE_CASE)/top/fill.def); \
	if [ "$$byte" = X ]; then byte=Y; else byte=X; fi; \
	printf '%s' $$byte | dd of=$(RELEASE_CASE)/top/fill.def bs=1 count=1 conv=notrunc status=none
	@! cmp -s $(RELEASE_CASE)/fill.def.before $(RELEASE_CASE)/top/fill.def || \
	  { echo "test-check-release: the edit changed nothing"; exit 1; }
	@if python3 scripts/digests.py check --build $(RELEASE_CASE) --digests $(RELEASE_CASE)/digests.sha256 \
	  --name check-release >$(RELEASE_CASE)/check.log 2>&1; then \
	  cat $(RELEASE_CASE)/check.log; echo "check-release took a changed layout"; exit 1; fi
	@grep -q '^FAIL check-release: 1 of 4 files are not the released ones: top/fill.def differs' $(RELEASE_CASE)/check.log || \
	  { cat $(RELEASE_CASE)/check.log; echo "check-release failed for another reason"; exit 1; }
	@grep '^FAIL' $(RELEASE_CASE)/check.log
	@echo "check-release refuses a layout with one changed byte, as it must"

# once the release's digests are committed, make signoff holds the rebuilt
# layouts to them
ifneq ($(wildcard $(RELEASE_DIGESTS)),)
SIGNOFF_RELEASE_STEPS := check-release
endif
