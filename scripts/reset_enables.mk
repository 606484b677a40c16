# Load enables that depend on an asynchronously asserted reset
# RTL_DIR=... checks another RTL folder, read whole in the design file's order.
RESET_ENABLES_OUT   ?= build/reset_enables
RESET_ENABLES_ALLOW ?= signoff/reset_enables.txt
.PHONY: reset-enables
reset-enables:
	YOSYS=$(YOSYS) python3 scripts/reset_enables.py --allow $(RESET_ENABLES_ALLOW) --out $(RESET_ENABLES_OUT) \
	  $(if $(RTL_DIR),--rtl-dir $(RTL_DIR),$(RTL_FILES))
