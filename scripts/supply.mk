SUPPLY_DEF := $(firstword $(wildcard $(LAYOUT_DIR)/final.def) $(LAYOUT_DIR)/7_repair.def)
SUPPLY_SOURCES := signoff/ahlen_gw_supply.toml

.PHONY: supply-sources

# SUPPLY FEED POINTS
# The DEF is read as it stands and is no prerequisite, so that asking for
# the feed points never starts a layout run. The M9 grid is the same from
# the power grid stage on.
supply-sources:
	$(PYTHON) scripts/bump_sources.py $(SUPPLY_DEF) --out $(SUPPLY_SOURCES)
