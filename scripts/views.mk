# Views for the controller top

# make pin-order writes the pin order of the routed block; make pin-order-refused passes only if the
# generator refuses a DEF without pins from tests/cases with its failing verdict (exit 1).

VIEWS_DIR ?= build/views
VIEWS_PNR ?= $(if $(PNR_DIR),$(PNR_DIR),build/flow/pnr)
VIEWS_BAD_DEF := tests/cases/pin_order_no_pins.def

.PHONY: pin-order pin-order-refused

pin-order: $(VIEWS_DIR)/pin_order.csv

$(VIEWS_DIR):
	mkdir -p $@

# edge, layer and position of every pin, ordered along each edge
$(VIEWS_DIR)/pin_order.csv: $(VIEWS_PNR)/6_final.def scripts/pin_order.py | $(VIEWS_DIR)
	python3 scripts/pin_order.py --def $< --out $@.new
	mv $@.new $@

# The generator must end with exit 1 on a DEF that has no pins, not write a table or crash otherwise.
pin-order-refused: $(VIEWS_BAD_DEF) scripts/pin_order.py | $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/pin_order_bad.csv
	@status=0; python3 scripts/pin_order.py --def $(VIEWS_BAD_DEF) --out $(VIEWS_DIR)/pin_order_bad.csv \
		> $(VIEWS_DIR)/pin_order_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && [ ! -e $(VIEWS_DIR)/pin_order_bad.csv ]; then \
		echo "pin_order: refused a DEF without pins as it should be"; \
	else \
		cat $(VIEWS_DIR)/pin_order_bad.log; \
		echo "pin_order: ended with $$status on a DEF without pins, not with its failing verdict"; exit 1; \
	fi
