# ECO ack_timer: the patched copy of the frozen sources
#
# The frozen rtl/, tb/ and the reference model are copied into ACK_TIMER_SRC
# and the ECO's patches applied there, so that the frozen files stay as
# released. Its design file names the copy.

ACK_TIMER_DIR     := eco/ack_timer
ACK_TIMER_BUILD   ?= build/eco/ack_timer
ACK_TIMER_SRC     := $(ACK_TIMER_BUILD)/src
ACK_TIMER_PATCHES := $(sort $(wildcard $(ACK_TIMER_DIR)/*.patch))

.PHONY: eco-source
eco-source: $(ACK_TIMER_SRC)/patched

$(ACK_TIMER_SRC)/patched: $(wildcard rtl/*.sv tb/*) model/elara_reference.sv $(ACK_TIMER_PATCHES)
	rm -rf $(ACK_TIMER_SRC)
	mkdir -p $(ACK_TIMER_SRC)/model
	cp -r rtl tb $(ACK_TIMER_SRC)/
	cp model/elara_reference.sv $(ACK_TIMER_SRC)/model/
	for patch in $(ACK_TIMER_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ACK_TIMER_SRC) < $$patch || exit 1; \
	done
	touch $@

# Review cases T1 and T2 on the frozen RTL with the ECO's bench: must fail
.PHONY: eco-t1-frozen
eco-t1-frozen: $(ACK_TIMER_SRC)/patched
	eco/ack_timer/t1_frozen.sh $(ACK_TIMER_BUILD)/t1_frozen
