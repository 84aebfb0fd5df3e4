# ------------------------------------------------------------------------------
# order.mk    Write-order check of the state unit
# ------------------------------------------------------------------------------

ORDER_DIR   = $(BUILD)/order
ORDER_BENCH = tests/order/order_tb.sv

# Two D = 32 frames at PAIRS 1 and LINES 2, the first cut after weight beat
# 1,000 and the second sent complete 3,000 cycles later
ORDER_LEGAL = +lines=2 +cut=1000 +gap=3000

# One frame of three lines, so that a line both reads and writes the state
ORDER_BAD   = +lines=3 +cut=0

.PHONY: order-check order-check-bad

# The legal sequence: no assertion fails and the second frame comes out whole
order-check:
	mkdir -p $(ORDER_DIR)
	grep -v '^tb/' tb/files.f > $(ORDER_DIR)/legal.f
	echo $(ORDER_BENCH) >> $(ORDER_DIR)/legal.f
	$(call run_simulation,$(ORDER_DIR)/legal.f,order_tb,$(ORDER_LEGAL)) > $(ORDER_DIR)/legal.log 2>&1 \
	  || { tail -20 $(ORDER_DIR)/legal.log; exit 1; }
	grep -q '^ORDER RUN PASS' $(ORDER_DIR)/legal.log
	tail -2 $(ORDER_DIR)/legal.log

# The RTL with each write moved one slot ahead, onto words whose upper-left
# reader is still to come. The run must fail with the write-order message
# while the frame still comes out whole.
order-check-bad:
	rm -rf $(ORDER_DIR)/bad
	mkdir -p $(ORDER_DIR)/bad
	cp -r rtl $(ORDER_DIR)/bad/rtl
	patch --quiet --batch -p1 -d $(ORDER_DIR)/bad < tests/order/overtake.patch
	sed 's|^rtl/|$(ORDER_DIR)/bad/rtl/|' tb/files.f | grep -v '^tb/' > $(ORDER_DIR)/bad.f
	echo $(ORDER_BENCH) >> $(ORDER_DIR)/bad.f
	! $(call run_simulation,$(ORDER_DIR)/bad.f,order_tb,$(ORDER_BAD)) > $(ORDER_DIR)/bad.log 2>&1
	grep -q '^ORDER RUN PASS' $(ORDER_DIR)/bad.log
	grep -m 2 'write order:' $(ORDER_DIR)/bad.log
