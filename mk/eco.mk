# ==============================================================================
# eco.mk  Release 1.1 as a change to the frozen release 1.0
# ==============================================================================

.PHONY: eco-rtl

# ------------------------------------------------------------------------------
# RTL of release 1.1
# ------------------------------------------------------------------------------

ECO_SOURCE := $(BUILD)/eco/src

eco-rtl: $(RELEASE_RTL)

$(RELEASE_RTL) &: $(FROZEN_RTL) eco/rtl.patch
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/rtl
	cp $(FROZEN_RTL) $(ECO_SOURCE)/rtl/
	patch --quiet --strip=1 --directory=$(ECO_SOURCE) < eco/rtl.patch
