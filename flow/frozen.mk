# Release 1.3's layouts, the start of each level's frozen table

FROZEN_RELEASE = 1.3
FROZEN_COMMIT = 1e723f0
FROZEN = build/release-$(FROZEN_RELEASE)
FROZEN_BUILD = $(FROZEN)/build
FROZEN_SUMS = flow/release-$(FROZEN_RELEASE).md5
# The release run built at eight threads, and a layout repeats exactly only
# at the same count
FROZEN_THREADS = 8

# A clone at the release's commit lays out both levels from RTL with its own
# sources and builds its own frozen start, release 1.2.1, which rebuilds the
# releases before it in turn. Its final DEF and GDS of both levels must match
# the release's checksums. The clone holds the history that the nested builds
# check out, and is made again when the commit changes.
$(FROZEN)/source.key: FORCE
	@test "$$(cat $@ 2>/dev/null)" = $(FROZEN_COMMIT) || { rm -rf $(FROZEN) && \
	    git clone -q --no-checkout . $(FROZEN) && git -C $(FROZEN) checkout -q $(FROZEN_COMMIT) && \
	    echo $(FROZEN_COMMIT) > $@ && echo "frozen: cloned $(FROZEN_COMMIT) into $(FROZEN)"; }

$(FROZEN)/layouts.key: $(FROZEN)/source.key $(FROZEN_SUMS)
	$(MAKE) -C $(FROZEN) layouts frozen-start THREADS=$(FROZEN_THREADS)
	cd $(FROZEN_BUILD) && md5sum -c $(CURDIR)/$(FROZEN_SUMS)
	cp $(FROZEN_SUMS) $@

.PHONY: frozen-start frozen-tables check-outline check-outline-fault
frozen-start: $(FROZEN)/layouts.key

$(foreach level,$(LEVELS),$(FROZEN_BUILD)/$(level)/final.def): $(FROZEN)/layouts.key ;

signoff-mrc_channel signoff-mrc_top: frozen-start

# Renew each level's table of the die and signal pins from the release's DEF
frozen-tables: frozen-start
	$(foreach level,$(LEVELS),python3 scripts/frozen_outline.py table --def $(FROZEN_BUILD)/$(level)/final.def \
	    --level $(level) --source "release $(FROZEN_RELEASE)'s final DEF" --out flow/$(level)/outline.tsv;)

# Each level's floorplan with its grid against the release's final DEF:
# the outline, every pin's shapes and the order of the pins on each edge
check-outline: frozen-start $(foreach level,$(LEVELS),build/$(level)/2_pdn.odb)
	@failed=0; $(foreach level,$(LEVELS),echo "check outline: $(level)"; \
	    python3 scripts/frozen_outline.py compare --start $(FROZEN_BUILD)/$(level)/final.def \
	    --def build/$(level)/2_pdn.def || failed=1;) exit $$failed

# The comparison must refuse the partition's floorplan with scan_in[0] one
# site to the east
OUTLINE_FAULT = $(BACKEND)/faults/outline
outline_fault_pin = scan_in\[0\]

check-outline-fault: frozen-start build/mrc_channel/2_pdn.odb
	@rm -rf $(OUTLINE_FAULT) && mkdir -p $(OUTLINE_FAULT)
	@awk '/^    - $(outline_fault_pin) / { moving = 1 } moving && /\+ PLACED \(/ { $$(NF - 4) += 480; moving = 0 } \
	    { print }' build/mrc_channel/2_pdn.def > $(OUTLINE_FAULT)/2_pdn.def
	@! cmp -s build/mrc_channel/2_pdn.def $(OUTLINE_FAULT)/2_pdn.def || { echo "check outline: the copy is unchanged"; exit 1; }
	@echo "check outline: the partition's floorplan with scan_in[0] moved 0.48 um east"
	@if python3 scripts/frozen_outline.py compare --start $(FROZEN_BUILD)/mrc_channel/final.def \
	    --def $(OUTLINE_FAULT)/2_pdn.def > $(OUTLINE_FAULT)/check.log; then \
	    cat $(OUTLINE_FAULT)/check.log; echo "check outline: the moved pin passed"; exit 1; fi
	@grep -A1 "FAIL pins" $(OUTLINE_FAULT)/check.log
	@echo "check outline: refused"
