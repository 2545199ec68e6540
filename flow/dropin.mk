# Drop-in check against releases 2.0 and 2.1: pins, outline, scan ports and mean clock arrivals
# The top level was balanced to 2.0's arrivals and may since have taken 2.1's, so both hold.
# It reads the views and sign-off's extracted parasitics as they are, so it runs after make signoff.
# Each corner is timed in a session of its own, since every figure is the mean of one corner.
DROPIN_DIR ?= build/dropin
DROPIN_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
DROPIN_RELEASES := 2.0 2.1

.PHONY: dropin_check
dropin_check: $(KIT)/graded
	@mkdir -p $(DROPIN_DIR)
	@rm -f $(DROPIN_DIR)/*.txt
# A corner whose session fails leaves no figures, which the comparison then reports as missing
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  log=$(DROPIN_DIR)/$$corner.log; \
	  if DROPIN_CORNER=$$corner DROPIN_LIBS=$(KIT)/lib DROPIN_NETLIST=$(RELEASE)/$(DESIGN).v \
	    DROPIN_SPEF=$(DROPIN_SPEF_DIR)/$$corner.spef \
	    sta -no_splash -threads $(THREADS) -exit scripts/dropin_arrivals.tcl > $$log 2>&1; then \
	    grep '^arrival ' $$log > $(DROPIN_DIR)/$$corner.txt || true; \
	  else \
	    echo "arrivals at $$corner failed ($$log):"; tail -n 5 $$log; failed=1; \
	  fi; \
	done; \
	for release in $(DROPIN_RELEASES); do \
	  python3 scripts/dropin_check.py --lef $(VIEWS)/$(DESIGN).lef --pins $(VIEWS)/$(DESIGN).pins \
	    --arrivals $(DROPIN_DIR) --reference views/release_$$release --release $$release --design $(DESIGN) \
	    --corners $(VIEW_CORNERS) || failed=1; \
	done; \
	[[ $$failed -eq 0 ]]
