# release 1.4: IRQ_STATUS bit 3 pairs_dropped, made in metal on the routed
# database of release 1.3 (specification, section Release 1.4)

PAIRS_BUILD := $(BUILD_ROOT)/pairs_dropped

# the ECO's checks run release 1.3's targets on its build folder, where these
# rules are left out
ifneq ($(BUILD),$(PAIRS_BUILD))

PAIRS_SOURCE := $(PAIRS_BUILD)/source
PAIRS_PATCHES := eco/pairs_dropped/rtl.patch eco/pairs_dropped/tb.patch
PAIRS_RTL := $(addprefix $(PAIRS_SOURCE)/,$(RTL))
PAIRS_NETLIST := $(PAIRS_BUILD)/synth/$(DESIGN).v
PAIRS_CONFIG := signoff/$(DESIGN)_pairs_dropped.toml

.PHONY: pairs-dropped-source pairs-dropped-synth

# release 1.3's sources with the patches applied, in the build folder
pairs-dropped-source: $(PAIRS_SOURCE)/applied

$(PAIRS_SOURCE)/inputs.sha256: FORCE
	$(call stamp,$(RTL) $(wildcard tb/*.sv tb/models/*.sv) $(PAIRS_PATCHES),)

$(PAIRS_SOURCE)/applied: $(PAIRS_SOURCE)/inputs.sha256
	rm -rf $(PAIRS_SOURCE)/rtl $(PAIRS_SOURCE)/tb
	cp -r rtl tb $(PAIRS_SOURCE)/
	@for patch in $(PAIRS_PATCHES); do \
	  test -f $$patch || { echo "missing patch $$patch"; exit 1; }; \
	  patch -p1 -d $(PAIRS_SOURCE) --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "patches applied: $(PAIRS_PATCHES)"
	@touch $@

# the patched RTL synthesized with release 1.3's script and settings, which the
# ECO netlist is proved equal to
pairs-dropped-synth: $(PAIRS_SOURCE)/applied
	$(MAKE) --no-print-directory synth BUILD=$(PAIRS_BUILD) RTL='$(PAIRS_RTL)'

endif
